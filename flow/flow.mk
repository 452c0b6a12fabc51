PLACE_DIR := $(BUILD)/place
FLOW_DIR := flow/$(DESIGN)
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# Layout runs are pinned to a fixed set of cores beside synthesis, and take their thread count
# from the tools' include, so that a run repeats exactly.
PNR_CPUS ?= 7-14

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final

# options of the layout tool's own, which the tools' include may name
LAYOUT_HOOKS ?=

LAYOUT_ENV = DESIGN=$(DESIGN) FLOW_DIR=$(FLOW_DIR) PLACE_DIR=$(PLACE_DIR) SETUP_DIR=$(SETUP_DIR) \
  CTS_DIR=$(CTS_DIR) ROUTE_DIR=$(ROUTE_DIR) FINAL_DIR=$(FINAL_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SYNTH_SDC) PNR_THREADS=$(PNR_THREADS)

define run_layout
	$(LAYOUT_ENV) taskset -c $(PNR_CPUS) $(PNR) $(1) > $(PLACE_DIR)/$(2).log 2>&1 || { tail -n 30 $(PLACE_DIR)/$(2).log; exit 1; }
endef

# the same for the stages after placement, which log into their own folder
define run_stage
	$(LAYOUT_ENV) taskset -c $(PNR_CPUS) $(PNR) $(1) > $(3)/$(2).log 2>&1 || { tail -n 30 $(3)/$(2).log; exit 1; }
endef

STAGE_SETTINGS := $(FLOW_LIB) $(FLOW_DIR)/setup.tcl tools/tools.mk

.PHONY: floorplan place cts groute route eco final gds picture picture-final check-floorplan test-check-floorplan

floorplan: $(PLACE_DIR)/1_floorplan.odb
place: $(PLACE_DIR)/5_detail.odb

# floorplan, pins and power grid
$(PLACE_DIR)/1_floorplan.hash: $(SYNTH_NETLIST) $(SETUP_DIR)/sram_lef.list FORCE
	$(call update_stamp,$(SYNTH_NETLIST) $(SYNTH_SDC) $(SETUP_DIR)/sram_lef.list $(STAGE_SETTINGS) \
	  $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pdn.tcl constraints/pin_positions.txt,$(PNR_THREADS))

$(PLACE_DIR)/1_floorplan.odb: $(PLACE_DIR)/1_floorplan.hash
	$(call run_layout,$(FLOW_DIR)/floorplan.tcl,1_floorplan)

# scan flops
$(PLACE_DIR)/2_scan.hash: $(PLACE_DIR)/1_floorplan.odb FORCE
	$(call update_stamp,$< $(STAGE_SETTINGS) $(FLOW_DIR)/scan.tcl,$(PNR_THREADS))

$(PLACE_DIR)/2_scan.odb: $(PLACE_DIR)/2_scan.hash
	$(call run_layout,$(FLOW_DIR)/scan.tcl,2_scan)

# global placement
$(PLACE_DIR)/3_global.hash: $(PLACE_DIR)/2_scan.odb FORCE
	$(call update_stamp,$< $(STAGE_SETTINGS) $(FLOW_DIR)/place.tcl,$(PNR_THREADS))

$(PLACE_DIR)/3_global.odb: $(PLACE_DIR)/3_global.hash
	$(call run_layout,$(FLOW_DIR)/place.tcl,3_global)

# scan chains by location
$(PLACE_DIR)/4_stitch.hash: $(PLACE_DIR)/3_global.odb FORCE
	$(call update_stamp,$< $(STAGE_SETTINGS) $(FLOW_DIR)/stitch.tcl,$(PNR_THREADS))

$(PLACE_DIR)/4_stitch.odb: $(PLACE_DIR)/4_stitch.hash
	$(call run_layout,$(FLOW_DIR)/stitch.tcl,4_stitch)

# repair, legal placement and reports
$(PLACE_DIR)/5_detail.hash: $(PLACE_DIR)/4_stitch.odb FORCE
	$(call update_stamp,$< $(STAGE_SETTINGS) $(FLOW_DIR)/detail.tcl $(FLOW_DIR)/report.tcl,$(PNR_THREADS))

$(PLACE_DIR)/5_detail.odb: $(PLACE_DIR)/5_detail.hash
	$(call run_layout,$(FLOW_DIR)/detail.tcl,5_detail)

$(PLACED_DEF): $(PLACE_DIR)/5_detail.odb

cts: $(CTS_DIR)/6_cts.odb

# clock trees, propagated clocks and repair at both corners
$(CTS_DIR)/6_cts.hash: $(PLACE_DIR)/5_detail.odb FORCE
	$(call update_stamp,$< $(STAGE_SETTINGS) $(LAYOUT_HOOKS) $(FLOW_DIR)/clock.tcl,$(PNR_THREADS))

