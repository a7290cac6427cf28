# ==========================================================================
# picture.tcl : picture of the placed or routed block
# ==========================================================================
# PICTURE_DEF names the placed or final DEF and PICTURE_FILE the PNG. The LEFs are
# the flow's own, from its settings. Without the GUI the view is set by
# display options, and macros carry their instance names.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# A close view of some nets: every other signal wire is dropped from the
# session, and the picture is cut to PICTURE_AREA (um).
if {[info exists ::env(PICTURE_NETS_FILE)]} {
    set handle [open $::env(PICTURE_NETS_FILE)]
    set shown [split [string trim [read $handle]] \n]
    close $handle
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getName] in $shown || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
}

set options {}
foreach {control visible} {
    "Nets/Power"                 false
    "Nets/Ground"                false
    "Shape Types/Pins"           false
    "Instances/Physical/Welltap" false
    "Misc/Regions"               true
    "Misc/Instances/Names"       true
    "Misc/Scale bar"             true
} {
    lappend options -display_option [list $control $visible]
}
save_image -width 1400 {*}$area {*}$options $::env(PICTURE_FILE)
