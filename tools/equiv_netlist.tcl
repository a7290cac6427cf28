# ==========================================================================
# equiv_netlist.tcl : placed netlist for eqcheck, without scan outputs
# ==========================================================================
# Run as: EQUIV_DB=DB EQUIV_NETLIST=FILE laypnr -exit tools/equiv_netlist.tcl
# The RTL ties scan_out low and the layout stitches the chains to it, so
# the port leaves both sides of the check. Tap cells have no function.

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
