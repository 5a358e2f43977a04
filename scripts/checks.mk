# Own checks: scan shift, four-state reset, hold buffers, Vt mix, outline, derates, scan enable timing
# and the write beat stream
# Included by the top-level Makefile; every path is relative to the repository root.

FLOW_DIR   ?= build/flow
CHECKS_DIR ?= build/checks
CHECKS_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

# Databases
# The latest stitched database serves the scan shift and the cell figures. Until the
# flow reaches routing that is the placed one, which has no hold buffers yet.
CHECKS_STAGES = 6_final 5_3_eco 5_2_route 5_1_grt 4_cts 3_place 3_2_scan
CHECKS_LATEST = $(firstword $(wildcard $(CHECKS_STAGES:%=$(FLOW_DIR)/%.odb)) $(FLOW_DIR)/6_final.odb)
SCAN_DB      ?= $(CHECKS_LATEST)
SCAN_ENABLE_DB ?= $(CHECKS_LATEST)
VT_HOLD_DB   ?= $(CHECKS_LATEST)
FLOORPLAN_DB ?= $(FLOW_DIR)/2_6_pdn.odb
DERATE_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.v) $(FLOW_DIR)/1_synth.v)

.PHONY: scan-shift reset-x vt-hold check-derates scan-enable beat-stream checks-selftest

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_DB) --out $(CHECKS_DIR)/scan_shift

reset-x:
	scripts/reset_x.sh --out $(CHECKS_DIR)/reset_x

vt-hold:
	CHECK_DB=$(VT_HOLD_DB) CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB) $(CHECKS_OPENROAD) scripts/vt_hold.tcl

# scan_en to every SE pin in the shift mode of the sign-off file
scan-enable:
	SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) $(CHECKS_OPENROAD) scripts/scan_enable.tcl

# Every full write load of the bench at seeds 1 to 8
beat-stream:
	scripts/beat_stream.sh --out $(CHECKS_DIR)/beat_stream

# Each mode and corner role runs in a session of its own, two at a time
check-derates:
	DERATE_NETLIST=$(DERATE_NETLIST) DERATE_JOBS=2 $(CHECKS_OPENROAD) scripts/check_derates.tcl

# Self-test on the bad inputs of tests/cases
# Each check must fail there, and print the named failures, so that a check which
# cannot run at all does not count as a caught fault.
SELFTEST = $(CHECKS_DIR)/selftest

# $(1) run name, $(2) command, $(3) patterns that the failure must print
define expect_failure
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
	  echo "checks-selftest $(1): FAIL, the check passed (see $(SELFTEST)/$(1).log)"; exit 1; fi
	@for pattern in $(3); do \
	  grep -q "$$pattern" $(SELFTEST)/$(1).log || \
	  { echo "checks-selftest $(1): FAIL, no line like '$$pattern' (see $(SELFTEST)/$(1).log)"; exit 1; }; done
	@echo "checks-selftest $(1): failed as expected"
endef

