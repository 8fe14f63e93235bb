# Top, TX-off mode

set tx_clk_period 7.142857
set hclk_period 10.0
source flow/txbf_top/clocks.sdc

# Test controls
# Hold scan shift off outside test
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so that isolation stays with the power sequencer
set_case_analysis 0 [get_ports test_mode]

# Partitions unpowered
# With VDD_TX off the power sequencer holds isolation engaged. Hold every
# clamp's enable pin so that each partition output leaves at its clamp value
# (AND gates low, OR gates high) whatever the unpowered partition drives.
set_case_analysis 0 [get_pins {g_clamp*g_low.u_gate/B}]
set_case_analysis 1 [get_pins {g_clamp*g_high.u_gate/B}]
# The power sequencer stops the partition clocks before it drops pm_tx_ack,
# so hold each partition clock gate's output low.
set_case_analysis 0 [get_pins {g_clock_gate*u_gate.u_cell/GCLK}]

source flow/txbf_top/ports.sdc
source flow/common/derate.sdc
source flow/txbf_top/budgets.sdc
source flow/txbf_top/resets.sdc


# Scan data
# Cut setup from every scan_in port, as in functional mode: each reaches only
# the scan data pin of its chain's first flop, and scan_en is held at 0 here
# too, so the pin is never captured. Left timed, scan_in[16] made lane 0's
# first SRAM input register a port register of this mode, 0.63 ns after
# the registers' mean at the slow corner (T24). shift.sdc times these wires
# at the shift period, and hold stays checked. The cut names the scan data
# pins, and exists only once the flow has swapped in the scan flops: on the
# synthesised netlist no path from a scan input is timed in this mode, and
# a cut would match nothing.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins]} {
  set_false_path -setup -from [get_ports {scan_in[*]}] -to $scan_data_pins
}
