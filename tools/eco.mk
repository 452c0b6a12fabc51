# the layout tool's netlist update, sourced by the functional ECO
ECO_HOOKS = tools/eco_hooks.tcl

# The ECO's routed netlist against release 1.2's RTL, whose one expected difference (the
# identification value) eco/expected_difference.py makes in a copy of it; scan held off and scan_out
# taken off both sides, as for equiv-final.
RELEASE_1_2 := 47aeb23
ECO_EXPECTED := --old "localparam [31:0] IDENTIFICATION = 32'h4D52_0001;" --new "localparam [31:0] IDENTIFICATION = 32'h4D52_0103;"
ECO_EQUIV_DIR = $(shell readlink -f $(BUILD))/eco/equiv-release
ECO_EQUIV_CASE_DIR = $(shell readlink -f $(BUILD))/eco/test-equiv-release

# The proof runs in replace mode, as equiv-final does, and in reset mode from all three resets at once,
# where both designs start from the reset and a clear that ends at a clock edge may go either way.
# $(call eco_equiv,WORK FOLDER,NETLIST); the two proofs' exit statuses end up in replace.status and
# reset.status
define eco_equiv
	rm -rf $(1)/in $(1)/base
	mkdir -p $(1)/in $(1)/base
	git archive $(RELEASE_1_2) rtl design.json | tar -x -C $(1)/base
	python3 eco/expected_difference.py $(1)/base/rtl/rm_reg_port.v $(ECO_EXPECTED) --out $(1)/base/rm_reg_port.v
	mv $(1)/base/rm_reg_port.v $(1)/base/rtl/rm_reg_port.v
	gatesyn ref --top $(DESIGN) --lib $(CELL_LIB_SLOW) $$(sed 's/^/--lib /' $(SETUP_DIR)/sram_lib_slow.list) \
	  --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(call design_files,$(1)/base) \
	  > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	python3 scripts/drop_port.py scan_out $(2) > $(1)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$$(for lib in $(CELL_LIB_SLOW) $$(cat $(SETUP_DIR)/sram_lib_slow.list); do printf "'%s', " $$lib; done | sed 's/, $$//')]"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'net_clk', 'host_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	} > $(1)/common.yaml
	{ cat $(1)/common.yaml; echo "mode: replace"; echo "report_json: 'replace.json'"; } > $(1)/replace.yaml
	{ cat $(1)/common.yaml; echo "mode: reset"; echo "reset: {core_rst_n: 0, net_rst_n: 0, host_rst_n: 0}"; \
	  echo "reset_cycles: 4"; echo "report_json: 'reset.json'"; echo "trace_vcd: 'reset.vcd'"; } > $(1)/reset.yaml
	for job in replace reset; do \
	  (cd $(1) && taskset -c $(SYNTH_CPUS) $(EQUIV) $$job.yaml > $$job.log 2>&1; echo $$? > $$job.status); \
	  tail -n 1 $(1)/$$job.log; \
	done
endef

.PHONY: eco-equiv-release test-eco-equiv-release

eco-equiv-release: eco-layout $(SETUP_DIR)/sram_lef.list
	$(call eco_equiv,$(ECO_EQUIV_DIR),$(ECO_LAYOUT_DIR)/$(DESIGN).v)
	test $$(cat $(ECO_EQUIV_DIR)/replace.status) -eq 0 && test $$(cat $(ECO_EQUIV_DIR)/reset.status) -eq 0

# Two bad inputs, each of which must end with a difference (exit 1): release 1.2's routed netlist,
# which lacks the expected difference, and the patched RTL with one term dropped from the port table
# gate's enable, synthesized.
test-eco-equiv-release: eco-src $(SETUP_DIR)/sram_lef.list
	rm -rf $(ECO_EQUIV_CASE_DIR)
	mkdir -p $(ECO_EQUIV_CASE_DIR)/release $(ECO_EQUIV_CASE_DIR)/damaged/src $(ECO_EQUIV_CASE_DIR)/damaged/synth
	$(call eco_equiv,$(ECO_EQUIV_CASE_DIR)/release,$(FINAL_DIR)/$(DESIGN).v)
	cp -r $(ECO_SRC)/rtl $(ECO_EQUIV_CASE_DIR)/damaged/src/
	cp $(ECO_SRC)/design.json.release $(ECO_EQUIV_CASE_DIR)/damaged/src/design.json
	patch -s -p1 -d $(ECO_EQUIV_CASE_DIR)/damaged/src < $(RELEASE_DAMAGE)
	DESIGN=$(DESIGN) OUT_DIR=$(ECO_EQUIV_CASE_DIR)/damaged/synth SETUP_DIR=$(SETUP_DIR) SDC_FILE=$(FUNC_SDC) \
	  RTL_FILES="$(call design_files,$(ECO_EQUIV_CASE_DIR)/damaged/src)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  taskset -c $(SYNTH_CPUS) $(SYNTH) > $(ECO_EQUIV_CASE_DIR)/damaged/synth.log 2>&1 || { tail -n 30 $(ECO_EQUIV_CASE_DIR)/damaged/synth.log; exit 1; }
	$(call eco_equiv,$(ECO_EQUIV_CASE_DIR)/damaged,$(ECO_EQUIV_CASE_DIR)/damaged/synth/$(DESIGN).v)
	@for case in release damaged; do for job in replace reset; do status=$$(cat $(ECO_EQUIV_CASE_DIR)/$$case/$$job.status); \
	  if [ $$status -ne 1 ]; then echo "ECO proof in $$job mode ended with exit $$status on the $$case case, not with a difference"; exit 1; fi; \
	done; done; echo "ECO proof fails on both bad inputs in both modes as expected"
