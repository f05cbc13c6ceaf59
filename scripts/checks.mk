# Project checks beside the signoff command

BUILD ?= $(CURDIR)/build
CHECKS_WORK := $(BUILD)/checks
OPENROAD_PYTHON := openroad -no_init -no_splash -exit -python
OPENROAD_TCL := openroad -no_init -no_splash -exit

# Each check finds the final netlists and databases itself. These name other inputs.
SCAN_LANE_NETLIST ?=
SCAN_TOP_NETLIST ?=
XCHECK_RTL ?= $(CURDIR)
FLAT_TOP_NETLIST ?=
FLAT_FUNC_SDC ?=
SLVT_LANE_NETLIST ?=
SLVT_TOP_NETLIST ?=
CHANNEL_DATABASE ?=
UTILIZATION_DATABASE ?=
CLOCK_SLEW_SDC ?=
DIVIDER_TOP_SYNTH ?=
DIVIDER_TOP_FINAL ?=
DIVIDER_LANE_SYNTH ?=
DIVIDER_LANE_FINAL ?=

# check commands, with the work folder and any extra arguments
scan_flush_lane_command = python3 scripts/scan_flush.py --level zae_lane --work $(1) $(2)
scan_flush_top_command = python3 scripts/scan_flush.py --level zae_top --work $(1) $(2)
xcheck_command = python3 scripts/xcheck.py --work $(1) $(2)
flat_timing_command = python3 scripts/flat_timing.py --threads 3 --work $(1) $(2)
slvt_share_command = python3 scripts/slvt_share.py $(2)
channel_widths_command = ZAE_CHECK_DATABASE=$(2) $(OPENROAD_PYTHON) scripts/channel_widths.py
lane_utilization_command = ZAE_CHECK_DATABASE=$(2) $(OPENROAD_PYTHON) scripts/lane_utilization.py
clock_slew_command = python3 scripts/clock_slew.py --work $(1) $(2)
divider_phase_command = python3 scripts/divider_phase.py --work $(1) $(2)

.PHONY: scan-flush-lane scan-flush-top xcheck flat-timing slvt-share channel-widths \
	lane-utilization clock-slew divider-phase checks-selftest

scan-flush-lane:
	$(call scan_flush_lane_command,$(CHECKS_WORK)/scan_flush_lane,$(if $(SCAN_LANE_NETLIST),--lane-netlist $(SCAN_LANE_NETLIST)))

scan-flush-top:
	$(call scan_flush_top_command,$(CHECKS_WORK)/scan_flush_top,$(if $(SCAN_LANE_NETLIST),--lane-netlist $(SCAN_LANE_NETLIST)) $(if $(SCAN_TOP_NETLIST),--top-netlist $(SCAN_TOP_NETLIST)))

xcheck:
	$(call xcheck_command,$(CHECKS_WORK)/xcheck,--rtl $(XCHECK_RTL))

flat-timing:
	$(call flat_timing_command,$(CHECKS_WORK)/flat_timing,$(if $(FLAT_TOP_NETLIST),--top-netlist $(FLAT_TOP_NETLIST)) $(if $(FLAT_FUNC_SDC),--func-sdc $(FLAT_FUNC_SDC)))

slvt-share:
	$(call slvt_share_command,,$(if $(SLVT_LANE_NETLIST),--lane-netlist $(SLVT_LANE_NETLIST)) $(if $(SLVT_TOP_NETLIST),--top-netlist $(SLVT_TOP_NETLIST)))

channel-widths:
	$(call channel_widths_command,,$(CHANNEL_DATABASE))

lane-utilization:
	$(call lane_utilization_command,,$(UTILIZATION_DATABASE))

clock-slew:
	$(call clock_slew_command,$(CHECKS_WORK)/clock_slew,$(if $(CLOCK_SLEW_SDC),--sdc $(CLOCK_SLEW_SDC)))

# The RTL, then the top's synthesized and final netlists, each with the lane's netlist of the
# same stage. The netlists default to the flow's results in build/.
divider-phase:
	$(call divider_phase_command,$(CHECKS_WORK)/divider_phase,$(if $(DIVIDER_TOP_SYNTH),--top-synth $(DIVIDER_TOP_SYNTH)) \
	  $(if $(DIVIDER_TOP_FINAL),--top-final $(DIVIDER_TOP_FINAL)) $(if $(DIVIDER_LANE_SYNTH),--lane-synth $(DIVIDER_LANE_SYNTH)) \
	  $(if $(DIVIDER_LANE_FINAL),--lane-final $(DIVIDER_LANE_FINAL)))

# hand-off views
# handoff-timing times the whole hierarchy from the hand-off folder alone and must agree with
# flat timing of the same run. liberty-ports and crossing-report write tables for runs/.
HANDOFF_FOLDER ?= $(BUILD)/handoff
FLAT_TIMING_FOLDER ?= $(CHECKS_WORK)/flat_timing
LIBERTY_PORTS_REPORT ?= runs/top_liberty_ports.rst
CROSSING_REPORT ?= runs/crossing_skew.rst