checks-selftest:
	@mkdir -p $(SELFTEST) $(CHECKS_DIR)/cases
	@for variant in good short broken fifteen; do \
	  python3 tests/cases/scan_chains.py $$variant $(CHECKS_DIR)/cases/scan_$$variant.v || exit 1; done
	@python3 scripts/scan_shift.py $(CHECKS_DIR)/cases/scan_good.v --out $(SELFTEST)/scan_good \
	  > $(SELFTEST)/scan_good.log 2>&1 || { echo "checks-selftest scan_good: FAIL, the good case failed"; exit 1; }
	@echo "checks-selftest scan_good: passed as expected"
	$(call expect_failure,scan_short,python3 scripts/scan_shift.py $(CHECKS_DIR)/cases/scan_short.v --out $(SELFTEST)/scan_short,'lengths *FAIL' 'coverage *FAIL')
	$(call expect_failure,scan_broken,python3 scripts/scan_shift.py $(CHECKS_DIR)/cases/scan_broken.v --out $(SELFTEST)/scan_broken,'chain 9 *FAIL  broken')
	$(call expect_failure,scan_fifteen,python3 scripts/scan_shift.py $(CHECKS_DIR)/cases/scan_fifteen.v --out $(SELFTEST)/scan_fifteen,'chains *FAIL  15 of 15')
	$(call expect_failure,reset_stuck,scripts/reset_x.sh --out $(SELFTEST)/reset_stuck --replace rtl/qrb_reset.sv=tests/cases/qrb_reset_stuck.sv,'axi0_arready *FAIL' 'sb_valid *FAIL')
	@CASES_DIR=$(CHECKS_DIR)/cases $(CHECKS_OPENROAD) tests/cases/vt_hold_bad.tcl > $(SELFTEST)/vt_hold_case.log 2>&1 || \
	  { echo "checks-selftest vt_hold: FAIL, cannot build the case (see $(SELFTEST)/vt_hold_case.log)"; exit 1; }
	$(call expect_failure,vt_hold,CHECK_DB=$(CHECKS_DIR)/cases/vt_hold_bad.odb CHECK_FLOORPLAN_DB=$(CHECKS_DIR)/cases/vt_hold_bad.odb $(CHECKS_OPENROAD) scripts/vt_hold.tcl,'hold_buffers *FAIL' 'slvt *FAIL' 'aspect *FAIL' 'utilization *FAIL')
	$(call expect_failure,derates,DERATE_NETLIST=tests/cases/derate_netlist.v DERATE_SDC=tests/cases/derate_mode.sdc DERATE_JOBS=2 $(CHECKS_OPENROAD) scripts/check_derates.tcl,'slow/data_late *FAIL  1.0500' 'slow/clock_late *FAIL  1.0500' 'fast/clock_late *FAIL  1.0500' 'slow/regfile_late *FAIL  1.1000' 'clock_transition_sdc *FAIL  no clock-path limit')
	@for variant in good tied plain; do \
	  python3 tests/cases/scan_enable_netlist.py $$variant rtl/qrb.sv $(CHECKS_DIR)/cases/scan_enable_$$variant.v && \
	  CASE_NETLIST=$(CHECKS_DIR)/cases/scan_enable_$$variant.v $(CHECKS_OPENROAD) tests/cases/scan_enable_case.tcl \
	    > $(SELFTEST)/scan_enable_case_$$variant.log 2>&1 || \
	  { echo "checks-selftest scan_enable: FAIL, cannot build the $$variant case (see $(SELFTEST)/scan_enable_case_$$variant.log)"; exit 1; }; done
	@SCAN_ENABLE_DB=$(CHECKS_DIR)/cases/scan_enable_good.odb $(CHECKS_OPENROAD) scripts/scan_enable.tcl > $(SELFTEST)/scan_enable_good.log 2>&1 || \
	  { echo "checks-selftest scan_enable_good: FAIL, the good case failed (see $(SELFTEST)/scan_enable_good.log)"; exit 1; }
	@echo "checks-selftest scan_enable_good: passed as expected"
	$(call expect_failure,scan_enable_held,SCAN_ENABLE_CFG=tests/cases/scan_enable_held.toml SCAN_ENABLE_DB=$(CHECKS_DIR)/cases/scan_enable_good.odb $(CHECKS_OPENROAD) scripts/scan_enable.tcl,'setup/slow *FAIL  0 of 32 scan flop' 'hold/fast *FAIL  0 of 32 scan flop')
	$(call expect_failure,scan_enable_tied,SCAN_ENABLE_DB=$(CHECKS_DIR)/cases/scan_enable_tied.odb $(CHECKS_OPENROAD) scripts/scan_enable.tcl,'hold/slow *FAIL  31 of 32 .*first u_chain7.flop1/SE')
	$(call expect_failure,scan_enable_plain,SCAN_ENABLE_DB=$(CHECKS_DIR)/cases/scan_enable_plain.odb $(CHECKS_OPENROAD) scripts/scan_enable.tcl,'scan_flops *FAIL  0 scan flops')
	@echo "checks-selftest PASS"
