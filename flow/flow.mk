# Physical flow through placement, for the channel partition and the top

FLOW_LEVELS := age_channel douai_age
FLOW_PARTITION := age_channel
FLOW_TOP := douai_age
ORFS_HOME ?= /opt/orfs/flow
# Threads of each level's openroad sessions, pinned so that a run repeats
# exactly, since placement, the tree and the detailed router may give other
# results at other counts. The partition's stages run at 4 and the top's at 8,
# their detailed routes at 8 and 12 (ROUTE_THREADS in backend.mk). Synthesis
# takes FLOW_THREADS at both levels.
FLOW_THREADS ?= 4
douai_age_FLOW_THREADS ?= 8
flow_threads = $(or $($(1)_FLOW_THREADS),$(FLOW_THREADS))
FLOW_RTL_DIR ?= rtl
FLOW_SDC_DIR ?= flow/constraints

FLOW_ROOT := $(CURDIR)
FLOW_BUILD ?= $(FLOW_ROOT)/build
FLOW_SCRIPTS := flow/scripts
FLOW_PLATFORM := $(ORFS_HOME)/platforms/asap7
FLOW_RTL := $(sort $(wildcard $(FLOW_RTL_DIR)/*.sv))

# The partition is synthesized from its own files, as its sign-off reads them,
# so that a change to a top-level unit leaves its stages alone.
FLOW_PARTITION_RTL := $(addprefix $(FLOW_RTL_DIR)/,$(notdir $(shell python3 -c \
  "import json; print(' '.join(json.load(open('designs/age_channel.json'))['files']))")))
flow_rtl = $(if $(filter $(FLOW_PARTITION),$(1)),$(FLOW_PARTITION_RTL),$(FLOW_RTL))

# The platform's list is replaced on make's command line. DFFHQx4 and DFFLQx4
# join it because they have no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

flow_sdc = $(FLOW_SDC_DIR)/$(1).$(2).sdc
flow_env = LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) FLOW_PLATFORM=$(FLOW_PLATFORM) \
  FUNC_SDC=$(abspath $(call flow_sdc,$(1),func)) SHIFT_SDC=$(abspath $(call flow_sdc,$(1),shift))

# Run one openroad script with its log. On a failure the log's end is shown
# and the target removed, so that the stage runs again.
define flow_openroad
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "$(1): $(notdir $(2))"
	@start=$$(date +%s); \
	env $(call flow_env,$(1)) $(3) openroad -no_init -threads $(call flow_threads,$(1)) -exit \
	  $(2) > $(FLOW_BUILD)/$(1)/logs/$(4).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/$(4).log; rm -f $@; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/$(1)/logs/$(4).log
endef

# A stage reruns when the content of its inputs or its settings change, not
# their dates, because the checkout is laid down afresh while build/ is kept.
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out flow-force,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: flow-force
flow-force:

define flow_level

$(1)_synth_inputs := $(call flow_rtl,$(1)) flow/$(1)/config.mk
$(1)_report_inputs := $(FLOW_BUILD)/$(1)/1_synth.v \
  $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCRIPTS)/synth_report.tcl \
  $(if $(filter $(FLOW_TOP),$(1)),$(FLOW_BUILD)/$(FLOW_PARTITION)/1_synth.v)
$(1)_floorplan_inputs := $(FLOW_BUILD)/$(1)/1_synth.v \
  $(FLOW_BUILD)/$(1)/1_synth_area.tcl \
  $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/abstract.tcl \
  $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SCRIPTS)/pdn.tcl \
  $(if $(filter $(FLOW_TOP),$(1)),$(FLOW_SCRIPTS)/pdn_top.tcl) \
  $(if $(filter $(FLOW_TOP),$(1)),$(FLOW_SCRIPTS)/macros.tcl $(FLOW_BUILD)/$(FLOW_PARTITION)/$(FLOW_PARTITION).lef)
$(1)_scan_inputs := $(FLOW_BUILD)/$(1)/2_floorplan.odb \
  $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCRIPTS)/scan.tcl
$(1)_place_inputs := $(FLOW_BUILD)/$(1)/2_scan.odb $(call flow_sdc,$(1),func) $(call flow_sdc,$(1),shift) \
  $(wildcard flow/constraints/common.sdc) \
  $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/reports.tcl \
  $(if $(filter $(FLOW_TOP),$(1)),$(addprefix $(FLOW_BUILD)/$(FLOW_PARTITION)/$(FLOW_PARTITION),.lib .constants.tcl))

$(FLOW_BUILD)/$(1)/synth.stamp: $$($(1)_synth_inputs) flow-force
	$$(call flow_stamp,$(SYNTH_DONT_USE))
$(FLOW_BUILD)/$(1)/report.stamp: $$($(1)_report_inputs) flow-force
	$$(flow_stamp)
$(FLOW_BUILD)/$(1)/floorplan.stamp: $$($(1)_floorplan_inputs) flow-force
	$$(flow_stamp)
$(FLOW_BUILD)/$(1)/scan.stamp: $$($(1)_scan_inputs) flow-force
	$$(flow_stamp)
$(FLOW_BUILD)/$(1)/place.stamp: $$($(1)_place_inputs) flow-force
	$$(flow_stamp)

# Synthesis by OpenROAD-flow-scripts
$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/synth.stamp
	rm -rf $(FLOW_BUILD)/$(1)/orfs
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "$(1): synthesis"
	@start=$$$$(date +%s); \
	$$(MAKE) --no-print-directory -C $(ORFS_HOME) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1)/orfs \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  FLOW_RTL_FILES='$(abspath $(call flow_rtl,$(1)))' FLOW_SDC_FILE=$(abspath $(call flow_sdc,$(1),func)) \
	  $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	  > $(FLOW_BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/1_synth.log; rm -f $$@; exit 1; }; \
	echo "elapsed $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_BUILD)/$(1)/logs/1_synth.log
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/1_synth_stat.txt
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@

# Our own cell counts, and the areas that size both floorplans
$(FLOW_BUILD)/$(1)/1_synth_area.tcl: $(FLOW_BUILD)/$(1)/report.stamp
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/synth_report.tcl,,1_synth_report)

$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/floorplan.stamp
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/floorplan.tcl,,2_floorplan)

$(FLOW_BUILD)/$(1)/2_scan.odb: $(FLOW_BUILD)/$(1)/scan.stamp
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/scan.tcl,,2_scan)

$(FLOW_BUILD)/$(1)/3_place.odb: $(FLOW_BUILD)/$(1)/place.stamp
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/place.tcl,,3_place)
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/reports.tcl,MODE=func,3_place_func)
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/reports.tcl,MODE=shift,3_place_shift)

.PHONY: synth-$(1) floorplan-$(1) scan-$(1) place-$(1) check-floorplan-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/1_synth_area.tcl
floorplan-$(1): $(FLOW_BUILD)/$(1)/2_floorplan.odb
scan-$(1): $(FLOW_BUILD)/$(1)/2_scan.odb
place-$(1): $(FLOW_BUILD)/$(1)/3_place.odb

check-floorplan-$(1): $(FLOW_BUILD)/$(1)/3_place.odb
	$$(call flow_openroad,$(1),scripts/check_floorplan.tcl,,check_floorplan)
	@grep -E '^(PASS|FAIL)' $(FLOW_BUILD)/$(1)/logs/check_floorplan.log

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# The partition's floorplan gives the top its abstract, and its placement the timing view
$(FLOW_BUILD)/$(FLOW_PARTITION)/$(FLOW_PARTITION).lef: $(FLOW_BUILD)/$(FLOW_PARTITION)/2_floorplan.odb
$(FLOW_BUILD)/$(FLOW_PARTITION)/$(FLOW_PARTITION).lib: $(FLOW_BUILD)/$(FLOW_PARTITION)/3_place.odb
$(FLOW_BUILD)/$(FLOW_PARTITION)/$(FLOW_PARTITION).constants.tcl: $(FLOW_BUILD)/$(FLOW_PARTITION)/3_place.odb

.PHONY: flow-place flow-check
flow-place: $(foreach level,$(FLOW_LEVELS),place-$(level))
flow-check: $(foreach level,$(FLOW_LEVELS),check-floorplan-$(level))
