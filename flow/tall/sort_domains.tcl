# ==========================================================================
# sort_domains.tcl : added cells sorted, stale border holds released
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] .. scripts sort_domains.tcl]

# Repair buffers that the floorplan stage adds join no group until they are
# sorted here, so their nets were held as border nets although every cell
# on them is switched. One such net (82 loads of the BIST compare logic)
# kept 130 slew violations from every repair. Nets whose cells now lie in
# one domain are released; spare tie nets stay held.
proc release_stale_holds {} {
    set block [ord::get_db_block]
    set released 0
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [boundary_net $net]} continue
        if {[llength [$net getBTerms]] > 0} continue
        set spare 0
        foreach iterm [$net getITerms] {
            if {[string match *.u_spare_* [[$iterm getInst] getName]]} {
                set spare 1
                break
            }
        }
        if {$spare} continue
        $net setDoNotTouch 0
        incr released
    }
    puts "domains: $released nets held at the floorplan released, their cells now in one domain"
}
release_stale_holds
