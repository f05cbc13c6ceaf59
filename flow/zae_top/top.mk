# zae_top targets, beside the stage targets that every block gets

# The steps after the tree, global route and route stages are recipes in this file, so the
# file counts in those stages' signatures. The slew and clock balance steps (7f50952 to
# e56f738) went into the route stage with no file that its signature read changing.
zae_top_recipes := $(CURDIR)/flow/zae_top/top.mk

# Hold repair sessions share their cells, setup guard and chains.
hold_common = ZAE_HOLD_COMMON_TCL=$(CURDIR)/flow/zae_top/hold_common.tcl
# At the fast corner the data cells' late delays are scaled toward the slow corner's, so that
# hold repair leaves the slow corner's setup alone (hold_common.tcl).
ZAE_FAST_GUARD := 1.8
zae_top_shift_sdc = cp $(CURDIR)/constraints/zae_top_shift.sdc $(call results,zae_top)/zae_top_shift.sdc

# hold repair after the clock tree, in the functional mode at the fast and then the slow corner
own_files_zae_top_cts := $(CURDIR)/flow/zae_top/hold.tcl $(CURDIR)/flow/zae_top/hold_common.tcl $(zae_top_recipes)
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
own_files_zae_top_grt := $(CURDIR)/flow/zae_top/grt_repair.tcl $(CURDIR)/flow/zae_top/hold_common.tcl $(zae_top_recipes) \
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

# ECO on the routed top (eco.tcl)
# The flow's routed database is copied into the eco flow variant, extracted as the final
# report extracts it, repaired on that extraction one corner a session, and routed again by
# the flow's own detailed route from the guides. The result goes back as the route stage's
# 5_route.odb. In top-route-14 setup at global route read +20.0 ps and sign-off -32.7 ps,
# and the 13.9 ps hold misses at FF were not seen at global route at all.
#
# Clock balance edits (eco.tcl, step clock): 'remove:PAD' or 'add:CELL/PIN', none at present.
# From the clk_core arrivals at every flop of top-route-14 at SS (488.4 to 614.1 ps, limits
# 600 ps and a spread of 100 ps), region 4's tap (608.8 to 614.1 ps, with its gated
# registers up to 610 ps) and lane 2's tap (flops to 603.4 ps) would each lose a pad, and
# lane 6's (from 488.4 ps) gain one. That edit was tried and left out: on the extraction of
# the unedited wires, the clock gates' clock in region 4 moved 52 ps for the one pad of
# 26 ps, and taking a second pad out of its register subtree moved nothing, so no repair
# could be judged on those figures. The balance belongs to the tree stage.
ZAE_ECO_CLOCK_EDITS :=
# The route stage's ECO works in the eco flow variant. The finish stage runs one more round in
# a variant of its own (finish.mk), so that the route stage's logs stay.
ZAE_ECO_VARIANT := eco
ZAE_ECO_RESULTS = $(BUILD)/zae_top/results/asap7/zae_top/$(ZAE_ECO_VARIANT)
own_files_zae_top_route := $(CURDIR)/scripts/eco_clock_balance.tcl $(CURDIR)/flow/zae_top/eco.tcl $(CURDIR)/flow/zae_top/hold_common.tcl $(CURDIR)/flow/zae_top/names.tcl $(zae_top_recipes) \
  $(CURDIR)/constraints/zae_top_shift.sdc $(CURDIR)/scripts/eco_flat_hold.tcl $(CURDIR)/scripts/sta_session.tcl \
  $(CURDIR)/scripts/eco_vt_swap.tcl
