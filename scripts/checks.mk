# SETTINGS
CHECKS_DIR ?= $(FLOW_BUILD)/checks
CHECKS_PLACED_DIR ?= $(CHECKS_DIR)/placed
CHECKS_SDC ?= $(FLOW_CONSTRAINTS)/$(FLOW_TOP).func.sdc
CHECKS_CASES ?= tests/cases
CHECKS_CHAINS ?= $(FLOW_BUILD)/gpl/chains.rpt
CHECKS_NETLIST ?= $(FLOW_BUILD)/final/$(FLOW_TOP).v
CHECKS_SKEW_SPEF ?= $(FLOW_BUILD)/final/$(FLOW_TOP).ss.spef
STA ?= sta

CHECKS_FINAL := floorplan vt_mix gated_flops bank_latency reset_x scan_shift power clock_skew
CHECKS_PLACED := floorplan vt_mix gated_flops bank_latency scan_shift
CHECKS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OVERRIDES=$(FLOW_OVERRIDES) CHECK_SYNTH_STAT=$(FLOW_BUILD)/synth/stat.rpt

# RUNNER
# Runs check $(1) in folder $(2) with the command $(3), shows its FIGURE and CHECK lines
# and writes its verdict to NAME.result. The recipe itself never fails, so that a failed
# check stops no other one. A check passes only with a zero exit status and a CHECK PASS
# line, so a check that cannot run fails.
define checks_run
	@mkdir -p $(2)
	@rm -f $(2)/$(1).result
	@echo "check: $(1)"
	@( $(3) ) > $(2)/$(1).log 2>&1; status=$$?; log=$(2)/$(1).log; \
	  if [ $$status -ne 0 ] && ! grep -q "^CHECK FAIL" $$log; then \
	    echo "CHECK FAIL $(1): exit status $$status, see $$log" >> $$log; \
	  fi; \
	  if [ $$status -eq 0 ] && grep -q "^CHECK PASS" $$log && ! grep -q "^CHECK FAIL" $$log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; \
	  fi; \
	  grep -E "^(FIGURE|CHECK) " $$log; \
	  echo "$(1) $$verdict$$(awk '$$1 == "FIGURE" { printf " %s=%s", $$2, $$3 }' $$log)" > $(2)/$(1).result
endef

# Collects the verdicts of the checks $(1) in folder $(2) into summary.txt. A check
# without a verdict counts as failed.
define checks_summary
	@for name in $(1); do \
	  if [ -s $(2)/$$name.result ]; then cat $(2)/$$name.result; else echo "$$name FAIL no result"; fi; \
	done > $(2)/summary.txt
	@echo "checks: summary in $(2)/summary.txt"
	@cat $(2)/summary.txt
	@! grep -qv "^[a-z_]* PASS" $(2)/summary.txt
endef

# CHECK COMMANDS
# Each takes the database in $(1) and the output folder in $(2).
# The floorplan script gives PASS and FAIL items, which are turned into a verdict here.
checks_floorplan = $(CHECKS_ENV) CHECK_DB=$(1) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
    > $(2)/floorplan.rpt 2>&1; \
  status=$$?; \
  cat $(2)/floorplan.rpt; \
  sed -n -E 's/^(PASS|FAIL) +aspect ([0-9.]+) .*/FIGURE core_aspect \2/p; s/^(PASS|FAIL) +outline utilization ([0-9.]+)% .*/FIGURE outline_utilization_pct \2/p; s/^(PASS|FAIL) +utilization ([0-9.]+)% on this layout, growth ([0-9.-]+) points .*/FIGURE utilization_pct \2\nFIGURE growth_points \3/p' \
    $(2)/floorplan.rpt; \
  if [ $$status -eq 0 ] && grep -q "^FLOORPLAN CHECK PASSED" $(2)/floorplan.rpt; then \
    echo "CHECK PASS floorplan"; \
  else \
    echo "CHECK FAIL floorplan: $$(grep -c "^FAIL" $(2)/floorplan.rpt) items failed, first: $$(grep -m1 "^FAIL" $(2)/floorplan.rpt || tail -1 $(2)/floorplan.rpt)"; \
    exit 1; \
  fi

checks_vt_mix = $(CHECKS_ENV) CHECK_DB=$(1) $(OPENROAD) -no_init -exit scripts/check_vt_mix.tcl

