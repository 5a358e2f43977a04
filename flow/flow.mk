# Physical flow of qrb: ORFS synthesis, then our own OpenROAD stages to detailed placement.
# Included by the top-level Makefile; every path is relative to the repository root.

FLOW_DIR     ?= build/flow
FLOW_THREADS ?= 8
QRB_SDC      ?= constraints/qrb_flow.sdc
QRB_VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# The platform's list, DFFHQx4 (no scan twin) and RVT (read only for the SDC's port driver)
QRB_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

ORFS_WORK    = $(FLOW_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/qrb/base
ORFS_MAKE    = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) FLOW_VARIANT=base \
               NUM_CORES=$(FLOW_THREADS) 'DONT_USE_CELLS=$(QRB_DONT_USE)' \
               'QRB_VERILOG_FILES=$(abspath $(QRB_VERILOG_FILES))' QRB_SDC=$(abspath $(QRB_SDC))

# The platform Makefile names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one plain
# rule, so under a parallel make both run yosys in the same results folder at once and one
# reads mem.json while the other writes it (a CI run stopped in mem_dump.py with a JSON
# decode error). Its synthesis therefore runs as a serial make (-j 1); yosys and abc keep
# their own threads.

# Flavours open to placement repair; synthesis maps to LVT only
QRB_VT  ?= LVT SLVT

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) QRB_SDC=$(QRB_SDC) QRB_VT='$(QRB_VT)'
FLOW_TCL = flow/common.tcl $(QRB_SDC) $(wildcard $(dir $(QRB_SDC))*.sdc)

# One OpenROAD session a stage: $(1) script, $(2) log name, $(3) extra environment
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(3) env time -f 'flow: $(2) took %e s' \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(FLOW_DIR)/logs/$(2).log flow/$(1).tcl
endef

.PHONY: synth synth-units unit-cells-selftest floorplan gpl place flow-clean

synth: $(FLOW_DIR)/1_synth.odb

$(FLOW_DIR)/1_synth.odb: $(QRB_VERILOG_FILES) flow/config.mk
	@mkdir -p $(FLOW_DIR)/logs
	@test -n "$(QRB_VERILOG_FILES)" || { echo "flow: no RTL files (design.json key files)"; exit 1; }
	rm -rf $(ORFS_WORK)
	$(ORFS_MAKE) -j 1 synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Cells of each unit
# A second synthesis keeps every module so that the cells can be counted by unit. It
# never feeds the flow, and its total is higher than the flow's because nothing is
# optimized across the kept boundaries. NUM_CORES does not reach yosys, so
# YOSYS_MAX_THREADS caps the pool on which abc maps the modules (all cores otherwise).
UNITS_WORK    = build/synth_units
UNITS_RESULTS = $(UNITS_WORK)/results/asap7/qrb/base
UNITS_STAT    = $(UNITS_WORK)/reports/asap7/qrb/base/synth_stat.txt
FLAT_STAT     = $(ORFS_WORK)/reports/asap7/qrb/base/synth_stat.txt

synth-units: $(UNITS_RESULTS)/1_synth.odb
	python3 scripts/unit_cells.py $(UNITS_STAT) --flat $(FLAT_STAT) --out $(UNITS_WORK)/unit_cells.rst

$(UNITS_RESULTS)/1_synth.odb: $(QRB_VERILOG_FILES) flow/config.mk
	@test -n "$(QRB_VERILOG_FILES)" || { echo "flow: no RTL files (design.json key files)"; exit 1; }
	rm -rf $(UNITS_WORK)
	YOSYS_MAX_THREADS=2 $(ORFS_MAKE) -j 1 WORK_HOME=$(abspath $(UNITS_WORK)) NUM_CORES=2 \
	  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth

# A report cut short must fail the split
unit-cells-selftest:
	@if says=$$(python3 scripts/unit_cells.py tests/cases/synth_stat_cut.txt 2>&1); then \
	  echo "unit-cells-selftest: FAIL, the cut report was accepted"; exit 1; fi; \
	echo "$$says"; \
	echo "$$says" | grep -q "cut short" || { echo "unit-cells-selftest: FAIL, no 'cut short'"; exit 1; }
	@echo "unit-cells-selftest: failed as expected"

floorplan: $(FLOW_DIR)/2_6_pdn.odb
gpl: $(FLOW_DIR)/3_2_scan.odb
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/place.png

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.odb flow/floorplan.tcl $(FLOW_TCL)
	$(call flow_stage,floorplan,2_1_floorplan)

$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/scan.tcl $(FLOW_TCL)
	$(call flow_stage,scan,2_2_scan,SCAN_STEP=swap)

$(FLOW_DIR)/2_3_macros.odb: $(FLOW_DIR)/2_2_scan.odb flow/macros.tcl $(FLOW_TCL)
	$(call flow_stage,macros,2_3_macros)

$(FLOW_DIR)/2_4_pins.odb: $(FLOW_DIR)/2_3_macros.odb flow/pins.tcl $(FLOW_TCL)
	$(call flow_stage,pins,2_4_pins)

$(FLOW_DIR)/2_5_taps.odb: $(FLOW_DIR)/2_4_pins.odb flow/taps.tcl $(FLOW_TCL)
	$(call flow_stage,taps,2_5_taps)

$(FLOW_DIR)/2_6_pdn.odb: $(FLOW_DIR)/2_5_taps.odb flow/pdn.tcl $(FLOW_TCL)
	$(call flow_stage,pdn,2_6_pdn)

$(FLOW_DIR)/3_1_gpl.odb: $(FLOW_DIR)/2_6_pdn.odb flow/global_place.tcl $(FLOW_TCL)
	$(call flow_stage,global_place,3_1_gpl)

$(FLOW_DIR)/3_2_scan.odb: $(FLOW_DIR)/3_1_gpl.odb flow/scan.tcl $(FLOW_TCL)
	$(call flow_stage,scan,3_2_scan,SCAN_STEP=stitch)

$(FLOW_DIR)/3_3_resize.odb: $(FLOW_DIR)/3_2_scan.odb flow/resize.tcl $(FLOW_TCL)
	$(call flow_stage,resize,3_3_resize)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_3_resize.odb flow/detail_place.tcl $(FLOW_TCL)
	$(call flow_stage,detail_place,3_4_detail_place)

$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -gui -exit flow/image.tcl > $(FLOW_DIR)/logs/image.log 2>&1

$(FLOW_DIR)/route.png: $(FLOW_DIR)/6_final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) IMAGE_STAGE=6_final openroad -no_init -no_splash -gui -exit flow/image.tcl > $(FLOW_DIR)/logs/image_route.log 2>&1

flow-clean:
	rm -rf $(ORFS_WORK) $(FLOW_DIR)/logs $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.v $(FLOW_DIR)/*.rpt $(FLOW_DIR)/place.png
