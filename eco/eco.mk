# Release 1.1: the age-out ECO on release 1.0's routed database

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/age_out_rtl.patch eco/age_out_bench.patch)
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco-src eco-synth

eco-src: $(ECO_DESIGN)

# the patches on a copy of release 1.0's RTL, bench and design file, whose paths then name the copy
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

# synthesis of the patched RTL with release 1.0's script and constraints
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