$(CTS_DIR)/6_cts.odb: $(CTS_DIR)/6_cts.hash
	$(call run_stage,$(FLOW_DIR)/clock.tcl,6_cts,$(CTS_DIR))

groute: $(ROUTE_DIR)/7_groute.odb
route: $(ROUTE_DIR)/8_droute.odb

# global route, repair on its parasitics and antenna repair
$(ROUTE_DIR)/7_groute.hash: $(CTS_DIR)/6_cts.odb FORCE
	$(call update_stamp,$< $(STAGE_SETTINGS) $(FLOW_DIR)/groute.tcl,$(PNR_THREADS))

$(ROUTE_DIR)/7_groute.odb: $(ROUTE_DIR)/7_groute.hash
	$(call run_stage,$(FLOW_DIR)/groute.tcl,7_groute,$(ROUTE_DIR))

# detailed route
$(ROUTE_DIR)/8_droute.hash: $(ROUTE_DIR)/7_groute.odb FORCE
	$(call update_stamp,$< $(STAGE_SETTINGS) $(FLOW_DIR)/route.tcl,$(PNR_THREADS))

$(ROUTE_DIR)/8_droute.odb: $(ROUTE_DIR)/8_droute.hash
	$(call run_stage,$(FLOW_DIR)/route.tcl,8_droute,$(ROUTE_DIR))

# hold repair on the extracted detailed routes, and the router again on the nets it changed
eco: $(ROUTE_DIR)/8_1_eco.odb

$(ROUTE_DIR)/8_1_eco.hash: $(ROUTE_DIR)/8_droute.odb FORCE
	$(call update_stamp,$< $(STAGE_SETTINGS) $(FLOW_DIR)/eco.tcl,$(PNR_THREADS))

$(ROUTE_DIR)/8_1_eco.odb: $(ROUTE_DIR)/8_1_eco.hash
	$(call run_stage,$(FLOW_DIR)/eco.tcl,8_1_eco,$(ROUTE_DIR))

final: $(FINAL_DIR)/9_final.odb
gds: $(FINAL_DIR)/$(DESIGN).gds

# fill, final database, netlist and extracted timing
$(FINAL_DIR)/9_final.hash: $(ROUTE_DIR)/8_1_eco.odb FORCE
	$(call update_stamp,$< $(STAGE_SETTINGS) $(FLOW_DIR)/finish.tcl,$(PNR_THREADS))

$(FINAL_DIR)/9_final.odb: $(FINAL_DIR)/9_final.hash
	$(call run_stage,$(FLOW_DIR)/finish.tcl,9_final,$(FINAL_DIR))

$(FINAL_DIR)/$(DESIGN).def: $(FINAL_DIR)/9_final.odb

# GDS from the kit's cell and macro layouts
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
PYTHON_EXE ?= python3

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/9_final.odb flow/gds.py $(SETUP_DIR)/sram_lef.list
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DIR)/$(DESIGN).def --top $(DESIGN) --map $(KIT_LAYER_MAP) \
	  --lef $(KIT_LEF)/sg13g2_tech.lef --lef $(KIT_LEF)/sg13g2_stdcell.lef --lef-list $(SETUP_DIR)/sram_lef.list \
	  --gds $(KIT_GDS) --gds-list $(SETUP_DIR)/sram_gds.list --out $@.new > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }
	mv $@.new $@
	cat $(FINAL_DIR)/gds.log

# hand-off views of the routed block
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v) \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib) \
  $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(DESIGN)_%.sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL_DIR)/9_final.odb
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/$(DESIGN).v $@

# each corner's parasitics, as the final stage scaled them
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(FINAL_DIR)/9_final.odb
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/$(DESIGN)_$*.spef $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(FINAL_DIR)/9_final.odb $(FLOW_DIR)/abstract.tcl
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) $(call run_stage,$(FLOW_DIR)/abstract.tcl,abstract,$(HANDOFF_DIR))

# the timing model's constraints leave the input drivers to the chip
$(HANDOFF_DIR)/model.sdc: $(FUNC_SDC)
	mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/model/$(DESIGN)_%.lib: $(FINAL_DIR)/9_final.odb $(HANDOFF_DIR)/model.sdc $(FLOW_DIR)/timing_model.tcl \
  $(FLOW_DIR)/setup.tcl
	mkdir -p $(HANDOFF_DIR)/model
	MODEL_FILE=$@ CORNER=$* MODEL_SDC=$(HANDOFF_DIR)/model.sdc $(call run_stage,$(FLOW_DIR)/timing_model.tcl,timing_model_$*,$(HANDOFF_DIR))

# kept for the view check's failing case
.SECONDARY: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/model/$(DESIGN)_%.lib)

