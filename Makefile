# Seaward-ZAE implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

# Each block runs at a fixed thread count (runs/repeatability.rst: even so a run does not
# repeat a database exactly). The lane's flow runs alone and the top's flow is the long
# chain of make signoff, so both take 12 of the 15 cores.
NUM_CORES := 12
NUM_CORES_zae_top := 12

# The platform sets DONT_USE_CELLS with '=', so the list only holds from the command line.
# DFFHQx4 is added because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BUILD := $(CURDIR)/build
BLOCK ?= zae_lane
FLOW_BLOCKS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
LANE_VIEWS := $(BUILD)/zae_lane/views
VIEW_CORNERS := slow fast typ

.PHONY: all FORCE
all: finish

# ORFS for one block, in its own work area
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(or $(NUM_CORES_$(1)),$(NUM_CORES)) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	ZAE_LANE_VIEWS=$(LANE_VIEWS)

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# stages
# Each stage keeps its database. A stage is redone when the signature of its inputs
# changes: the previous stage's signature, the flow variables that ORFS reads in that
# stage, and the content of every project file that those variables name.
STAGES := synth floorplan place cts grt route finish

orfs_stage_synth := synth
orfs_stage_floorplan := floorplan
orfs_stage_place := place
orfs_stage_cts := cts
orfs_stage_grt := grt
orfs_stage_route := route
orfs_stage_finish := final

orfs_targets_synth := do-yosys-canonicalize do-yosys do-1_synth
orfs_targets_floorplan := do-floorplan
orfs_targets_place := do-place
orfs_targets_cts := do-cts
orfs_targets_grt := do-5_1_grt
orfs_targets_route := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
orfs_targets_finish := do-finish do-gds

database_synth := 1_synth.odb
database_floorplan := 2_floorplan.odb
database_place := 3_place.odb
database_cts := 4_cts.odb
database_grt := 5_1_grt.odb
database_route := 5_route.odb
database_finish := 6_final.odb

STAGE_DATABASES := $(foreach stage,$(STAGES),$(stage):$(database_$(stage)))

previous_floorplan := synth
previous_place := floorplan
previous_cts := place
previous_grt := cts
previous_route := grt
previous_finish := route

# Variables that ORFS does not know go with the stage that reads them, and files that a
# hook sources by itself go with its stage. Any other unknown variable counts everywhere.
own_variables_place := SCAN_CHAINS SCAN_DOMAIN_ORDER SCAN_AVOID_LAST SCAN_PORT_BUFFER ZAE_SCAN_STITCH_TCL
own_variables_cts := ZAE_LANE_SDC ZAE_TOP_SDC ZAE_CLOCK_GATES_TCL ZAE_SUBTREE_TCL ZAE_GATE_GROUP_SIZE
OWN_VARIABLES := $(foreach stage,$(STAGES),$(own_variables_$(stage)))
own_files_floorplan := $(CURDIR)/flow/common/pins.tcl

# A block may run a script of its own before or after a stage (before_BLOCK_STAGE,
# after_BLOCK_STAGE), whose file then counts in that stage's signature
# (own_files_BLOCK_STAGE).

# ORFS lists the results that a block already has in these, which are outputs.
OUTPUT_VARIABLES := RESULTS_DEF RESULTS_GDS RESULTS_OAS RESULTS_ODB RESULTS_V

