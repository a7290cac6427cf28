# ==========================================================================
# row_sinks.tcl : release 1.2's row clock registers at release 1.2's sites
# ==========================================================================
# Engines of both grades abut in a row, and the row bus between them has
# no budget of its own, so the grade's row_clk must reach its registers
# when release 1.2's does. The tree builder builds the row_clk tree from
# where its registers stand: on the grade's own placement it gave a mean
# insertion delay 5.5 to 5.9 ps later at SS than release 1.2's models
# (f900-01, attempt 2), and resizing its buffers to match release 1.2's
# mean at placement parasitics gave 10.7 ps on the routed layout
# (attempt 3). So the 1,090 row_clk registers of the band (the row bus
# stages and the row reset synchronizer) are placed, before global
# placement, at their sites in release 1.2's final layout, listed as the
# sink lines of flow/f900/row_tree.txt, and fixed there; after the trees,
# flow/f900/row_tree.tcl gives them release 1.2's tree. Sourced before the
# first global placement (PRE_GLOBAL_PLACE_SKIP_IO_TCL).

set block [ord::get_db_block]
set path [file join [file dirname [info script]] row_tree.txt]
set file [open $path]
set placed 0
set loose {}
foreach line [split [read $file] "\n"] {
    if {![string match "sink *" $line]} continue
    set fields [split $line " "]
    if {[llength $fields] != 7} {
        error "row_sinks: unread line in $path: $line"
    }
    lassign $fields - name pin net x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "row_sinks: no instance $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    # A register whose final site lies in a blockage of the placement stage
    # (the band's edge under the cut M6 straps) is left to the placer.
    set box [$inst getBBox]
    set blocked 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
            && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            set blocked 1
        }
    }
    if {$blocked} {
        $inst setPlacementStatus PLACED
        lappend loose $name
        continue
    }
    $inst setPlacementStatus FIRM
    incr placed
}
close $file

# every register on row_clk is in the list
set missing 0
foreach iterm [[$block findNet row_clk] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [$inst getPlacementStatus] ne "FIRM" && [$inst getName] ni $loose} {
        incr missing
    }
}
if {$missing > 0} {
    error "row_sinks: $missing loads of row_clk are not in $path"
}
puts "row_sinks: $placed row_clk registers placed at release 1.2's sites and fixed,\
      [llength $loose] left to the placer in a blockage: $loose"