# the model's clock-to-output arcs take the constraints' derates, as sign-off's paths do
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/model/$(DESIGN)_%.lib $(FUNC_SDC) scripts/derate_view.py
	python3 scripts/derate_view.py $< $(FUNC_SDC) --out $@

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc $(FINAL_DIR)/9_final.odb $(FLOW_DIR)/constraints_view.tcl
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) MODE=$* MODE_SDC=$< $(call run_stage,$(FLOW_DIR)/constraints_view.tcl,constraints_$*,$(HANDOFF_DIR))

# a parent that holds a corner's view against the block on that corner's parasitics, port by port
VIEW_DIR := $(HANDOFF_DIR)/check
VIEW_TIMING = $(LAYOUT_ENV) CORNER=$$corner PORT_SDC=scripts/view_ports.sdc taskset -c $(PNR_CPUS) $(PNR) scripts/view_timing.tcl
VIEW_OPTIMISTIC ?= 0.020

.PHONY: check-views test-check-views

$(VIEW_DIR)/parent.v: $(HANDOFF_DIR)/$(DESIGN).v scripts/view_wrapper.py
	mkdir -p $(VIEW_DIR)
	python3 scripts/view_wrapper.py $< --module $(DESIGN) --top $(DESIGN)_parent --out $@

$(VIEW_DIR)/block_%.tsv: $(FINAL_DIR)/9_final.odb $(HANDOFF_DIR)/$(DESIGN)_%.spef scripts/view_timing.tcl scripts/view_ports.sdc
	mkdir -p $(VIEW_DIR)
	corner=$*; ODB_FILE=$< SPEF_FILE=$(HANDOFF_DIR)/$(DESIGN)_$*.spef PORTS_TSV=$@.new $(VIEW_TIMING) \
	  > $(VIEW_DIR)/block_$*.log 2>&1 || { tail -n 20 $(VIEW_DIR)/block_$*.log; exit 1; }
	mv $@.new $@

$(VIEW_DIR)/view_%.tsv: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(VIEW_DIR)/parent.v scripts/view_timing.tcl scripts/view_ports.sdc
	corner=$*; VIEW_LIB=$(HANDOFF_DIR)/$(DESIGN)_$*.lib PARENT_NETLIST=$(VIEW_DIR)/parent.v PARENT_TOP=$(DESIGN)_parent \
	  PORTS_TSV=$@.new $(VIEW_TIMING) > $(VIEW_DIR)/view_$*.log 2>&1 || { tail -n 20 $(VIEW_DIR)/view_$*.log; exit 1; }
	mv $@.new $@

$(VIEW_DIR)/model_%.tsv: $(HANDOFF_DIR)/model/$(DESIGN)_%.lib $(VIEW_DIR)/parent.v scripts/view_timing.tcl scripts/view_ports.sdc
	corner=$*; VIEW_LIB=$< PARENT_NETLIST=$(VIEW_DIR)/parent.v PARENT_TOP=$(DESIGN)_parent \
	  PORTS_TSV=$@.new $(VIEW_TIMING) > $(VIEW_DIR)/model_$*.log 2>&1 || { tail -n 20 $(VIEW_DIR)/model_$*.log; exit 1; }
	mv $@.new $@

check-views: $(HANDOFF_CORNERS:%=$(VIEW_DIR)/view_%.tsv) $(HANDOFF_CORNERS:%=$(VIEW_DIR)/block_%.tsv)
	status=0; for corner in $(HANDOFF_CORNERS); do echo "$$corner:"; \
	  python3 scripts/compare_ports.py --optimistic $(VIEW_OPTIMISTIC) $(VIEW_DIR)/view_$$corner.tsv $(VIEW_DIR)/block_$$corner.tsv \
	    || status=1; done; exit $$status

# the model as written, before its derates, reads clock to output short and must fail
test-check-views: $(VIEW_DIR)/model_slow.tsv $(VIEW_DIR)/block_slow.tsv
	if python3 scripts/compare_ports.py --optimistic $(VIEW_OPTIMISTIC) $^ > $(VIEW_DIR)/test.log; then \
	  cat $(VIEW_DIR)/test.log; echo "compare_ports passed the model without derates"; exit 1; fi
	grep -q '^FAIL max outputs' $(VIEW_DIR)/test.log
	if python3 scripts/derate_view.py $(HANDOFF_DIR)/model/$(DESIGN)_slow.lib tests/cases/no_derate.sdc --out $(VIEW_DIR)/test.lib \
	  > $(VIEW_DIR)/test.log 2>&1; then echo "derate_view passed constraints without derates"; exit 1; fi
	grep -q 'no early derate' $(VIEW_DIR)/test.log
	@echo "compare_ports fails on the model without derates and derate_view on tests/cases/no_derate.sdc as expected"

