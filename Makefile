# qrb: the QoS regulator bridge, level qrb
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CFG ?= signoff/qrb.toml
THREADS     ?= 8
FLOW_THREADS ?= $(THREADS)

.PHONY: all model bench ci ci-parts early check-floorplan flow-selftest signoff signoff-run own-checks clean

all: place

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk

# protocol models, outside CI
model:
	$(MAKE) -C model

# RTL, bench, mutants and coverage through the sign-off command (coverage from RTL freeze on)
bench:
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# constraints and taps on the placed database
early: $(FLOW_DIR)/3_2_scan.odb
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --early $(FLOW_DIR)/3_2_scan.odb --out build/signoff/early

check-floorplan: $(FLOW_DIR)/3_2_scan.odb
	FLOW_DIR=$(FLOW_DIR) CHECK_DB=$(FLOW_DIR)/3_2_scan.odb openroad -no_init -no_splash -exit -log $(FLOW_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# the flow's own stops, each on one bad input of tests/cases
flow-selftest: $(FLOW_DIR)/3_2_scan.odb
	@mkdir -p $(FLOW_DIR)/logs
	@for fault in unmatched:'not found' unconstrained:'check_setup is not clean' macro:'macro placement error' supply:'supply pin(s) not connected'; do \
	  name=$${fault%%:*}; says=$${fault#*:}; \
	  if FAULT=$$name FLOW_DIR=$(FLOW_DIR) QRB_SDC=$(QRB_SDC) openroad -no_init -no_splash -exit tests/cases/flow_fault.tcl > $(FLOW_DIR)/logs/fault_$$name.log 2>&1; then \
	    echo "flow-selftest $$name: FAIL, the flow went on"; exit 1; fi; \
	  grep -q "$$says" $(FLOW_DIR)/logs/fault_$$name.log || { echo "flow-selftest $$name: FAIL, no '$$says'"; exit 1; }; \
	  echo "flow-selftest $$name: stopped as expected"; done
	@FAULT=floorplan FLOW_DIR=$(FLOW_DIR) QRB_SDC=$(QRB_SDC) openroad -no_init -no_splash -exit tests/cases/flow_fault.tcl > $(FLOW_DIR)/logs/fault_floorplan.log 2>&1
	@if FLOW_DIR=$(FLOW_DIR) CHECK_DB=$(FLOW_DIR)/fault_floorplan.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_fault.log 2>&1; then \
	  echo "flow-selftest floorplan: FAIL, the check passed a turned bank"; exit 1; fi
	@grep -q "^macros *FAIL" $(FLOW_DIR)/logs/check_floorplan_fault.log || { echo "flow-selftest floorplan: FAIL, no macros failure"; exit 1; }
	@echo "flow-selftest floorplan: check_floorplan failed as expected"
	@FAULT=outline FLOW_DIR=$(FLOW_DIR) QRB_SDC=$(QRB_SDC) openroad -no_init -no_splash -exit tests/cases/flow_fault.tcl > $(FLOW_DIR)/logs/fault_outline.log 2>&1
	@if FLOW_DIR=$(FLOW_DIR) CHECK_DB=$(FLOW_DIR)/fault_outline.odb CHECK_FLOORPLAN_DB=$(FLOW_DIR)/fault_outline.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_outline.log 2>&1; then \
	  echo "flow-selftest outline: FAIL, check_floorplan passed a die of 1.4922"; exit 1; fi
	@grep -q "^outline *FAIL  die .*height/width 1.49" $(FLOW_DIR)/logs/check_floorplan_outline.log || { echo "flow-selftest outline: FAIL, no outline failure from check_floorplan"; exit 1; }
	@if CHECK_DB=$(FLOW_DIR)/fault_outline.odb CHECK_FLOORPLAN_DB=$(FLOW_DIR)/fault_outline.odb openroad -no_init -no_splash -exit scripts/vt_hold.tcl > $(FLOW_DIR)/logs/vt_hold_outline.log 2>&1; then \
	  echo "flow-selftest outline: FAIL, vt_hold passed a die of 1.4922"; exit 1; fi
	@grep -q "^vt_hold aspect *FAIL  die .*height / width 1.49" $(FLOW_DIR)/logs/vt_hold_outline.log || { echo "flow-selftest outline: FAIL, no aspect failure from vt_hold"; exit 1; }
	@echo "flow-selftest outline: check_floorplan and vt_hold failed as expected"

# The bench and the own checks' self-test run beside the flow to placement, and the
# checks of the placed database beside each other once it is there.
# CI places in build/ci without the placer's timing mode (flow/global_place.tcl).
CI_FLOW_DIR = build/ci

ci:
	@$(MAKE) --no-print-directory -j 4 --output-sync=target FLOW_DIR=$(CI_FLOW_DIR) QRB_GPL_TIMING=0 ci-parts

ci-parts: bench checks-selftest unit-cells-selftest gpl early check-floorplan flow-selftest

# Whole sign-off, outside CI: GDS, views, the own checks and every check of the command
# in both modes. RECORD=1 renews runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/qrb

signoff: gds views $(FLOW_DIR)/route.png
	@$(MAKE) own-checks; checks=$$?; $(MAKE) signoff-run || exit 1; exit $$checks

own-checks:
	$(MAKE) -k scan-shift reset-x vt-hold check-derates scan-enable beat-stream clock-layers clock-layers-selftest

signoff-run:
	signoff run $(SIGNOFF_CFG) -j $(THREADS) -D flow=$(FLOW_DIR) -D synth=$(FLOW_DIR)/1_synth.v \
	  --out $(SIGNOFF_OUT) $(if $(RECORD),--record)

clean:
	rm -rf build/*
