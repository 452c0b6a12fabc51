# Release 1.3: the identification and scan-enable ECO on release 1.2's routed database

include tools/eco.mk

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/identification_rtl.patch eco/identification_bench.patch
ECO_BENCH_PATCH := eco/identification_bench.patch
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco-src eco-synth

eco-src: $(ECO_DESIGN)

# the patches on a copy of release 1.2's RTL, bench and design file, whose paths then name the copy
$(ECO_SRC)/inputs.hash: FORCE
	$(call update_stamp,$(ECO_PATCHES) design.json $(RTL_FILES) $(ECO_BENCH_SOURCES) eco/design_copy.py,)

$(ECO_DESIGN): $(ECO_SRC)/inputs.hash
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json
	mkdir -p $(ECO_SRC)/tb
	cp -r rtl $(ECO_SRC)/
	cp $(ECO_BENCH_SOURCES) $(ECO_SRC)/tb/
	cp design.json $(ECO_SRC)/design.json.release
	cp design.json $(ECO_SRC)/design.json
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design_copy.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DESIGN).new
	mv $(ECO_DESIGN).new $(ECO_DESIGN)

# synthesis of the patched RTL with release 1.2's script and constraints
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.hash: $(ECO_DESIGN) FORCE
	$(call update_stamp,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.hash $(SETUP_DIR)/sram_lef.list
	rm -rf $(ECO_SYNTH_DIR)/stages
	DESIGN=$(DESIGN) OUT_DIR=$(ECO_SYNTH_DIR) SETUP_DIR=$(SETUP_DIR) SDC_FILE=$(FUNC_SDC) \
	  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_PARAMETERS= SYNTH_THREADS=$(SYNTH_THREADS) \
	  taskset -c $(SYNTH_CPUS) $(SYNTH) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(ECO_SYNTH_DIR)/$(DESIGN).sdc
	$(CHECK_WITHDRAWN) $@
	cat $(ECO_SYNTH_DIR)/$(DESIGN).cells.txt

# the patched synthesis with release 1.2's scan flops, chain order and chain outputs, so that the
# netlist update keeps the chains, the tree and the repairs as they are
RELEASE_FINAL_DIR := $(BUILD)/final
ECO_NETLIST := $(ECO_DIR)/scan/$(DESIGN).v

.PHONY: eco-netlist eco-layout eco-gds

eco-netlist: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SYNTH_NETLIST) $(RELEASE_FINAL_DIR)/9_final.odb eco/scan_netlist.py
	mkdir -p $(@D)
	python3 eco/scan_netlist.py --routed $(RELEASE_FINAL_DIR)/$(DESIGN).v --synth $(ECO_SYNTH_NETLIST) --out $@.new
	mv $@.new $@

# the netlist update's count on release 1.2's routed database, before any ECO layout
ECO_COUNT_DIR := $(ECO_DIR)/count

.PHONY: eco-count
eco-count: $(ECO_COUNT_DIR)/count.txt

$(ECO_COUNT_DIR)/count.txt: $(ECO_NETLIST) $(RELEASE_FINAL_DIR)/9_final.odb eco/count.tcl $(ECO_HOOKS)
	mkdir -p $(ECO_COUNT_DIR)
	START_ODB=$(RELEASE_FINAL_DIR)/9_final.odb ECO_NETLIST=$(ECO_NETLIST) ECO_HOOKS=$(ECO_HOOKS) COUNT_FILE=$@.new \
	  $(call run_stage,eco/count.tcl,count,$(ECO_COUNT_DIR))
	mv $@.new $@
	grep -E 'ECO-00(2[0-3])' $(ECO_COUNT_DIR)/count.log || true
	tail -n 1 $@

# the patch on release 1.2's routed database: new cells placed beside held ones, a buffer at the
# scan_en pin, the changed nets routed again, antenna repair, fill and extraction
ECO_LAYOUT_DIR := $(ECO_DIR)/final

eco-layout: $(ECO_LAYOUT_DIR)/9_final.odb

$(ECO_LAYOUT_DIR)/inputs.hash: $(ECO_NETLIST) FORCE
	$(call update_stamp,$(RELEASE_FINAL_DIR)/$(DESIGN).def $(ECO_NETLIST) $(STAGE_SETTINGS) $(ECO_HOOKS) eco/layout.tcl,$(PNR_THREADS))

