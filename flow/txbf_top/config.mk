# Top settings for OpenROAD-flow-scripts

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = txbf_top
export DESIGN_NICKNAME = txbf_top
export BLOCK_FLOW      = flow/txbf_top
export NUM_CORES       = 8
export SKIP_REPORT_METRICS = 1
# Swapping a clamp's inputs would join its isolation enable to the held
# partition output net (ODB-0373 after the tree, T16)
export SKIP_PIN_SWAP   = 1

# Libraries and corners
# The kit's SRAM views, since the platform's copies give A_DOUT a maximum
# capacitance of "6.4e-14" pF, which stops repair (RSZ-0169).
export SRAM            = RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_VIEWS      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The partition enters as a hardened block, by the views written from its
# own database, one corner a session
export PARTITION_VIEWS ?= build/txbf_partition/views
export PARTITION_GDS   ?= build/txbf_partition/results/6_final.gds
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(PARTITION_VIEWS)/txbf_partition.lef
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                         $(PARTITION_VIEWS)/txbf_partition_slow.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                         $(PARTITION_VIEWS)/txbf_partition_fast.lib
export LIB_FILES       = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                         $(PARTITION_VIEWS)/txbf_partition_slow.lib
export CORNERS         = slow fast

# Signal layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Stage settings
include $(BLOCK_FLOW)/synth.mk
include $(BLOCK_FLOW)/floorplan.mk
include $(BLOCK_FLOW)/place.mk
include $(BLOCK_FLOW)/cts.mk
include $(BLOCK_FLOW)/route.mk
