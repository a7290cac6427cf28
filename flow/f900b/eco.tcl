# ==========================================================================
# eco.tcl : revision B's repair on the routed tile
# ==========================================================================
# The grade's ECO stage (flow/f900/eco.tcl), which also repairs hold ends
# that meet hold inside the flow's margin, with SLVT cells taken last, and
# two recovery passes that keep RECOVER_MARGIN ps of setup slack at SS:
# cells with setup to spare go one size smaller, then SLVT cells with setup
# to spare go to a slower threshold voltage of the same footprint. A second
# round repairs the hold ends that miss the margin on the extracted wires
# of the first.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup_repair.tcl]

proc env_or {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# ECO_DB and ECO_SDC_FILE may name another database than the route stage's
# last one and other constraints than the project's.
set eco_db       [env_or ECO_DB $::env(RESULTS_DIR)/5_3_fillcell.odb]
set eco_sdc      [env_or ECO_SDC_FILE $::env(ERI_SDC_FILE)]
set eco_result   $::env(RESULTS_DIR)/5_4_eco.odb
set eco_failed   $::env(RESULTS_DIR)/5_4_eco-failed.odb
set eco_report   $::env(REPORTS_DIR)/eco.rpt
set setup_margin [env_or SETUP_SLACK_MARGIN 0]
set hold_margin  [env_or HOLD_SLACK_MARGIN 0]
set started      [clock seconds]

# A result of an earlier run must never reach the final stage.
file delete -force $eco_result [file rootname $eco_result].sdc $eco_failed

# Report
set report [open $eco_report w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc fail {text} {
    note "FAIL  $text"
    close $::report
    error "eco: $text"
}

foreach path [list $eco_db $eco_sdc] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

# ==========================================================================
# Database, parasitics and constraints
# ==========================================================================
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $eco_db
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOORPLAN_TCL_DIR)/domains.tcl
set block [ord::get_db_block]

set extraction_corner 0
proc extract {stem} {
    if {!$::extraction_corner} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner 1
    }
    if {[catch {log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
        fail "extraction of [file tail $::eco_db]: $message"
    }
    write_spef $::env(OBJECTS_DIR)/$stem.spef
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $::env(OBJECTS_DIR)/$stem.spef
    }
}

extract eco_before

# Port delays count from the mean clock arrival at the registers, so the
# constraints are read once the routed wires time the trees.
set ::clock_tree_built 1
source $eco_sdc
set_propagated_clock [all_clocks]

# ==========================================================================
# Row clock trim
# ==========================================================================
# The routed root net of release 1.2's row tree moves the row registers'
# clocks by several ps from layout to layout (f900b-01, runs 7, 8 and 10),
# so the west branch's flavour, set to LVT after the trees
# (cts_repair.tcl), is chosen again here on the routed wires, which the
# ECO stage leaves as they are on the clock nets. The flavours share every
# shape. The aim is release 1.2's row clock: the mean of the earliest and
# latest row register arrival, which follows the models' mean insertion
# delay, read by clock_report.tcl on release 1.2's routed layout as
# 146.8 ps at SS and 81.9 ps at FF. The flavour with the smallest largest
# deviation over both corners is kept, and the constraints are read again
# so that the port budgets' reference registers follow it.
set row_aim {slow 146.8 fast 81.9}
proc row_deviation {} {
    set worst 0.0
    set sinks [::clock_arrival::sinks row_clk]
    dict for {corner aim} $::row_aim {
        if {![dict exists $sinks $corner]} {
            fail "row clock trim: no row_clk arrivals at corner $corner"
        }
        set times [dict values [dict get $sinks $corner]]
        set mean [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
        set worst [expr {max($worst, abs($mean - $aim))}]
        dict set ::row_means $corner [format %.1f $mean]
    }
    return $worst
}
set row_branch [$block findInst clkbuf_3_0__f_row_clk]
if {$row_branch eq "NULL"} {
    fail "row clock trim: no branch clkbuf_3_0__f_row_clk"
}
set row_kept [[$row_branch getMaster] getName]
set row_best ""
foreach flavour {R L SL} {
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        fail "row clock trim: no master BUFx12f_ASAP7_75t_$flavour"
    }
    $row_branch swapMaster $master
    set row_means {}
    set deviation [row_deviation]
    note [format "row clock trim: %s, models' mean SS %s ps, FF %s ps, largest deviation %.1f ps" \
        [$master getName] [dict get $row_means slow] [dict get $row_means fast] $deviation]
    if {$row_best eq "" || $deviation < [lindex $row_best 0]} {
        set row_best [list $deviation [$master getName]]
    }
}
$row_branch swapMaster [[ord::get_db] findMaster [lindex $row_best 1]]
note "row clock trim: [lindex $row_best 1] kept (was $row_kept)"
source $eco_sdc
set_propagated_clock [all_clocks]

# ==========================================================================
# Failures
# ==========================================================================
# Slacks in ps
proc timing_state {} {
    set state {}
    foreach corner [sta::corners] {
        set name [$corner name]
        dict set state "setup $name" [format %.2f [worst_slack -max -corner $name]]
        dict set state "hold $name"  [format %.2f [worst_slack -min -corner $name]]
    }
    dict set state "setup ends failing"     [sta::endpoint_violation_count max]
    dict set state "hold ends failing"      [sta::endpoint_violation_count min]
    dict set state "hold ends under margin" [llength [find_timing_paths -path_delay min \
        -slack_max $::hold_margin -group_path_count 100000 -endpoint_path_count 1]]
    dict set state "slew violations"        [sta::max_slew_violation_count]
    dict set state "capacitance violations" [sta::max_capacitance_violation_count]
    dict set state "fanout violations"      [sta::max_fanout_violation_count]
    return $state
}

proc failures {state} {
    set count 0
    foreach name {"setup ends failing" "hold ends failing" "hold ends under margin" "slew violations"
                  "capacitance violations" "fanout violations"} {
        incr count [dict get $state $name]
    }
    return $count
}

proc note_table {args} {
    set row "%-24s[string repeat { %10s} [llength $args]]"
    note [format $row "" {*}[lrange {before after} 0 [llength $args]-1]]
    dict for {name value} [lindex $args 0] {
        note [format $row $name {*}[lmap state $args {dict get $state $name}]]
    }
}

proc finish {text} {
    note "eco: $text"
    note "eco: [expr {[clock seconds] - $::started}] s"
    close $::report
    exit 0
}

set before [timing_state]
note "eco: $eco_db with $eco_sdc"
note "margins: setup $setup_margin ps, hold $hold_margin ps"
note_table $before

# Repair starts where an end fails, an end meets hold inside its margin or
# a limit is broken.
set recover_margin [env_or RECOVER_MARGIN $setup_margin]
note "recovery: threshold swaps keep $recover_margin ps of setup slack at SS"

# ==========================================================================
# Cells and wires before repair
# ==========================================================================
# Fill goes back after routing. The pin shapes, place and group of every
# cell and the pins of every routed net are kept, so that only nets whose
# cells changed lose their wires.
remove_fillers

set shapes {}
proc master_shape {master} {
    global shapes
    set name [$master getName]
    if {![dict exists $shapes $name]} {
        set shape [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shape [list [$mterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach box [$master getObstructions] {
            lappend shape [list OBS [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set shapes $name $shape
    }
    return [dict get $shapes $name]
}

proc cell_state {inst} {
    set group [$inst getGroup]
    list [master_shape [$inst getMaster]] [$inst getLocation] [$inst getOrient] \
        [expr {$group eq "NULL" ? "" : [$group getName]}]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach port [$net getBTerms] {
        lappend pins [$port getName]
    }
    return [lsort $pins]
}

set cells_before   {}
set masters_before {}
foreach inst [$block getInsts] {
    dict set cells_before   [$inst getName] [cell_state $inst]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set routed_before {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set routed_before [$net getName] [net_pins $net]
    }
}

# ==========================================================================
# Repair
# ==========================================================================
set repair_started [clock seconds]
set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd global_route -start_incremental

# Each repair runs only for what fails, aiming at the flow's margins. The
# border nets are held against restructuring, which also keeps repair from
# buffering them, so the hold is lifted for the limits alone, as after the
# trees, and the border is checked below.
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count] > 0} {
    hold_boundary 0
    repair_design_helper
    hold_boundary 1
}
# Setup takes threshold swaps first, LVT before SLVT, and larger cells
# only for what these leave (setup_repair.tcl); hold repair takes no SLVT
# cell.
if {[sta::endpoint_violation_count max] > 0} {
    note "repair: setup fails, repaired in stages"
    repair_setup_staged repair_timing_helper
}
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
if {[sta::endpoint_violation_count min] > 0 || [dict get $before "hold ends under margin"] > 0} {
    repair_timing_helper -hold -hold_missed_only
}
unset_dont_use $slvt
set_dont_use $::env(DONT_USE_CELLS)

# Size recovery
# Setup repair sizes cells up along paths that later meet with room to
# spare, and synthesis chose sizes before placement. A cell whose worst
# setup slack at SS is well above the recovery margin goes to the next
# smaller cell of its family, with the same threshold voltage and pins, in
# batches from the largest slack down. A batch is kept only if setup at
# SS keeps the recovery margin, hold keeps its margin (or what it had, if
# less) and no slew, capacitance or fanout limit is broken anew; else it
# is taken back and tried again in halves, down to single cells. Clock
# cells, registers, port buffers, spares and cells on held nets are left
# as they are. Smaller cells have other pin shapes, so their nets are
# routed again below.
proc size_family {name} {
    if {[regexp {^([A-Z][A-Z0-9]*?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name - family size vt]} {
        return [list $family $vt]
    }
    return {}
}
proc barred_cell {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc signal_terms {master} {
    set terms {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend terms [$mterm getName]
        }
    }
    return [lsort $terms]
}
# Smaller allowed cells of each family and threshold voltage, by area
set size_steps {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} continue
        set name [$master getName]
        set key [size_family $name]
        if {$key eq "" || [barred_cell $name] || [get_lib_cells -quiet $name] eq ""} continue
        dict lappend size_steps $key [list [expr {[$master getWidth] * [$master getHeight]}] $name]
    }
}
proc smaller_cell {master} {
    set key [size_family [$master getName]]
    if {$key eq "" || ![dict exists $::size_steps $key]} {
        return ""
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set best ""
    set best_area 0
    foreach entry [dict get $::size_steps $key] {
        lassign $entry other name
        if {$other < $area && $other > $best_area
            && [signal_terms [[ord::get_db] findMaster $name]] eq [signal_terms $master]} {
            set best $name
            set best_area $other
        }
    }
    return $best
}
proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
          + [sta::max_fanout_violation_count]}
}
proc held_cell {inst} {
    if {[$inst isDoNotTouch]} {
        return 1
    }
    if {[regexp {(^|\.)(clkbuf|clkload|skew_|input|output|u_spare)} [$inst getName]]} {
        return 1
    }
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc near_hold {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set pin [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && $slack < $::size_hold_guard} {
                return 1
            }
        }
    }
    return 0
}
set size_hold_guard [expr {$hold_margin + 10.0}]
set size_near_hold 0
set size_margin    [expr {$recover_margin + 15.0}]
set size_hold      [expr {min($hold_margin, [worst_slack -min])}]
set size_limits    [limit_violations]
set size_area_before 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set size_area_before [expr {$size_area_before + [$master getWidth] * [$master getHeight]}]
    }
}
set size_candidates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [held_cell $inst]} continue
    set target [smaller_cell [$inst getMaster]]
    if {$target eq ""} continue
    # Only cells whose every output is timed and meets the threshold
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack ""
        if {[$iterm getNet] ne "NULL"} {
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        }
        if {![string is double -strict $slack] || $slack > 1e6} {
            set worst ""
            break
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "" || $worst < $size_margin} continue
    # A smaller cell's nets are routed again, which moves hold on every
    # path through them: cells on a net whose driver has little hold slack
    # at FF are left alone.
    if {[near_hold $inst]} {
        incr size_near_hold
        continue
    }
    lappend size_candidates [list $worst [$inst getName] [[$inst getMaster] getName] $target]
}
set size_candidates [lsort -real -decreasing -index 0 $size_candidates]