checks_gated_flops = $(CHECKS_ENV) CHECK_DB=$(1) CHECK_REPORT=$(2)/gated_flops.rpt \
  $(OPENROAD) -no_init -exit scripts/check_gated_flops.tcl

checks_bank_latency = $(CHECKS_ENV) CHECK_DB=$(1) $(OPENROAD) -no_init -exit scripts/check_bank_latency.tcl

checks_scan_shift = $(CHECKS_ENV) scripts/check_scan_shift.sh $(1) $(CHECKS_CHAINS) $(2)/scan_shift

checks_reset_x = $(CHECKS_ENV) scripts/check_reset_x.sh $(CHECKS_NETLIST) $(2)/reset_x

# ASAP7 has a single set of extraction rules, so where final/ holds no typical SPEF the
# slow one carries the same parasitics.
checks_power = $(CHECKS_ENV) scripts/check_power_activity.sh $(CHECKS_NETLIST) $(CHECKS_CASES) $(2)/power \
  || exit 1; \
  spef=$$(ls $(FLOW_BUILD)/final/$(FLOW_TOP).tt.spef $(FLOW_BUILD)/final/$(FLOW_TOP).ss.spef 2>/dev/null | head -1); \
  echo "power: parasitics from $${spef:-nowhere}"; \
  $(CHECKS_ENV) CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SDC=$(CHECKS_SDC) CHECK_TOP=$(FLOW_TOP) \
    CHECK_IDLE=$(2)/power/idle.saif CHECK_LOAD=$(2)/power/load.saif CHECK_SPEF=$$spef \
    $(STA) -no_init -exit scripts/check_power_ratio.tcl

checks_clock_skew = $(CHECKS_ENV) CHECK_DB=$(1) CHECK_SDC=$(CHECKS_SDC) CHECK_SPEF=$(CHECKS_SKEW_SPEF) \
  $(OPENROAD) -no_init -exit scripts/check_clock_skew.tcl

# FINAL LAYOUT
.PHONY: own-checks $(addprefix own-check-,$(CHECKS_FINAL))

own-check-floorplan own-check-vt_mix own-check-gated_flops own-check-bank_latency own-check-clock_skew: $(FLOW_FINAL_ODB)
own-check-scan_shift: $(FLOW_FINAL_ODB) $(FLOW_PLACED_ODB)
own-check-reset_x own-check-power: $(FLOW_FINAL_ODB)

$(addprefix own-check-,$(CHECKS_FINAL)): own-check-%:
	$(call checks_run,$*,$(CHECKS_DIR),$(call checks_$*,$(FLOW_FINAL_ODB),$(CHECKS_DIR)))

own-checks: $(addprefix own-check-,$(CHECKS_FINAL))
	$(call checks_summary,$(CHECKS_FINAL),$(CHECKS_DIR))

# DETAILED PLACEMENT
# The checks that hold before the clock tree, on the legalized database
.PHONY: own-checks-placed $(addprefix own-check-placed-,$(CHECKS_PLACED))

own-check-placed-floorplan own-check-placed-vt_mix own-check-placed-gated_flops own-check-placed-bank_latency: $(FLOW_LEGAL_ODB)
own-check-placed-scan_shift: $(FLOW_LEGAL_ODB) $(FLOW_PLACED_ODB)

$(addprefix own-check-placed-,$(CHECKS_PLACED)): own-check-placed-%:
	$(call checks_run,$*,$(CHECKS_PLACED_DIR),$(call checks_$*,$(FLOW_LEGAL_ODB),$(CHECKS_PLACED_DIR)))

own-checks-placed: $(addprefix own-check-placed-,$(CHECKS_PLACED))
	$(call checks_summary,$(CHECKS_PLACED),$(CHECKS_PLACED_DIR))

# BAD INPUTS
# Each check runs once on an input that breaks its target, written from the layout by
# scripts/bad_inputs.tcl and scripts/bad_inputs.py, and must fail there with the reason
# given here. The floorplan case starts from the placed database.
BAD_DIR ?= $(CHECKS_DIR)/bad
CHECKS_BAD := floorplan growth vt_mix gated_flops bank_latency reset_x scan_shift power clock_skew
bad_odb = $(CHECKS_ENV) CHECK_DB=$(1) BAD_CASE=$(2) BAD_DB=$(BAD_DIR)/bad_$(2).odb \
  $(OPENROAD) -no_init -exit scripts/bad_inputs.tcl

