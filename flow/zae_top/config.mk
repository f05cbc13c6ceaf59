# zae_top design configuration for OpenROAD-flow-scripts

ZAE_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ZAE_ROOT    := $(abspath $(ZAE_TOP_DIR)/../..)

export DESIGN_NAME     = zae_top
export DESIGN_NICKNAME = zae_top
export PLATFORM        = asap7
export NUM_CORES      ?= 4

# Sources
# The lane is a black box here. slang still reads the lane's units, and the kit's model of
# the bank SRAM gives it the ports of the one module that the lane's RTL leaves open.
ZAE_RTL ?= $(ZAE_ROOT)/rtl/zae_pkg.sv $(filter-out %/zae_pkg.sv,$(sort $(wildcard $(ZAE_ROOT)/rtl/*.sv)))
export VERILOG_FILES      = $(ZAE_RTL) $(PLATFORM_DIR)/verilog/fakeram7_256x256.v
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(ZAE_ROOT)/flow/common/synth.tcl
export SYNTH_BLACKBOXES   = zae_lane fakeram7_256x256
export SDC_FILE           = $(ZAE_ROOT)/constraints/zae_top_func.sdc
export ZAE_TOP_SDC        = $(SDC_FILE)

# Lane views
# Until the lane's own views are built, LANE_LEF can point at a floorplanning abstract.
ZAE_LANE_VIEWS ?= $(ZAE_ROOT)/build/zae_lane/views
LANE_LEF       ?= $(ZAE_LANE_VIEWS)/zae_lane.lef
LANE_LIBS_SLOW ?= $(wildcard $(ZAE_LANE_VIEWS)/zae_lane_slow.lib)
LANE_LIBS_FAST ?= $(wildcard $(ZAE_LANE_VIEWS)/zae_lane_fast.lib)
LANE_LIBS_TYP  ?= $(wildcard $(ZAE_LANE_VIEWS)/zae_lane_typ.lib)
LANE_GDS       ?= $(wildcard $(ZAE_LANE_VIEWS)/zae_lane.gds)

ZONE_TABLE_RAM = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LEFS = $(ZONE_TABLE_RAM) $(LANE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LANE_LIBS_TYP)
export ADDITIONAL_GDS  = $(LANE_GDS)

# Corners
# The zone-table SRAM has one typical view, so it is read at both corners and derated in the SDC.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LANE_LIBS_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LANE_LIBS_FAST)

# Synthesis
export ADDER_MAP_FILE          =
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1176
export TNS_END_PERCENT         = 100

export LAYER_PARASITICS_FILE = $(ZAE_TOP_DIR)/setup.tcl

# Floorplan
# The die is set by the lanes (four west, four south, 12 um channels) and the DRAM PHY notch.
export DIE_AREA          = 0 0 470.016 560.52
export CORE_AREA         = 0.54 0.54 469.476 559.98
export ZAE_NOTCH_X       = 0.55
export ZAE_NOTCH_Y       = 0.45
export POST_FLOORPLAN_TCL = $(ZAE_TOP_DIR)/floorplan.tcl
export ZAE_SCAN_SWAP_TCL  = $(ZAE_ROOT)/flow/common/scan_swap.tcl
# The dividers' flops stay out of the chains. They sit at the lane taps and on the trunk,
# about 140 ps ahead of the registers around them at FF, and in top-cts-7 hold repair could
# not mend a chain link out of them (-132 ps). Scan mode bypasses every divider.
export SCAN_KEEP_PLAIN    = u_clocking.u_lane_div* u_clocking.u_cfg_div*
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL           = $(ZAE_TOP_DIR)/pdn.tcl
export POST_PDN_TCL      = $(ZAE_TOP_DIR)/pdn.tcl
export ZAE_POWER_SOURCES = $(RESULTS_DIR)/power_sources.toml

# Placement
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan
# The top's own flops form eight chains on scan_in[39:32] and scan_out[39:32]. The lanes'
# chains reach their ports through the RTL. No chain ends on a reset synchronizer's first
# stage, and the clk_cfg flops lead, since their clock comes later through the divider's mux.
export POST_GLOBAL_PLACE_TCL = $(ZAE_TOP_DIR)/global_place.tcl
export ZAE_SCAN_STITCH_TCL   = $(ZAE_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS           = 8
export SCAN_FIRST_PORT       = 32
export SCAN_AVOID_LAST       = *first_stage*
export SCAN_DOMAIN_ORDER     = u_clocking.u_cfg_mux.u_mux
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_R

# Clock tree and repair
export HOLD_SLACK_MARGIN      = 15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(ZAE_TOP_DIR)/clock.tcl
export ZAE_CLOCK_GATES_TCL    = $(ZAE_ROOT)/flow/common/clock_gates.tcl
export ZAE_SUBTREE_TCL        = $(ZAE_TOP_DIR)/subtree.tcl
export POST_CTS_TCL           = $(ZAE_TOP_DIR)/clock.tcl
export SKIP_REPORT_METRICS    = 1

# Global route
# Repair after global route would load both corners again, with the false hold misses of the
# divided clocks. Hold and setup are repaired after the tree instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL   = $(ZAE_TOP_DIR)/grt.tcl

# Detailed route
# The trunk's segments that the global route put below M6 get guides on the clock layers.
export PRE_DETAIL_ROUTE_TCL = $(ZAE_TOP_DIR)/trunk_guides.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(ZAE_TOP_DIR)/names.tcl
