DESIGN := modena_rm
BUILD := build
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
.DEFAULT_GOAL := all
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# memory release without the withdrawn shape
WITHDRAWN_MACROS := RM_IHPSG13_1P_2048x64_c2_bm_bist
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SETUP_DIR := $(BUILD)/setup
CHECK_WITHDRAWN = python3 scripts/check_withdrawn.py $(addprefix --macro ,$(WITHDRAWN_MACROS))

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC := $(SYNTH_DIR)/$(DESIGN).sdc
FUNC_SDC := constraints/func.sdc

# synthesis shares the machine with layout runs, which flow.mk pins to other cores
SYNTH_CPUS ?= 0-6

# trial sizes only (RM_CONTEXTS=64, say), since sign-off reads the RTL default
RM_CONTEXTS ?=
SYNTH_PARAMETERS := $(if $(RM_CONTEXTS),RM_CONTEXTS=$(RM_CONTEXTS))

PLACED_DEF ?= $(BUILD)/place/$(DESIGN).def

include tools/tools.mk

.PHONY: all setup synth check-withdrawn test-checks validate signoff-design early test signoff ci tool-versions clean FORCE

all: synth

# stamp files hold a hash of a stage's inputs and are rewritten only when that hash changes, so a stage
# reruns on a change of content and never on a change of date alone
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# setup
setup: $(SETUP_DIR)/sram_lef.list

$(SETUP_DIR)/inputs.hash: FORCE
	$(call update_stamp,Makefile,$(WITHDRAWN_MACROS) $(shell ls $(SRAM_KIT)/*))

DROP_WITHDRAWN = grep -v $(foreach macro,$(WITHDRAWN_MACROS),-e '/$(macro)[._]')

$(SETUP_DIR)/sram_lef.list: $(SETUP_DIR)/inputs.hash
	ls $(SRAM_KIT)/lib/*_slow_1p08V_125C.lib | $(DROP_WITHDRAWN) > $(SETUP_DIR)/sram_lib_slow.list
	ls $(SRAM_KIT)/lib/*_typ_1p20V_25C.lib | $(DROP_WITHDRAWN) > $(SETUP_DIR)/sram_lib_typ.list
	ls $(SRAM_KIT)/lib/*_fast_1p32V_m55C.lib | $(DROP_WITHDRAWN) > $(SETUP_DIR)/sram_lib_fast.list
	ls $(SRAM_KIT)/verilog/*.v | $(DROP_WITHDRAWN) > $(SETUP_DIR)/sram_verilog.list
	ls $(SRAM_KIT)/gds/*.gds | $(DROP_WITHDRAWN) > $(SETUP_DIR)/sram_gds.list
	ls $(SRAM_KIT)/cdl/*.cdl | $(DROP_WITHDRAWN) > $(SETUP_DIR)/sram_cdl.list
	ls $(SRAM_KIT)/lef/*.lef | $(DROP_WITHDRAWN) > $@.new
	! grep $(addprefix -e ,$(WITHDRAWN_MACROS)) $(SETUP_DIR)/*.list $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.hash: FORCE
	$(call update_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk design.json,$(SYNTH_PARAMETERS))

UNLISTED_RTL = $(filter-out $(RTL_FILES),$(wildcard rtl/*.v))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash $(SETUP_DIR)/sram_lef.list
	$(if $(UNLISTED_RTL),$(error design.json does not list $(UNLISTED_RTL)))
	rm -rf $(SYNTH_DIR)/stages
	DESIGN=$(DESIGN) OUT_DIR=$(SYNTH_DIR) SETUP_DIR=$(SETUP_DIR) SDC_FILE=$(FUNC_SDC) \
	  RTL_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  taskset -c $(SYNTH_CPUS) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(SYNTH_SDC)
	$(CHECK_WITHDRAWN) $@
	cat $(SYNTH_DIR)/$(DESIGN).cells.txt

# withdrawn shape in every netlist and DEF built so far
check-withdrawn:
	$(CHECK_WITHDRAWN) $(wildcard $(SYNTH_NETLIST) $(BUILD)/*/*.def)

# the project's own checks must fail on the bad inputs kept for them
test-checks:
	mkdir -p $(BUILD)
	for case in tests/cases/withdrawn_macro.v tests/cases/withdrawn_macro.def; do \
	  if $(CHECK_WITHDRAWN) $$case > $(BUILD)/test-checks.log 2>&1; then \
	    echo "check_withdrawn passed $$case"; exit 1; fi; \
	  grep -q $(firstword $(WITHDRAWN_MACROS)) $(BUILD)/test-checks.log || exit 1; \
	  echo "check_withdrawn fails on $$case as expected"; \
	done

# sign-off
validate:
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)
	$(SIGNOFF) validate signoff/$(DESIGN).limits.toml

signoff-design:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/signoff-design

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# the testbench alone, on the RTL
test:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-test

# every check, on a layout rebuilt from this checkout, then the project's own checks on the same
# layout; SIGNOFF_FLAGS may add --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?= -j 8
signoff: gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)
	$(MAKE) check-withdrawn equiv-final own-checks

ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff-ci
	$(MAKE) setup synth equiv-synth
	$(MAKE) floorplan place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) gds
	$(MAKE) handoff
	$(MAKE) check-pin-order check-views
	$(MAKE) check-route
	$(MAKE) check-withdrawn
	$(MAKE) equiv-final
	$(MAKE) own-checks
	$(MAKE) hold-classes
	$(MAKE) test-checks test-check-floorplan test-check-route test-check-pin-order test-own-checks test-hold-classes test-compare-timing test-check-views

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/setup $(BUILD)/synth $(BUILD)/equiv-synth $(BUILD)/equiv-final $(BUILD)/place \
	  $(BUILD)/cts $(BUILD)/route $(BUILD)/final $(BUILD)/handoff $(BUILD)/signoff-* $(BUILD)/signoff