# Flat timing of the whole hierarchy after the hold steps lists the top's register pins that
# it finds short of hold (scripts/eco_flat_hold.tcl), one sta session a mode and corner, and
# the last step puts delay on them. A session that does not finish stops the stage.
ZAE_ECO_FLAT_MARGIN := 10
# The hold steps read the routed extraction, which gave the same hold misses as sign-off in
# top-route-14, so their margin covers only the new route. At 25 ps, as at global route, the
# fast step put 965 repair buffers and 2,054 chain buffers on endpoints within 25 ps.
ZAE_ECO_HOLD_MARGIN := 12
ZAE_ECO_FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
ZAE_ECO_LOGS = $(BUILD)/zae_top/logs/asap7/zae_top/$(ZAE_ECO_VARIANT)
eco_flat_hold = \
  pids= && for s in $(ZAE_ECO_FLAT_SESSIONS); do \
    ZAE_LEVEL=zae_top ZAE_MODE=$${s%_*} ZAE_CORNER=$${s\#*_} ZAE_SDC= \
    ZAE_LANE_NETLIST=$(LANE_RESULTS)/6_final.v ZAE_LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
    ZAE_TOP_NETLIST=$(ZAE_ECO_RESULTS)/eco_3.v ZAE_TOP_SPEF=$(ZAE_ECO_RESULTS)/eco.spef \
    ZAE_ECO_HOLD_MARGIN=$(ZAE_ECO_FLAT_MARGIN) ZAE_ECO_HOLD_LIST=$(ZAE_ECO_RESULTS)/flat_hold_$$s.txt \
    sta -no_splash -exit $(CURDIR)/scripts/eco_flat_hold.tcl > $(ZAE_ECO_LOGS)/eco_flat_hold_$$s.log 2>&1 & \
    pids="$$pids $$!"; done && \
  for p in $$pids; do wait $$p; done && \
  for s in $(ZAE_ECO_FLAT_SESSIONS); do grep -q '^eco_flat_hold:' $(ZAE_ECO_LOGS)/eco_flat_hold_$$s.log; done
eco_session = $(call orfs,zae_top) FLOW_VARIANT=$(ZAE_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/zae_top/eco.tcl $(hold_common) \
  ZAE_ECO_SETUP_MARGIN=10 ZAE_HOLD_BUFFER_PERCENT=1
# Rounds
# A step times the nets that an earlier step of its round made with no wire parasitics: the
# extraction knows them not, and read_spef leaves nets outside the file bare (a probe on the
# first round's databases: 0.00 fF of wire on its new nets, with or without a placement
# estimate first). The first round's route then read -27 ps at clock-gate enables that its
# last step had left at +10 ps. So a second round starts again from the first round's routed
# and extracted database, where its smaller edits are timed on real wires.
# One or two rounds.
ZAE_ECO_ROUNDS := 2
after_zae_top_route = $(eco_round)$(if $(filter 2,$(ZAE_ECO_ROUNDS)), && $(eco_round)) && $(eco_vt) && $(eco_slew) && $(eco_clock_balance)
eco_round = \
  rm -rf $(ZAE_ECO_RESULTS) && mkdir -p $(ZAE_ECO_RESULTS) $(ZAE_ECO_LOGS) && \
  cp $(call results,zae_top)/5_route.odb $(ZAE_ECO_RESULTS)/5_route_flow.odb && \
  cp $(call results,zae_top)/5_route.sdc $(ZAE_ECO_RESULTS)/5_route_flow.sdc && \
  cp $(CURDIR)/constraints/zae_top_shift.sdc $(ZAE_ECO_RESULTS)/zae_top_shift.sdc && \
  $(eco_session) CORNERS=slow ZAE_ECO_STEP=extract ZAE_ECO_IN=5_route_flow.odb \
    ZAE_NAMES_TCL=$(CURDIR)/flow/zae_top/names.tcl RUN_LOG_NAME_STEM=eco_0_extract && \
  $(if $(ZAE_ECO_CLOCK_EDITS),$(eco_session) CORNERS=slow ZAE_ECO_STEP=clock ZAE_ECO_IN=5_route_flow.odb ZAE_ECO_OUT=eco_0.odb \
    ZAE_SDC_NAME=5_route_flow.sdc ZAE_ECO_CLOCK_EDITS='$(ZAE_ECO_CLOCK_EDITS)' RUN_LOG_NAME_STEM=eco_0_clock &&) \
  $(eco_session) CORNERS=slow ZAE_ECO_STEP=setup ZAE_ECO_IN=$(if $(ZAE_ECO_CLOCK_EDITS),eco_0.odb,5_route_flow.odb) \
    ZAE_ECO_OUT=eco_1.odb ZAE_SDC_NAME=5_route_flow.sdc RUN_LOG_NAME_STEM=eco_1_setup && \
  $(eco_session) CORNERS=fast ZAE_ECO_STEP=hold ZAE_ECO_IN=eco_1.odb ZAE_ECO_OUT=eco_2.odb \
    ZAE_SDC_NAME=5_route_flow.sdc ZAE_SETUP_GUARD=$(ZAE_FAST_GUARD) HOLD_SLACK_MARGIN=$(ZAE_ECO_HOLD_MARGIN) \
    RUN_LOG_NAME_STEM=eco_2_hold && \
  $(eco_session) CORNERS=fast ZAE_ECO_STEP=hold ZAE_ECO_IN=eco_2.odb ZAE_ECO_OUT=eco_3.odb \
    ZAE_SDC_NAME=zae_top_shift.sdc ZAE_TOP_SDC=$(CURDIR)/constraints/zae_top_shift.sdc ZAE_SETUP_GUARD=$(ZAE_FAST_GUARD) \
    HOLD_SLACK_MARGIN=$(ZAE_ECO_HOLD_MARGIN) RUN_LOG_NAME_STEM=eco_3_hold_shift && \
  $(eco_flat_hold) && \
  $(eco_session) CORNERS=slow ZAE_ECO_STEP=route ZAE_ECO_IN=eco_3.odb ZAE_ECO_OUT=5_1_grt.odb \
    ZAE_SDC_NAME=5_route_flow.sdc HOLD_SLACK_MARGIN=$(ZAE_ECO_FLAT_MARGIN) \
    ZAE_ECO_FLAT_HOLD='$(foreach s,$(ZAE_ECO_FLAT_SESSIONS),$(ZAE_ECO_RESULTS)/flat_hold_$(s).txt)' \
    RUN_LOG_NAME_STEM=eco_4_setup && \
  $(eco_route) && \
  $(call orfs,zae_top) FLOW_VARIANT=$(ZAE_ECO_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc && \
  cp $(ZAE_ECO_RESULTS)/5_route.odb $(call results,zae_top)/5_route.odb && \
  cp $(ZAE_ECO_RESULTS)/5_route.sdc $(call results,zae_top)/5_route.sdc

# Threshold swaps (scripts/eco_vt_swap.tcl)
# After the rounds, flat timing of the whole hierarchy on the routed extraction gives the
# top's RVT cells on every path under ZAE_ECO_VT_MARGIN ps of setup at func SS the LVT
# master of the same footprint, and the swaps go into the database with no new route. In
# top-eco-1 the last misses (-19.9 ps on two endpoints) ran from the core reset synchronizer
# through three RVT buffers to lane 7's divider; on the sign-off extraction of top-5 the
# swaps took setup to +5.0 ps with 22 cells, and hold at FF and SS in both modes did not move.
# Sessions at FF and SS apply the list and report hold; their figures stand in the log.
ZAE_ECO_VT_MARGIN := 5
ZAE_ECO_VT_CHECKS := func_fast shift_fast shift_slow
eco_vt_session = ZAE_LEVEL=zae_top ZAE_MODE=$${s%_*} ZAE_CORNER=$${s\#*_} ZAE_SDC= \
    ZAE_LANE_NETLIST=$(LANE_RESULTS)/6_final.v ZAE_LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
    ZAE_TOP_NETLIST=$(ZAE_ECO_RESULTS)/5_route_flow.v ZAE_TOP_SPEF=$(ZAE_ECO_RESULTS)/eco.spef \
    ZAE_ECO_VT_MARGIN=$(ZAE_ECO_VT_MARGIN) ZAE_ECO_VT_LIST=$(ZAE_ECO_RESULTS)/vt_swaps.txt \
    sta -no_splash -exit $(CURDIR)/scripts/eco_vt_swap.tcl
eco_vt = \
  rm -rf $(ZAE_ECO_RESULTS) && mkdir -p $(ZAE_ECO_RESULTS) $(ZAE_ECO_LOGS) && \
  cp $(call results,zae_top)/5_route.odb $(ZAE_ECO_RESULTS)/5_route_flow.odb && \
  cp $(call results,zae_top)/5_route.sdc $(ZAE_ECO_RESULTS)/5_route_flow.sdc && \
  $(eco_session) CORNERS=slow ZAE_ECO_STEP=extract ZAE_ECO_IN=5_route_flow.odb \
    ZAE_NAMES_TCL=$(CURDIR)/flow/zae_top/names.tcl RUN_LOG_NAME_STEM=eco_5_extract && \
  s=func_slow && $(eco_vt_session) > $(ZAE_ECO_LOGS)/eco_vt_swap.log 2>&1 && \
  grep -q '^eco_vt_swap: .* cells swapped to LVT' $(ZAE_ECO_LOGS)/eco_vt_swap.log && \
  pids= && for s in $(ZAE_ECO_VT_CHECKS); do \
    ZAE_ECO_VT_APPLY=$(ZAE_ECO_RESULTS)/vt_swaps.txt $(eco_vt_session) > $(ZAE_ECO_LOGS)/eco_vt_check_$$s.log 2>&1 & \
    pids="$$pids $$!"; done && \
  for p in $$pids; do wait $$p; done && \
  for s in $(ZAE_ECO_VT_CHECKS); do grep -q '^eco_vt_swap: applied' $(ZAE_ECO_LOGS)/eco_vt_check_$$s.log; done && \
  $(eco_session) CORNERS=slow ZAE_ECO_STEP=vt ZAE_ECO_IN=5_route_flow.odb ZAE_ECO_OUT=5_route.odb \
    ZAE_ECO_VT_LIST=$(ZAE_ECO_RESULTS)/vt_swaps.txt RUN_LOG_NAME_STEM=eco_6_vt && \
  cp $(ZAE_ECO_RESULTS)/5_route.odb $(call results,zae_top)/5_route.odb

# Slew repair after the last route (eco.tcl, step slew)
# The threshold step leaves the routed wires as they are, so its extraction is that of the
# database that goes to sign-off. Slew and capacitance repair on it, with this margin in
# percent of each limit, adds or resizes cells, and only the nets that it changed are routed
# again. With no change the stage keeps the threshold step's database.
ZAE_ECO_SLEW_MARGIN := 10

# ECO routes
# The route can stop on a pin without an access point (DRT-1231) on a net that kept its
# wires. That net then loses them too (eco.tcl, step unwire), up to ZAE_ECO_ROUTE_ATTEMPTS
# routes in all. Any other failure stops the stage.
ZAE_ECO_ROUTE_ATTEMPTS := 4
eco_route = \
  for attempt in $$(seq 1 $(ZAE_ECO_ROUTE_ATTEMPTS)); do \
    if $(call orfs,zae_top) FLOW_VARIANT=$(ZAE_ECO_VARIANT) do-5_2_route; then break; fi; \
    sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ZAE_ECO_LOGS)/5_2_route.log \
      > $(ZAE_ECO_RESULTS)/unwire.txt; \
    if [ ! -s $(ZAE_ECO_RESULTS)/unwire.txt ] || [ $$attempt = $(ZAE_ECO_ROUTE_ATTEMPTS) ]; then \
      echo "zae_top route: ECO detailed route failed (attempt $$attempt)"; exit 1; fi; \
    cat $(ZAE_ECO_RESULTS)/unwire.txt >> $(ZAE_ECO_RESULTS)/unwire_all.txt; \
    $(eco_session) CORNERS=slow ZAE_ECO_STEP=unwire ZAE_ECO_IN=5_1_grt.odb ZAE_ECO_OUT=5_1_grt.odb \
      ZAE_SDC_NAME=5_1_grt.sdc ZAE_ECO_UNWIRE_FILE=$(ZAE_ECO_RESULTS)/unwire.txt RUN_LOG_NAME_STEM=eco_8_unwire_$$attempt; \
  done
eco_slew = \
  $(eco_session) CORNERS=slow ZAE_ECO_STEP=slew ZAE_ECO_IN=5_route.odb ZAE_ECO_OUT=5_1_grt.odb \
    ZAE_SDC_NAME=5_route_flow.sdc ZAE_ECO_SLEW_MARGIN=$(ZAE_ECO_SLEW_MARGIN) RUN_LOG_NAME_STEM=eco_7_slew && \
  changes=$$(cat $(ZAE_ECO_RESULTS)/route_changes.txt) && \
  if [ "$$changes" -gt 0 ]; then \
    $(eco_route) && \
    $(call orfs,zae_top) FLOW_VARIANT=$(ZAE_ECO_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc && \
    cp $(ZAE_ECO_RESULTS)/5_route.odb $(call results,zae_top)/5_route.odb && \
    cp $(ZAE_ECO_RESULTS)/5_route.sdc $(call results,zae_top)/5_route.sdc; \
  else echo "zae_top route: the slew step changed nothing"; fi

# Clock balance by threshold (scripts/eco_clock_balance.tcl)
# On the extraction of the database that goes to sign-off, flat timing of the whole
# hierarchy at func SS finds the earliest clk_core registers, and the top-level clock cells
# nearest the root above them take their RVT master, while every register below a cell stays
# ZAE_CLOCK_BALANCE_GUARD ps under the latest. Placement and wires stay as routed. Sessions at
# FF and in shift apply the list and report hold, and the log gives the skew before and after.
ZAE_CLOCK_BALANCE_SKEW := 80
ZAE_CLOCK_BALANCE_GUARD := 2
eco_balance_session = ZAE_LEVEL=zae_top ZAE_MODE=$${s%_*} ZAE_CORNER=$${s\#*_} ZAE_SDC= \
    ZAE_LANE_NETLIST=$(LANE_RESULTS)/6_final.v ZAE_LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
    ZAE_TOP_NETLIST=$(ZAE_ECO_RESULTS)/5_route_slew.v ZAE_TOP_SPEF=$(ZAE_ECO_RESULTS)/eco.spef
eco_clock_balance = \
  cp $(call results,zae_top)/5_route.odb $(ZAE_ECO_RESULTS)/5_route_slew.odb && \
  $(eco_session) CORNERS=slow ZAE_ECO_STEP=extract ZAE_ECO_IN=5_route_slew.odb \
    ZAE_NAMES_TCL=$(CURDIR)/flow/zae_top/names.tcl RUN_LOG_NAME_STEM=eco_9_extract && \
  s=func_slow && $(eco_balance_session) ZAE_CLOCK_BALANCE_SKEW=$(ZAE_CLOCK_BALANCE_SKEW) \
    ZAE_CLOCK_BALANCE_GUARD=$(ZAE_CLOCK_BALANCE_GUARD) ZAE_CLOCK_BALANCE_LIST=$(ZAE_ECO_RESULTS)/clock_balance.txt \
    sta -no_splash -exit $(CURDIR)/scripts/eco_clock_balance.tcl > $(ZAE_ECO_LOGS)/eco_9_clock_balance.log 2>&1 && \
  grep -q '^eco_clock_balance: .* cells swapped to RVT' $(ZAE_ECO_LOGS)/eco_9_clock_balance.log && \
  pids= && for s in $(ZAE_ECO_VT_CHECKS); do \
    $(eco_balance_session) ZAE_ECO_VT_APPLY=$(ZAE_ECO_RESULTS)/clock_balance.txt \
      sta -no_splash -exit $(CURDIR)/scripts/eco_vt_swap.tcl > $(ZAE_ECO_LOGS)/eco_9_balance_check_$$s.log 2>&1 & \
    pids="$$pids $$!"; done && \
  for p in $$pids; do wait $$p; done && \
  for s in $(ZAE_ECO_VT_CHECKS); do grep -q '^eco_vt_swap: applied' $(ZAE_ECO_LOGS)/eco_9_balance_check_$$s.log; done && \
  $(eco_session) CORNERS=slow ZAE_ECO_STEP=vt ZAE_ECO_IN=5_route_slew.odb ZAE_ECO_OUT=5_route_clock.odb \
    ZAE_ECO_VT_LIST=$(ZAE_ECO_RESULTS)/clock_balance.txt RUN_LOG_NAME_STEM=eco_9_clock_balance_apply && \
  cp $(ZAE_ECO_RESULTS)/5_route_clock.odb $(call results,zae_top)/5_route.odb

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
