SHELL := /bin/bash
.DELETE_ON_ERROR:

export TMPDIR := /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/pcd_slice.toml
BUILD := build

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := tb/pcd_slice_tb.sv
CELL_MODELS := tb/cells/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_L.v
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", "~") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: all test model cases bench function early signoff clean

all: test

# MODEL AND VECTORS

model:
	$(PYTHON) model/pcd_model.py --selftest

cases:
	$(PYTHON) model/gen_cases.py

# BENCH, OUTSIDE SIGN-OFF

$(BUILD)/bench/Vpcd_slice_tb: $(RTL) $(BENCH_FILES) $(CELL_MODELS)
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module pcd_slice_tb -Mdir $(BUILD)/bench/obj $(CELL_MODELS) $(RTL) $(BENCH_FILES) -o ../Vpcd_slice_tb >$(BUILD)/bench/build.log 2>&1 \
	  || { tail -30 $(BUILD)/bench/build.log; exit 1; }

bench: $(BUILD)/bench/Vpcd_slice_tb
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$${run//\~/ }; name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(BUILD)/bench/Vpcd_slice_tb $$args +period_ns=0.941 +verilator+quiet >$(BUILD)/bench/$$name.log 2>&1; \
	  last=$$(grep -v "^- " $(BUILD)/bench/$$name.log | tail -1); \
	  secs=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BUILD)/bench/$$name.log; then echo "pass  $$name  $${secs}s"; \
	  else echo "FAIL  $$name  $${secs}s: $$(grep -m1 'BENCH FAIL' $(BUILD)/bench/$$name.log || echo "$$last")"; status=1; fi; \
	done; exit $$status

# SIGN-OFF GROUPS USED BY CI

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function

FLOW_RTL := $(RTL)
include flow/flow.mk

early: $(FLOW_PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACED_ODB) --out $(BUILD)/signoff/early

include scripts/checks.mk
include scripts/views.mk

# SIGN-OFF
# The whole run of the sign-off command on the final layout, which writes its figures
# to runs/signoff.csv, and beside it the project's own checks of the targets that the
# command does not measure, then each own check on an input that breaks its target,
# where it must fail. The command's output is shown when both are done. Its verdict is
# kept, and the target fails when any part fails.
signoff: $(FLOW_FINAL_ODB)
	@status=0; mkdir -p $(BUILD)/signoff; \
	$(SIGNOFF) run $(CONFIG) -j 8 --record --out $(BUILD)/signoff/pcd_slice > $(BUILD)/signoff/pcd_slice.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-bad || status=1; \
	wait $$run || status=1; \
	cat $(BUILD)/signoff/pcd_slice.log; \
	exit $$status

# CI: sign-off's function checks, the flow through global placement with its
# floorplan and scan targets, and the early constraint checks on the placed design.
# The function checks (4 threads) and the flow (8) run side by side.
test:
	$(MAKE) --no-print-directory -j 2 --output-sync=target function ci-flow
	$(MAKE) --no-print-directory early

clean:
	rm -rf $(BUILD)/bench $(BUILD)/signoff
