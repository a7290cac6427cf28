# ==========================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode, both corners
# ==========================================================================
# Takes the late port delays (-max) and the maximum delays from the SS
# session's resolved constraints and the early port delays (-min) from the
# FF session's, since setup is signed off at SS and hold at FF. Every
# other line must be the same in both, or the script stops.

set mode     $::env(HANDOFF_MODE)
set out_dir  $::env(HANDOFF_DIR)
set work_dir $out_dir/work

proc commands {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set found {}
    set pending ""
    foreach line $lines {
        if {[string match "#*" $line]} continue
        if {[string index $line end] eq "\\"} {
            append pending [string range $line 0 end-1]
            continue
        }
        append pending $line
        if {[string trim $pending] ne ""} {
            lappend found [regsub -all {\s+} [string trim $pending] " "]
        }
        set pending ""
    }
    return $found
}

set late  [commands $work_dir/resolved_${mode}_ss.sdc]
set early [commands $work_dir/resolved_${mode}_ff.sdc]
if {[llength $late] != [llength $early]} {
    error "SS and FF constraints of $mode differ in length: [llength $late] and [llength $early] commands"
}

set delay_pattern {^(set_(?:input|output)_delay) ([-0-9.]+) (.*)$}
set limit_pattern {^(set_max_delay .*) ([-0-9.]+)$}
set merged {}
set from_ss 0
set from_ff 0
foreach ss_line $late ff_line $early {
    if {[regexp $delay_pattern $ss_line -> command ss_value ss_rest]} {
        if {![regexp $delay_pattern $ff_line -> - ff_value ff_rest] || $ss_rest ne $ff_rest} {
            error "port delays of $mode out of step:\n  $ss_line\n  $ff_line"
        }
        if {[string match "*-max *" $ss_rest]} {
            lappend merged $ss_line
            incr from_ss
        } else {
            lappend merged $ff_line
            incr from_ff
        }
    } elseif {[regexp $limit_pattern $ss_line -> ss_rest]} {
        if {![regexp $limit_pattern $ff_line -> ff_rest] || $ss_rest ne $ff_rest} {
            error "maximum delays of $mode out of step:\n  $ss_line\n  $ff_line"
        }
        lappend merged $ss_line
        incr from_ss
    } elseif {$ss_line ne $ff_line} {
        error "SS and FF constraints of $mode differ:\n  $ss_line\n  $ff_line"
    } else {
        lappend merged $ss_line
    }
}

set sdc [open $out_dir/eri_engine_$mode.sdc w]
puts $sdc "# eri_engine, mode $mode: stand-alone constraints of the routed block"
puts $sdc "#"
puts $sdc "# Written from flow/constraints/eri_engine.sdc (SIGNOFF_MODE=$mode) in the"
puts $sdc "# timing sessions of the hand-off views, on [file tail $::env(HANDOFF_DB)]."
puts $sdc "# Times in ps, loads in fF. Every port delay counts from the clock port."
puts $sdc "# Late delays (-max) hold the clock's arrival inside the block at SS, early"
puts $sdc "# ones (-min) at FF, so setup is timed at SS and hold at FF. The maximum"
puts $sdc "# delays across apb_clk and core_clk ignore clock latency, so each gets a"
puts $sdc "# twin for the ports, shifted by the same arrival. The lines that name the"
puts $sdc "# slow library's driving cell are left out, as they are for the models."
puts $sdc ""
puts $sdc [join $merged "\n"]
close $sdc
puts "handoff_sdc: $mode: [llength $merged] commands, $from_ss late delays from SS, $from_ff early ones from FF"
