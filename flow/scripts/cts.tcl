# ==========================================================================
# cts.tcl : supplies, region edge and wire values before the trees
# ==========================================================================

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# OpenROAD's placement check counts the highest row left in the switched
# region as outside the region, once the rows at the region's top edge are
# cut. That row is blocked between its tap cells and its cells move down
# before the trees are built, so that repair and tree cells stay out too.
set top [expr {round([lindex [lindex [eri_boxes] 0] 3] * $dbu)}]
set edge_row NULL
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $top && ($edge_row eq "NULL" || [$box yMax] > [[$edge_row getBBox] yMax])} {
        set edge_row $row
    }
}
set row_box [$edge_row getBBox]
set fixed {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] == [$row_box yMin]} {
        lappend fixed [list [$box xMin] [$box xMax]]
    }
}
set start [$row_box xMin]
set gaps 0
foreach span [lsort -integer -index 0 $fixed] {
    lassign $span left right
    if {$left > $start} {
        odb::dbBlockage_create $block $start [$row_box yMin] $left [$row_box yMax]
        incr gaps
    }
    set start [expr {max($start, $right)}]
}
if {$start < [$row_box xMax]} {
    odb::dbBlockage_create $block $start [$row_box yMin] [$row_box xMax] [$row_box yMax]
    incr gaps
}
puts "cts: row at [format %.3f [expr {[$row_box yMin] / double($dbu)}]] um blocked in $gaps pieces"
detailed_placement

# Legalization moves cells that belong to no group out of the switched
# region after their supplies were connected, so they are connected again.
connect_supplies

# The platform prices clock wires at the lower layers' resistance, while
# the trees route on M5 and above.
set_wire_rc -clock -layer M5
