# SETTINGS
# The hand-off set is taken from VIEWS_FINAL. With the default folder the final stage is
# built first; pointed at another run's final folder, nothing of the flow runs.
VIEWS_FINAL ?= $(FLOW_BUILD)/final
VIEWS_DIR ?= $(FLOW_BUILD)/handoff
VIEWS_CHECK_DIR ?= $(CHECKS_DIR)/views
VIEWS_RUN ?=
VIEWS_CORNERS := ss ff
POWER_DIR ?= $(CHECKS_DIR)/power_corners
BUILD_JOBS ?= 4

VIEWS_LAYOUT := $(FLOW_TOP).gds $(FLOW_TOP).lef $(FLOW_TOP).v \
  $(foreach corner,$(VIEWS_CORNERS),$(FLOW_TOP).$(corner).lib $(FLOW_TOP).$(corner).spef)
VIEWS_SDC := $(foreach name,func shift derate,$(FLOW_CONSTRAINTS)/$(FLOW_TOP).$(name).sdc)
views_final_odb := $(if $(filter $(FLOW_BUILD)/final,$(VIEWS_FINAL)),$(FLOW_FINAL_ODB))

# HAND-OFF SET
# Copies the layout, abstract, netlist, Liberty, SPEF and SDC files into VIEWS_DIR and
# writes manifest.txt with each file's corner, mode and sha256. The GDS cells without
# layout, which chip integration must merge, are listed there too.
views_kind = case $(1) in \
  *.gds) echo "layout - -";; *.lef) echo "abstract - -";; *.v) echo "netlist - -";; \
  *.ss.lib) echo "timing SS func";; *.ff.lib) echo "timing FF func";; \
  *.ss.spef) echo "parasitics SS -";; *.ff.spef) echo "parasitics FF -";; \
  *.func.sdc) echo "constraints - func";; *.shift.sdc) echo "constraints - shift";; \
  *.derate.sdc) echo "derates - func,shift";; *) echo "unknown - -";; esac

views_empty_cells = import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  print(" ".join(sorted("%s:%d" % (cell.name, len(list(cell.each_parent_inst()))) for cell in layout.each_cell() if cell.is_empty())))

.PHONY: views
views: $(views_final_odb)
	@mkdir -p $(VIEWS_DIR)
	@for file in $(addprefix $(VIEWS_FINAL)/,$(VIEWS_LAYOUT)) $(VIEWS_SDC); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	  cmp -s $$file $(VIEWS_DIR)/$$(basename $$file) || cp -p $$file $(VIEWS_DIR)/ || exit 1; \
	done
	@empty=$$($(PYTHON) -c '$(views_empty_cells)' $(VIEWS_DIR)/$(FLOW_TOP).gds) \
	  || { echo "views: cannot list the cells of $(VIEWS_DIR)/$(FLOW_TOP).gds"; exit 1; }; \
	{ \
	  echo "run: $(if $(VIEWS_RUN),$(VIEWS_RUN),not named, set VIEWS_RUN)"; \
	  echo "source: $(abspath $(VIEWS_FINAL)) and $(FLOW_CONSTRAINTS)/"; \
	  echo "GDS cells without layout (cell:instances): $${empty:-none}"; \
	  printf "%-22s %-12s %-6s %-11s %s\n" file view corner mode sha256; \
	  for file in $(VIEWS_LAYOUT) $(notdir $(VIEWS_SDC)); do \
	    printf "%-22s %-12s %-6s %-11s %s\n" $$file $$($(call views_kind,$$file)) \
	      $$(sha256sum $(VIEWS_DIR)/$$file | cut -d' ' -f1); \
	  done; \
	} > $(VIEWS_DIR)/manifest.txt
	@cat $(VIEWS_DIR)/manifest.txt

# LIBERTY READ-BACK
# Each view, as a cell in a small top, against the block's netlist and SPEF at its corner
# under the same functional constraints.
views_check = $(CHECKS_ENV) CHECK_VIEW=$(1) CHECK_CORNER=$(2) CHECK_NETLIST=$(VIEWS_DIR)/$(FLOW_TOP).v \
  CHECK_SPEF=$(VIEWS_DIR)/$(FLOW_TOP).$(2).spef CHECK_SDC=$(VIEWS_DIR)/$(FLOW_TOP).func.sdc \
  CHECK_DERATE=$(VIEWS_DIR)/$(FLOW_TOP).derate.sdc CHECK_TOP=$(FLOW_TOP) CHECK_WORK=$(3) \
  $(STA) -no_init -exit scripts/check_liberty_views.tcl

