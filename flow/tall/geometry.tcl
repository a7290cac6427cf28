# ==========================================================================
# geometry.tcl : floorplan dimensions of the tall tile
# ==========================================================================
# All sizes in um. The die comes from the database; the rest is derived in
# the tile's floorplan document.

global geo

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set geo(die_w)        [expr {[$die dx] / double($dbu)}]
set geo(die_h)        [expr {[$die dy] / double($dbu)}]
set geo(row_h)        0.270
set geo(site_w)       0.054
set geo(halo)         2.0

# always-on band and strip
set geo(band_h)       20.0
set geo(band_end_w)   40.0
set geo(strip_h)      3.24

# Boys table, upright against the west edge
set geo(boys_w)       20.330
set geo(boys_h)       166.600
set geo(boys_y)       5.280

# E buffers, two columns of two
set geo(ebuf_w)       16.720
set geo(ebuf_h)       42.000
set geo(ebuf_x0)      46.0
set geo(ebuf_y0)      34.85
set geo(ebuf_gap)     3.0

# R banks, two columns around the crossbar
set geo(rbank_w)      8.360
set geo(rbank_h)      33.600
set geo(rbank_x0)     100.0
set geo(rbank_y0)     98.0
set geo(rbank_gap)    3.0
set geo(xbar_gap)     14.0

# output buffer, south-east corner
set geo(obuf_w)       16.720
set geo(obuf_h)       84.000
set geo(obuf_gap)     3.0
set geo(obuf_lift)    2.0
set geo(east_margin)  3.0

proc snap_x {x} {
    global geo
    return [format %.3f [expr {round($x / $geo(site_w)) * $geo(site_w)}]]
}

proc snap_y {y} {
    global geo
    return [format %.3f [expr {round($y / $geo(row_h)) * $geo(row_h)}]]
}
