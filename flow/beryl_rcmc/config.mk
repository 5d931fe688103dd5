include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = beryl_rcmc
export DESIGN_NICKNAME = beryl_rcmc
BLOCK_DIR = $(FLOW_DIR)/beryl_rcmc

# synthesis, with the partition as a hardened block known from its Liberty view
export VERILOG_FILES ?= $(RTL_COMMON) $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/beryl_rcmc.sdc
# the top holds only 512x64 SRAMs, but rtl/common wraps all three, so all are read
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_1P_256x48_c2_bm_bist \
        RM_IHPSG13_1P_512x32_c2_bm_bist
PARTITION_VIEWS ?= $(WORK_HOME)/results/$(PLATFORM)/rcmc_partition/$(FLOW_VARIANT)
BLOCK_LEFS = $(PARTITION_VIEWS)/rcmc_partition.lef
BLOCK_SLOW_LIBS = $(PARTITION_VIEWS)/rcmc_partition_slow.lib
BLOCK_FAST_LIBS = $(PARTITION_VIEWS)/rcmc_partition_fast.lib
BLOCK_TYP_LIBS = $(PARTITION_VIEWS)/rcmc_partition_typ.lib
BLOCK_GDS = $(PARTITION_VIEWS)/rcmc_partition.gds
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synthesis.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/taps.tcl
export MIN_ROUTING_LAYER = Metal2
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/parasitics.tcl
export MAX_ROUTING_LAYER = TopMetal1

# placement: the strip is kept thin, so its cells sit closer than the partition's
export PLACE_DENSITY = 0.72
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/registers.tcl
export PRE_RESIZE_TCL = $(BLOCK_DIR)/resize.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/place_repair.tcl

# scan: the top's own chains run from scan_in[15:8] to scan_out[39:32]
export SCAN_CHAINS = 8
export SCAN_IN_OFFSET = 8
export SCAN_OUT_OFFSET = 32

# clock tree: the AXI clock is delayed to the core clock's arrival before repair
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl

# global route, with diodes at the partitions' edges
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/antennas.tcl

# No antenna repair after detailed routing at the top: in run base the
# router reached 0 violations in 25 minutes, and after 251 diodes went in,
# its reroute fell only from 4,162 to 1,011 violations over nine passes of up
# to 10 minutes each. Antenna faults left by the route are listed in the
# sign-off record instead.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
