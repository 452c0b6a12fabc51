# tool commands

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
# options of the layout tool's own, sourced by the clock stage
LAYOUT_HOOKS = tools/layout_hooks.tcl
SIM = poppy sim
# the project's own checks: $(call SIM_RUN,FILE LIST,TOP), then plusargs
SIM_RUN = $(SIM) --threads 4 -f $(1) --top $(2)
# cell and macro models without their delays and timing checks
SIM_ZERO_DELAY = -nospecify
EQUIV = eqcheck --config

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# equivalence of the synthesized netlist with the RTL
# the checker refuses inputs reached through a symbolic link or lying in its working folder, so it runs in
# the real build folder with its inputs one level below
EQUIV_SYNTH_DIR = $(shell readlink -f $(BUILD))/equiv-synth
CELL_LIB_SLOW = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: equiv-synth

equiv-synth: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_SYNTH_DIR)
	mkdir -p $(EQUIV_SYNTH_DIR)/in
	gatesyn ref --top $(DESIGN) --lib $(CELL_LIB_SLOW) $$(sed 's/^/--lib /' $(SETUP_DIR)/sram_lib_slow.list) \
	  $(addprefix -G ,$(SYNTH_PARAMETERS)) -o $(EQUIV_SYNTH_DIR)/in/ref.v --findings $(EQUIV_SYNTH_DIR)/in/ref.findings \
	  $(RTL_FILES) > $(EQUIV_SYNTH_DIR)/ref.log 2>&1
	cp $(SYNTH_NETLIST) $(EQUIV_SYNTH_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_SYNTH_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$$(for lib in $(CELL_LIB_SLOW) $$(cat $(SETUP_DIR)/sram_lib_slow.list); do printf "'%s', " $$lib; done | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'net_clk', 'host_clk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_SYNTH_DIR)/job.yaml
	cd $(EQUIV_SYNTH_DIR) && taskset -c $(SYNTH_CPUS) $(EQUIV) job.yaml > eqcheck.log 2>&1 || { tail -n 20 eqcheck.log; exit 1; }
	tail -n 1 $(EQUIV_SYNTH_DIR)/eqcheck.log

# equivalence of the routed netlist with the RTL, in functional mode
# scan ports are taken off both sides, since the RTL ties scan_out low and the layout drives it from the chains
EQUIV_FINAL_DIR = $(shell readlink -f $(BUILD))/equiv-final
FINAL_NETLIST ?= $(BUILD)/final/$(DESIGN).v

.PHONY: equiv-final

equiv-final: $(FINAL_NETLIST)
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/in
	gatesyn ref --top $(DESIGN) --lib $(CELL_LIB_SLOW) $$(sed 's/^/--lib /' $(SETUP_DIR)/sram_lib_slow.list) \
	  $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out -o $(EQUIV_FINAL_DIR)/in/ref.v \
	  --findings $(EQUIV_FINAL_DIR)/in/ref.findings $(RTL_FILES) > $(EQUIV_FINAL_DIR)/ref.log 2>&1
	python3 scripts/drop_port.py scan_out $(FINAL_NETLIST) > $(EQUIV_FINAL_DIR)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$$(for lib in $(CELL_LIB_SLOW) $$(cat $(SETUP_DIR)/sram_lib_slow.list); do printf "'%s', " $$lib; done | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'net_clk', 'host_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_FINAL_DIR)/job.yaml
	cd $(EQUIV_FINAL_DIR) && taskset -c $(SYNTH_CPUS) $(EQUIV) job.yaml > eqcheck.log 2>&1 || { tail -n 20 eqcheck.log; exit 1; }
	tail -n 1 $(EQUIV_FINAL_DIR)/eqcheck.log

# equivalence with release 1.1's RTL, at the ports and the SRAM pins, scan held off
# The checker reads only gate netlists as its second design, so the RTL under test is synthesized and its
# netlist is proved equal both to that RTL and to release 1.1's. The proof against release 1.1 runs
# from all three resets at once with a clear that ends at a clock edge taken as settled (race: hold),
# and both copies take the SRAM wrappers of scripts/proof, whose output holds between reads as the
# macros' does: the checker's box gives a new output word in every frame, on which the two releases'
# capture registers differ (tools/README.rst, Equivalence). Release 1.2's clock gates are read as the
# enables that release 1.1 has in their place.
RELEASE_BASE := 648b732
EQUIV_RELEASE_DIR = $(shell readlink -f $(BUILD))/equiv-release
# the RTL under test: a folder that holds its rtl/ and design.json
EQUIV_RELEASE_RTL ?= $(CURDIR)
EQUIV_RELEASE_CASE_DIR = $(shell readlink -f $(BUILD))/test-equiv-release
RELEASE_DAMAGE := tests/cases/table_gate_term.patch

design_files = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1))

# $(call release_ref,FOLDER OF rtl/ AND design.json,REFERENCE)
release_ref = gatesyn ref --top $(DESIGN) --lib $(CELL_LIB_SLOW) $$(sed 's/^/--lib /' $(SETUP_DIR)/sram_lib_slow.list) \
  $(addprefix -G ,$(SYNTH_PARAMETERS)) -o $(2) --findings $(basename $(2)).findings $(call design_files,$(1))

PROOF_SRAMS := $(wildcard scripts/proof/rm_sram_*.v)

# $(call release_job,GOLDEN,JOB FILE,MODE KEYS)
define release_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(1)', 'in/$(1).boxes']"; \
	  echo "  - ['in/synth/$(DESIGN).v', 'in/$(1).boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$$(for lib in $(CELL_LIB_SLOW) $$(cat $(SETUP_DIR)/sram_lib_slow.list); do printf "'%s', " $$lib; done | sed 's/, $$//')]"; \
	  echo "registers: free"; \
	  $(3) \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'net_clk', 'host_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/synth/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: '$(basename $(2)).json'"; \
	} > $(2)
