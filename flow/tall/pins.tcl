# ==========================================================================
# pins.tcl : pin sides and row bus order of the tall tile
# ==========================================================================
# The row bus takes the block's heights above the band's lower edge, layers
# and order, so that one pin order serves both tiles.

source $::env(FLOORPLAN_TCL_DIR)/geometry.tcl

set row_bits {}
for {set bit 0} {$bit < 512} {incr bit} { lappend row_bits "row_in_data\[$bit\]" "row_out_data\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend row_bits "row_in_side\[$bit\]" "row_out_side\[$bit\]" }

set row_base [expr {$geo(die_h) - $geo(band_h) + 1.0}]
set m4_first [expr {0.012 + 0.048 * ceil(($row_base - 0.012) / 0.048)}]
set m6_first [expr {0.016 + 0.064 * ceil(($row_base - 0.016) / 0.064)}]

set index 0
foreach {west east} $row_bits {
    set pair [expr {$index / 2}]
    if {$index % 2 == 0} {
        set layer M4
        set size {0.096 0.024}
        set y [expr {$m4_first + $pair * 0.048}]
    } else {
        set layer M6
        set size {0.096 0.032}
        set y [expr {$m6_first + $pair * 0.064}]
    }
    place_pin -pin_name $west -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
    place_pin -pin_name $east -layer $layer -location [list $geo(die_w) $y] -pin_size $size -force_to_die_boundary
    incr index
}

# ==========================================================================
# Streams, south edge
# ==========================================================================
# Both streams lie east of the Boys table, the quartets under the pair
# setup logic and the E buffers, the integrals under the output buffer.
set table_east [expr {$geo(halo) + $geo(boys_w) + $geo(halo)}]
set split [expr {$geo(ebuf_x0) + 2 * $geo(ebuf_w) + $geo(ebuf_gap) + 10.0}]
set_io_pin_constraint -region bottom:[format %.3f [expr {$table_east + 2.0}]]-[format %.3f $split] \
    -pin_names {qin_valid qin_last qin_data* qin_ready core_clk core_rst_n}
set_io_pin_constraint -region bottom:[format %.3f [expr {$split + 6.0}]]-[format %.3f [expr {$geo(die_w) - 4.0}]] \
    -pin_names {iout_valid iout_last iout_data* iout_ready}

# ==========================================================================
# APB, power handshake, test, north edge
# ==========================================================================
set north_west [expr {$geo(band_end_w) + 5}]
set north_east [expr {$geo(die_w) - $geo(band_end_w) - 5}]
set_io_pin_constraint -region top:[format %.3f $north_west]-[format %.3f $north_east] \
    -pin_names {apb_* pwr_req pwr_ack test_mode scan_en scan_in* scan_out* row_clk row_rst_n apb_clk apb_rst_n}
