# zae_lane configuration for OpenROAD-flow-scripts

ZAE_LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ZAE_ROOT     := $(abspath $(ZAE_LANE_DIR)/../..)
ZAE_COMMON   := $(ZAE_ROOT)/flow/common

# design
export DESIGN_NAME     = zae_lane
export DESIGN_NICKNAME = zae_lane
export PLATFORM        = asap7

ZAE_LANE_RTL = zae_pkg.sv zae_lane.sv zae_lane_bank.sv zae_lane_gearbox.sv zae_lane_crc.sv \
  zae_lane_scrambler.sv zae_lane_sequencer.sv zae_lane_status.sv zae_sram_256x256.sv zae_clock_gate.sv

export VERILOG_FILES      = $(addprefix $(ZAE_ROOT)/rtl/,$(ZAE_LANE_RTL))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(ZAE_ROOT)/flow/common/synth.tcl
export SDC_FILE           = $(ZAE_ROOT)/constraints/zae_lane_func.sdc

# SDC_FILE is gone by the clock tree step, which sources the SDC again.
export ZAE_LANE_SDC = $(ZAE_ROOT)/constraints/zae_lane_func.sdc

# libraries and corners
BANK_RAM = fakeram7_256x256

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(BANK_RAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(BANK_RAM).lib
export ASAP7_USE_VT    = LVT RVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(ZAE_LANE_DIR)/setup.tcl
export SKIP_REPORT_METRICS   = 1

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1176

# floorplan
# The height holds the SRAM with its keep-outs. The width gives 58% utilization of the
# core for the lane as release-2 finished it (1,650 um2 of cells, 28.5 um2 of taps and the
# 2,793 um2 SRAM), with taps grown in step with the core, rounded to 1,204 sites. The core
# stands one row and four sites inside the outline, so that only the M6 straps reach the
# block's edge as supply pins.
export DIE_AREA  = 0 0 65.016 120
export CORE_AREA = 0.216 0.27 64.8 119.61

export FOOTPRINT_TCL      = $(ZAE_LANE_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X  = 5
export MACRO_ROWS_HALO_Y  = 5
export PDN_TCL            = $(ZAE_LANE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(ZAE_COMMON)/scan_swap.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(ZAE_COMMON)/scan_stitch.tcl
export SCAN_CHAINS           = 4
export SCAN_DOMAIN_ORDER     = clk_lane clk_core
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_R

# clock tree and repair
# BUFx8 and BUFx12f give a shallower tree than the builder's own choice of BUFx24. The clock
# gates drive their own flops, and a root buffer stands at each clock pin (PRE_CTS_TCL), so
# the builder makes trees below the two root buffers alone.
export PRE_CTS_TCL         = $(ZAE_LANE_DIR)/pre_cts.tcl
export ZAE_CLOCK_GATES_TCL = $(ZAE_COMMON)/clock_gates.tcl
# Clock gate clones take six flops at most here, against twelve at the top. On the 65 um
# lane's placement the clk_core tree then reached its latest flop 14 ps sooner at SS, and
# clk_lane spread over 19 ps against 47 (tree estimates, runs/build_13.rst).
export ZAE_GATE_GROUP_SIZE = 6
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -clk_nets {clk_core_root clk_lane_root}

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ZAE_LANE_DIR)/clock.tcl
export HOLD_SLACK_MARGIN      = 12
