# Back end of qrb: clock tree, routing, fill, GDS and the hand-off views.
# Included by the top-level Makefile after flow/flow.mk, whose stage macro it uses.

VIEWS_DIR    ?= build/views
QRB_FUNC_SDC ?= constraints/qrb_func.sdc
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
BACKEND_TCL   = flow/backend.tcl $(FLOW_TCL)
CORNERS       = SS FF
EDGES         = north south east west

# Cell views for the stream, every flavour the repair may use
GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

VIEWS = $(VIEWS_DIR)/qrb.gds $(VIEWS_DIR)/qrb.v $(VIEWS_DIR)/qrb_physical.v $(VIEWS_DIR)/qrb.lef \
        $(foreach corner,$(CORNERS),$(VIEWS_DIR)/qrb_$(corner).lib $(VIEWS_DIR)/qrb_$(corner).spef $(VIEWS_DIR)/qrb_$(corner).sdc) \
        $(foreach edge,$(EDGES),$(VIEWS_DIR)/pins_$(edge).csv)

.PHONY: congestion cts grt-repair groute route eco finish gds views views-readback-selftest liberty-compare pin-orders clock-layers clock-layers-selftest backend-clean

cts: $(FLOW_DIR)/4_cts.odb
grt-repair: $(FLOW_DIR)/5_1_repair.odb
groute: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
views: $(VIEWS_DIR)/readback.pass

# Trial global route of the placement, for the floorplan
congestion: $(FLOW_DIR)/$(or $(CONGESTION_STAGE),3_place).odb flow/congestion.tcl
	$(call flow_stage,congestion,congestion,CONGESTION_STAGE=$(or $(CONGESTION_STAGE),3_place))

# Stages
$(FLOW_DIR)/4_1_tree.odb: $(FLOW_DIR)/3_place.odb flow/cts.tcl $(BACKEND_TCL)
	$(call flow_stage,cts,4_1_tree)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_1_tree.odb flow/cts_repair.tcl $(BACKEND_TCL)
	$(call flow_stage,cts_repair,4_2_cts_repair)

$(FLOW_DIR)/5_1_repair.odb: $(FLOW_DIR)/4_cts.odb flow/grt_repair.tcl $(BACKEND_TCL)
	$(call flow_stage,grt_repair,5_1_repair)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_repair.odb flow/global_route.tcl $(BACKEND_TCL)
	$(call flow_stage,global_route,5_1_grt)

# The router's passes are bounded at 30. Run t32 was down to two shorts at a write
# buffer macro by pass 30 and spent two more hours on them past pass 58; the ECO
# stage routes the whole block again along its guides.
QRB_DROUTE_END_ITER ?= 30

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_grt.odb flow/detail_route.tcl $(BACKEND_TCL)
	$(call flow_stage,detail_route,5_2_route,QRB_DROUTE_END_ITER=$(QRB_DROUTE_END_ITER))

# The ECO leaves the clock nets' drivers as the tree stage built them unless asked for
# clock edge passes (flow/eco.tcl).
QRB_ECO_CLOCK_PASSES ?= 0

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb flow/eco.tcl $(BACKEND_TCL)
	$(call flow_stage,eco,5_3_eco,QRB_ECO_CLOCK_PASSES=$(QRB_ECO_CLOCK_PASSES) QRB_DROUTE_END_ITER=$(QRB_DROUTE_END_ITER))

# FINISH_FROM=5_2_route finishes the detailed route without the ECO stage, for a
# sign-off run of the routed database while the ECO stage runs in another folder.
FINISH_FROM ?= 5_3_eco
ifeq ($(filter $(FINISH_FROM),5_3_eco 5_2_route),)
$(error FINISH_FROM must be 5_3_eco or 5_2_route, not '$(FINISH_FROM)')
endif

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v &: $(FLOW_DIR)/$(FINISH_FROM).odb flow/finish.tcl $(BACKEND_TCL)
	$(call flow_stage,finish,6_final,QRB_FINISH_FROM=$(FINISH_FROM))

# Stream
# The technology file names its LEFs relative to the DEF's folder, else the GDS loses
# its vias with only a warning. The register file has no layout of its own.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --reference-dir $(FLOW_DIR) --lef-files $(GDS_LEFS)
	GDS_ALLOW_EMPTY='fake.*' env time -f 'flow: 6_gds took %e s' \
	  klayout -zz -rd design_name=qrb -rd in_def=$(FLOW_DIR)/6_final.def -rd 'in_files=$(GDS_CELLS)' \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/6_gds.log 2>&1 || { tail $(FLOW_DIR)/logs/6_gds.log; rm -f $@; exit 1; }

# Clock trunks on M6 and M7, on the final database unless a stage is named
clock-layers: $(FLOW_DIR)/$(or $(CLOCK_LAYERS_STAGE),6_final).odb
	$(call flow_stage,clock_layers,clock_layers,CLOCK_LAYERS_STAGE=$(or $(CLOCK_LAYERS_STAGE),6_final))