FORCE:

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif

ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif

include scripts/checks.mk

# the hand-off LEF lists its pins in the written order
PIN_ORDER := constraints/pin_order.txt

$(HANDOFF_DIR)/$(DESIGN).lef: $(PIN_ORDER)

# pin order, edges and layers of the LEF abstract against the written order
LEF_FILE ?= $(HANDOFF_DIR)/$(DESIGN).lef
PIN_POSITIONS := constraints/pin_positions.txt
CHECK_PIN_ORDER = python3 scripts/check_pin_order.py --order $(PIN_ORDER) --positions $(PIN_POSITIONS) --netlist $(FINAL_NETLIST)
PIN_ORDER_CASES_DIR := $(BUILD)/test-check-pin-order

.PHONY: check-pin-order test-check-pin-order

check-pin-order: $(LEF_FILE) $(FINAL_NETLIST)
	$(CHECK_PIN_ORDER) $(LEF_FILE)

# each damage must fail with its own line
pin_order_case = $(CHECK_PIN_ORDER) $(PIN_ORDER_CASES_DIR)/$(1).lef > $(PIN_ORDER_CASES_DIR)/$(1).log 2>&1; \
  $(call expect_failure,$(PIN_ORDER_CASES_DIR)/$(1).log,^FAIL $(2):,pin order check on $(1).lef)

test-check-pin-order: $(LEF_FILE) $(FINAL_NETLIST)
	mkdir -p $(PIN_ORDER_CASES_DIR)
	python3 tests/cases/pin_order_damage.py $(LEF_FILE) $(PIN_ORDER_CASES_DIR)
	$(call pin_order_case,swapped,sequence)
	$(call pin_order_case,layer,layer)
	$(call pin_order_case,edge,edge)
	$(call pin_order_case,missing,missing)
	$(call pin_order_case,moved,position)

# the pin tables of the integration notes, from LEF_FILE, named after the run of its layout
PIN_TABLE_RUN ?=

.PHONY: pin-table

pin-table: $(LEF_FILE)
	@test -n "$(PIN_TABLE_RUN)" || { echo "PIN_TABLE_RUN must name the run of the layout, such as 'the run E layout'"; exit 1; }
	python3 scripts/pin_table.py --order $(PIN_ORDER) --run "$(PIN_TABLE_RUN)" $(LEF_FILE) > doc/pin_table.inc.new
	mv doc/pin_table.inc.new doc/pin_table.inc

# hold buffers of the clock stage, global routing and the ECO, by the endpoint each one serves
HOLD_CLASSES_DIR := $(BUILD)/hold-classes
HOLD_CLASSES = $(LAYOUT_ENV) SDC_FILE=$(FUNC_SDC) taskset -c $(CHECK_CPUS) $(PNR) scripts/hold_classes.tcl

# $(call hold_classes,NAME,DATABASE,SPEF or empty,NAME of the stage before or empty)
define hold_classes
	ODB_FILE=$(2) SPEF_FILE=$(3) BASE_FILE=$(if $(4),$(HOLD_CLASSES_DIR)/$(4).names) \
	  NAMES_FILE=$(HOLD_CLASSES_DIR)/$(1).names REPORT_FILE=$(HOLD_CLASSES_DIR)/$(1).txt \
	  $(HOLD_CLASSES) > $(HOLD_CLASSES_DIR)/$(1).log 2>&1 || { grep -E '^FAIL|Error' $(HOLD_CLASSES_DIR)/$(1).log; exit 1; }
	sed -n '/^class/,/^total/p' $(HOLD_CLASSES_DIR)/$(1).txt
endef

.PHONY: hold-classes test-hold-classes

hold-classes: $(CTS_DIR)/6_cts.odb $(ROUTE_DIR)/7_groute.odb $(FINAL_ODB) $(FINAL_DIR)/$(DESIGN)_fast.spef
	mkdir -p $(HOLD_CLASSES_DIR)
	$(call hold_classes,6_cts,$(CTS_DIR)/6_cts.odb,,)
	$(call hold_classes,7_groute,$(ROUTE_DIR)/7_groute.odb,,6_cts)
	$(call hold_classes,9_final,$(FINAL_ODB),$(FINAL_DIR)/$(DESIGN)_fast.spef,7_groute)

test-hold-classes: $(CTS_DIR)/6_cts.odb
	mkdir -p $(HOLD_CLASSES_DIR)
	ODB_FILE=$(CTS_DIR)/6_cts.odb DAMAGE=tests/cases/hold_buffers_removed.tcl REPORT_FILE=$(HOLD_CLASSES_DIR)/test.txt \
	  $(HOLD_CLASSES) > $(HOLD_CLASSES_DIR)/test.log 2>&1; \
	  status=$$?; grep -E '^hold buffers removed|^FAIL' $(HOLD_CLASSES_DIR)/test.log; \
	  if [ $$status -eq 0 ]; then echo "hold_classes passed a layout without hold buffers"; exit 1; fi
	grep -q '^FAIL no hold buffer' $(HOLD_CLASSES_DIR)/test.log
	@echo "hold_classes fails on tests/cases/hold_buffers_removed.tcl as expected"