handoff_timing_command = python3 scripts/handoff_timing.py --threads 3 --work $(1) --flat $(FLAT_TIMING_FOLDER) --handoff $(2)
liberty_ports_command = python3 scripts/liberty_ports.py --threads 2 --work $(1) --handoff $(HANDOFF_FOLDER) --out $(2)
crossing_report_command = python3 scripts/crossing_report.py --flat $(1) --out $(2)

.PHONY: handoff-timing liberty-ports crossing-report

handoff-timing:
	$(call handoff_timing_command,$(CHECKS_WORK)/handoff_timing,$(HANDOFF_FOLDER))

liberty-ports:
	$(call liberty_ports_command,$(CHECKS_WORK)/liberty_ports,$(LIBERTY_PORTS_REPORT))

crossing-report:
	$(call crossing_report_command,$(FLAT_TIMING_FOLDER),$(CROSSING_REPORT))

# self-test
# Every check runs once on an input with a known fault and must fail on that fault. A check
# that fails for another reason has not shown that it finds the fault, and counts as a miss.
SELFTEST := $(CHECKS_WORK)/selftest
LANE_FINAL := $(BUILD)/zae_lane/results/asap7/zae_lane/base
TOP_DATABASE = $(firstword $(wildcard $(addprefix $(BUILD)/zae_top/results/asap7/zae_top/base/, \
	6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb 2_floorplan.odb)))

# check, command, text that the failure must show
define expect_failure
	if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
	  echo "checks-selftest: $(1) PASSED on its bad input"; echo $(1) >> $(SELFTEST)/misses; \
	elif grep -q -E '$(3)' $(SELFTEST)/$(1).log; then \
	  echo "checks-selftest: $(1) failed as expected: $$(grep -m1 -E '$(3)' $(SELFTEST)/$(1).log)"; \
	else \
	  echo "checks-selftest: $(1) failed, but not on its injected fault: $$(grep -m1 'FAIL' $(SELFTEST)/$(1).log)"; \
	  echo $(1) >> $(SELFTEST)/misses; \
	fi
endef

# Once the top is routed, flat timing covers the whole hierarchy from the top's SDC, and the
# bad input delays lane 0's clock alone. Before that it times the lane from the lane's SDC.
TOP_ROUTED = $(wildcard $(BUILD)/zae_top/results/asap7/zae_top/base/6_final.v)
FLAT_TIMING_BAD_SDC = $(if $(TOP_ROUTED),tests/cases/flat_timing_late_lane_top.sdc,tests/cases/flat_timing_late_lane.sdc)
FLAT_TIMING_BAD_TEXT = $(if $(TOP_ROUTED),clk_lane0 slow: -?[0-9]{3}[.][0-9] ps between,ps between)

checks-selftest:
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)
	touch $(SELFTEST)/misses

# bad inputs
# A scan flop with its scan enable tied low, which breaks the chain that holds it.
	sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(LANE_FINAL)/6_final.v > $(SELFTEST)/zae_lane_scan_bad.v
	! cmp -s $(LANE_FINAL)/6_final.v $(SELFTEST)/zae_lane_scan_bad.v
# The RTL with s_axil_bvalid never leaving X, since it has no reset value and no clear.
	mkdir -p $(SELFTEST)/xcheck_rtl
	cp -r rtl $(SELFTEST)/xcheck_rtl/
	sed -i "s/s_axil_bvalid <= 1'b0;/s_axil_bvalid <= s_axil_bvalid;/" $(SELFTEST)/xcheck_rtl/rtl/zae_config.sv
	! cmp -s rtl/zae_config.sv $(SELFTEST)/xcheck_rtl/rtl/zae_config.sv
	-ZAE_SOURCE=$(LANE_FINAL)/6_final.odb ZAE_TARGET=$(SELFTEST)/lane_utilization_bad.odb \
	  $(OPENROAD_TCL) tests/cases/lane_utilization_bad.tcl > $(SELFTEST)/lane_utilization_bad.log 2>&1
	-ZAE_SOURCE=$(TOP_DATABASE) ZAE_TARGET=$(SELFTEST)/channels_bad.odb \
	  $(OPENROAD_TCL) tests/cases/channels_bad.tcl > $(SELFTEST)/channels_bad.log 2>&1
# The hand-off folder with the hold budget of ing_dat_data[120] in func at FF set to -300 ps.
# At -30 ps the port still held on session 15's layout, where it has 41.9 ps of hold at FF.
	for level in zae_lane zae_top; do \
	  mkdir -p $(SELFTEST)/handoff_bad/$$level; ln -s $(HANDOFF_FOLDER)/$$level/* $(SELFTEST)/handoff_bad/$$level/; \
	done
	rm $(SELFTEST)/handoff_bad/zae_top/zae_top_func_fast.sdc
	sed '/-min .*\[get_ports {ing_dat_data\[120\]}\]$$/s/^set_input_delay [-0-9.]*/set_input_delay -300.000000/' \
	  $(HANDOFF_FOLDER)/zae_top/zae_top_func_fast.sdc > $(SELFTEST)/handoff_bad/zae_top/zae_top_func_fast.sdc
	! cmp -s $(HANDOFF_FOLDER)/zae_top/zae_top_func_fast.sdc $(SELFTEST)/handoff_bad/zae_top/zae_top_func_fast.sdc