# The report on a bad input: one trunk rerouted on M4 must fail it
CLOCK_CASE_DIR = build/checks/cases

clock-layers-selftest: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(CLOCK_CASE_DIR) $(FLOW_DIR)/logs
	FLOW_DIR=$(FLOW_DIR) CASE_DIR=$(CLOCK_CASE_DIR) QRB_SDC=$(QRB_SDC) openroad -no_init -no_splash -exit \
	  tests/cases/clock_layers_bad.tcl > $(FLOW_DIR)/logs/clock_layers_case.log 2>&1 || \
	  { echo "clock-layers-selftest: FAIL, cannot build the case"; exit 1; }
	@if FLOW_DIR=$(CLOCK_CASE_DIR) QRB_SDC=$(QRB_SDC) CLOCK_LAYERS_STAGE=clock_layers_bad openroad -no_init -no_splash -exit \
	  flow/clock_layers.tcl > $(FLOW_DIR)/logs/clock_layers_bad.log 2>&1; then \
	  echo "clock-layers-selftest: FAIL, the report passed a trunk on M4"; exit 1; fi
	@net=$$(awk '$$1 == "net" {print $$2}' $(CLOCK_CASE_DIR)/clock_layers_bad.case); \
	  [ -n "$$net" ] || { echo "clock-layers-selftest: FAIL, the case names no net"; exit 1; }; \
	  grep -q "^$$net has [0-9.]* um on M4 beyond pin access" $(CLOCK_CASE_DIR)/reports/clock_layers_clock_layers_bad.rpt || \
	  { echo "clock-layers-selftest: FAIL, the report doesn't name $$net on M4"; exit 1; }; \
	  worst=$$(sed -n 's/^SS: worst [0-9.]* ps at \([^ ]*\),.*/\1/p' $(CLOCK_CASE_DIR)/reports/clock_layers_clock_layers_bad.rpt); \
	  grep -qx "load $$worst" $(CLOCK_CASE_DIR)/clock_layers_bad.case || \
	  { echo "clock-layers-selftest: FAIL, the worst SS transition ($$worst) is not at a load of $$net"; exit 1; }
	@echo "clock-layers-selftest: failed as expected"

# Hand-off views
# Timing views come from sessions that hold one corner each.
VIEW_ENV = QRB_SDC=$(QRB_FUNC_SDC) VIEWS_DIR=$(VIEWS_DIR)

$(VIEWS_DIR)/qrb.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/qrb.v $(VIEWS_DIR)/qrb_physical.v &: $(FLOW_DIR)/6_final.odb flow/views.tcl
	$(call flow_stage,views,views_netlist,$(VIEW_ENV) VIEW=netlist)

$(VIEWS_DIR)/qrb.lef: $(FLOW_DIR)/6_final.odb flow/views.tcl
	$(call flow_stage,views,views_abstract,$(VIEW_ENV) VIEW=abstract)

$(foreach edge,$(EDGES),$(VIEWS_DIR)/pins_$(edge).csv) &: $(FLOW_DIR)/6_final.odb flow/views.tcl
	$(call flow_stage,views,views_pins,$(VIEW_ENV) VIEW=pins)
	@for edge in $(EDGES); do \
	  if ! diff <(tail -n +2 $(VIEWS_DIR)/pins_$$edge.csv) <(tail -n +2 $(PIN_ORDER_DIR)/pins_$$edge.csv) > /dev/null; then \
	    echo "views: pins_$$edge.csv of the final database differs from $(PIN_ORDER_DIR); run make pin-orders"; \
	    rm -f $(VIEWS_DIR)/pins_*.csv; exit 1; fi; done

# Pin orders for the neighbours, committed
# Pins are placed with the floorplan and never move, so the orders are written from
# 2_4_pins and the views of the final database are held to them.
PIN_ORDER_DIR = doc/pins

pin-orders: $(FLOW_DIR)/2_4_pins.odb flow/views.tcl
	$(call flow_stage,views,pin_orders,VIEWS_DIR=$(PIN_ORDER_DIR) VIEW=pins VIEW_STAGE=2_4_pins)

$(foreach corner,$(CORNERS),$(VIEWS_DIR)/qrb_$(corner).spef) &: $(FLOW_DIR)/6_final.odb flow/views.tcl
	$(call flow_stage,views,views_parasitics,$(VIEW_ENV) VIEW=parasitics)

