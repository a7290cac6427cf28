# ==========================================================================
# route_supplies.tcl : supplies of the cells added on the global routes
# ==========================================================================
# Repair on the global routes legalizes its cells before this hook, so no
# cell may join the switched group here: one that stands in an always-on
# row would short its rail. Every cell is put on the supply of its group,
# and those that the sorting rules would have made switched are counted.

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl

set block [ord::get_db_block]
set stranded {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    if {[string match "u_aon.*" [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[driven_from_eri $inst] || [loads_all_eri $inst]} {
        lappend stranded [$inst getName]
    }
}
puts "route_supplies: [llength $stranded] added cells outside the switched group serve it[expr {[llength $stranded] ? ", first [lrange $stranded 0 4]" : ""}]"

connect_supplies
