# zae_top targets, beside the stage targets that every block gets

# Hold repair sessions share their cells, setup guard and chains.
hold_common = ZAE_HOLD_COMMON_TCL=$(CURDIR)/flow/zae_top/hold_common.tcl
# At the fast corner the data cells' late delays are scaled toward the slow corner's, so that
# hold repair leaves the slow corner's setup alone (hold_common.tcl).
ZAE_FAST_GUARD := 1.8
zae_top_shift_sdc = cp $(CURDIR)/constraints/zae_top_shift.sdc $(call results,zae_top)/zae_top_shift.sdc

# hold repair after the clock tree, in the functional mode at the fast and then the slow corner
own_files_zae_top_cts := $(CURDIR)/flow/zae_top/hold.tcl $(CURDIR)/flow/zae_top/hold_common.tcl
after_zae_top_cts = \
  $(call orfs,zae_top) run RUN_SCRIPT=$(CURDIR)/flow/zae_top/hold.tcl $(hold_common) CORNERS=fast \
    ZAE_SETUP_GUARD=$(ZAE_FAST_GUARD) ZAE_HOLD_BUFFER_PERCENT=3.5 RUN_LOG_NAME_STEM=4_2_hold && \
  $(call orfs,zae_top) run RUN_SCRIPT=$(CURDIR)/flow/zae_top/hold.tcl $(hold_common) CORNERS=slow \
    ZAE_HOLD_BUFFER_PERCENT=1 RUN_LOG_NAME_STEM=4_3_hold_slow

# setup and then hold repair at global route, each session with its own corner alone
# Setup is repaired again after the hold sessions. In top-route-14 the fast session's 887
# repair buffers and 3,986 chain buffers took SS setup from +18.5 ps to -39.9 ps, despite the
# setup guard.
# The fast sessions repair hold to 25 ps. In top-route-13 the 15 ps that this session saw
# at FF became -16.3 ps at sign-off on 14 endpoints.
ZAE_GRT_FAST_HOLD_MARGIN := 25
own_files_zae_top_grt := $(CURDIR)/flow/zae_top/grt_repair.tcl $(CURDIR)/flow/zae_top/hold_common.tcl \
  $(CURDIR)/constraints/zae_top_shift.sdc
grt_session = $(call orfs,zae_top) run RUN_SCRIPT=$(CURDIR)/flow/zae_top/grt_repair.tcl $(hold_common) ZAE_HOLD_BUFFER_PERCENT=1
after_zae_top_grt = \
  $(zae_top_shift_sdc) && \
  $(grt_session) CORNERS=slow ZAE_REPAIR=setup ZAE_SDC_NAME=5_1_grt.sdc RUN_LOG_NAME_STEM=5_1_grt_setup && \
  $(grt_session) CORNERS=fast ZAE_REPAIR=hold ZAE_SDC_NAME=5_1_grt.sdc ZAE_SETUP_GUARD=$(ZAE_FAST_GUARD) \
    HOLD_SLACK_MARGIN=$(ZAE_GRT_FAST_HOLD_MARGIN) RUN_LOG_NAME_STEM=5_1_grt_hold && \
  $(grt_session) CORNERS=slow ZAE_REPAIR=hold ZAE_SDC_NAME=5_1_grt.sdc RUN_LOG_NAME_STEM=5_1_grt_hold_slow && \
  $(grt_session) CORNERS=fast ZAE_REPAIR=hold ZAE_SDC_NAME=zae_top_shift.sdc HOLD_SLACK_MARGIN=$(ZAE_GRT_FAST_HOLD_MARGIN) \
    ZAE_TOP_SDC=$(CURDIR)/constraints/zae_top_shift.sdc RUN_LOG_NAME_STEM=5_1_grt_hold_shift && \
  $(grt_session) CORNERS=slow ZAE_REPAIR=hold ZAE_SDC_NAME=zae_top_shift.sdc \
    ZAE_TOP_SDC=$(CURDIR)/constraints/zae_top_shift.sdc RUN_LOG_NAME_STEM=5_1_grt_hold_shift_slow && \
  $(grt_session) CORNERS=slow ZAE_REPAIR=setup ZAE_SDC_NAME=5_1_grt.sdc RUN_LOG_NAME_STEM=5_1_grt_setup_last && \
  $(grt_session) CORNERS=slow ZAE_REPAIR=report ZAE_SDC_NAME=5_1_grt.sdc RUN_LOG_NAME_STEM=5_1_grt_check

# early lane views
# Until the lane is routed and its views are written, the top floorplans and places with an
# abstract of the lane's placed database (make zae_top-place LANE_VIEWS=build/flow_top/early_lane/views).
# It has the lane's size and pins, but its timing views come from placement, so top timing
# across the lane's ports is an estimate then. Its clock pins also carry the lane's clock
# nets before the lane's tree is built (several hundred fF), so the top's clock tree waits for
# the lane's own views.
EARLY_LANE := $(BUILD)/flow_top/early_lane
EARLY_LANE_RESULTS := $(EARLY_LANE)/results/asap7/zae_lane/base

# The rule reads the lane's placed database as it stands, and never runs the lane's own stages.
.PHONY: top-early-lane
top-early-lane:
	test -f $(LANE_RESULTS)/3_place.odb
	mkdir -p $(EARLY_LANE_RESULTS) $(EARLY_LANE)/views
	cp $(LANE_RESULTS)/3_place.odb $(EARLY_LANE)/3_place.odb
	for corner in $(VIEW_CORNERS); do \
	  cp $(EARLY_LANE)/3_place.odb $(EARLY_LANE_RESULTS)/3_place.odb; \
	  sed '/set_driving_cell/d' constraints/zae_lane_func.sdc > $(EARLY_LANE_RESULTS)/3_place.sdc; \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/zae_lane/config.mk \
	    WORK_HOME=$(EARLY_LANE) NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	    ABSTRACT_SOURCE=3_place CORNERS=$$corner do-generate_abstract; \
	  cp $(EARLY_LANE_RESULTS)/zae_lane_$$corner.lib $(EARLY_LANE)/views/; \
	done
	cp $(EARLY_LANE_RESULTS)/zae_lane.lef $(EARLY_LANE)/views/