# block, stage
# The block's config.mk itself is left out, since its variables count one by one.
define stage_rules
$(BUILD)/$(1)/stamps/$(2).sig: $(BUILD)/$(1)/stamps/vars.sh $(if $(previous_$(2)),$(BUILD)/$(1)/stamps/$(previous_$(2)).sig) FORCE
	@{ $(FLOW_HOME)/scripts/non_stage_variables.py $(orfs_stage_$(2)); \
	   printf '%s\n' $(filter-out $(own_variables_$(2)),$(OWN_VARIABLES)) $(OUTPUT_VARIABLES); } \
	  | sed 's/.*/export &=/' > $$@.skip
	@{ $(if $(previous_$(2)),cat $(BUILD)/$(1)/stamps/$(previous_$(2)).sig;) \
	   grep -v -F -f $$@.skip $$<; \
	   for word in $$$$(grep -v -F -f $$@.skip $$< | tr -s ' ="' '\n\n\n' | sort -u) $$(own_files_$(2)) $$(own_files_$(1)_$(2)); do \
	     case $$$$word in $(BUILD)/$(1)/*|$(CURDIR)/flow/$(1)/config.mk) ;; \
	       /*) if [ -f $$$$word ]; then sha256sum $$$$word; fi ;; esac; \
	   done; } > $$@.next
	@sha256sum < $$@.next > $$@.new
	@rm -f $$@.skip
	@if cmp -s $$@.new $$@; then rm $$@.new $$@.next; else \
	   mv $$@.new $$@; mv -f $$@.inputs $$@.inputs.old 2>/dev/null || true; mv $$@.next $$@.inputs; \
	   echo "$(1) $(2): inputs changed"; fi

$(BUILD)/$(1)/stamps/$(2).done: $(BUILD)/$(1)/stamps/$(2).sig $(if $(previous_$(2)),$(BUILD)/$(1)/stamps/$(previous_$(2)).done)
	@echo "$(1) $(2): running"
	$(if $(filter synth,$(2)),rm -f $(call results,$(1))/clock_period.txt)
	$$(before_$(1)_$(2))
	$(call orfs,$(1)) $(orfs_targets_$(2))
	$$(after_$(1)_$(2))
	touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/stamps/$(2).done

# A report reads the stage's database as it stands, without bringing it up to date.
.PHONY: $(1)-report-$(2)
$(1)-report-$(2):
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl \
	  ZAE_REPORT_STAGE=$(2) ZAE_REPORT_DATABASE=$(database_$(2)) RUN_LOG_NAME_STEM=report_$(2) \
	  ZAE_REPORT_INPUTS=$$$$(cut -c1-12 $(BUILD)/$(1)/stamps/$(2).sig)
endef

# block
define block_rules
$(BUILD)/$(1)/stamps/vars.sh: FORCE
	@mkdir -p $$(@D)
	@$(call orfs,$(1)) vars > /dev/null
	@cp $(BUILD)/$(1)/objects/asap7/$(1)/base/vars.sh $$@

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(1),$(stage))))

# A picture of the latest stage reached, small enough for runs/ (0.2 um a pixel).
.PHONY: $(1)-images
$(1)-images:
	latest=$$$$(for pair in $(STAGE_DATABASES); do \
	  if [ -f $(BUILD)/$(1)/stamps/$$$${pair%%:*}.done ]; then echo $$$$pair; fi; done | tail -1); \
	ZAE_IMAGE_DATABASE=$(call results,$(1))/$$$${latest#*:} ZAE_IMAGE_FILE=$(CURDIR)/runs/$(1)_$$$${latest%%:*}.png \
	ZAE_IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init $(CURDIR)/flow/common/images.tcl

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf $(BUILD)/$(1)
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call block_rules,$(block))))

# The plain stage names act on BLOCK, the lane unless named otherwise.
.PHONY: $(STAGES)
$(STAGES): %: $(BLOCK)-%

.PHONY: report-%
report-%: $(BLOCK)-report-% ;

# lane views
# Each corner's timing view is written in an ORFS session of its own, with one corner
# loaded, from the SDC less its set_driving_cell, because the model would count the
# driving cell into every arc. The sessions use flow variants beside the base run.
LANE_RESULTS := $(call results,zae_lane)

.PHONY: lane-views
lane-views: $(BUILD)/zae_lane/stamps/finish.done
	mkdir -p $(LANE_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  variant=$(BUILD)/zae_lane/results/asap7/zae_lane/view_$$corner; \
	  mkdir -p $$variant; \
	  cp $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef $$variant/; \
	  sed '/set_driving_cell/d' constraints/zae_lane_func.sdc > $$variant/6_final.sdc; \
	  $(call orfs,zae_lane) FLOW_VARIANT=view_$$corner CORNERS=$$corner do-generate_abstract; \
	  cp $$variant/zae_lane_$$corner.lib $(LANE_VIEWS)/; \
	done
	cp $(BUILD)/zae_lane/results/asap7/zae_lane/view_slow/zae_lane.lef $(LANE_VIEWS)/
	cp $(LANE_RESULTS)/6_final.gds $(LANE_VIEWS)/zae_lane.gds

# top views and hand-off
# The top's timing views are written the same way, a corner a session, with the lane's view
# of that corner. The top's flow sets no typical corner, so the typical session names its
# Liberty here. handoff then gathers both levels' views in build/handoff, with the lane's
# views as lane-views left them and the parasitics of the sign-off run on each final
# database. It does not rerun lane-views, whose new files would count as new inputs of
# every top stage.
TOP_RESULTS := $(call results,zae_top)
TOP_TYP_LIBS := $$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LANE_VIEWS)/zae_lane_typ.lib

.PHONY: top-views handoff
top-views: $(BUILD)/zae_top/stamps/finish.done
	for corner in $(VIEW_CORNERS); do \
	  variant=$(BUILD)/zae_top/results/asap7/zae_top/view_$$corner; \
	  mkdir -p $$variant; \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $$variant/; \
	  sed '/set_driving_cell/d' constraints/zae_top_func.sdc > $$variant/6_final.sdc; \
	  $(call orfs,zae_top) FLOW_VARIANT=view_$$corner CORNERS=$$corner TYP_LIB_FILES='$(TOP_TYP_LIBS)' \
	    do-generate_abstract; \
	done

handoff: top-views
	$(MAKE) --no-print-directory handoff-gather

# The gathering alone, on views that top-views has written
.PHONY: handoff-gather
handoff-gather:
	python3 scripts/handoff.py --out $(BUILD)/handoff

# checks
# ci-place takes the lane through placement, with the scan chains stitched after global
# placement, and fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro or an unconnected supply. Each SDC is read as the flow reads it and as
# sign-off does. The floorplan checks and the early sign-off run want legal rows, so the
# placement is legalized first (about 25 s more than global placement alone).
LANE_LOGS := $(BUILD)/zae_lane/logs/asap7/zae_lane/base

.PHONY: ci-place
ci-place: $(BUILD)/zae_lane/stamps/place.done
	for session in flow:func func:func shift:shift; do \
	  mode=$${session#*:}; name=$${session%:*}; \
	  $(call orfs,zae_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl \
	    ZAE_CHECK_DATABASE=3_place.odb ZAE_CHECK_SDC=$(CURDIR)/constraints/zae_lane_$$mode.sdc \
	    $$([ $$name = flow ] || echo SIGNOFF_MODE=$$mode) RUN_LOG_NAME_STEM=ci_place_$$name; \
	  if grep -E "^\[(WARNING|ERROR) STA-[0-9]+\].*'[^']*' not found" $(LANE_LOGS)/ci_place_$$name.log; then \
	    echo "ci-place: $$mode SDC names something that does not exist"; exit 1; \
	  fi; \
	done
	cp $(LANE_RESULTS)/3_place.odb $(BUILD)/zae_lane/placed.odb
	$(call orfs,zae_lane) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
	  ZAE_CHECK_DATABASE=3_place.odb RUN_LOG_NAME_STEM=check_floorplan

.PHONY: check-floorplan
check-floorplan: $(BUILD)/zae_lane/stamps/place.done
	$(call orfs,zae_lane) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
	  ZAE_CHECK_DATABASE=3_place.odb RUN_LOG_NAME_STEM=check_floorplan

# The checker must fail on a floorplan with a channel pin moved to the north edge and the
# SRAM mirrored.
.PHONY: check-floorplan-test
check-floorplan-test: $(BUILD)/zae_lane/stamps/place.done
	$(call orfs,zae_lane) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_bad/make_bad.tcl \
	  RUN_LOG_NAME_STEM=floorplan_bad
	if $(call orfs,zae_lane) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
	    ZAE_CHECK_DATABASE=floorplan_bad.odb RUN_LOG_NAME_STEM=check_floorplan_bad; then \
	  echo "check-floorplan-test: the bad floorplan passed"; exit 1; \
	else \
	  echo "check-floorplan-test: the bad floorplan failed, as it must"; \
	fi

-include flow/zae_top/top.mk
-include flow/zae_top/finish.mk
-include model/model.mk
-include scripts/checks.mk
include ci.mk
