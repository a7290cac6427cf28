# ==========================================================================
# pdn.tcl : two-domain power grid from M1 to M9
# ==========================================================================
# VDD_AON feeds the north band and the south strip, VDD_ERI the switched
# region, and both share VSS. Each domain has M1 and M2 rails, M5 and M6
# straps and M7, M8 and M9 straps that run out to the die edge, so that the
# two grids interleave above the region and VSS is joined in metal. The
# always-on M7 straps that cross the region join the strip to the band.
# Pitches and widths are derived in the specification's power grid section.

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
# Every macro takes its M4 supply rails from the M5 straps. The Boys
# table lies on its side, so its rails run north-south, parallel to the M5
# straps, which meet only the few rails they happen to lie on; the M5
# straps over it are cut away after the grid is built, and each rail takes
# stacked vias to the M6 straps that cross it (grid_openings.tcl).
define_pdn_grid -name eri_macros -voltage_domains ERI -macro \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid eri_macros -layers {M4 M5}

define_pdn_grid -name eri_macros_turned -voltage_domains ERI -macro \
    -orient {R90 R270 MXR90 MYR90} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid eri_macros_turned -layers {M4 M5}