bad_floorplan = $(call bad_odb,$(FLOW_LEGAL_ODB),floorplan) && \
  $(call checks_floorplan,$(BAD_DIR)/bad_floorplan.odb,$(BAD_DIR))
bad_growth = $(call bad_odb,$(FLOW_FINAL_ODB),growth) && \
  $(call checks_floorplan,$(BAD_DIR)/bad_growth.odb,$(BAD_DIR))
bad_vt_mix = $(call bad_odb,$(FLOW_FINAL_ODB),vt) && $(call checks_vt_mix,$(BAD_DIR)/bad_vt.odb,$(BAD_DIR))
bad_gated_flops = $(call bad_odb,$(FLOW_FINAL_ODB),gated) && \
  $(call checks_gated_flops,$(BAD_DIR)/bad_gated.odb,$(BAD_DIR))
bad_bank_latency = $(call bad_odb,$(FLOW_FINAL_ODB),bank) && \
  $(call checks_bank_latency,$(BAD_DIR)/bad_bank.odb,$(BAD_DIR))
bad_clock_skew = $(call bad_odb,$(FLOW_FINAL_ODB),skew) && \
  $(CHECKS_ENV) CHECK_DB=$(BAD_DIR)/bad_skew.odb CHECK_SDC=$(CHECKS_SDC) CHECK_SPEF=$(CHECKS_SKEW_SPEF) \
  $(OPENROAD) -no_init -exit scripts/check_clock_skew.tcl
bad_scan_shift = python3 scripts/bad_inputs.py chains $(CHECKS_CHAINS) $(BAD_DIR)/chains.rpt && \
  $(CHECKS_ENV) scripts/check_scan_shift.sh $(FLOW_FINAL_ODB) $(BAD_DIR)/chains.rpt $(BAD_DIR)/scan_shift
bad_reset_x = python3 scripts/bad_inputs.py reset $(CHECKS_NETLIST) $(BAD_DIR)/reset.v && \
  $(CHECKS_ENV) scripts/check_reset_x.sh $(BAD_DIR)/reset.v $(BAD_DIR)/reset_x
# The idle activity is replaced by the workload's, from the own check's own run
bad_power = test -s $(CHECKS_DIR)/power/load.saif && \
  $(CHECKS_ENV) CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SDC=$(CHECKS_SDC) CHECK_TOP=$(FLOW_TOP) \
    CHECK_IDLE=$(CHECKS_DIR)/power/load.saif CHECK_LOAD=$(CHECKS_DIR)/power/load.saif CHECK_SPEF=$(CHECKS_SKEW_SPEF) \
    $(STA) -no_init -exit scripts/check_power_ratio.tcl

bad_reason_floorplan = pins face the core
bad_reason_growth = within the budget
bad_reason_vt_mix = SLVT is
bad_reason_gated_flops = behind a clock gate, below
bad_reason_bank_latency = cycles, above
bad_reason_clock_skew = capture skew
bad_reason_scan_shift = chain 0
bad_reason_reset_x = unknown after reset
bad_reason_power = above 15%

define bad_run
	@mkdir -p $(BAD_DIR)
	@rm -f $(BAD_DIR)/$(1).result
	@echo "bad input: $(1)"
	@( $(2) ) > $(BAD_DIR)/$(1).log 2>&1; status=$$?; log=$(BAD_DIR)/$(1).log; \
	  reason=$$(grep -m1 "^CHECK FAIL" $$log); \
	  if [ $$status -ne 0 ] && echo "$$reason" | grep -qF "$(bad_reason_$(1))"; then \
	    echo "$(1) PASS failed on its bad input: $$reason"; \
	  else \
	    echo "$(1) FAIL did not fail on its bad input as expected (exit $$status, '$${reason:-no CHECK FAIL line}'), see $$log"; \
	  fi > $(BAD_DIR)/$(1).result; \
	  cat $(BAD_DIR)/$(1).result
endef

.PHONY: own-checks-bad $(addprefix own-check-bad-,$(CHECKS_BAD))
$(addprefix own-check-bad-,$(CHECKS_BAD)): $(FLOW_FINAL_ODB) $(FLOW_LEGAL_ODB)
own-check-bad-power: own-check-power
$(addprefix own-check-bad-,$(CHECKS_BAD)): own-check-bad-%:
	$(call bad_run,$*,$(bad_$*))