endef

RELEASE_MODE = echo "mode: reset"; echo "reset: {core_rst_n: 0, net_rst_n: 0, host_rst_n: 0}"; echo "reset_cycles: 4"; \
  echo "race: hold"; echo "clock_gates: as_enables"; echo "trace_vcd: 'release.vcd'";

# $(call equiv_release,WORK FOLDER,FOLDER OF rtl/ AND design.json); the second proof's exit status ends up in
# release.status, so that the failing case can tell a difference from a run that gave no answer
define equiv_release
	rm -rf $(1)/in $(1)/base $(1)/under-test
	mkdir -p $(1)/in/synth $(1)/base $(1)/under-test
	git archive $(RELEASE_BASE) rtl design.json | tar -x -C $(1)/base
	cp -r $(2)/rtl $(2)/design.json $(1)/under-test/
	test $(words $(PROOF_SRAMS)) -eq 3 || { echo "scripts/proof holds $(words $(PROOF_SRAMS)) SRAM models, not 3"; exit 1; }
	for copy in base under-test; do for model in $(PROOF_SRAMS); do \
	  test -f $(1)/$$copy/rtl/$$(basename $$model) || { echo "$$copy has no $$(basename $$model)"; exit 1; }; \
	  cp $$model $(1)/$$copy/rtl/; done; done
	$(call release_ref,$(1)/base,$(1)/in/base.v) > $(1)/base_ref.log 2>&1 || { tail -n 20 $(1)/base_ref.log; exit 1; }
	$(call release_ref,$(1)/under-test,$(1)/in/rtl.v) > $(1)/rtl_ref.log 2>&1 || { tail -n 20 $(1)/rtl_ref.log; exit 1; }
	DESIGN=$(DESIGN) OUT_DIR=$(1)/in/synth SETUP_DIR=$(SETUP_DIR) SDC_FILE=$(FUNC_SDC) \
	  RTL_FILES="$(call design_files,$(1)/under-test)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  taskset -c $(SYNTH_CPUS) $(SYNTH) > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
	$(call release_job,rtl.v,$(1)/rtl.yaml,echo "mode: strict";)
	$(call release_job,base.v,$(1)/release.yaml,$(RELEASE_MODE))
	cd $(1) && taskset -c $(SYNTH_CPUS) $(EQUIV) rtl.yaml > rtl.log 2>&1 || { tail -n 20 rtl.log; exit 1; }
	tail -n 1 $(1)/rtl.log
	cd $(1) && { taskset -c $(SYNTH_CPUS) $(EQUIV) release.yaml > release.log 2>&1; echo $$? > release.status; }
	tail -n 1 $(1)/release.log
endef

.PHONY: equiv-release test-equiv-release

equiv-release: $(SETUP_DIR)/sram_lef.list
	$(call equiv_release,$(EQUIV_RELEASE_DIR),$(EQUIV_RELEASE_RTL))
	test $$(cat $(EQUIV_RELEASE_DIR)/release.status) -eq 0

# one term dropped from a clock gate's enable, so that a register misses its load; only a difference passes
test-equiv-release: $(SETUP_DIR)/sram_lef.list
	rm -rf $(EQUIV_RELEASE_CASE_DIR)
	mkdir -p $(EQUIV_RELEASE_CASE_DIR)/damaged
	cp -r rtl design.json $(EQUIV_RELEASE_CASE_DIR)/damaged/
	patch -s -p1 -d $(EQUIV_RELEASE_CASE_DIR)/damaged < $(RELEASE_DAMAGE)
	$(call equiv_release,$(EQUIV_RELEASE_CASE_DIR),$(EQUIV_RELEASE_CASE_DIR)/damaged)
	@status=$$(cat $(EQUIV_RELEASE_CASE_DIR)/release.status); \
	  if [ $$status -ne 1 ]; then echo "release check ended with exit $$status on the damaged copy, not with a difference"; exit 1; fi; \
	  echo "release check fails on its damaged copy as expected"