.PHONY: views-check views-check-bad $(addprefix views-check-,$(VIEWS_CORNERS))
$(addprefix views-check-,$(VIEWS_CORNERS)): views-check-%: views
	$(call checks_run,liberty_$*,$(VIEWS_CHECK_DIR),$(call views_check,$(VIEWS_DIR)/$(FLOW_TOP).$*.lib,$*,$(VIEWS_CHECK_DIR)/liberty_$*))

views-check: $(addprefix views-check-,$(VIEWS_CORNERS))
	@for corner in $(VIEWS_CORNERS); do sed -n '/^view /,/^apb_prdata_early/p' $(VIEWS_CHECK_DIR)/liberty_$$corner.log; done
	$(call checks_summary,$(addprefix liberty_,$(VIEWS_CORNERS)),$(VIEWS_CHECK_DIR))

# The slow view against the block's timing at the fast corner must fail.
bad_reason_liberty = differs from the block
views-check-bad: BAD_DIR = $(VIEWS_CHECK_DIR)/bad
views-check-bad: views
	$(call bad_run,liberty,$(call views_check,$(VIEWS_DIR)/$(FLOW_TOP).ss.lib,ff,$(VIEWS_CHECK_DIR)/bad/liberty))
	$(call checks_summary,liberty,$(BAD_DIR))

# POWER AT EVERY CORNER
# The bench's idle and workload activity on the final netlist, the gated-flop share of
# the final database, then standard-cell, macro and total power at TT, SS and FF. As in
# the power check, TT takes the slow SPEF where final/ holds no typical one.
power_activity = $(CHECKS_ENV) BUILD_JOBS=$(BUILD_JOBS) scripts/check_power_activity.sh \
  $(VIEWS_FINAL)/$(FLOW_TOP).v $(CHECKS_CASES) $(1)

power_corners = gated=$$(sed -n 's/^FIGURE gated_flop_pct //p' $(POWER_DIR)/gated_flops.log); \
  tt_spef=$$(ls $(VIEWS_FINAL)/$(FLOW_TOP).tt.spef $(VIEWS_FINAL)/$(FLOW_TOP).ss.spef 2>/dev/null | head -1); \
  $(CHECKS_ENV) CHECK_NETLIST=$(VIEWS_FINAL)/$(FLOW_TOP).v CHECK_SDC=$(CHECKS_SDC) CHECK_TOP=$(FLOW_TOP) \
    CHECK_IDLE=$(1) CHECK_LOAD=$(2) CHECK_GATED_PCT=$$gated CHECK_SPEF_TT=$$tt_spef \
    CHECK_SPEF_SS=$(VIEWS_FINAL)/$(FLOW_TOP).ss.spef CHECK_SPEF_FF=$(VIEWS_FINAL)/$(FLOW_TOP).ff.spef \
    $(STA) -no_init -exit scripts/report_power_corners.tcl

.PHONY: power-corners power-corners-bad
power-corners: $(views_final_odb)
	$(call checks_run,power_activity,$(POWER_DIR),$(call power_activity,$(POWER_DIR)/activity))
	$(call checks_run,gated_flops,$(POWER_DIR),$(call checks_gated_flops,$(VIEWS_FINAL)/$(FLOW_TOP).odb,$(POWER_DIR)))
	$(call checks_run,power_corners,$(POWER_DIR),$(call power_corners,$(POWER_DIR)/activity/idle.saif,$(POWER_DIR)/activity/load.saif))
	@sed -n '/^corner /,/^mW;/p' $(POWER_DIR)/power_corners.log
	$(call checks_summary,power_activity gated_flops power_corners,$(POWER_DIR))

# The workload's activity in place of the idle one must fail the ratio.
bad_reason_power_corners = above 15%
power-corners-bad: BAD_DIR = $(POWER_DIR)/bad
power-corners-bad:
	@test -s $(POWER_DIR)/activity/load.saif && test -s $(POWER_DIR)/gated_flops.log \
	  || { echo "power-corners-bad: run power-corners first"; exit 1; }
	$(call bad_run,power_corners,$(call power_corners,$(POWER_DIR)/activity/load.saif,$(POWER_DIR)/activity/load.saif))
	$(call checks_summary,power_corners,$(BAD_DIR))