# layout picture
# save_image draws headless with the offscreen platform. Under -gui it wrote no file here.
LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit

picture: $(PLACE_DIR)/$(DESIGN).png

$(PLACE_DIR)/$(DESIGN).png: $(PLACED_DEF) flow/picture.tcl
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -n 30 $(PLACE_DIR)/picture.log; exit 1; }

# the routed design, drawn from the final DEF
picture-final: $(FINAL_DIR)/$(DESIGN).png

$(FINAL_DIR)/$(DESIGN).png: $(FINAL_DIR)/9_final.odb flow/picture.tcl
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_OUT=$(FINAL_DIR)/$(DESIGN) \
	  $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -n 30 $(FINAL_DIR)/picture.log; exit 1; }

# floorplan and scan targets on the placed design
CHECK_FLOORPLAN = $(LAYOUT_ENV) $(PNR) scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	DEF_FILE=$(PLACED_DEF) $(CHECK_FLOORPLAN)

test-check-floorplan: $(PLACED_DEF)
	DEF_FILE=$(PLACED_DEF) DAMAGE=tests/cases/floorplan_damage.tcl $(CHECK_FLOORPLAN) \
	  > $(BUILD)/test-check-floorplan.log 2>&1; \
	  status=$$?; tail -n 20 $(BUILD)/test-check-floorplan.log; \
	  if [ $$status -eq 0 ]; then echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	grep -q "^FAIL" $(BUILD)/test-check-floorplan.log
	@echo "check_floorplan fails on tests/cases/floorplan_damage.tcl as expected"

# the routed design against the flow's gates: legal placement and macros, supplies, routed nets,
# router violations, constraints that match nothing, unconstrained endpoints and slack
CHECK_ROUTE = $(LAYOUT_ENV) $(PNR) scripts/check_route.tcl
ROUTE_GATES := placement macros supply unrouted router_violations unmatched_constraints \
  unconstrained_endpoints setup/core_clk/slow

.PHONY: check-route test-check-route

check-route: $(FINAL_DIR)/9_final.odb
	mkdir -p $(BUILD)/check-route
	CHECK_DIR=$(BUILD)/check-route $(CHECK_ROUTE) > $(BUILD)/check-route/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN)|failures|Error' $(BUILD)/check-route/check.log; exit $$status

test-check-route: $(FINAL_DIR)/9_final.odb
	mkdir -p $(BUILD)/test-check-route
	CHECK_DIR=$(BUILD)/test-check-route DAMAGE=tests/cases/route_damage.tcl $(CHECK_ROUTE) \
	  > $(BUILD)/test-check-route/check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|OPEN)|failures|Error' $(BUILD)/test-check-route/check.log; \
	  if [ $$status -eq 0 ]; then echo "check_route passed a damaged layout"; exit 1; fi
	@for gate in $(ROUTE_GATES); do \
	  grep -q "^FAIL $$gate:" $(BUILD)/test-check-route/check.log || { echo "gate $$gate passed a damaged layout"; exit 1; }; \
	done
	@echo "check_route fails every gate on tests/cases/route_damage.tcl as expected"

# every mode and corner in a session of its own, as sign-off times them, on the final stage's parasitics
TIMING_DIR := $(BUILD)/timing
TIMING_MODES := func shift
TIMING_CORNERS := slow typ fast

.PHONY: corner-timing test-compare-timing

corner-timing: $(FINAL_DIR)/9_final.odb
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  dir=$(TIMING_DIR)/$$mode/$$corner; mkdir -p $$dir; \
	  ODB_FILE=$(FINAL_DIR)/9_final.odb MODE_SDC=constraints/$$mode.sdc CORNER=$$corner \
	    SPEF_FILE=$(FINAL_DIR)/$(DESIGN)_$$corner.spef TIMING_DIR=$$dir \
	    $(LAYOUT_ENV) taskset -c $(PNR_CPUS) $(PNR) scripts/corner_timing.tcl > $$dir/timing.log 2>&1 \
	    || { tail -n 20 $$dir/timing.log; exit 1; }; \
	  echo "$$mode $$corner" $$(grep '^worst' $$dir/slacks.tsv); \
	done; done

# the comparison with sign-off must fail on an endpoint that the flow reads 50 ps better
test-compare-timing:
	python3 scripts/compare_timing.py tests/cases/slacks_signoff.tsv tests/cases/slacks_signoff.tsv
	if python3 scripts/compare_timing.py --optimistic tests/cases/slacks_optimistic.tsv tests/cases/slacks_signoff.tsv; then \
	  echo "compare_timing passed an optimistic endpoint"; exit 1; fi
	@echo "compare_timing fails on tests/cases/slacks_optimistic.tsv as expected"
