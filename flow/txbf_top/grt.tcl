# Top global route

# The stock step ends with an incremental global route that stops on any
# overflow. T10 to T31 kept about 300 at the bottom arm's symbol pins, whose
# gcells lay inside the partitions' obstruction, until the partition's
# symbol pins were cut to 0.3 um deep; a trial then kept 18 of congestion in
# the strip above the bottom arm, which the detailed router clears. This
# step routes once with overflow allowed and leaves timing repair to the ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(BLOCK_FLOW)/route.tcl

# Route, with pin access first
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Fail on a partition pin in a gcell that lies wholly inside its partition
source $::env(BLOCK_FLOW)/pin_gcells.tcl

# Leave antennas to the diodes at the partition edges and to the detailed
# router's repair. Repair on the global routes rerouted each diode's net
# incrementally and stopped on the same overflows (GRT-0232).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(BLOCK_FLOW)/report.tcl

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