proc size_batch_holds {} {
    expr {[worst_slack -max] >= $::recover_margin && [worst_slack -min] >= $::size_hold
          && [limit_violations] <= $::size_limits}
}
proc size_batch {batch} {
    set block [ord::get_db_block]
    foreach entry $batch {
        lassign $entry - name - target
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $target]
    }
    if {[size_batch_holds]} {
        return [llength $batch]
    }
    foreach entry $batch {
        lassign $entry - name master -
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    if {[llength $batch] == 1} {
        incr ::size_taken_back
        return 0
    }
    set half [expr {[llength $batch] / 2}]
    return [expr {[size_batch [lrange $batch 0 [expr {$half - 1}]]] + [size_batch [lrange $batch $half end]]}]
}
set size_taken_back 0
set size_swapped 0
for {set first 0} {$first < [llength $size_candidates]} {incr first 250} {
    incr size_swapped [size_batch [lrange $size_candidates $first [expr {$first + 249}]]]
}
set size_area_after 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set size_area_after [expr {$size_area_after + [$master getWidth] * [$master getHeight]}]
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
note [format "size recovery: %d of %d candidate cells one size smaller, %d taken back,\
    %d left for hold within %.0f ps; cell area %.1f um2 less; setup at SS %.2f ps, hold %.2f ps" \
    $size_swapped [llength $size_candidates] $size_taken_back $size_near_hold $size_hold_guard \
    [expr {($size_area_before - $size_area_after) / double($dbu) / $dbu}] \
    [worst_slack -max] [worst_slack -min]]

