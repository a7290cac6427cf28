# ==========================================================================
# handoff_timing.tcl : timing model and resolved constraints, one corner
# ==========================================================================
# One session for each corner and mode, so that no other corner's delays
# reach the model. The views are written from the project constraints
# without their set_driving_cell lines, which name a cell of the slow
# library at both corners and which a model writer may count into every
# arc.

set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)
set out_dir  $::env(HANDOFF_DIR)
set work_dir $out_dir/work
file mkdir $work_dir

foreach path [list $::env(HANDOFF_DB) $::env(HANDOFF_SDC) $out_dir/eri_engine_$corner.spef] {
    if {![file exists $path]} {
        puts "handoff_timing: missing $path"
        exit 1
    }
}

# ==========================================================================
# Database and parasitics
# ==========================================================================
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source $::env(HANDOFF_KIT)/setRC.tcl
read_spef $out_dir/eri_engine_$corner.spef

# ==========================================================================
# Constraints of the mode
# ==========================================================================
set source_sdc [open $::env(HANDOFF_SDC)]
set session_sdc $work_dir/session_${mode}_$corner.sdc
set copy [open $session_sdc w]
foreach line [split [read $source_sdc] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $source_sdc
close $copy

# Port delays count from the mean clock arrival, which the constraints
# take from the built trees only when told that they exist.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $session_sdc
set_propagated_clock [all_clocks]

# ==========================================================================
# Constraints as written
# ==========================================================================
write_sdc -digits 4 $work_dir/written_${mode}_$corner.sdc

set written [open $work_dir/written_${mode}_$corner.sdc]
set commands {}
set pending ""
foreach line [split [read $written] "\n"] {
    if {[string match "#*" $line]} continue
    if {[string index $line end] eq "\\"} {
        append pending [string range $line 0 end-1]
        continue
    }
    append pending $line
    if {[string trim $pending] ne ""} {
        lappend commands [regsub -all {\s+} [string trim $pending] " "]
    }
    set pending ""
}
close $written

# ==========================================================================
# Timing model
# ==========================================================================
# The model writer times each path that shares a net with an output port
# at the greatest load the model allows on that port. Without a limit of
# the design's own this is the driver's library limit (184 fF behind the
# BUFx4 on scan_out[10]), so the setup of the APB inputs whose logic hangs
# on that net was timed for a load the top never puts there. The limit is
# the greatest output load of the constraints, set after write_sdc so that
# the SDCs do not carry it.
set output_load 0.0
foreach command $commands {
    if {[regexp {^set_load -pin_load ([-0-9.]+) \[get_ports \{(\S+)\}\]$} $command -> load port]
        && [get_property [get_ports $port] direction] eq "output"} {
        set output_load [expr {max($output_load, $load)}]
    }
}
if {$output_load <= 0.0} {
    error "no output loads in $work_dir/written_${mode}_$corner.sdc"
}
set_max_capacitance $output_load [current_design]
write_timing_model -library_name eri_engine_${mode}_$corner -cell_name eri_engine \
    $out_dir/eri_engine_${mode}_$corner.lib
puts [format "handoff_timing: %s %s: outputs limited to %.1f fF in the model" $mode $corner $output_load]

# ==========================================================================
# Constraints with the port delays as numbers
# ==========================================================================
# A port delay that counts from a register's clock pin (-reference_pin)
# becomes a delay from the clock port: an input's delay grows by the
# clock's arrival at that pin and an output's shrinks by it. Late inputs
# and early outputs take the late arrival, the others the early one, as
# the timer pairs them.
proc clock_arrival {pin_name} {
    global arrivals
    if {![info exists arrivals($pin_name)]} {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            error "reference pin $pin_name not found"
        }
        with_output_to_variable text {report_arrival -digits 4 $pin}
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clock arrival at $pin_name: $text"
        }
        set arrivals($pin_name) [list $early $late]
    }
    return $arrivals($pin_name)
}

set referenced {}
set reference {}
set delay_pattern {^(set_(input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{(\S+)\}\]$}
foreach command $commands {
    if {[regexp $delay_pattern $command -> - direction - clock flags pin_name port]} {
        set side [expr {[string match "*-max*" $flags] ? "max" : "min"}]
        dict lappend referenced $direction,$clock,$side $port
        dict set reference $direction,$clock,$side $pin_name
    } elseif {[string match "*-reference_pin*" $command]} {
        error "cannot resolve: $command"
    }
}

# A set_max_delay with -ignore_clock_latency between two clocks leaves the
# reference pin's arrival out, and so would count it twice once it is in
# the port delay. Each such crossing gets an exception of its own for the
# ports whose delays moved, shifted by that arrival, which the timer
# prefers to the one between the clocks.
proc crossing_overrides {value launch capture} {
    global referenced reference
    set found {}
    if {[dict exists $referenced input,$launch,max]} {
        lassign [clock_arrival [dict get $reference input,$launch,max]] early late
        set ports [lmap port [dict get $referenced input,$launch,max] { format {[get_ports {%s}]} $port }]
        lappend found [format "set_max_delay -ignore_clock_latency -from \[list %s\] -to \[get_clocks {%s}\] %.4f" \
            [join $ports " "] $capture [expr {$value + $late}]]
    }
    if {[dict exists $referenced output,$capture,max]} {
        lassign [clock_arrival [dict get $reference output,$capture,max]] early late
        set ports [lmap port [dict get $referenced output,$capture,max] { format {[get_ports {%s}]} $port }]
        lappend found [format "set_max_delay -ignore_clock_latency -from \[get_clocks {%s}\] -to \[list %s\] %.4f" \
            $launch [join $ports " "] [expr {$value - $early}]]
    }
    return $found
}

set crossing_pattern {^set_max_delay -ignore_clock_latency -from \[get_clocks \{(\S+)\}\] -to \[get_clocks \{(\S+)\}\] ([-0-9.]+)$}
set resolved [open $work_dir/resolved_${mode}_$corner.sdc w]
set count 0
set overrides 0
foreach command $commands {
    if {[regexp $delay_pattern $command -> name direction delay clock flags pin_name port]} {
        lassign [clock_arrival $pin_name] early late
        set late_side [string match "*-max*" $flags]
        if {$direction eq "input"} {
            set delay [expr {$delay + ($late_side ? $late : $early)}]
        } else {
            set delay [expr {$delay - ($late_side ? $early : $late)}]
        }
        puts $resolved [format "%s %.4f -clock \[get_clocks {%s}\] %s \[get_ports {%s}\]" $name $delay $clock $flags $port]
        incr count
        continue
    }
    if {[string match "set_*_delay*-ignore_clock_latency*" $command] && [string match "*get_clocks*" $command]
        && ![regexp $crossing_pattern $command]} {
        error "cannot shift this exception for the resolved port delays: $command"
    }
    puts $resolved $command
    if {[regexp $crossing_pattern $command -> launch capture value]} {
        foreach override [crossing_overrides $value $launch $capture] {
            puts $resolved $override
            incr overrides
        }
    }
}
close $resolved

foreach pin_name [lsort [array names arrivals]] {
    lassign $arrivals($pin_name) early late
    puts [format "handoff_timing: %s %s: clock at %s, early %.1f ps, late %.1f ps" $mode $corner $pin_name $early $late]
}
puts "handoff_timing: $mode $corner: $count port delays resolved, $overrides crossing exceptions added"
