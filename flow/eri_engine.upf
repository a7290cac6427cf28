# ==========================================================================
# eri_engine.upf : power intent, two domains sharing VSS
# ==========================================================================

upf_version 2.1
set_design_top eri_engine

# ==========================================================================
# Domains
# ==========================================================================
create_power_domain PD_AON -include_scope
create_power_domain PD_ERI -elements {u_eri}

# ==========================================================================
# Supplies
# ==========================================================================
create_supply_port VDD_AON
create_supply_port VDD_ERI
create_supply_port VSS

create_supply_net VDD_AON
create_supply_net VDD_ERI
create_supply_net VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_ERI -ports VDD_ERI
connect_supply_net VSS     -ports VSS

create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_ERI -function {power VDD_ERI} -function {ground VSS}

associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_ERI -handle PD_ERI.primary

# ==========================================================================
# Power states
# ==========================================================================
add_power_state SS_AON -state ON  {-supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}}}
add_power_state SS_ERI -state ON  {-supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}}}
add_power_state SS_ERI -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}

# ==========================================================================
# Isolation
# ==========================================================================
# The clamps exist in the RTL as AND2 cells in u_aon (u_aon/u_iso), so the
# strategy names them instead of asking for new cells. The control is the
# clamp enable after the test-mode gate, low while the clamps are engaged.
set_isolation ISO_ERI -domain PD_ERI \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_supply SS_AON \
    -location parent
set_isolation_control ISO_ERI -domain PD_ERI \
    -isolation_signal u_aon/u_pwr/u_clamp_gate/Y \
    -isolation_sense low
use_interface_cell ISO_CELLS -strategy ISO_ERI -domain PD_ERI \
    -lib_cells {AND2x2_ASAP7_75t_R}
