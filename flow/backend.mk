# Physical flow from placement to GDS, partition views and sign-off

# Threads of the detailed router at each level, pinned as FLOW_THREADS is (flow.mk)
ROUTE_THREADS ?= 8
douai_age_ROUTE_THREADS ?= 12
route_threads = $(or $($(1)_ROUTE_THREADS),$(ROUTE_THREADS))
SIGNOFF_THREADS ?= 8
BACKEND_PYTHON ?= $(or $(PYTHON_EXE),python3)
BACKEND_CORNERS := slow fast
VIEW_CORNERS := slow typical fast
PARTITION_VIEWS := $(FLOW_BUILD)/$(FLOW_PARTITION)/views
PARTITION_LIBS := $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/$(FLOW_PARTITION)_$(corner).lib)

# Timing of one stage in each mode, one corner a session
define backend_reports
	@for mode in func shift; do \
	  for corner in $(BACKEND_CORNERS); do \
	    echo "$(1): $(2) timing $$mode $$corner"; \
	    env $(call flow_env,$(1)) STAGE=$(2) MODE=$$mode CORNERS=$$corner \
	      openroad -no_init -threads $(call flow_threads,$(1)) -exit $(FLOW_SCRIPTS)/timing.tcl \
	      > $(FLOW_BUILD)/$(1)/logs/$(2)_$${mode}_$${corner}.log 2>&1 \
	      || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/$(2)_$${mode}_$${corner}.log; exit 1; }; \
	  done; \
	done
endef

# Threshold-voltage ECO on the final route: setup and slew at SS, then slew and
# hold at FF, one corner and mode a session (eco_vt.tcl)
define vt_eco
	$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/eco_vt.tcl,CORNERS=slow MODE=func,6_vt_slow_func)
	$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/eco_vt.tcl,CORNERS=slow MODE=shift,6_vt_slow_shift)
	$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/eco_vt.tcl,CORNERS=fast MODE=func,6_vt_fast_func)
	$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/eco_vt.tcl,CORNERS=fast MODE=shift,6_vt_fast_shift)
endef

define backend_level

$(1)_timing_inputs := $(call flow_sdc,$(1),func) $(call flow_sdc,$(1),shift) flow/constraints/common.sdc \
  $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/timing.tcl \
  $(if $(filter $(FLOW_TOP),$(1)),$(PARTITION_LIBS))
$(1)_cts_inputs := $(FLOW_BUILD)/$(1)/3_place.odb $(FLOW_SCRIPTS)/cts.tcl $$($(1)_timing_inputs) \
  $(if $(filter $(FLOW_TOP),$(1)),$(FLOW_SCRIPTS)/cts_top.tcl $(FLOW_SCRIPTS)/partition_clock.tcl)
$(1)_grt_inputs := $(FLOW_BUILD)/$(1)/4_cts.odb $(FLOW_SCRIPTS)/grt.tcl $(FLOW_SCRIPTS)/routing_setup.tcl $$($(1)_timing_inputs)
$(1)_route_inputs := $(FLOW_BUILD)/$(1)/5_1_grt.odb $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/routing_setup.tcl \
  $(FLOW_SCRIPTS)/libraries.tcl
$(1)_eco_inputs := $(FLOW_BUILD)/$(1)/5_2_route.odb $(FLOW_SCRIPTS)/eco_repair.tcl $(FLOW_SCRIPTS)/eco.tcl \
  $(FLOW_SCRIPTS)/eco_vt.tcl $(FLOW_SCRIPTS)/slew_report.tcl \
  $(FLOW_SCRIPTS)/routing_setup.tcl $$($(1)_timing_inputs) \
  $(if $(filter $(FLOW_TOP),$(1)),$(FLOW_SCRIPTS)/eco_clock.tcl $(FLOW_SCRIPTS)/partition_clock.tcl \
    $(FLOW_SCRIPTS)/lane_top.sh $(FLOW_SCRIPTS)/lane_top.tcl scripts/flat_timing/session.tcl \
    scripts/flat_timing/libraries.tcl, \
    $(FLOW_SCRIPTS)/lane_centre.sh $(FLOW_SCRIPTS)/lane_window.tcl)
