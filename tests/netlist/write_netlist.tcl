# ==========================================================================
# write_netlist.tcl : placed netlist and domain hooks for simulation
# ==========================================================================
# Inputs from the environment: NETLIST_DB (database) and NETLIST_DIR
# (output folder). Writes eri_engine.v without physical-only cells,
# eri_outputs.svh with tasks that force and release every net that a cell
# of the switched domain drives out of it, and aon_flops.svh with the QN
# pins of the always-on flip-flops.

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
set out_dir $::env(NETLIST_DIR)

proc is_switched {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return [expr {[$group getName] eq "ERI"}]
    }
    return [string match "u_eri.*" [$inst getName]]
}

# Database names escape brackets that are part of a name; a bracket pair
# left unescaped at the end selects a bit of a bus.
proc verilog_name {name} {
    set bit ""
    if {[regexp {^(.*[^\\])\[([0-9]+)\]$} $name -> base index]} {
        set name $base
        set bit "\[$index\]"
    }
    set name [string map {\\[ [ \\] ]} $name]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        set name "\\$name "
    }
    return "$name$bit"
}

# ==========================================================================
# Netlist
# ==========================================================================
# taps, fill, decaps and anything else without a signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0 || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [file join $out_dir eri_engine.v]

# ==========================================================================
# Nets leaving the switched domain
# ==========================================================================
set crossing {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_switched [$driver getInst]]} continue
    set leaves [expr {[llength [$net getBTerms]] > 0}]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && ![is_switched [$pin getInst]]} {
            set leaves 1
        }
    }
    if {$leaves} {
        lappend crossing [verilog_name [$net getName]]
    }
}
set crossing [lsort $crossing]
if {[llength $crossing] == 0} {
    error "netlist: no net leaves the switched domain"
}

set file [open [file join $out_dir eri_outputs.svh] w]
puts $file "  task automatic force_eri_outputs();"
foreach name $crossing {
    puts $file "    force dut.$name = 1'bx;"
}
puts $file "  endtask\n"
puts $file "  task automatic release_eri_outputs();"
foreach name $crossing {
    puts $file "    release dut.$name;"
}
puts $file "  endtask"
close $file

# ==========================================================================
# Always-on flip-flops
# ==========================================================================
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm QN] eq "NULL"} continue
    if {[string match ICG* [$master getName]] || [is_switched $inst]} continue
    lappend flops [verilog_name [$inst getName]]
}
set flops [lsort $flops]
if {[llength $flops] == 0} {
    error "netlist: no always-on flip-flop"
}

set file [open [file join $out_dir aon_flops.svh] w]
puts $file "  localparam int AON_FLOP_COUNT = [llength $flops];\n"
puts $file "  wire \[AON_FLOP_COUNT-1:0\] aon_flop_state = \{"
set last [expr {[llength $flops] - 1}]
for {set index $last} {$index >= 0} {incr index -1} {
    puts $file "    dut.[lindex $flops $index].QN[expr {$index > 0 ? {,} : {}}]"
}
puts $file "  \};\n"
puts $file "  function automatic string aon_flop_name(input int index);"
puts $file "    case (index)"
for {set index 0} {$index <= $last} {incr index} {
    puts $file "      $index: return \"[string trim [lindex $flops $index] { \\}]\";"
}
puts $file "      default: return \"none\";"
puts $file "    endcase"
puts $file "  endfunction"
close $file

puts "netlist: [llength $crossing] nets leave the switched domain, [llength $flops] always-on flip-flops"
