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