$(1)_finish_inputs := $(FLOW_BUILD)/$(1)/6_final.def $(FLOW_SCRIPTS)/finish.py \
  $(if $(filter $(FLOW_TOP),$(1)),$(FLOW_BUILD)/$(FLOW_PARTITION)/6_final.gds)

$(FLOW_BUILD)/$(1)/cts.stamp: $$($(1)_cts_inputs) flow-force
	$$(flow_stamp)
$(FLOW_BUILD)/$(1)/grt.stamp: $$($(1)_grt_inputs) flow-force
	$$(flow_stamp)
$(FLOW_BUILD)/$(1)/route.stamp: $$($(1)_route_inputs) flow-force
	$$(flow_stamp)
$(FLOW_BUILD)/$(1)/eco.stamp: $$($(1)_eco_inputs) flow-force
	$$(flow_stamp)
$(FLOW_BUILD)/$(1)/finish.stamp: $$($(1)_finish_inputs) flow-force
	$$(flow_stamp)

$(FLOW_BUILD)/$(1)/4_cts.odb: $(FLOW_BUILD)/$(1)/cts.stamp
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/cts.tcl,,4_cts)
	$$(call backend_reports,$(1),4_cts)

# Global route and repair, detailed route, then the ECO on the routed database
$(FLOW_BUILD)/$(1)/5_1_grt.odb: $(FLOW_BUILD)/$(1)/grt.stamp
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/grt.tcl,,5_1_grt)
$(FLOW_BUILD)/$(1)/5_2_route.odb: $(FLOW_BUILD)/$(1)/route.stamp
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/route.tcl,ROUTE_THREADS=$(call route_threads,$(1)),5_2_route)
ifeq ($(1),$(FLOW_TOP))
# The top's ECO runs in two rounds, each ending in a saved database, so that a
# stopped run goes on from the first round's route; the commands are the same.
$(FLOW_BUILD)/$(1)/5_4_eco_routed.odb: $(FLOW_BUILD)/$(1)/eco.stamp
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/eco_repair.tcl,MODE=func ECO_INPUT=$(FLOW_BUILD)/$(1)/5_2_route.odb,5_3_eco_func)
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/eco_repair.tcl,MODE=shift ECO_INPUT=$(FLOW_BUILD)/$(1)/5_3_eco_func.odb,5_3_eco_shift)
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/eco.tcl,ROUTE_THREADS=$(call route_threads,$(1)) ECO_ROUTED=$(FLOW_BUILD)/$(1)/5_4_eco_routed.odb,5_4_eco_routed)
$(FLOW_BUILD)/$(1)/6_final.odb: $(FLOW_BUILD)/$(1)/5_4_eco_routed.odb
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/eco_repair.tcl,MODE=func ECO_ROUND=2 ECO_INPUT=$(FLOW_BUILD)/$(1)/5_4_eco_routed.odb,5_5_eco2_func)
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/eco_repair.tcl,MODE=shift ECO_ROUND=2 ECO_INPUT=$(FLOW_BUILD)/$(1)/5_3_eco_func.odb,5_5_eco2_shift)
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/eco.tcl,ROUTE_THREADS=$(call route_threads,$(1)),6_eco)
	$$(call vt_eco,$(1))
	@echo "$(1): lane_top.sh"
	@env $(call flow_env,$(1)) bash $(FLOW_SCRIPTS)/lane_top.sh > $(FLOW_BUILD)/$(1)/logs/lane_top.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/lane_top.log; rm -f $$@; exit 1; }
	$$(call backend_reports,$(1),6_final)
