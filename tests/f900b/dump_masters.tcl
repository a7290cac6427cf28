# ==========================================================================
# dump_masters.tcl : instances, masters and pins of one database
# ==========================================================================
# Run under the router with no start-up file:
#     DUMP_DB=6_final.odb DUMP_OUT=final.tsv [DUMP_PINS=1] ROUTER -exit -no_init dump_masters.tcl
# Lines are tab separated, lengths and areas in um and um2:
#     die   xmin ymin xmax ymax
#     inst  name master type area xmin ymin xmax ymax
#     pin   instance terminal direction net signal-type      (DUMP_PINS=1)
#     port  name direction net                                (DUMP_PINS=1)

read_db $::env(DUMP_DB)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set pins  [expr {[info exists ::env(DUMP_PINS)] && $::env(DUMP_PINS)}]
set out   [open $::env(DUMP_OUT) w]

proc um {value} {
    global dbu
    return [format %.4f [expr {$value / $dbu}]]
}

# die
set die [$block getDieArea]
puts $out [join [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]

# instances
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set area   [format %.5f [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]]
    puts $out [join [list inst [$inst getName] [$master getName] [$master getType] $area \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
    incr count
    if {!$pins} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set type [$net getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} continue
        puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] \
            [$iterm getIoType] [$net getName] $type] \t]
    }
}

# ports
if {$pins} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        puts $out [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
    }
}

close $out
puts "dump_masters: $count instances of $::env(DUMP_DB) in $::env(DUMP_OUT)"
