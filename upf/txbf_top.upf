# Power intent of txbf_top
upf_version 2.1

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_TX -elements {u_part0 u_part1 u_part2 u_part3}

# Supplies
create_supply_port VDD -direction in
create_supply_port VDD_TX -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_TX
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_TX -ports VDD_TX
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_TX -primary_power_net VDD_TX -primary_ground_net VSS

# Partition supply pins
connect_supply_net VDD_TX -ports {u_part0/VDD u_part1/VDD u_part2/VDD u_part3/VDD}
connect_supply_net VSS -ports {u_part0/VSS u_part1/VSS u_part2/VSS u_part3/VSS}

# States. VDD_TX is switched outside the chip, so no switch is described.
add_power_state PD_TOP.primary -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state PD_TX.primary -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state PD_TX.primary -state OFF {-supply_expr {power == `{OFF}}}

# Isolation of partition outputs, to idle or 0
# The clamps are instantiated in the RTL (g_clamp[*].u_clamps), so the
# strategies describe them and no cell is inserted. Each partition's clamps
# take their enables from the two isolation registers in its strip, which
# follow the power sequencer's isolate register by one tx_clk cycle.
foreach part {0 1 2 3} {
  set outputs [list u_part$part/sym u_part$part/busy u_part$part/ready u_part$part/underrun \
    u_part$part/mem_ack u_part$part/mem_rdata u_part$part/bist_done u_part$part/scan_out]
  set_isolation iso_symbols_$part -domain PD_TX \
    -elements [list u_part$part/sym] \
    -clamp_value 0 \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal isolate_symbol\[$part\] -isolation_sense high \
    -location parent
  set_isolation iso_control_$part -domain PD_TX \
    -elements [lrange $outputs 1 end] \
    -clamp_value 0 \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal isolate_control\[$part\] -isolation_sense high \
    -location parent
  set_isolation iso_fail_$part -domain PD_TX \
    -elements [list u_part$part/bist_fail] \
    -clamp_value 1 \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal isolate_control\[$part\] -isolation_sense high \
    -location parent
  # Timing repair sizes clamps up, so both drive strengths of each gate are listed
  use_interface_cell iso_symbol_cells_$part -strategy iso_symbols_$part -domain PD_TX -lib_cells {sg13g2_and2_1 sg13g2_and2_2}
  use_interface_cell iso_control_cells_$part -strategy iso_control_$part -domain PD_TX -lib_cells {sg13g2_and2_1 sg13g2_and2_2}
  use_interface_cell iso_fail_cells_$part -strategy iso_fail_$part -domain PD_TX -lib_cells {sg13g2_or2_1 sg13g2_or2_2}
}

# No level shifters: both rails are 1.2 V