# the views and checks of an earlier ECO layout go with it
ifeq ($(ECO_SUB),)
$(ECO_LAYOUT_DIR)/9_final.odb: $(ECO_LAYOUT_DIR)/inputs.hash
	rm -rf $(ECO_DIR)/handoff $(ECO_DIR)/timing $(ECO_DIR)/own-checks $(ECO_DIR)/test-own-checks $(ECO_DIR)/equiv-final
	rm -f $(ECO_LAYOUT_DIR)/*.odb $(ECO_LAYOUT_DIR)/*.def $(ECO_LAYOUT_DIR)/*.gds $(ECO_LAYOUT_DIR)/*.spef $(ECO_LAYOUT_DIR)/*.v
	mkdir -p $(ECO_LAYOUT_DIR)
	START_ODB=$(RELEASE_FINAL_DIR)/9_final.odb ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_NETLIST=$(ECO_NETLIST) ECO_HOOKS=$(ECO_HOOKS) \
	  $(call run_stage,eco/layout.tcl,eco,$(ECO_LAYOUT_DIR))
endif

# the release's targets on the ECO layout, which a sub-make takes as built
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_MAKE = $(MAKE) --no-print-directory ECO_SUB=1 -o $(ECO_LAYOUT_DIR)/9_final.odb FINAL_DIR=$(ECO_LAYOUT_DIR) \
  FINAL_NETLIST=$(ECO_LAYOUT_DIR)/$(DESIGN).v FINAL_ODB=$(ECO_LAYOUT_DIR)/$(DESIGN).odb \
  FINAL_SPEF=$(ECO_LAYOUT_DIR)/$(DESIGN).spef FINAL_GDS=$(ECO_LAYOUT_DIR)/$(DESIGN).gds \
  HANDOFF_DIR=$(ECO_DIR)/handoff TIMING_DIR=$(ECO_DIR)/timing CHECKS_DIR=$(ECO_DIR)/own-checks \
  CHECK_CASES_DIR=$(ECO_DIR)/test-own-checks EQUIV_FINAL_DIR=$(shell readlink -f $(BUILD))/eco/equiv-final \
  RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" \
  BENCH_RUNS="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')" \
  RESET_BENCH="$(ECO_SRC)/tb/rm_reference_model.sv $(ECO_SRC)/tb/rm_frames.sv scripts/reset_x_tb.sv" \
  LOCKSTEP_BASE=$(RELEASE_1_2) LOCKSTEP_PLUSARGS=+except_identification

eco-gds: eco-layout
	$(ECO_MAKE) gds

# hand-off views of the ECO layout, and its pins against release 1.2's abstract
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
RELEASE_LEF := $(HANDOFF_DIR)/$(DESIGN).lef
ECO_LEF := $(ECO_HANDOFF_DIR)/$(DESIGN).lef

.PHONY: eco-run eco-handoff eco-compare-lef-pins test-eco-compare-lef-pins eco-checks eco-test-checks signoff-eco

eco-handoff: eco-layout
	$(ECO_MAKE) handoff

# Every pin keeps its direction, use and shapes. Only scan_en's antenna figures may change, since its
# net now ends at the buffer beside the pin.
ANTENNA_CHANGES := scan_en
COMPARE_LEF_PINS = python3 eco/compare_lef_pins.py $(addprefix --antenna-may-change ,$(ANTENNA_CHANGES))

eco-compare-lef-pins: eco-handoff $(RELEASE_LEF)
	$(COMPARE_LEF_PINS) $(RELEASE_LEF) $(ECO_LEF)

# one pin shape moved by 0.1 um must fail, scan_en's among them
define lef_pin_case
	python3 tests/cases/lef_pin_shift.py $(RELEASE_LEF) $(ECO_DIR)/test-compare-lef-pins/$(1).lef $(1)
	$(COMPARE_LEF_PINS) $(RELEASE_LEF) $(ECO_DIR)/test-compare-lef-pins/$(1).lef > $(ECO_DIR)/test-compare-lef-pins/$(1).log 2>&1; \
	$(call expect_failure,$(ECO_DIR)/test-compare-lef-pins/$(1).log,^FAIL differs: $(1),LEF pin comparison on $(1))
endef

test-eco-compare-lef-pins: $(RELEASE_LEF)
	mkdir -p $(ECO_DIR)/test-compare-lef-pins
	$(call lef_pin_case,core_clk)
	$(call lef_pin_case,scan_en)

# Input pin capacitance of the hand-off Liberty at each corner against release 1.2's: scan_en at most
# release 1.1's 27 fF (its slow view, run H layout), and no other input above its release 1.2 figure.
# The table of scan_en and the five largest inputs goes into the integration notes.
ECO_PIN_CAP_MAX := 0.027
COMPARE_PIN_CAPS = python3 eco/compare_pin_caps.py --pin scan_en --pin-max $(ECO_PIN_CAP_MAX) --top 5 \
  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner))
PIN_CAP_CASES_DIR := $(ECO_DIR)/test-pin-caps

.PHONY: eco-check-pin-caps test-eco-check-pin-caps

eco-check-pin-caps: eco-handoff $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)
	$(COMPARE_PIN_CAPS) --reference $(HANDOFF_DIR)/$(DESIGN) --candidate $(ECO_HANDOFF_DIR)/$(DESIGN) \
	  --table $(ECO_DIR)/pin_caps.rst

# the table of the integration notes, named after the run of the ECO layout
.PHONY: eco-pin-caps-table
eco-pin-caps-table: eco-handoff $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)
	@test -n "$(PIN_TABLE_RUN)" || { echo "PIN_TABLE_RUN must name the run of the ECO layout, such as 'the run K layout'"; exit 1; }
	$(COMPARE_PIN_CAPS) --reference $(HANDOFF_DIR)/$(DESIGN) --candidate $(ECO_HANDOFF_DIR)/$(DESIGN) \
	  --table doc/pin_caps.inc.new --run "$(PIN_TABLE_RUN)"
	mv doc/pin_caps.inc.new doc/pin_caps.inc

# release 1.2's own views must fail on scan_en, and a copy of them with scan_en mended and one other
# input raised by 1 fF must fail on that input
test-eco-check-pin-caps: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)
	rm -rf $(PIN_CAP_CASES_DIR)
	mkdir -p $(PIN_CAP_CASES_DIR)
	$(COMPARE_PIN_CAPS) --reference $(HANDOFF_DIR)/$(DESIGN) --candidate $(HANDOFF_DIR)/$(DESIGN) \
	  > $(PIN_CAP_CASES_DIR)/release.log 2>&1; \
	$(call expect_failure,$(PIN_CAP_CASES_DIR)/release.log,^FAIL scan_en,pin capacitance check on release 1.2's views)
	for corner in $(HANDOFF_CORNERS); do \
	  python3 tests/cases/pin_cap_damage.py $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib $(PIN_CAP_CASES_DIR)/$(DESIGN)_$$corner.lib \
	    --set scan_en=0.010 --raise rd_req_valid=0.001 || exit 1; \
	done
	$(COMPARE_PIN_CAPS) --reference $(HANDOFF_DIR)/$(DESIGN) --candidate $(PIN_CAP_CASES_DIR)/$(DESIGN) \
	  > $(PIN_CAP_CASES_DIR)/raised.log 2>&1; \
	$(call expect_failure,$(PIN_CAP_CASES_DIR)/raised.log,^FAIL rd_req_valid,pin capacitance check on a raised input)

# The release's own checks on the ECO layout, with the patched RTL and bench. Each runs as a goal of
# the sub-make, which takes release 1.2's stitched placement and the ECO layout as built: a further
# sub-make would not inherit that and would rebuild release 1.2's stages from the patched RTL.
ECO_CHECK_MAKE = $(ECO_MAKE) -o $(PLACE_DIR)/4_stitch.odb

define eco_each_check
	@status=0; for check in $(1); do \
	  echo "== $$check"; $(ECO_CHECK_MAKE) $$check || { status=1; echo "$$check FAILED"; }; \
	done; exit $$status
endef

eco-checks: eco-handoff
	$(ECO_MAKE) check-pin-order check-views check-route equiv-final
	$(call eco_each_check,$(OWN_CHECKS:%=check-%))
	$(MAKE) --no-print-directory eco-compare-lef-pins eco-check-pin-caps eco-check-withdrawn eco-equiv-release

# the failing cases of the checks that read the layout, on the ECO layout; those that patch the RTL
# (test-reset-x, test-gray, test-lockstep) run on release 1.2's in CI
eco-test-checks: eco-handoff
	$(ECO_MAKE) test-check-route test-check-pin-order test-check-views
	$(call eco_each_check,test-scan-shift test-clock-skew test-topmetal2 test-eco-lockstep)
	$(MAKE) --no-print-directory test-eco-compare-lef-pins test-eco-check-pin-caps test-eco-equiv-release

# The lockstep check against release 1.2 excepts only release 1.3's identification where release
# 1.2's stands: the patched RTL with another identification must fail it in run registers.
ECO_LOCKSTEP_CASE_DIR = $(CHECK_CASES_DIR)/lockstep_identification
.PHONY: test-eco-lockstep
test-eco-lockstep:
	rm -rf $(ECO_LOCKSTEP_CASE_DIR)
	mkdir -p $(ECO_LOCKSTEP_CASE_DIR)
	cp -r $(ECO_SRC)/rtl $(ECO_LOCKSTEP_CASE_DIR)/
	python3 eco/expected_difference.py $(ECO_SRC)/rtl/rm_reg_port.v --old "localparam [31:0] IDENTIFICATION = 32'h4D52_0103;" \
	  --new "localparam [31:0] IDENTIFICATION = 32'h4D52_0104;" --out $(ECO_LOCKSTEP_CASE_DIR)/rtl/rm_reg_port.v
	$(call lockstep_base,$(ECO_LOCKSTEP_CASE_DIR)/base)
	$(call lockstep_run,$(ECO_LOCKSTEP_CASE_DIR)/lockstep.log,$(addprefix $(ECO_LOCKSTEP_CASE_DIR)/rtl/,$(notdir $(RTL_FILES))),$(ECO_LOCKSTEP_CASE_DIR)/base,+test=registers +period_ns=$(CORE_PERIOD) $(LOCKSTEP_PLUSARGS)); \
	$(call expect_failure,$(ECO_LOCKSTEP_CASE_DIR)/lockstep.log,^LOCKSTEP FAIL reg_rdata,lockstep check with the identification excepted)

# release 1.3: release 1.2 rebuilt, the ECO on it, its sign-off, and the own checks on its layout with
# their failing cases
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml

signoff-eco: gds
	$(MAKE) eco-gds
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff/$(DESIGN)_eco
	$(MAKE) handoff
	$(MAKE) eco-checks
	$(MAKE) eco-test-checks
	$(MAKE) test-eco-bench

# any of the release's targets on the ECO layout: make eco-run ECO_GOALS="check-views"
ECO_GOALS ?=
eco-run: eco-layout
	$(ECO_MAKE) $(ECO_GOALS)

# the withdrawn shape in the ECO's netlists and DEF
.PHONY: eco-check-withdrawn
eco-check-withdrawn: eco-layout
	$(CHECK_WITHDRAWN) $(ECO_SYNTH_NETLIST) $(ECO_NETLIST) $(ECO_LAYOUT_DIR)/$(DESIGN).def

# the patched bench on release 1.2's RTL, where run registers must fail on the identification
ECO_RELEASE_SRC := $(ECO_DIR)/src-release
.PHONY: test-eco-bench
test-eco-bench:
	rm -rf $(ECO_RELEASE_SRC)
	mkdir -p $(ECO_RELEASE_SRC)/tb
	cp -r rtl $(ECO_RELEASE_SRC)/
	cp $(ECO_BENCH_SOURCES) $(ECO_RELEASE_SRC)/tb/
	cp design.json $(ECO_RELEASE_SRC)/design.json
	patch -p1 -d $(ECO_RELEASE_SRC) --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	python3 eco/design_copy.py $(ECO_RELEASE_SRC)/design.json $(ECO_RELEASE_SRC) > $(ECO_RELEASE_SRC)/design.json.new
	mv $(ECO_RELEASE_SRC)/design.json.new $(ECO_RELEASE_SRC)/design.json
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -D eco_src=$(ECO_RELEASE_SRC) --only design,bench -j 6 -v \
	  --out $(ECO_DIR)/signoff-release-rtl > $(ECO_DIR)/test-eco-bench.log 2>&1; \
	$(call expect_failure,$(ECO_DIR)/test-eco-bench.log,^ *fail run/test=registers,patched bench on release 1.2's RTL)
	grep -rh -m 1 'identification read 4d520001, expected 4d520103' $(ECO_DIR)/signoff-release-rtl

# CI: the patches on a copy of the sources, the patched bench through sign-off, and the failing cases
# of the LEF and pin capacitance comparisons. The patched bench on release 1.2's RTL (test-eco-bench),
# the ECO stage, its equivalence proofs and the checks on its layout run in signoff-eco; with the
# first, a CI dry run took 47 minutes.
.PHONY: eco-ci
eco-ci: eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j 6 --out $(ECO_DIR)/signoff-ci
	$(MAKE) test-eco-compare-lef-pins test-eco-check-pin-caps

# the ECO layout drawn from its DEF, with a ring on each cell that the ECO added
.PHONY: eco-picture
eco-picture: eco-layout
	PICTURE_DEF=$(ECO_LAYOUT_DIR)/$(DESIGN).def PICTURE_OUT=$(ECO_LAYOUT_DIR)/$(DESIGN)_eco \
	  ADDED_CELLS=$(ECO_LAYOUT_DIR)/reports/cells_added.txt $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) eco/picture.tcl > $(ECO_LAYOUT_DIR)/picture.log 2>&1 || { tail -n 30 $(ECO_LAYOUT_DIR)/picture.log; exit 1; }
	convert $(ECO_LAYOUT_DIR)/$(DESIGN)_eco.png -fill none -stroke cyan -strokewidth 3 \
	  -draw "$$(awk '{ printf "circle %d,%d %d,%d ", $$2, $$3, $$2 + 9, $$3 }' $(ECO_LAYOUT_DIR)/$(DESIGN)_eco_cells.txt)" \
	  -resize 1600x $(ECO_LAYOUT_DIR)/$(DESIGN)_eco_marked.png
