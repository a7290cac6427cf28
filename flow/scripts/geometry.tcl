# ==========================================================================
# geometry.tcl : floorplan dimensions shared by the layout scripts
# ==========================================================================
# All sizes in um. The die comes from the database; the rest is derived in
# the specification's floorplan section.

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

# macros
set geo(boys_w)       166.600
set geo(boys_h)       20.330
set geo(boys_logic_h) 10.0
set geo(ebuf_w)       16.720
set geo(ebuf_h)       42.000
set geo(ebuf_x0)      10.0
set geo(ebuf_gap)     3.0
set geo(rbank_w)      8.360
set geo(rbank_h)      33.600
set geo(rbank_x0)     110.5
set geo(rbank_gap)    3.0
set geo(xbar_gap)     14.0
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
