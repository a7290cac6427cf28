# ==========================================================================
# congestion.tcl : congestion maps of the placed and treed block
# ==========================================================================
# CONGESTION_DEF names the DEF after global routing and CONGESTION_STEM the
# path and first part of the picture names. The DEF carries no global
# routes, so the block is routed again here on the flow's layers with the
# flow's derating, and one heat map is saved for each layer that the row
# bus uses, then one for all layers.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CONGESTION_DEF)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion

proc save_congestion {} {
    set options {}
    foreach {control visible} {
        "Nets/Power"                   false
        "Nets/Ground"                  false
        "Nets/Signal"                  false
        "Nets/Clock"                   false
        "Heat Maps/Routing Congestion" true
        "Misc/Instances/Names"         true
        "Misc/Scale bar"               true
    } {
        lappend options -display_option [list $control $visible]
    }
    foreach layer {M4 M6 All} {
        gui::set_heatmap Routing Layer $layer
        gui::set_heatmap Routing rebuild
        save_image -width 1400 {*}$options $::env(CONGESTION_STEM)_$layer.png
    }
}

# heat maps are filled only with the GUI running
gui::show save_congestion false
