PLACE_DIR := $(BUILD)/place
FLOW_DIR := flow/$(DESIGN)
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# Layout runs are pinned to a fixed set of cores beside synthesis, and take their thread count
# from the tools' include, so that a run repeats exactly.
PNR_CPUS ?= 7-14

LAYOUT_ENV = DESIGN=$(DESIGN) FLOW_DIR=$(FLOW_DIR) PLACE_DIR=$(PLACE_DIR) SETUP_DIR=$(SETUP_DIR) \
  NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SYNTH_SDC) PNR_THREADS=$(PNR_THREADS)

define run_layout
	$(LAYOUT_ENV) taskset -c $(PNR_CPUS) $(PNR) $(1) > $(PLACE_DIR)/$(2).log 2>&1 || { tail -n 30 $(PLACE_DIR)/$(2).log; exit 1; }
endef

STAGE_SETTINGS := $(FLOW_LIB) $(FLOW_DIR)/setup.tcl tools/tools.mk

.PHONY: floorplan place picture check-floorplan test-check-floorplan

floorplan: $(PLACE_DIR)/1_floorplan.odb
place: $(PLACE_DIR)/5_detail.odb

# floorplan, pins and power grid
$(PLACE_DIR)/1_floorplan.hash: $(SYNTH_NETLIST) $(SETUP_DIR)/sram_lef.list FORCE
	$(call update_stamp,$(SYNTH_NETLIST) $(SYNTH_SDC) $(SETUP_DIR)/sram_lef.list $(STAGE_SETTINGS) \
	  $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pdn.tcl,$(PNR_THREADS))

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

# layout picture
# save_image draws headless with the offscreen platform. Under -gui it wrote no file here.
LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit

picture: $(PLACE_DIR)/$(DESIGN).png

$(PLACE_DIR)/$(DESIGN).png: $(PLACED_DEF) flow/picture.tcl
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -n 30 $(PLACE_DIR)/picture.log; exit 1; }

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
