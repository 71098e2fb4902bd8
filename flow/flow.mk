# SETTINGS
flow_default_goal := $(.DEFAULT_GOAL)
FLOW_TOP ?= pcd_slice
FLOW_BUILD ?= build/$(FLOW_TOP)
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_CONSTRAINTS ?= constraints
FLOW_OVERRIDES ?=
FLOW_THREADS ?= 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad

# The database that signoff --early reads, globally placed with the chains stitched
FLOW_PLACED_ODB = $(FLOW_BUILD)/gpl/$(FLOW_TOP).odb
FLOW_LEGAL_ODB = $(FLOW_BUILD)/dpl/$(FLOW_TOP).odb

FLOW_ENV = FLOW_TOP=$(FLOW_TOP) FLOW_BUILD=$(FLOW_BUILD) FLOW_RTL="$(FLOW_RTL)" \
  FLOW_CONSTRAINTS=$(FLOW_CONSTRAINTS) FLOW_OVERRIDES=$(FLOW_OVERRIDES) \
  FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

FLOW_COMMON = flow/settings.tcl $(FLOW_OVERRIDES)
FLOW_PHYSICAL = $(FLOW_COMMON) flow/common.tcl flow/picture.py
FLOW_SDC = $(FLOW_CONSTRAINTS)/$(FLOW_TOP).func.sdc $(FLOW_CONSTRAINTS)/$(FLOW_TOP).derate.sdc

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: the stamp holds
# the inputs' sha256 sums and is rewritten only when they differ. A fresh checkout then
# leaves the stamps, and with them the stages, as they were.
.PHONY: FORCE
FORCE:

define flow_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(FLOW_TOP) $(FLOW_RTL)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $(@D)): inputs changed"; fi
endef

# Runs a stage with its log and wall time in the stage folder, and shows the log's end on failure
define flow_run
	@mkdir -p $(FLOW_BUILD)/$(1)
	@echo "flow: $(1)"
	@$(FLOW_ENV) FLOW_STAGE_DIR=$(FLOW_BUILD)/$(1) /usr/bin/time -f "%e s wall, %M kB peak" -o $(FLOW_BUILD)/$(1)/time.txt \
	  $(2) > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1)/$(1).log; exit 1; }
	@echo "flow: $(1) done in $$(cat $(FLOW_BUILD)/$(1)/time.txt)"
endef

# SYNTHESIS
$(FLOW_BUILD)/synth/inputs.sha256: $(FLOW_RTL) flow/synth.tcl $(FLOW_COMMON) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/synth/$(FLOW_TOP).v: $(FLOW_BUILD)/synth/inputs.sha256
	$(call flow_run,synth,$(YOSYS) -c flow/synth.tcl)

# PHYSICAL STAGES
# Each stage reads the database of the one before it.
define flow_stage
$(FLOW_BUILD)/$(1)/inputs.sha256: flow/$(1).tcl $(FLOW_PHYSICAL) $(3) FORCE
	$$(flow_stamp)

$(FLOW_BUILD)/$(1)/$(FLOW_TOP).odb: $(FLOW_BUILD)/$(1)/inputs.sha256 $(2)
	$$(call flow_run,$(1),$(OPENROAD) -no_init -exit flow/$(1).tcl)
endef

$(eval $(call flow_stage,floorplan,$(FLOW_BUILD)/synth/$(FLOW_TOP).v,))
$(eval $(call flow_stage,pdn,$(FLOW_BUILD)/floorplan/$(FLOW_TOP).odb,))
$(eval $(call flow_stage,tap,$(FLOW_BUILD)/pdn/$(FLOW_TOP).odb,))
$(eval $(call flow_stage,scan,$(FLOW_BUILD)/tap/$(FLOW_TOP).odb,))
$(eval $(call flow_stage,gpl,$(FLOW_BUILD)/scan/$(FLOW_TOP).odb,flow/scan_stitch.tcl $(FLOW_SDC)))
$(eval $(call flow_stage,dpl,$(FLOW_BUILD)/gpl/$(FLOW_TOP).odb,$(FLOW_SDC)))

# TARGETS
.PHONY: synth floorplan pdn tap scan gpl dpl place check-floorplan ci-flow

synth: $(FLOW_BUILD)/synth/$(FLOW_TOP).v
floorplan: $(FLOW_BUILD)/floorplan/$(FLOW_TOP).odb
pdn: $(FLOW_BUILD)/pdn/$(FLOW_TOP).odb
tap: $(FLOW_BUILD)/tap/$(FLOW_TOP).odb
scan: $(FLOW_BUILD)/scan/$(FLOW_TOP).odb
gpl: $(FLOW_PLACED_ODB)
dpl place: $(FLOW_LEGAL_ODB)

