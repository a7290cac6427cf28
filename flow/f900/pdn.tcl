# ==========================================================================
# pdn.tcl : two-domain power grid of the 900 MHz grade
# ==========================================================================
# The tall tile's grid, strengthened inside the switched region only. At
# 900 MHz on release 1.2's layout the drop on VDD_ERI was 2.41% (f900-01):
# the R banks at 2.22 to 2.41%, and the cells near the region's north edge,
# 40 um north of the last row of VDD_ERI bumps, at 2.2%. That current runs
# north on M9 and M7; M9 is the abstract's and stays, so the switched
# grid gets a second set of VDD_ERI and VSS M7 straps of the same width and
# spacing, 4 um from the first. Its M8 straps stay at 1.6 um: the grid's
# three nets (VDD_ERI, VSS and the secondary VDD_AON) leave no room for
# wider ones at the 8 um pitch of the M9 straps above them. The always-on
# grid, the band and M9 are as in release 1.2. Its VDD_ERI straps above M6 are cut back to the switched
# region afterwards (grid_openings.tcl), so that no switched strap reaches
# the north or south edge where tiles of two rows abut.

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl

# ==========================================================================
# Supplies
# ==========================================================================
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_ERI -inst_pattern {u_eri\..*} -pin_pattern {^VDD$} -power
global_connect
connect_supplies

set_voltage_domain -name CORE -power VDD_AON -ground VSS
set_voltage_domain -name ERI -region ERI -power VDD_ERI -ground VSS -secondary_power VDD_AON

# ==========================================================================
# Standard cell grids
# ==========================================================================
# The always-on domain's M8 straps carry the band's current east-west, from
# its bumps to the row bus clusters at the band ends, so they are wider and
# closer there: 1.8 um (below the 1.805 um at which M8 needs two cuts a via)
# at the 1.0 um spacing that the deck asks of long M8 wires.
foreach {grid domain upper_offset m8_width m8_spacing m8_pitch} {
    aon_grid CORE 2.0 1.8 1.0 5.6
    eri_grid ERI  6.0 1.6 1.0 8.0
} {
    define_pdn_grid -name $grid -voltage_domains $domain
    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.256 -pitch 8.0 -offset $upper_offset -extend_to_boundary
    add_pdn_stripe -grid $grid -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $upper_offset -extend_to_boundary
    add_pdn_stripe -grid $grid -layer M9 -width 1.6   -spacing 1.0   -pitch 8.0 -offset $upper_offset -extend_to_boundary
    if {$grid eq "eri_grid"} {
        add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.256 -pitch 8.0 -offset 2.0 -nets {VDD_ERI VSS} -extend_to_boundary
        add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch 25.0 -offset 11.0 -nets VDD_AON -extend_to_boundary
    }
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid $grid -layers {M7 M8}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# ==========================================================================
# Macro grids
# ==========================================================================
# Every macro, the upright Boys table included, takes its M4 supply rails
# from the M5 straps that cross them.
define_pdn_grid -name eri_macros -voltage_domains ERI -macro \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid eri_macros -layers {M4 M5}
