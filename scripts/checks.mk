# cores apart from the layout runs
CHECK_CPUS ?= 0-6
CHECK_THREADS ?= 4
export CHECK_THREADS

# final layout
FINAL_DIR ?= $(BUILD)/final
PLACE_DIR ?= $(BUILD)/place
FINAL_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
FINAL_ODB ?= $(FINAL_DIR)/$(DESIGN).odb
FINAL_SPEF ?= $(FINAL_DIR)/$(DESIGN).spef
FINAL_GDS ?= $(FINAL_DIR)/$(DESIGN).gds
SCAN_CHAINS ?= $(PLACE_DIR)/scan_chains.txt
KIT_LAYER_MAP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
PYTHON_EXE ?= python3

# written beside the final database and the stitched placement, so the checks build the layout first
$(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef: $(FINAL_DIR)/9_final.odb
$(FINAL_DIR)/$(DESIGN)_slow.spef $(FINAL_DIR)/$(DESIGN)_fast.spef: $(FINAL_DIR)/9_final.odb
$(PLACE_DIR)/scan_chains.txt: $(PLACE_DIR)/4_stitch.odb

CHECKS_DIR := $(BUILD)/own-checks
CHECK_CASES_DIR := $(BUILD)/test-own-checks

# simulation models: the kit's cells and the behavioural SRAMs of the macros in use
KIT_CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
MACRO_NAMES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
SRAM_MODELS := $(foreach macro,$(MACRO_NAMES),$(SRAM_KIT)/verilog/$(macro).v) \
  $(wildcard $(SRAM_KIT)/verilog/*_core_behavioral_bm_bist*.v)
RESET_BENCH := tb/rm_reference_model.sv tb/rm_frames.sv scripts/reset_x_tb.sv

.PHONY: own-checks check-scan-shift check-reset-x check-clock-skew check-topmetal2 check-gray check-reset-edge
.PHONY: check-lockstep check-pin-caps
.PHONY: test-own-checks test-scan-shift test-reset-x test-clock-skew test-topmetal2 test-gray test-reset-edge
.PHONY: test-lockstep test-pin-caps

# every check runs, and the target fails at the end if any did
# check-lockstep is left out from release 1.4 on: every register access now takes one more core cycle
# and the descriptor counts cross in three stages, so no bench run matches release 1.3 cycle by cycle
OWN_CHECKS := scan-shift reset-x clock-skew topmetal2 gray reset-edge pin-caps
SUB_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	  echo "== check-$$check"; $(SUB_MAKE) check-$$check || { status=1; echo "check-$$check FAILED"; }; \
	done; exit $$status

test-own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	  echo "== test-$$check"; $(SUB_MAKE) test-$$check || { status=1; echo "test-$$check FAILED"; }; \
	done; exit $$status

# a simulation, with its file list kept beside the log: $(call simulate,LOG,TOP,FILES,PLUSARGS)
simulate = mkdir -p $(dir $(1)) && printf '%s\n' $(3) > $(1).f && \
  taskset -c $(CHECK_CPUS) $(call SIM_RUN,$(1).f,$(2)) $(SIM_ZERO_DELAY) $(4) > $(1) 2>&1

# after a check's run on a bad input: fails unless that run failed with the expected line in its log
expect_failure = status=$$?; grep -m 1 -E '$(2)' $(1) || { echo "no failure found in $(1)"; exit 1; }; \
  if [ $$status -eq 0 ]; then echo "$(3) passed a bad input"; exit 1; fi; \
  echo "$(3) fails on its bad input as expected"

# scan shift through every chain, each chain on its own clock
scan_plusargs = $$(awk '{ sub(/^scan_in\[/, "", $$1); sub(/\]$$/, "", $$1); \
  printf "+length%s=%s +clock%s=%s ", $$1, $$3, $$1, $$2 }' $(SCAN_CHAINS))
SCAN_FILES = $(KIT_CELL_MODELS) $(SRAM_MODELS) $(1) scripts/scan_shift_tb.sv

check-scan-shift: $(FINAL_NETLIST) $(SCAN_CHAINS)
	@flops=$$(grep -c '\.SCD(' $(FINAL_NETLIST)); chained=$$(awk '{ n += $$3 } END { print n }' $(SCAN_CHAINS)); \
	  echo "$$flops scan flops in the netlist, $$chained in the chains"; test $$flops -eq $$chained
	$(call simulate,$(CHECKS_DIR)/scan_shift.log,scan_shift_tb,$(call SCAN_FILES,$(FINAL_NETLIST)),$(scan_plusargs)) \
	  || { grep -v warning $(CHECKS_DIR)/scan_shift.log | tail -n 20; exit 1; }
	grep -E '^(PASS|FAIL) chain' $(CHECKS_DIR)/scan_shift.log
	grep '^scan shift passed' $(CHECKS_DIR)/scan_shift.log

test-scan-shift: $(FINAL_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(CHECK_CASES_DIR)
	python3 tests/cases/scan_break.py $(FINAL_NETLIST) $(CHECK_CASES_DIR)/scan_break.v
	$(call simulate,$(CHECK_CASES_DIR)/scan_shift.log,scan_shift_tb,$(call SCAN_FILES,$(CHECK_CASES_DIR)/scan_break.v),$(scan_plusargs)); \
	$(call expect_failure,$(CHECK_CASES_DIR)/scan_shift.log,^FAIL chain,scan shift)

# no one-bit output unknown after any reset, on the RTL and on the final netlist
check-reset-x: $(FINAL_NETLIST)
	$(call simulate,$(CHECKS_DIR)/reset_x_rtl.log,reset_x_tb,$(KIT_CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(RESET_BENCH)) \
	  || { tail -n 20 $(CHECKS_DIR)/reset_x_rtl.log; exit 1; }
	grep '^every one-bit output known' $(CHECKS_DIR)/reset_x_rtl.log
	$(call simulate,$(CHECKS_DIR)/reset_x_netlist.log,reset_x_tb,$(KIT_CELL_MODELS) $(SRAM_MODELS) $(FINAL_NETLIST) $(RESET_BENCH)) \
	  || { grep -v warning $(CHECKS_DIR)/reset_x_netlist.log | tail -n 20; exit 1; }
	grep '^every one-bit output known' $(CHECKS_DIR)/reset_x_netlist.log

RESET_CASE_DIR := $(CHECK_CASES_DIR)/reset_removed

test-reset-x:
	rm -rf $(RESET_CASE_DIR)
	mkdir -p $(RESET_CASE_DIR)
	cp -r rtl $(RESET_CASE_DIR)/
	patch -s -p1 -d $(RESET_CASE_DIR) < tests/cases/reset_removed.patch
	$(call simulate,$(CHECK_CASES_DIR)/reset_x.log,reset_x_tb,$(KIT_CELL_MODELS) $(SRAM_MODELS) \
	  $(addprefix $(RESET_CASE_DIR)/,$(RTL_FILES)) $(RESET_BENCH)); \
	$(call expect_failure,$(CHECK_CASES_DIR)/reset_x.log,^FAIL .* is [xz],reset check)

# insertion delay and skew of every clock at both corners; the failing case ignores the pending list
CLOCK_SKEW = $(LAYOUT_ENV) SDC_FILE=$(FUNC_SDC) taskset -c $(CHECK_CPUS) $(PNR) scripts/clock_skew.tcl

check-clock-skew: $(FINAL_ODB) $(FINAL_DIR)/$(DESIGN)_slow.spef $(FINAL_DIR)/$(DESIGN)_fast.spef
	mkdir -p $(CHECKS_DIR)
	status=0; for corner in slow fast; do \
	  log=$(CHECKS_DIR)/clock_skew_$$corner.log; \
	  CORNER=$$corner ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(FINAL_DIR)/$(DESIGN)_$$corner.spef $(CLOCK_SKEW) > $$log 2>&1 || status=1; \
	  sed -n '/^clock /,$$p' $$log | grep -v '^\[INFO'; \
	  grep -q '^clock ' $$log || tail -n 20 $$log; \
	done; exit $$status

test-clock-skew: $(FINAL_ODB) $(FINAL_SPEF)
	mkdir -p $(CHECK_CASES_DIR)
	ODB_FILE=$(FINAL_ODB) OUT_FILE=$(CHECK_CASES_DIR)/clock_buffer_weak.odb taskset -c $(CHECK_CPUS) \
	  $(PNR) tests/cases/clock_buffer_weak.tcl > $(CHECK_CASES_DIR)/clock_buffer_weak.log 2>&1
	grep -- '->' $(CHECK_CASES_DIR)/clock_buffer_weak.log
	PENDING_FILE=/dev/null CORNER=slow ODB_FILE=$(CHECK_CASES_DIR)/clock_buffer_weak.odb SPEF_FILE=$(FINAL_SPEF) $(CLOCK_SKEW) \
	  > $(CHECK_CASES_DIR)/clock_skew.log 2>&1; \
	$(call expect_failure,$(CHECK_CASES_DIR)/clock_skew.log,^FAIL core_clk,clock skew check)

# no TopMetal2 in the GDS, and the kit's TM2.bR spacing on whatever is there
check-topmetal2: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/check_topmetal2.py --map $(KIT_LAYER_MAP) $(FINAL_GDS)

test-topmetal2: $(FINAL_GDS)
	mkdir -p $(CHECK_CASES_DIR)
	$(PYTHON_EXE) tests/cases/topmetal2_box.py $(FINAL_GDS) $(CHECK_CASES_DIR)/topmetal2_box.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py --map $(KIT_LAYER_MAP) $(CHECK_CASES_DIR)/topmetal2_box.gds \
	  > $(CHECK_CASES_DIR)/topmetal2.log 2>&1; \
	$(call expect_failure,$(CHECK_CASES_DIR)/topmetal2.log,^FAIL .*TopMetal2,TopMetal2 check)

# every bench run in the project simulator, with the pointers that cross clocks held to one bit a step
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
CORE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
GRAY_FILES = $(KIT_CELL_MODELS) $(SRAM_MODELS) $(1) $(BENCH_FILES) scripts/gray_monitor.sv
GRAY_COUNTERS := 6

check-gray:
	mkdir -p $(CHECKS_DIR)
	@status=0; for run in $(BENCH_RUNS); do \
	  log=$(CHECKS_DIR)/gray_$${run#+test=}.log; \
	  $(call simulate,$$log,gray_monitor,$(call GRAY_FILES,$(RTL_FILES)),$$run +period_ns=$(CORE_PERIOD)); \
	  if [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then echo "FAIL $$run: no BENCH PASS"; status=1; \
	  elif grep -q '^GRAY FAIL' $$log; then grep -m 3 '^GRAY FAIL' $$log; status=1; \
	  elif [ $$(grep -c '^GRAY .* violations 0$$' $$log) -ne $(GRAY_COUNTERS) ]; then echo "FAIL $$run: not every counter reported"; status=1; \
	  else echo "PASS $$run"; fi; \
	done; \
	for counter in $$(grep -h '^GRAY ' $(CHECKS_DIR)/gray_*.log | sed 's/ steps.*//' | sort -u | tr ' ' '_'); do \
	  name=$$(echo $$counter | tr '_' ' '); \
	  total=$$(grep -h "^$$name steps" $(CHECKS_DIR)/gray_*.log | awk '{ n += $$(NF-2) } END { print n + 0 }'); \
	  echo "$$name: $$total steps"; [ $$total -gt 0 ] || status=1; \
	done; exit $$status

GRAY_CASE_DIR := $(CHECK_CASES_DIR)/gray_binary

test-gray:
	rm -rf $(GRAY_CASE_DIR)
	mkdir -p $(GRAY_CASE_DIR)
	cp -r rtl $(GRAY_CASE_DIR)/
	patch -s -p1 -d $(GRAY_CASE_DIR) < tests/cases/gray_binary.patch
	$(call simulate,$(CHECK_CASES_DIR)/gray.log,gray_monitor,$(call GRAY_FILES,$(addprefix $(GRAY_CASE_DIR)/,$(RTL_FILES))),+test=workload +period_ns=$(CORE_PERIOD)); \
	$(call expect_failure,$(CHECK_CASES_DIR)/gray.log,^GRAY FAIL a read pointer,Gray check)

# the reset runs in the project simulator, with the reader's outputs into the staging changing only at
# a rising core_clk edge or a fall of core_rst_n, and net resets that meet a hand-over counted
RESET_EDGE_RUNS := +test=reset_net +test=reset_core +test=reset_min
RESET_EDGE_FILES = $(KIT_CELL_MODELS) $(SRAM_MODELS) $(1) $(BENCH_FILES) scripts/reset_edge_monitor.sv
RESET_EDGE_WATCHES := 6

check-reset-edge:
	mkdir -p $(CHECKS_DIR)
	@status=0; for run in $(RESET_EDGE_RUNS); do \
	  log=$(CHECKS_DIR)/reset_edge_$${run#+test=}.log; \
	  $(call simulate,$$log,reset_edge_monitor,$(call RESET_EDGE_FILES,$(RTL_FILES)),$$run +period_ns=$(CORE_PERIOD)); \
	  if [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then echo "FAIL $$run: no BENCH PASS"; grep -m 3 '^RESET-EDGE FAIL' $$log; status=1; \
	  elif grep -q '^RESET-EDGE FAIL' $$log; then grep -m 3 '^RESET-EDGE FAIL' $$log; status=1; \
	  elif [ $$(grep -c '^RESET-EDGE .* violations 0$$' $$log) -ne $(RESET_EDGE_WATCHES) ]; then echo "FAIL $$run: not every watch reported"; status=1; \
	  else echo "PASS $$run"; fi; \
	done; \
	for watch in $$(grep -h '^RESET-EDGE .* changes' $(CHECKS_DIR)/reset_edge_*.log | sed 's/ changes.*//' | sort -u | tr ' ' '_'); do \
	  name=$$(echo $$watch | tr '_' ' '); \
	  total=$$(grep -h "^$$name changes" $(CHECKS_DIR)/reset_edge_*.log | awk '{ n += $$(NF-2) } END { print n + 0 }'); \
	  echo "$$name: $$total changes"; [ $$total -gt 0 ] || status=1; \
	done; \
	for side in a b; do \
	  count=$$(grep -h "^RESET-EDGE $$side net resets during a hand-over" $(CHECKS_DIR)/reset_edge_reset_net.log | awk '{ print $$NF }'); \
	  echo "front end $$side: $${count:-no} net resets during a hand-over"; [ "$${count:-0}" -gt 0 ] || status=1; \
	done; exit $$status

RESET_EDGE_CASE_DIR := $(CHECK_CASES_DIR)/reset_edge_async

# the core side of each front end cleared from net_rst_n at once, as before the two-stage synchronizer
test-reset-edge:
	rm -rf $(RESET_EDGE_CASE_DIR)
	mkdir -p $(RESET_EDGE_CASE_DIR)
	cp -r rtl $(RESET_EDGE_CASE_DIR)/
	patch -s -p1 -d $(RESET_EDGE_CASE_DIR) < tests/cases/reset_edge_async.patch
	$(call simulate,$(CHECK_CASES_DIR)/reset_edge.log,reset_edge_monitor,$(call RESET_EDGE_FILES,$(addprefix $(RESET_EDGE_CASE_DIR)/,$(RTL_FILES))),+test=reset_net +period_ns=$(CORE_PERIOD)); \
	$(call expect_failure,$(CHECK_CASES_DIR)/reset_edge.log,^RESET-EDGE FAIL,reset edge check)

# every bench run with release 1.3's behaviour beside the dut, each output port compared on every edge
# of its clock: release 1.2's RTL (LOCKSTEP_BASE) with release 1.3's identification patch. It serves a
# release with release 1.3's cycle timing, which release 1.4 does not keep (see OWN_CHECKS). The bench
# leaves out the phases whose outcome release 1.4 changes by design (+skip_release_1_4), and the
# identification read is excepted where each side reads its own release.
LOCKSTEP_BASE ?= 47aeb23
LOCKSTEP_PATCHES ?= eco/identification_rtl.patch
LOCKSTEP_PLUSARGS ?= +except_identification=4d520103 +skip_release_1_4
# scripts/lockstep_monitor.sv instantiates the base top by this prefix
LOCKSTEP_PREFIX := base_
# The reset runs are left out: release 1.4 takes each domain's reset into the other side of a front end
# through two stages of that side's clock, so rx*_tready, aborts and counts around a reset move by
# design.
LOCKSTEP_RUNS ?= $(filter-out +test=reset_net +test=reset_core +test=reset_min,$(BENCH_RUNS))
LOCKSTEP_FILES = $(KIT_CELL_MODELS) $(SRAM_MODELS) $(1) $(2)/rtl/*.v $(BENCH_FILES) scripts/lockstep_monitor.sv
LOCKSTEP_CASE_DIR := $(CHECK_CASES_DIR)/lockstep_gate_term
LOCKSTEP_CASE_RUN := +test=reset_net

# $(call lockstep_base,FOLDER): the base release's RTL, every module of it renamed
# A module name left unprefixed would bind the base to release 1.2's module of that name and hide any
# difference in it, so the copy is refused if a bare name remains.
define lockstep_base
	rm -rf $(1)
	mkdir -p $(1)
	git archive $(LOCKSTEP_BASE) rtl | tar -x -C $(1)
	for patch in $(LOCKSTEP_PATCHES); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	names=$$(sed -n -E 's/^\s*module\s+(\w+).*/\1/p' $(1)/rtl/*.v | paste -s -d '|'); \
	  sed -i -E "s/^(\s*(module\s+)?)($$names)\b/\1$(LOCKSTEP_PREFIX)\3/" $(1)/rtl/*.v; \
	  ! grep -n -w -E "$$names" $(1)/rtl/*.v
endef

# $(call lockstep_run,LOG,RTL FILES,BASE FOLDER,PLUSARGS): the exit status tells whether the run passed
lockstep_run = code=0; $(call simulate,$(1),lockstep_monitor,$(call LOCKSTEP_FILES,$(2),$(3)),$(4)) || code=$$?; \
  result=$$(grep '^LOCKSTEP [0-9]* cycles' $(1) | tail -n 1); \
  if [ "$$(grep '^BENCH' $(1) | tail -n 1)" != "BENCH PASS" ]; then echo "FAIL $(4): no BENCH PASS"; grep -m 3 '^LOCKSTEP FAIL' $(1) || tail -n 5 $(1); false; \
  elif grep -q '^LOCKSTEP FAIL' $(1); then echo "FAIL $(4): $$result"; grep -m 3 '^LOCKSTEP FAIL' $(1); false; \
  elif ! echo "$$result" | grep -q -E '^LOCKSTEP [1-9][0-9]* cycles, 0 mismatches$$'; then echo "FAIL $(4): $${result:-no LOCKSTEP count}"; false; \
  elif [ $$code -ne 0 ]; then echo "FAIL $(4): simulator exit $$code"; false; \
  else echo "PASS $(4): $$result"; fi

check-lockstep:
	$(call lockstep_base,$(CHECKS_DIR)/lockstep_base)
	@status=0; for run in $(LOCKSTEP_RUNS); do \
	  log=$(CHECKS_DIR)/lockstep_$${run#+test=}.log; \
	  $(call lockstep_run,$$log,$(RTL_FILES),$(CHECKS_DIR)/lockstep_base,$$run +period_ns=$(CORE_PERIOD) $(LOCKSTEP_PLUSARGS)) || status=1; \
	done; exit $$status

# one term dropped from a clock gate's enable, so that a register of release 1.2 misses a load
test-lockstep:
	rm -rf $(LOCKSTEP_CASE_DIR)
	mkdir -p $(LOCKSTEP_CASE_DIR)
	cp -r rtl $(LOCKSTEP_CASE_DIR)/
	patch -s -p1 -d $(LOCKSTEP_CASE_DIR) < tests/cases/lockstep_gate_term.patch
	$(call lockstep_base,$(CHECK_CASES_DIR)/lockstep_base)
	$(call lockstep_run,$(CHECK_CASES_DIR)/lockstep.log,$(addprefix $(LOCKSTEP_CASE_DIR)/,$(RTL_FILES)),$(CHECK_CASES_DIR)/lockstep_base,$(LOCKSTEP_CASE_RUN) +period_ns=$(CORE_PERIOD) $(LOCKSTEP_PLUSARGS)); \
	$(call expect_failure,$(CHECK_CASES_DIR)/lockstep.log,^LOCKSTEP FAIL,lockstep check)

# input pin capacitance of the hand-off Liberty views against release 1.3's figures
# scan_en must stay within release 1.1's 27 fF at every corner, and every other input within
# PIN_CAP_TOLERANCE of constraints/pin_caps.txt. A new placement can legalize a port buffer up to
# 20 um further from its pin, the distance within which the clock stage takes a buffer as at its pin.
# At the flow's 0.173 fF/um and the slow corner's factor of 1.12 that wire adds 3.88 fF.
PIN_CAPS := constraints/pin_caps.txt
PIN_CAP_CORNERS := slow typ fast
PIN_CAP_MAX := 27.0
PIN_CAP_TOLERANCE := 3.88
PIN_CAP_VIEWS = $(PIN_CAP_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)
COMPARE_PIN_CAPS = python3 scripts/compare_pin_caps.py --table $(PIN_CAPS) --reference "release 1.3" \
  --pin scan_en --pin-max $(PIN_CAP_MAX) --tolerance $(PIN_CAP_TOLERANCE) $(addprefix --corner ,$(PIN_CAP_CORNERS))
PIN_CAP_CASES_DIR := $(CHECK_CASES_DIR)/pin_caps

check-pin-caps: $(PIN_CAP_VIEWS) $(PIN_CAPS)
	$(COMPARE_PIN_CAPS) --top 10 $(HANDOFF_DIR)/$(DESIGN)

# the table of the integration notes, named after the run of the layout; it is written whatever the
# verdict, which the target then returns
.PHONY: pin-caps-table
pin-caps-table: $(PIN_CAP_VIEWS) $(PIN_CAPS)
	@test -n "$(PIN_TABLE_RUN)" || { echo "PIN_TABLE_RUN must name the run of the layout, such as 'the run M layout'"; exit 1; }
	status=0; $(COMPARE_PIN_CAPS) --top 5 --rst doc/pin_caps_1_4.inc.new --run "$(PIN_TABLE_RUN)" $(HANDOFF_DIR)/$(DESIGN) \
	  || status=1; mv doc/pin_caps_1_4.inc.new doc/pin_caps_1_4.inc; exit $$status

# Copies of the views must fail with scan_en at 30 fF in the fast view alone, and with rd_req_valid
# 0.1 fF over its tolerance in the slow view alone.
define pin_cap_case
	rm -rf $(PIN_CAP_CASES_DIR)/$(1)
	mkdir -p $(PIN_CAP_CASES_DIR)/$(1)
	for corner in $(PIN_CAP_CORNERS); do cp $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib $(PIN_CAP_CASES_DIR)/$(1)/; done
	python3 tests/cases/pin_cap_damage.py $(HANDOFF_DIR)/$(DESIGN)_$(2).lib $(PIN_CAP_CASES_DIR)/$(1)/$(DESIGN)_$(2).lib --set $(3)
	$(COMPARE_PIN_CAPS) $(PIN_CAP_CASES_DIR)/$(1)/$(DESIGN) > $(PIN_CAP_CASES_DIR)/$(1).log 2>&1; \
	$(call expect_failure,$(PIN_CAP_CASES_DIR)/$(1).log,^FAIL $(4) at $(2):,pin capacitance check on $(1))
endef

test-pin-caps: $(PIN_CAP_VIEWS) $(PIN_CAPS)
	$(call pin_cap_case,scan_en,fast,scan_en=0.030,scan_en)
	$(call pin_cap_case,raised,slow,rd_req_valid=$$(awk '$$1 == "rd_req_valid" { printf "%.6f", ($$2 + $(PIN_CAP_TOLERANCE) + 0.1) / 1000 }' $(PIN_CAPS)),rd_req_valid)
