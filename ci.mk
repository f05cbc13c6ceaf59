# Continuous integration and full sign-off

TOP_SYNTH := $(call results,zae_top)/1_2_yosys.v

# ci: the function checks of both levels with their coverage and mutants, the lane through placement
# with its floorplan checks, and the early sign-off run on each level. The top is judged early on its
# synthesized netlist, which needs no lane views, so CI stops its synthesis before the
# netlist is read into a database.
.PHONY: ci
ci:
	python3 -m pytest -q tests
	signoff run signoff/zae_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-top
	signoff run signoff/zae_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-lane
	$(MAKE) --no-print-directory ci-place check-floorplan-test
	signoff run signoff/zae_lane.toml --early build/zae_lane/placed.odb
	$(call orfs,zae_top) do-yosys-canonicalize do-yosys
	signoff run signoff/zae_top.toml --early $(TOP_SYNTH)

# signoff: every level from this checkout to GDS, then the sign-off command and the own
# checks. The lane comes first, since the top is built and judged on its views. The lane's
# sign-off (3 cores, its log in build/signoff/zae_lane.log) runs beside the top's flow
# (12 threads). The top's sign-off then takes 11 cores. The checks that read only the flow's
# results run beside it, three at a time; those that read the sign-off's netlists and
# extractions follow it. The table of the top's Liberty view against flat timing is a
# record and does not stop the chain. Both sign-off runs write their figures to
# runs/signoff.csv (--record), which the release commits. Each step's start and end go to
# build/signoff/chain.log.
SIGNOFF_LANE_CORES := 3
SIGNOFF_TOP_CORES := 11
CHECKS_BESIDE := xcheck divider-phase lane-utilization channel-widths scan-flush-lane top-views
CHECKS_AFTER := scan-flush-top flat-timing slvt-share clock-slew handoff-gather
chain_mark = echo "$$(date -u +%FT%TZ) $(1)" >> build/signoff/chain.log

.PHONY: signoff
signoff:
	mkdir -p build/signoff
	$(call chain_mark,start $$(git rev-parse --short HEAD))
	$(MAKE) --no-print-directory zae_lane-finish lane-views
	$(call chain_mark,lane views written)
	signoff run signoff/zae_lane.toml -j $(SIGNOFF_LANE_CORES) --record > build/signoff/zae_lane.log 2>&1 & lane=$$!; \
	  top=0; $(MAKE) --no-print-directory -j1 zae_top-finish || top=$$?; \
	  $(call chain_mark,top flow exit $$top); \
	  lane_rc=0; wait $$lane || lane_rc=$$?; \
	  $(call chain_mark,lane sign-off exit $$lane_rc); \
	  tail -n 5 build/signoff/zae_lane.log; \
	  echo "signoff: lane sign-off exit $$lane_rc, top flow exit $$top"; \
	  [ $$lane_rc -eq 0 ] && [ $$top -eq 0 ]
	signoff run signoff/zae_top.toml -j $(SIGNOFF_TOP_CORES) --record > build/signoff/zae_top.log 2>&1 & top=$$!; \
	  checks=0; $(MAKE) --no-print-directory -k -j 3 $(CHECKS_BESIDE) || checks=$$?; \
	  $(call chain_mark,checks beside the sign-off exit $$checks); \
	  top_rc=0; wait $$top || top_rc=$$?; \
	  $(call chain_mark,top sign-off exit $$top_rc); \
	  tail -n 5 build/signoff/zae_top.log; \
	  $(MAKE) --no-print-directory -k -j 3 $(CHECKS_AFTER) || checks=$$?; \
	  $(MAKE) --no-print-directory -k crossing-report handoff-timing || checks=$$?; \
	  $(MAKE) --no-print-directory liberty-ports || echo "signoff: the top's Liberty view misses port arcs (runs/top_liberty_ports.rst)"; \
	  $(call chain_mark,own checks and hand-off exit $$checks); \
	  echo "signoff: top sign-off exit $$top_rc, own checks and hand-off exit $$checks"; \
	  [ $$top_rc -eq 0 ] && [ $$checks -eq 0 ]