own-checks-bad: $(addprefix own-check-bad-,$(CHECKS_BAD))
	$(call checks_summary,$(CHECKS_BAD),$(BAD_DIR))

# CLOCK POWER BY BRANCH
# A report for diagnosis, from the activity files of the last power check. It judges
# nothing.
.PHONY: report-idle-clock
report-idle-clock:
	@test -s $(CHECKS_DIR)/power/idle.saif && test -s $(CHECKS_DIR)/power/load.saif \
	  || { echo "report-idle-clock: run own-check-power first"; exit 1; }
	@spef=$$(ls $(FLOW_BUILD)/final/$(FLOW_TOP).tt.spef $(FLOW_BUILD)/final/$(FLOW_TOP).ss.spef 2>/dev/null | head -1); \
	  $(CHECKS_ENV) CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SDC=$(CHECKS_SDC) CHECK_TOP=$(FLOW_TOP) \
	  CHECK_IDLE=$(CHECKS_DIR)/power/idle.saif CHECK_LOAD=$(CHECKS_DIR)/power/load.saif CHECK_SPEF=$$spef \
	  $(STA) -no_init -exit scripts/report_idle_clock.tcl > $(CHECKS_DIR)/idle_clock.rpt 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/idle_clock.rpt; exit 1; }
	@grep -A100 "^group " $(CHECKS_DIR)/idle_clock.rpt

# HOLD BUFFERS BY SINK
# A report for diagnosis on the database of stage REPORT_STAGE. It judges nothing.
REPORT_STAGE ?= final
.PHONY: report-hold-buffers
report-hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DB=$(FLOW_BUILD)/$(REPORT_STAGE)/$(FLOW_TOP).odb $(OPENROAD) -no_init -exit \
	  scripts/report_hold_buffers.tcl > $(CHECKS_DIR)/hold_buffers_$(REPORT_STAGE).rpt 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/hold_buffers_$(REPORT_STAGE).rpt; exit 1; }
	@grep -A20 "^hold cells" $(CHECKS_DIR)/hold_buffers_$(REPORT_STAGE).rpt

# CELLS BY UNIT
# A report for sizing, from a synthesis that keeps the hierarchy. It judges nothing.
.PHONY: report-unit-size
report-unit-size:
	@mkdir -p $(CHECKS_DIR)/units
	@FLOW_TOP=$(FLOW_TOP) FLOW_RTL="$(FLOW_RTL)" REPORT_DIR=$(CHECKS_DIR)/units $(YOSYS) -c scripts/report_unit_size.tcl \
	  > $(CHECKS_DIR)/units/unit_size.log 2>&1 || { tail -20 $(CHECKS_DIR)/units/unit_size.log; exit 1; }
	@awk '/design hierarchy/ { show = 1 } show' $(CHECKS_DIR)/units/unit_size.rpt

# WIRES KEPT BY THE ECO
# A report for the run record: the nets whose wires differ between detailed route and
# the ECO. It judges nothing.
.PHONY: report-eco-wires
report-eco-wires:
	@mkdir -p $(CHECKS_DIR)
	@for stage in drt eco; do \
	  CHECK_DB=$(FLOW_BUILD)/$$stage/$(FLOW_TOP).odb REPORT_FILE=$(CHECKS_DIR)/wires_$$stage.txt \
	    $(OPENROAD) -no_init -exit scripts/report_wires.tcl > $(CHECKS_DIR)/wires_$$stage.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/wires_$$stage.log; exit 1; }; \
	done
	@sort $(CHECKS_DIR)/wires_drt.txt > $(CHECKS_DIR)/wires_drt.sorted
	@sort $(CHECKS_DIR)/wires_eco.txt > $(CHECKS_DIR)/wires_eco.sorted
	@echo "nets at detailed route: $$(wc -l < $(CHECKS_DIR)/wires_drt.sorted)"
	@echo "nets after the ECO: $$(wc -l < $(CHECKS_DIR)/wires_eco.sorted)"
	@echo "nets whose wires are unchanged: $$(comm -12 $(CHECKS_DIR)/wires_drt.sorted $(CHECKS_DIR)/wires_eco.sorted | wc -l)"
	@echo "nets new or changed by the ECO: $$(comm -13 $(CHECKS_DIR)/wires_drt.sorted $(CHECKS_DIR)/wires_eco.sorted | wc -l)"
