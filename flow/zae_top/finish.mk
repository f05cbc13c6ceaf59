# zae_top clock edits between the route and finish stages (eco_clock.tcl), and a last ECO round
# The edits run on the route stage's database and the result, after the last ECO round (below),
# goes back as 5_route.odb, which the finish stage reads. The route stage's own database is kept in the clock_eco variant
# and taken again whenever the route stage has run since, so the edits never stack.
#
# Session 14's make signoff at fa4ad0b, flat timing of its sign-off extraction at func SS:
# clk_core reached lane 3's flops at 554.3 to 601.5 ps and lanes 6 and 7 at 496.9 to 544.8
# ps, and the top's own registers at 502.2 to 593.3 ps (limits 600 ps and 100 ps of skew).
# The lane trees are equal, so the spread comes from the taps. The tree stage had balanced
# them to 535 to 550 ps of mean lane arrival on its estimates, and the routed trunk spread
# them over 57 ps: lane 3 hangs on the third south trunk buffer, lanes 6 and 7 near the
# west end. Lanes 6 and 7 get one pad each and lane 3's tap a BUFx12f in place of its BUFx8
# (the top's flow has no SLVT cells). In sta sessions of that extraction with the edits,
# lane 3's latest flop came 6.3 ps sooner (601.5 to 595.2 ps) and lanes 6 and 7 read 519.1
# to 568.4 ps, so every clk_core flop would lie between 502.2 and 595.2 ps. Setup (+8.2 ps
# at SS) and hold (+3.7 ps at FF, +8.5 ps in shift) stayed where they were with the pads.
# Taking out lane 3's own pad would gain 28 ps but reroute the trunk net above it.
ZAE_CLOCK_ECO_PADS := clk_tap_lane6 clk_tap_lane7
ZAE_CLOCK_ECO_RESIZE := clk_tap_lane3:BUFx12f_ASAP7_75t_L

CLOCK_ECO_RESULTS = $(BUILD)/zae_top/results/asap7/zae_top/clock_eco
CLOCK_ECO_LOGS = $(BUILD)/zae_top/logs/asap7/zae_top/clock_eco
own_files_zae_top_finish := $(CURDIR)/flow/zae_top/eco_clock.tcl $(CURDIR)/flow/zae_top/finish.mk \
  $(own_files_zae_top_route)

# Last ECO round
# The clock edits move clocks after every hold repair of the route stage: the BUFx4 beside
# the clk_cfg divider also clocks the clk_cfg registers in shift, through the bypass mux. So
# the edited database gets one more round of the route stage's ECO (top.mk: setup at SS,
# hold at FF in both modes, flat timing's hold lists, the route of the changed nets), then
# an extraction of that route and the slew step on it. The round works in a flow variant of
# its own; "private" keeps the route stage, a prerequisite, in its own variant.
$(BUILD)/zae_top/stamps/finish.done: private ZAE_ECO_VARIANT := final_eco
eco_last_extract = \
  $(eco_session) CORNERS=slow ZAE_ECO_STEP=extract ZAE_ECO_IN=5_route.odb \
    ZAE_NAMES_TCL=$(CURDIR)/flow/zae_top/names.tcl RUN_LOG_NAME_STEM=eco_10_extract

# The route can stop on a pin without an access point (DRT-1231), as in the route stage's
# ECO routes. That net loses its wires too (eco.tcl, step unwire), up to four routes.
clock_eco_route = \
  for attempt in 1 2 3 4; do \
    if $(call orfs,zae_top) FLOW_VARIANT=clock_eco do-5_2_route; then break; fi; \
    sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(CLOCK_ECO_LOGS)/5_2_route.log \
      > $(CLOCK_ECO_RESULTS)/unwire.txt; \
    if [ ! -s $(CLOCK_ECO_RESULTS)/unwire.txt ] || [ $$attempt = 4 ]; then \
      echo "zae_top finish: clock ECO detailed route failed (attempt $$attempt)"; exit 1; fi; \
    $(call orfs,zae_top) FLOW_VARIANT=clock_eco run RUN_SCRIPT=$(CURDIR)/flow/zae_top/eco.tcl ZAE_ECO_STEP=unwire \
      ZAE_ECO_IN=5_1_grt.odb ZAE_ECO_OUT=5_1_grt.odb ZAE_SDC_NAME=5_1_grt.sdc \
      ZAE_ECO_UNWIRE_FILE=$(CLOCK_ECO_RESULTS)/unwire.txt RUN_LOG_NAME_STEM=eco_clock_unwire_$$attempt; \
  done

before_zae_top_finish = \
  mkdir -p $(CLOCK_ECO_RESULTS) && \
  if [ ! -f $(CLOCK_ECO_RESULTS)/5_route_routed.odb ] || \
     [ $(BUILD)/zae_top/stamps/route.done -nt $(CLOCK_ECO_RESULTS)/5_route_routed.odb ]; then \
    cp $(call results,zae_top)/5_route.odb $(CLOCK_ECO_RESULTS)/5_route_routed.odb && \
    cp $(call results,zae_top)/5_route.sdc $(CLOCK_ECO_RESULTS)/5_route_routed.sdc; fi && \
  $(call orfs,zae_top) FLOW_VARIANT=clock_eco run RUN_SCRIPT=$(CURDIR)/flow/zae_top/eco_clock.tcl \
    ZAE_ECO_IN=5_route_routed.odb ZAE_ECO_OUT=5_1_grt.odb ZAE_SDC_NAME=5_route_routed.sdc \
    ZAE_CLOCK_ECO_PADS='$(ZAE_CLOCK_ECO_PADS)' ZAE_CLOCK_ECO_RESIZE='$(ZAE_CLOCK_ECO_RESIZE)' \
    RUN_LOG_NAME_STEM=eco_clock && \
  $(clock_eco_route) && \
  $(call orfs,zae_top) FLOW_VARIANT=clock_eco do-5_3_fillcell do-5_route do-5_route.sdc && \
  cp $(CLOCK_ECO_RESULTS)/5_route.odb $(call results,zae_top)/5_route.odb && \
  cp $(CLOCK_ECO_RESULTS)/5_route.sdc $(call results,zae_top)/5_route.sdc && \
  $(eco_round) && $(eco_last_extract) && $(eco_slew)
