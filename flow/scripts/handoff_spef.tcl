# ==========================================================================
# handoff_spef.tcl : parasitics of the routed block for each corner
# ==========================================================================
# The kit's extraction rules hold one model, so one extraction serves SS
# and FF alike. Each corner still gets its own file, which the timing
# sessions and the top read by corner.

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

foreach path [list $::env(HANDOFF_DB) $::env(HANDOFF_RC_RULES)] {
    if {![file exists $path]} {
        puts "handoff_spef: missing $path"
        exit 1
    }
}

read_db $::env(HANDOFF_DB)
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)

foreach corner {ss ff} {
    write_spef $out_dir/eri_engine_$corner.spef
}
