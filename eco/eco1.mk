# ECO 1, RELEASE 1.1
# The released RTL is copied and patched under build/eco1, so rtl/ and every
# target of release 1.0 stay as they are. A patched file is only replaced when
# its content changes, and synthesis hashes its inputs as every stage does.
ECO1_DIR := build/eco1
ECO1_PATCH := eco/ddma_sep_1_1.patch
ECO1_RTL_DIR := $(ECO1_DIR)/rtl
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_DESIGN := design_eco1.json
ECO1_CONFIG := signoff/ddma_sep_eco1.toml
ECO1_THREADS := 4
ECO1_BASE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO1_RTL_FILES = $(patsubst rtl/%,$(ECO1_RTL_DIR)/%,$(ECO1_BASE_RTL))

.PHONY: eco1-rtl eco1-synth eco1-design eco1-bench eco1-bad

# PATCHED RTL
# The patch must apply exactly, without fuzz or offset.
$(ECO1_DIR)/rtl.done: $(ECO1_BASE_RTL) $(ECO1_PATCH)
	rm -rf $(ECO1_DIR)/patching
	mkdir -p $(ECO1_DIR)/patching $(ECO1_RTL_DIR)
	cp -r rtl $(ECO1_DIR)/patching/
	patch -d $(ECO1_DIR)/patching -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(ECO1_PATCH) \
		> $(ECO1_DIR)/patch.log 2>&1 || { cat $(ECO1_DIR)/patch.log; exit 1; }
	@! grep -i 'hunk\|fuzz\|offset\|reject' $(ECO1_DIR)/patch.log
	for file in $(ECO1_DIR)/patching/rtl/*.sv; do \
		cmp -s $$file $(ECO1_RTL_DIR)/$${file##*/} || cp $$file $(ECO1_RTL_DIR)/; \
	done
	rm -rf $(ECO1_DIR)/patching
	touch $@

$(ECO1_RTL_FILES): $(ECO1_DIR)/rtl.done ;

eco1-rtl: $(ECO1_DIR)/rtl.done

# DESIGN DESCRIPTION
# design_eco1.json is generated from design.json and committed, because the
# sign-off configuration of the ECO reads it. The bench takes the release 1.1
# package, so every run keeps its name and the locked power workload matches.
$(ECO1_DESIGN): design.json eco/design_eco1.py
	python3 eco/design_eco1.py --base design.json --rtl-dir $(ECO1_RTL_DIR) --release-file tb/release_1_1.sv --out $@

eco1-design: $(ECO1_DESIGN)

# SYNTHESIS
# Same script, constraints and command as release 1.0, on the patched files.
$(ECO1_SYNTH_DIR)/rtl.f: $(ECO1_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(ECO1_RTL_FILES) > $@

$(ECO1_SYNTH_DIR)/ddma_sep.v: $(ECO1_SYNTH_DIR)/rtl.f $(ECO1_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
	$(call stage,$^,$(SYNTHESIS) $(ECO1_SYNTH_DIR) $(ECO1_SYNTH_DIR)/rtl.f $(SDC) $(ECO1_THREADS),$(ECO1_SYNTH_DIR)/synth.log)

eco1-synth: $(ECO1_SYNTH_DIR)/ddma_sep.v

# BENCH
# The testbench on the patched RTL, with the release 1.1 package.
ECO1_BENCH_OUT ?= build/signoff_eco1_bench

eco1-bench: $(ECO1_DIR)/rtl.done $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) -j $(ECO1_THREADS) --only lock,design,bench --out $(ECO1_BENCH_OUT)

# The header and ID checks of release 1.1 must fail on the released RTL, on the
# field and on the ID. The bench must also catch the out_builder total under
# the output root gate, which is off between gates, so a gate cut short after
# a gate with nine does not report 0. A run that fails prints BENCH FAIL.
ECO1_BAD := $(ECO1_DIR)/bad
ECO1_BENCH_FILES = $(UNIT_CELLS) $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["bench"]["files"]))')

eco1-bad: $(ECO1_DIR)/rtl.done $(ECO1_DESIGN)
	rm -rf $(ECO1_BAD)
	mkdir -p $(ECO1_BAD)
	-timeout 300 $(call SIMULATE_TOPS,ddma_sep_tb) $(ECO1_BENCH_FILES) $(ECO1_BASE_RTL) \
		+test=gate_errors > $(ECO1_BAD)/released_rtl.log 2>&1
	grep -q "^BENCH FAIL$$" $(ECO1_BAD)/released_rtl.log
	grep -q "ID: expected dd5a02xx, seen dd5a01" $(ECO1_BAD)/released_rtl.log
	grep -q "above-threshold count in the header of gate 0: expected 9, seen 0$$" $(ECO1_BAD)/released_rtl.log
	cp -r $(ECO1_RTL_DIR) $(ECO1_BAD)/rtl
	patch -d $(ECO1_BAD) -p1 --batch --fuzz=0 < tests/cases/eco1_total_under_root_gate.patch
	! cmp -s $(ECO1_RTL_DIR)/out_builder.sv $(ECO1_BAD)/rtl/out_builder.sv
	-timeout 300 $(call SIMULATE_TOPS,ddma_sep_tb) $(ECO1_BENCH_FILES) $(subst $(ECO1_RTL_DIR)/,$(ECO1_BAD)/rtl/,$(ECO1_RTL_FILES)) \
		+test=gate_errors > $(ECO1_BAD)/total_under_root_gate.log 2>&1
	grep -q "^BENCH FAIL$$" $(ECO1_BAD)/total_under_root_gate.log
	grep -q "above-threshold count in the header of short gate 1: expected 0, seen" $(ECO1_BAD)/total_under_root_gate.log
	@echo "the release 1.1 bench failed on the released RTL and on the total under the root gate"
