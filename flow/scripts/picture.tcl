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
save_image -width 1400 {*}$options $::env(PICTURE_FILE)
