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
# sign-off configuration of the ECO reads it. Every bench run gets +release=1.1.
$(ECO1_DESIGN): design.json eco/design_eco1.py
	python3 eco/design_eco1.py --base design.json --rtl-dir $(ECO1_RTL_DIR) --plusarg +release=1.1 --out $@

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
# The testbench on the patched RTL, every run with +release=1.1.
ECO1_BENCH_OUT ?= build/signoff_eco1_bench

eco1-bench: $(ECO1_DIR)/rtl.done $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) -j $(ECO1_THREADS) --only lock,design,bench --out $(ECO1_BENCH_OUT)
