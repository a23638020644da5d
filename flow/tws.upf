# Power intent of tws: the heap on a switchable supply, clamped on the always-on side

upf_version 2.0

# Domains
create_power_domain TOP -include_scope
create_power_domain HEAP -elements {u_heap}

# Supplies: VDD always on, VDD_SW switched off the block by the board, VSS common
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD -domain TOP
create_supply_net VSS -domain TOP
create_supply_net VDD_SW -domain HEAP
create_supply_net VSS -domain HEAP -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net HEAP -primary_power_net VDD_SW -primary_ground_net VSS

# Power states
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GROUND 0.0}
create_pst tws_states -supplies {VDD VDD_SW VSS}
add_pst_state heap_on -pst tws_states -state {ON ON GROUND}
add_pst_state heap_off -pst tws_states -state {ON OFF GROUND}

# Isolation: every heap output passes an AND (clamp to 0) or, for full, an OR (clamp to 1) in
# u_clamp, in the always-on domain. clamp_enable is HEAP_ISO and not scan_mode.
set_isolation heap_outputs -domain HEAP -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal clamp_enable -isolation_sense high -location parent
set_isolation heap_full -domain HEAP -elements {u_heap/full} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 1 -isolation_signal clamp_enable -isolation_sense high -location parent

# The heap's inputs come from the always-on domain and need no isolation, and both domains run
# at the same voltage, so there are no level shifters.
