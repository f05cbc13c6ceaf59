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
# (12 threads); the top's sign-off then takes 12 cores, and the own checks and the hand-off
# views follow.
SIGNOFF_LANE_CORES := 3
SIGNOFF_TOP_CORES := 12

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory zae_lane-finish lane-views
	mkdir -p build/signoff
	signoff run signoff/zae_lane.toml -j $(SIGNOFF_LANE_CORES) > build/signoff/zae_lane.log 2>&1 & lane=$$!; \
	  top=0; $(MAKE) --no-print-directory -j1 zae_top-finish || top=$$?; \
	  lane_rc=0; wait $$lane || lane_rc=$$?; \
	  tail -n 5 build/signoff/zae_lane.log; \
	  echo "signoff: lane sign-off exit $$lane_rc, top flow exit $$top"; \
	  [ $$lane_rc -eq 0 ] && [ $$top -eq 0 ]
	signoff run signoff/zae_top.toml -j $(SIGNOFF_TOP_CORES)
	$(MAKE) --no-print-directory scan-flush-lane scan-flush-top xcheck flat-timing slvt-share \
	  channel-widths lane-utilization clock-slew
	$(MAKE) --no-print-directory handoff