# The floorplan and scan targets, held on the placed database
check-floorplan: $(FLOW_PLACED_ODB)
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OVERRIDES=$(FLOW_OVERRIDES) CHECK_SYNTH_STAT=$(FLOW_BUILD)/synth/stat.rpt CHECK_DB=$< \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/gpl/check_floorplan.rpt 2>&1; \
	  status=$$?; cat $(FLOW_BUILD)/gpl/check_floorplan.rpt; exit $$status

# Synthesis through global placement. The stages themselves fail on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro and an unconnected supply.
ci-flow: $(FLOW_PLACED_ODB)
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OVERRIDES=$(FLOW_OVERRIDES) CHECK_SYNTH_STAT=$(FLOW_BUILD)/synth/stat.rpt CHECK_DB=$< \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/gpl/check_floorplan.rpt 2>&1 \
	  || { cat $(FLOW_BUILD)/gpl/check_floorplan.rpt; exit 1; }
	@grep -E "^(FAIL|FLOORPLAN)" $(FLOW_BUILD)/gpl/check_floorplan.rpt

# STAGES AFTER PLACEMENT
# The Liberty views are written one corner a session: with both corners loaded, the fast
# view takes the slow clock-to-output and hides hold misses at the top.
FLOW_VIEW_CORNERS ?= ss ff
FLOW_FINAL_ODB = $(FLOW_BUILD)/final/$(FLOW_TOP).odb

$(eval $(call flow_stage,cts,$(FLOW_LEGAL_ODB),$(FLOW_SDC) flow/cts_gates.tcl flow/cts_chains.tcl))
$(eval $(call flow_stage,grt,$(FLOW_BUILD)/cts/$(FLOW_TOP).odb,$(FLOW_SDC) flow/settings_route.tcl))
$(eval $(call flow_stage,drt,$(FLOW_BUILD)/grt/$(FLOW_TOP).odb,$(FLOW_SDC) flow/settings_route.tcl flow/timing_extracted.tcl))
# The ECO repairs in one session and routes in sessions of their own (eco_route.sh).
FLOW_ECO = flow/eco_common.tcl flow/eco_route.tcl flow/eco_route.sh flow/settings_route.tcl flow/timing_extracted.tcl

$(FLOW_BUILD)/eco/inputs.sha256: flow/eco.tcl $(FLOW_ECO) $(FLOW_PHYSICAL) $(FLOW_SDC) FORCE
	$(flow_stamp)

$(FLOW_BUILD)/eco/$(FLOW_TOP).odb: $(FLOW_BUILD)/eco/inputs.sha256 $(FLOW_BUILD)/drt/$(FLOW_TOP).odb
	$(call flow_run,eco,$(OPENROAD) -no_init -exit flow/eco.tcl)
	@$(FLOW_ENV) FLOW_STAGE_DIR=$(FLOW_BUILD)/eco OPENROAD=$(OPENROAD) bash flow/eco_route.sh
$(eval $(call flow_stage,fill,$(FLOW_BUILD)/eco/$(FLOW_TOP).odb,$(FLOW_SDC) flow/timing_extracted.tcl))

define flow_view
	@echo "flow: final view $(1)"
	@$(FLOW_ENV) FLOW_STAGE_DIR=$(FLOW_BUILD)/final FLOW_VIEW_CORNER=$(1) \
	  /usr/bin/time -f "%e s wall, %M kB peak" -o $(FLOW_BUILD)/final/time_$(1).txt \
	  $(OPENROAD) -no_init -exit flow/final.tcl > $(FLOW_BUILD)/final/view_$(1).log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/final/view_$(1).log; exit 1; }

endef

$(FLOW_BUILD)/final/inputs.sha256: flow/final.tcl flow/timing_extracted.tcl $(FLOW_PHYSICAL) $(FLOW_SDC) FORCE
	$(flow_stamp)

$(FLOW_FINAL_ODB): $(FLOW_BUILD)/final/inputs.sha256 $(FLOW_BUILD)/fill/$(FLOW_TOP).odb
	$(call flow_run,final,$(OPENROAD) -no_init -exit flow/final.tcl)
	$(foreach corner,$(FLOW_VIEW_CORNERS),$(call flow_view,$(corner)))

.PHONY: cts grt drt eco fill final route gds

cts: $(FLOW_BUILD)/cts/$(FLOW_TOP).odb
grt: $(FLOW_BUILD)/grt/$(FLOW_TOP).odb
drt route: $(FLOW_BUILD)/drt/$(FLOW_TOP).odb
eco: $(FLOW_BUILD)/eco/$(FLOW_TOP).odb
fill: $(FLOW_BUILD)/fill/$(FLOW_TOP).odb
final gds: $(FLOW_FINAL_ODB)

.DEFAULT_GOAL := $(flow_default_goal)