# Threshold recovery
# SLVT cells whose worst setup slack at SS is well above the margin go to
# LVT, or to RVT where the slack is larger still, in batches from the
# largest slack down. The flavours share every shape, so no wire changes.
# A batch after which setup falls under the margin is taken back, and the
# pass ends there.
proc slvt_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set slvt_before [slvt_count]
set recover_lvt [expr {$recover_margin + 15.0}]
set recover_rvt [expr {$recover_margin + 60.0}]
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [string match clkbuf* [$inst getName]]} continue
    set worst 1e9
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    if {$clocked || $worst < $recover_lvt} continue
    set flavour [expr {$worst >= $recover_rvt ? "R" : "L"}]
    set target [[ord::get_db] findMaster [regsub {_SL$} $master _$flavour]]
    if {$target eq "NULL"} continue
    lappend candidates [list $worst [$inst getName] $master [$target getName]]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# A batch that breaks the margin is taken back and tried again in smaller
# pieces, down to single cells, which are kept out where they break it.
proc swap_batch {batch} {
    set block [ord::get_db_block]
    foreach entry $batch {
        lassign $entry - name - target
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $target]
    }
    if {[worst_slack -max] >= $::recover_margin} {
        return [llength $batch]
    }
    foreach entry $batch {
        lassign $entry - name master -
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    if {[llength $batch] == 1} {
        incr ::taken_back
        return 0
    }
    set half [expr {[llength $batch] / 2}]
    return [expr {[swap_batch [lrange $batch 0 [expr {$half - 1}]]] + [swap_batch [lrange $batch $half end]]}]
}
set taken_back 0
set swapped 0
for {set first 0} {$first < [llength $candidates]} {incr first 250} {
    incr swapped [swap_batch [lrange $candidates $first [expr {$first + 249}]]]
}
note [format "recovery: %d of %d candidate SLVT cells swapped, %d taken back; setup at SS %.2f ps" \
    $swapped [llength $candidates] $taken_back [worst_slack -max]]
