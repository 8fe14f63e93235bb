# Partition port drivers and long wires, before timing repair

source $::env(BLOCK_FLOW)/port_drivers.tcl

# Buffer every wire longer than 500 um. Nets between the pin channels go
# round the banks, and the placement estimate does not see that detour, so
# single x1 gates on them broke the slew limit at sign-off.
estimate_parasitics -placement
repair_design -max_wire_length 500