# Flat timing's func logs with lane 3's widest crossing skew at SS 30 ps wider.
	mkdir -p $(SELFTEST)/flat_timing_wide
	cp $(FLAT_TIMING_FOLDER)/zae_top_func_fast.log $(SELFTEST)/flat_timing_wide/
	awk '$$2 == "crossing" && $$3 == "clk_lane3" { $$6 = sprintf("%.1f", $$6 + 30) } { print }' \
	  $(FLAT_TIMING_FOLDER)/zae_top_func_slow.log > $(SELFTEST)/flat_timing_wide/zae_top_func_slow.log
	! cmp -s $(FLAT_TIMING_FOLDER)/zae_top_func_slow.log $(SELFTEST)/flat_timing_wide/zae_top_func_slow.log
# Flat timing's func logs with lane 3's worst pair at SS given a clk_core register of lane 1.
	mkdir -p $(SELFTEST)/flat_timing_stray
	cp $(FLAT_TIMING_FOLDER)/zae_top_func_fast.log $(SELFTEST)/flat_timing_stray/
	awk '$$2 == "crossing" && $$3 == "clk_lane3" { sub(/^u_lane[0-9]+\//, "", $$7); $$7 = "u_lane1/" $$7 } { print }' \
	  $(FLAT_TIMING_FOLDER)/zae_top_func_slow.log > $(SELFTEST)/flat_timing_stray/zae_top_func_slow.log
	! cmp -s $(FLAT_TIMING_FOLDER)/zae_top_func_slow.log $(SELFTEST)/flat_timing_stray/zae_top_func_slow.log

	@$(call expect_failure,scan-flush-lane,$(call scan_flush_lane_command,$(SELFTEST)/scan_flush_lane,--lane-netlist $(SELFTEST)/zae_lane_scan_bad.v),chain [0-9]+: FAIL)
	@$(call expect_failure,scan-flush-top,$(call scan_flush_top_command,$(SELFTEST)/scan_flush_top,--lane-netlist $(SELFTEST)/zae_lane_scan_bad.v $(if $(SCAN_TOP_NETLIST),--top-netlist $(SCAN_TOP_NETLIST))),chain [0-9]+: FAIL)
	@$(call expect_failure,xcheck,$(call xcheck_command,$(SELFTEST)/xcheck,--rtl $(SELFTEST)/xcheck_rtl),s_axil_bvalid FAIL)
	@$(call expect_failure,flat-timing,$(call flat_timing_command,$(SELFTEST)/flat_timing,--func-sdc $(FLAT_TIMING_BAD_SDC)),$(FLAT_TIMING_BAD_TEXT))
	@$(call expect_failure,slvt-share,$(call slvt_share_command,,--lane-netlist tests/cases/slvt_heavy_lane.v),zae_lane: SLVT is)
	@$(call expect_failure,channel-widths,$(call channel_widths_command,,$(SELFTEST)/channels_bad.odb),u_lane5 / u_lane6 is 1[3-9][.][0-9]+ um wide)
	@$(call expect_failure,lane-utilization,$(call lane_utilization_command,,$(SELFTEST)/lane_utilization_bad.odb),point from 58)
	@$(call expect_failure,clock-slew,$(call clock_slew_command,$(SELFTEST)/clock_slew,--sdc tests/cases/clock_slew_tight.sdc),limit 5.0 ps)
	@$(call expect_failure,handoff-timing,$(call handoff_timing_command,$(SELFTEST)/handoff_timing,$(SELFTEST)/handoff_bad),func fast: hold -[0-9]+[.][0-9] ps against)
	@$(call expect_failure,crossing-report,$(call crossing_report_command,$(SELFTEST)/flat_timing_wide,$(SELFTEST)/crossing_skew.rst),lane 3 at SS: 1[0-9]{2}[.][0-9] ps between)
	@$(call expect_failure,crossing-report-stray,$(call crossing_report_command,$(SELFTEST)/flat_timing_stray,$(SELFTEST)/crossing_stray.rst),lane 3 at SS: u_lane1/[^ ]+ and u_lane3/[^ ]+ are not the ends of one path in lane 3)
	@$(call expect_failure,divider-phase,$(call divider_phase_command,$(SELFTEST)/divider_phase,--bad-lane 5),every run of the copy failed on lane 5 alone)

	@if [ -s $(SELFTEST)/misses ]; then \
	  echo "checks-selftest: FAIL, not shown to catch their fault: $$(tr '\n' ' ' < $(SELFTEST)/misses)"; \
	  exit 1; \
	fi
	@echo "checks-selftest: PASS, every check failed on its bad input"
