# ============================================================================
# guthrie_pdu.upf
# Always-on and switched power domains
# ============================================================================

upf_version 2.1

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

create_power_domain PD_ALWAYS_ON -elements {.}
create_power_domain PD_SWITCHED  -elements {u_lane2 u_lane3}

# ----------------------------------------------------------------------------
# Supply network
# ----------------------------------------------------------------------------

# The board regulator switches VDD_SW, so the block holds no power switch
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

set_domain_supply_net PD_ALWAYS_ON -primary_power_net VDD    -primary_ground_net VSS
set_domain_supply_net PD_SWITCHED  -primary_power_net VDD_SW -primary_ground_net VSS

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------

add_port_state VDD    -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS    -state {GROUND 0.0}

create_pst guthrie_pdu_pst -supplies   {VDD VDD_SW VSS}
add_pst_state ALL_ON       -pst guthrie_pdu_pst -state {ON ON  GROUND}
add_pst_state SWITCHED_OFF -pst guthrie_pdu_pst -state {ON OFF GROUND}

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------

# Every output of lanes 2 and 3 already passes an AND clamp of the RTL
# (pdu_clamp, pdu_ready_clamp) in the always-on domain, so the strategy
# names those instances and no cell is to be inserted. The clamps act from
# registers of the power control, one clk edge after pm_clamp_enable, and
# the power-down order (clamp, reset, supply off) allows for that edge.
set_isolation ISO_SWITCHED -domain PD_SWITCHED \
    -applies_to       outputs \
    -clamp_value      0 \
    -isolation_signal pm_clamp_enable \
    -isolation_sense  high \
    -location         parent

set_isolation ISO_SWITCHED -domain PD_SWITCHED -update \
    -isolation_power_net  VDD \
    -isolation_ground_net VSS

set_isolation ISO_SWITCHED -domain PD_SWITCHED -update \
    -instance {{u_clamp2 clamp} {u_clamp3 clamp} {u_ready_clamp2 clamp} {u_ready_clamp3 clamp}}

# ----------------------------------------------------------------------------
# Retention and reset
# ----------------------------------------------------------------------------

# No register of lanes 2 and 3 is retained. The domain returns through
# pm_switched_reset, which is sampled on clk in the always-on domain and
# resets both lanes synchronously. It is held for at least 16 clk cycles
# after VDD_SW returns, with the clock running.
add_power_state PD_SWITCHED \
    -state RUN   {-logic_expr {pm_switched_reset == 0 && pm_clamp_enable == 0}} \
    -state RESET {-logic_expr {pm_switched_reset == 1}}