note "recovery: SLVT cells $slvt_before before, [slvt_count] after"

# ==========================================================================
# Rounds
# ==========================================================================
# The repair above times the wires of new cells by estimate. Once the
# first round is routed and extracted, a second round repairs the hold
# ends that then miss the margin, on the extracted wires, and routes again.
set slvt [get_lib_cells *_ASAP7_75t_SL]
set round 1
while 1 {
    # Placement
    # Cells that kept master, place and group are locked, so that only new,
    # resized and regrouped cells move.
    sort_new_cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict get $cells_before $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[catch {detailed_placement} message]} {
        fail "detailed_placement: $message"
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    connect_supplies

    # Domains
    set unclamped [unclamped_loads]
    if {[llength $unclamped] > 0} {
        fail "[llength $unclamped] always-on loads of switched nets, first [lrange $unclamped 0 4]"
    }

    # Repair may put a new cell into a group itself, so every new cell is held
    # to the sorting rules of domains.tcl.
    set missorted {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]]} continue
        if {[string match "u_aon.*" [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
        set switched [expr {[driven_from_eri $inst] || [loads_all_eri $inst]}]
        if {$switched != [in_eri_group $inst]} {
            lappend missorted [$inst getName]
        }
    }
    if {[llength $missorted] > 0} {
        fail "[llength $missorted] added cells in the wrong power domain, first [lrange $missorted 0 4]"
    }

    # Changes
    set added   0
    set resized 0
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            incr added
            dict set changed $name 1
            continue
        }
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
        if {[dict get $cells_before $name] ne [cell_state $inst]} {
            dict set changed $name 1
        }
    }
    set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
    if {$added + $removed + $resized + [dict size $changed] == 0} {
        if {$round == 1} {
            finish "repair changed no cell, [failures [timing_state]] failures left; no database written"
        }
        # The second round found nothing to change: the first round's layout
        # stands.
        log_cmd global_route -end_incremental
        log_cmd filler_placement $::env(FILL_CELLS)
        connect_supplies
        note "round $round: repair changed no cell"
        break
    }

    # Wires of changed nets
    # A cell that kept its pin shapes and place, as in a swap of threshold
    # voltage, keeps its wires.
    set cut 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [$net getName]
        set touched [expr {![dict exists $routed_before $name]
                           || [dict get $routed_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
        if {$touched} {
            odb::dbWire_destroy $wire
            incr cut
        }
    }
    if {[catch {log_cmd global_route -end_incremental \
            -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt} message]} {
        fail "global_route: $message"
    }
    set repair_time [expr {[clock seconds] - $repair_started}]

    set open_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open_nets
        }
    }
    note "changes: $added cells added, $removed removed, $resized resized, [dict size $changed] placed anew"
    note "nets to route: $open_nets, with the wires of $cut cut here"

    # ==========================================================================
    # Routing
    # ==========================================================================
    set route_started [clock seconds]
    set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    set route_args {}
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    if {[catch {log_cmd detailed_route -output_drc $drc_report -verbose 1 {*}$route_args} message]} {
        fail "detailed_route: $message"
    }

    # Router faults
    set route_faults 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report]
        set route_faults [regexp -all -line {^violation type:} [read $handle]]
        close $handle
    }
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
    set route_time [expr {[clock seconds] - $route_started}]
    note "router: $route_faults violations, $antenna_nets antenna nets, $route_time s"
    if {$route_faults > 0 || $antenna_nets > 0} {
        write_db $eco_failed
        fail "routing ended with $route_faults violations and $antenna_nets antenna nets\
            ([file tail $drc_report]); [file tail $eco_failed] kept"
    }

    if {![design_is_routed -verbose]} {
        write_db $eco_failed
        fail "nets left open after routing; [file tail $eco_failed] kept"
    }

    # ==========================================================================
    # Fill, timing and results
    # ==========================================================================
    log_cmd filler_placement $::env(FILL_CELLS)
    check_placement
    connect_supplies

    extract [expr {$round == 1 ? "eco_after" : "eco_after$round"}]
    set after [timing_state]
    note "round $round:"
    note_table $before $after

    set hold_left [expr {[dict get $after "hold ends failing"] + [dict get $after "hold ends under margin"]}]
    if {$round == 2 || $hold_left == 0} break

    # Second round: hold on the extracted wires
    incr round
    note "round $round: $hold_left hold ends under the margin after routing, repaired on extracted wires"
    remove_fillers
    set cells_before   {}
    set masters_before {}
    foreach inst [$block getInsts] {
        dict set cells_before   [$inst getName] [cell_state $inst]
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    set routed_before {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            dict set routed_before [$net getName] [net_pins $net]
        }
    }
    set repair_started [clock seconds]
    log_cmd global_route -start_incremental
    set_dont_use $slvt
    repair_timing_helper -hold -hold_missed_only
    unset_dont_use $slvt
    set_dont_use $::env(DONT_USE_CELLS)
}
set left [failures $after]
if {$left > 0} {
    note "eco: $left failures left after repair"
}

write_db $eco_result
write_sdc -no_timestamp [file rootname $eco_result].sdc
note "eco: [file tail $eco_result] written; round $round: repair $repair_time s, routing $route_time s"
note "eco: [expr {[clock seconds] - $started}] s"
close $report
