include tools/tools.mk

DESIGN_JSON ?= design.json
THREADS ?= 8
SIGNOFF_CONFIG := signoff/ddma_sep.toml
SDC := constraints/ddma_sep_func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(CONSTRAINTS)

.PHONY: all synth floorplan place early check-floorplan check-floorplan-bad bench ci
.DELETE_ON_ERROR:

all: place

# A stage runs again only when the hash of its inputs and command changes. An
# input that was touched but not changed only touches the stage's output, so
# the stages after it check their own inputs the same way.
define stage
	@mkdir -p $(@D)
	@if test -e $@ && { echo '$(2)'; sha256sum $(1); } | sha256sum | cmp -s - $@.sha; then \
		echo "$@: inputs unchanged"; touch $@; \
	else \
		echo '$(2)'; \
		$(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
		{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.sha; \
	fi
endef

# SYNTHESIS
$(SYNTH_DIR)/rtl.f: $(DESIGN_JSON)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $@

$(SYNTH_DIR)/ddma_sep.v: $(SYNTH_DIR)/rtl.f $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
	$(call stage,$^,$(SYNTHESIS) $(SYNTH_DIR) $(SYNTH_DIR)/rtl.f $(SDC) $(THREADS),$(SYNTH_DIR)/synth.log)

synth: $(SYNTH_DIR)/ddma_sep.v

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_DIR)/ddma_sep.v $(FLOW_COMMON) flow/floorplan.tcl
	$(call stage,$^,$(LAYOUT) flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl
	$(call stage,$^,$(LAYOUT) flow/scan_swap.tcl,$(FLOW_DIR)/2_scan.log)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan.odb $(FLOW_COMMON) flow/pdn.tcl
	$(call stage,$^,$(LAYOUT) flow/pdn.tcl,$(FLOW_DIR)/3_pdn.log)

floorplan: $(FLOW_DIR)/3_pdn.odb

# PLACEMENT
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl
	$(call stage,$^,$(LAYOUT) flow/place.tcl,$(FLOW_DIR)/4_place.log)

place: $(FLOW_DIR)/4_place.odb

# CHECKS
early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/4_place.def --out build/signoff_early

check-floorplan: $(FLOW_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/4_place.def --settings flow/settings.tcl

# The check must fail on an SRAM turned by 90 degrees and on a missing layout.
check-floorplan-bad: $(FLOW_DIR)/4_place.odb
	mkdir -p build/checks
	sed -f tests/cases/rotated_sram.sed $(FLOW_DIR)/4_place.def > build/checks/rotated_sram.def
	! python3 scripts/check_floorplan.py --def build/checks/rotated_sram.def --settings flow/settings.tcl \
		> build/checks/rotated_sram.txt
	grep "has orientation E" build/checks/rotated_sram.txt
	! python3 scripts/check_floorplan.py --def build/checks/missing.def --settings flow/settings.tcl \
		> build/checks/missing.txt
	grep "no layout" build/checks/missing.txt

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff_bench

ci:
	.ci/run