else
$(FLOW_BUILD)/$(1)/6_final.odb: $(FLOW_BUILD)/$(1)/eco.stamp
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/eco_repair.tcl,MODE=func ECO_INPUT=$(FLOW_BUILD)/$(1)/5_2_route.odb,5_3_eco_func)
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/eco_repair.tcl,MODE=shift ECO_INPUT=$(FLOW_BUILD)/$(1)/5_3_eco_func.odb,5_3_eco_shift)
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/eco.tcl,ROUTE_THREADS=$(call route_threads,$(1)),6_eco)
	$$(call vt_eco,$(1))
	@echo "$(1): lane_centre.sh"
	@env $(call flow_env,$(1)) bash $(FLOW_SCRIPTS)/lane_centre.sh > $(FLOW_BUILD)/$(1)/logs/lane_centre.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/lane_centre.log; rm -f $$@; exit 1; }
	$$(call backend_reports,$(1),6_final)
endif
$(FLOW_BUILD)/$(1)/6_final.def: $(FLOW_BUILD)/$(1)/6_final.odb

# GDS with the cells kept as instances, and the layout picture
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/finish.stamp
	@echo "$(1): GDS"
	@start=$$$$(date +%s); \
	LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) FLOW_PLATFORM=$(FLOW_PLATFORM) \
	  $(BACKEND_PYTHON) $(FLOW_SCRIPTS)/finish.py > $(FLOW_BUILD)/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/6_gds.log; rm -f $$@; exit 1; }; \
	echo "elapsed $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_BUILD)/$(1)/logs/6_gds.log

# Final utilization, SLVT share and top-level channels
.PHONY: check-layout-$(1)
check-layout-$(1): $(FLOW_BUILD)/$(1)/6_final.odb
	$$(call flow_openroad,$(1),scripts/check_layout.tcl,,check_layout)
	@grep -E '^(PASS|FAIL)' $(FLOW_BUILD)/$(1)/logs/check_layout.log

.PHONY: cts-$(1) grt-$(1) route-$(1) finish-$(1) signoff-$(1)
cts-$(1): $(FLOW_BUILD)/$(1)/4_cts.odb
grt-$(1): $(FLOW_BUILD)/$(1)/5_1_grt.odb
route-$(1): $(FLOW_BUILD)/$(1)/6_final.odb
finish-$(1): $(FLOW_BUILD)/$(1)/6_final.gds

signoff-$(1): $(FLOW_BUILD)/$(1)/6_final.gds $(if $(filter $(FLOW_TOP),$(1)),$(PARTITION_LIBS) signoff-$(FLOW_PARTITION))
	signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) --out $(FLOW_BUILD)/signoff/$(1)

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call backend_level,$(level))))

# Views of the routed partition for the top: abstract and one Liberty a corner,
# each corner in a session of its own
$(FLOW_BUILD)/$(FLOW_PARTITION)/views.stamp: $(FLOW_BUILD)/$(FLOW_PARTITION)/6_final.odb \
  $(call flow_sdc,$(FLOW_PARTITION),func) flow/constraints/common.sdc \
  $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/views.tcl \
  $(FLOW_SCRIPTS)/abstract.tcl flow-force
	$(flow_stamp)

$(PARTITION_VIEWS)/$(FLOW_PARTITION).lef: $(FLOW_BUILD)/$(FLOW_PARTITION)/views.stamp
	@mkdir -p $(@D)
	$(call flow_openroad,$(FLOW_PARTITION),$(FLOW_SCRIPTS)/views.tcl,CORNERS=slow,views_slow)
	$(call flow_openroad,$(FLOW_PARTITION),$(FLOW_SCRIPTS)/views.tcl,CORNERS=typical,views_typical)
	$(call flow_openroad,$(FLOW_PARTITION),$(FLOW_SCRIPTS)/views.tcl,CORNERS=fast,views_fast)
$(PARTITION_LIBS): $(PARTITION_VIEWS)/$(FLOW_PARTITION).lef

.PHONY: views-$(FLOW_PARTITION)
views-$(FLOW_PARTITION): $(PARTITION_VIEWS)/$(FLOW_PARTITION).lef $(PARTITION_LIBS)