$(VIEWS_DIR)/qrb_%.sdc: $(VIEWS_DIR)/qrb_%.spef $(QRB_FUNC_SDC) $(wildcard constraints/*.sdc) flow/views.tcl
	$(call flow_stage,views,views_constraints_$*,$(VIEW_ENV) VIEW=constraints CORNER=$*)

$(VIEWS_DIR)/qrb_%.lib: $(VIEWS_DIR)/qrb_%.sdc $(VIEWS_DIR)/qrb_%.spef flow/views.tcl
	$(call flow_stage,views,views_liberty_$*,$(VIEW_ENV) VIEW=liberty CORNER=$*)

# Read-back
# Each view is read by the tool that uses it, and any warning or error that the reader
# prints about it fails the views.
READBACK_RUN = FLOW_DIR=$(FLOW_DIR) QRB_SDC=$(QRB_SDC) VIEWS_DIR=$(1) openroad -no_init -no_splash -exit flow/readback.tcl

READBACK_LOG = > $(FLOW_DIR)/logs/$(1).log 2>&1 || { grep -h "^readback" $(FLOW_DIR)/logs/$(1).log; tail -3 $(FLOW_DIR)/logs/$(1).log; exit 1; }

define readback
	@mkdir -p $(FLOW_DIR)/logs
	READBACK=lef $(call READBACK_RUN,$(1)) $(call READBACK_LOG,$(2)_lef)
	$(foreach corner,$(CORNERS),READBACK=liberty CORNER=$(corner) $(call READBACK_RUN,$(1)) $(call READBACK_LOG,$(2)_liberty_$(corner))
	READBACK=netlist CORNER=$(corner) $(call READBACK_RUN,$(1)) $(call READBACK_LOG,$(2)_netlist_$(corner))
	)python3 flow/readback_gds.py $(1)/qrb.gds $(1)/qrb.lef $(call READBACK_LOG,$(2)_gds)
endef

$(VIEWS_DIR)/readback.pass: $(VIEWS) flow/readback.tcl flow/readback_gds.py
	rm -f $@
	$(call readback,$(VIEWS_DIR),readback)
	@grep -h "^readback" $(FLOW_DIR)/logs/readback_*.log > $@
	@cat $@

# Liberty against flat timing
# The worst slack of each port on the Liberty view and on the routed block, under the
# same port constraints, by interface (build/views/liberty_compare_CORNER.rpt)
COMPARE_RUN = FLOW_DIR=$(FLOW_DIR) QRB_SDC=$(QRB_SDC) VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -no_splash -exit flow/liberty_compare.tcl

liberty-compare: $(VIEWS_DIR)/readback.pass flow/liberty_compare.tcl flow/liberty_compare.py
	@for corner in $(CORNERS); do for side in flat model; do \
	  COMPARE=$$side CORNER=$$corner $(COMPARE_RUN) > $(FLOW_DIR)/logs/liberty_compare_$${side}_$$corner.log 2>&1 || \
	    { tail -3 $(FLOW_DIR)/logs/liberty_compare_$${side}_$$corner.log; exit 1; }; done; \
	  python3 flow/liberty_compare.py $(VIEWS_DIR) $$corner || exit 1; done

# A damaged copy of each view must fail its reader
DAMAGED_DIR = build/views_damaged

views-readback-selftest: $(VIEWS_DIR)/readback.pass
	rm -rf $(DAMAGED_DIR) && cp -r $(VIEWS_DIR) $(DAMAGED_DIR)
	python3 tests/cases/damage_views.py $(DAMAGED_DIR)
	@for reader in lef liberty_SS netlist_SS gds; do \
	  case $$reader in \
	    lef) command="READBACK=lef";; \
	    liberty_SS) command="READBACK=liberty CORNER=SS";; \
	    netlist_SS) command="READBACK=netlist CORNER=SS";; \
	  esac; \
	  if [ $$reader = gds ]; then run="python3 flow/readback_gds.py $(DAMAGED_DIR)/qrb.gds $(DAMAGED_DIR)/qrb.lef"; \
	  else run="env $$command FLOW_DIR=$(FLOW_DIR) QRB_SDC=$(QRB_SDC) VIEWS_DIR=$(DAMAGED_DIR) openroad -no_init -no_splash -exit flow/readback.tcl"; fi; \
	  if $$run > $(FLOW_DIR)/logs/damaged_$$reader.log 2>&1; then \
	    echo "views-readback-selftest $$reader: FAIL, the damaged view was read clean"; exit 1; fi; \
	  grep -q "^readback .* FAIL" $(FLOW_DIR)/logs/damaged_$$reader.log || \
	    { echo "views-readback-selftest $$reader: FAIL, no readback failure line"; exit 1; }; \
	  echo "views-readback-selftest $$reader: failed as expected"; done

backend-clean:
	rm -rf $(FLOW_DIR)/4_* $(FLOW_DIR)/5_* $(FLOW_DIR)/6_* $(FLOW_DIR)/reports $(FLOW_DIR)/klayout.lyt \
	  $(FLOW_DIR)/qrb_model_*.sdc $(VIEWS_DIR)
