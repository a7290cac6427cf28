# ==========================================================================
# macro_lef.tcl : memory abstract with its pin edge opened
# ==========================================================================
# Run as: tclsh macro_lef.tcl KIT_LEF OUT_LEF
#
# The kit's memory abstracts reach their M4 supply rails to within
# 0.024 um of the signal pins. That serves a wire that leaves a pin straight
# along M4, but not a via on the pin, whose M4 enclosure needs the
# wide-metal spacing of 0.072 um to the rails. The Boys table lies on its
# side, where every pin is reached by a via from M5, and the R banks face
# 1.5 um channels where the router also lands vias on the pins. The copy
# starts the rails 0.3 um from the pin edge, which also leaves room for the
# opening of the M5 straps at the Boys table (grid_openings.tcl), and the
# M4 obstruction 0.1 um from it, so that no wire runs along the edge inside
# the macro. Pins, size and every other layer stay as they are.

lassign $argv kit_lef out_lef
set clearance(rail) 0.300
set clearance(OBS)  0.100

set input [open $kit_lef r]
set lines [split [read $input] \n]
close $input

set section ""
set layer ""
set moved 0
set output {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set section $name
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section OBS
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    }

    set kind [expr {$section eq "OBS" ? "OBS" : "rail"}]
    set opened [expr {$section in {VDD VSS OBS} && $layer eq "M4"}]
    if {$opened && [regexp {^(\s*RECT\s+)(\S+)(\s+\S+\s+\S+\s+\S+\s*;.*)$} $line -> head x0 tail]
        && $x0 < $clearance($kind)} {
        set line "$head[format %.3f $clearance($kind)]$tail"
        incr moved
    }
    lappend output $line
}

set result [open $out_lef w]
puts -nonewline $result [join $output \n]
close $result
puts "macro_lef: $moved M4 shapes moved back from the pin edge in $out_lef"
