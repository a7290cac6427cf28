# ==========================================================================
# port_timing.tcl : worst slack at every port, flat or by model
# ==========================================================================
# TIMING_DESIGN picks the design: "flat" reads the routed database and its
# parasitics in the router, "model" reads one Liberty model and a wrapper
# that instantiates it in a timer without a database. Both read TIMING_SDC
# and write one line a port to TIMING_OUT. With TIMING_CROSSINGS=cut only
# the paths within one clock are timed.

set design    $::env(TIMING_DESIGN)
set crossings [expr {[info exists ::env(TIMING_CROSSINGS)] ? $::env(TIMING_CROSSINGS) : "keep"}]

# ==========================================================================
# Constraints for this session
# ==========================================================================
# The model already holds the case analysis on inner pins and the macros'
# derates, so the lines that name them stay out. Cutting the crossings
# takes out the maximum delays between clocks, which a model cannot honour
# where they ignore clock latency, together with their twins for ports.
set source_sdc [open $::env(TIMING_SDC)]
set session_sdc $::env(TIMING_OUT).sdc
set copy [open $session_sdc w]
foreach line [split [read $source_sdc] "\n"] {
    if {$design eq "model" && [regexp {^current_design|get_pins|get_lib_cells} $line]} continue
    if {$crossings eq "cut" && [regexp {^set_max_delay .*-ignore_clock_latency.*get_clocks} $line]} continue
    puts $copy $line
}
close $source_sdc
close $copy

# ==========================================================================
# Design
# ==========================================================================
if {$design eq "flat"} {
    foreach lib $::env(TIMING_LIBS) {
        read_liberty $lib
    }
    read_db $::env(TIMING_DB)
    read_spef $::env(TIMING_SPEF)

    # The project constraints take their port delays from the built trees
    # only when told that they exist. The stand-alone SDC needs neither.
    set ::clock_tree_built 1
    read_sdc $session_sdc
    set_propagated_clock [all_clocks]
} elseif {$design eq "model"} {
    read_liberty $::env(TIMING_MODEL)
    read_verilog $::env(TIMING_WRAPPER)
    link_design eri_engine_wrapper
    read_sdc $session_sdc
} else {
    puts "port_timing: TIMING_DESIGN must be flat or model, not $design"
    exit 1
}

if {$crossings eq "cut"} {
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] {list -group $clock}]]
}

# ==========================================================================
# Slack at each port
# ==========================================================================
set out [open $::env(TIMING_OUT) w]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    puts $out [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
puts "port_timing: $design, crossings $crossings, [llength [get_ports *]] ports"
