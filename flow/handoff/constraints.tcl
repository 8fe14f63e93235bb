# Hand-off constraints of one mode

set block_name $::env(BLOCK)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
puts "constraints: $block_name, mode $mode"

# Name each corner's cells and SRAM view
# The SRAM's fast view is characterised at -55 C and stands in for -40 C.
set corners {
  slow slow_1p08V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
}

# Load the final database with every corner's views and parasitics
read_db $::env(HANDOFF_DB)
define_corners {*}[lmap {short cell_corner sram_corner} $corners {set short}]
foreach {short cell_corner sram_corner} $corners {
  read_liberty -corner $short $platform/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty -corner $short ${sram_views}_$sram_corner.lib
  if {[[ord::get_db_block] findInst u_part0] ne "NULL"} {
    read_liberty -corner $short $::env(PARTITION_VIEWS)/txbf_partition_$short.lib
  }
  read_spef -corner $short $handoff/${block_name}_$cell_corner.spef
}

# Read the mode's constraints as sign-off reads them
# Clocks are propagated first, so that each port budget takes as its
# reference the register nearest the mean clock arrival at every corner.
set ::clock_tree_built 1
source flow/$block_name/$mode.sdc
set_propagated_clock [all_clocks]

# Stop on a mode that made no clock
if {[llength [all_clocks]] == 0} {
  error "constraints: $mode.sdc created no clock"
}

# Write them with every name resolved
write_sdc -no_timestamp -digits 6 $handoff/${block_name}_$mode.sdc
puts "constraints: wrote $handoff/${block_name}_$mode.sdc"
