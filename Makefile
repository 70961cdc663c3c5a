include tools/tools.mk

DESIGN_JSON ?= design_2_3.json
THREADS ?= 8
SIGNOFF_CONFIG := signoff/ddma_sep_2_4.toml
SDC := constraints/ddma_sep_func.sdc
SYNTH_SDC := constraints/ddma_sep_synth.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
RELEASE_DIR := $(FLOW_DIR)
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(CONSTRAINTS)

.PHONY: all test synth floorplan place cts grt route eco finish gds picture clock-report check-flow slack signoff drc-extra exception-table \
	early check-floorplan check-floorplan-bad bench ci
.DELETE_ON_ERROR:

all: gds

# A stage runs again only when the hash of its inputs and command changes. An
# input that was touched but not changed only touches the stage's output, so
# the stages after it check their own inputs the same way.
define stage
	@mkdir -p $(@D)
	@if test -e $@ && { echo '$(2)'; sha256sum $(1); } | sha256sum | cmp -s - $@.sha; then \
		echo "$@: inputs unchanged"; touch $@; \
	else \
		echo '$(2)'; \
		start=$$(date +%s); \
		$(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
		echo "$@: $$(($$(date +%s) - start)) s"; \
		{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.sha; \
	fi
endef

# SYNTHESIS
$(SYNTH_DIR)/rtl.f: $(DESIGN_JSON)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $@

$(SYNTH_DIR)/ddma_sep.v: $(SYNTH_DIR)/rtl.f $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
	$(call stage,$^,$(SYNTHESIS) $(SYNTH_DIR) $(SYNTH_DIR)/rtl.f $(SYNTH_SDC) $(THREADS),$(SYNTH_DIR)/synth.log)

synth: $(SYNTH_DIR)/ddma_sep.v

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_DIR)/ddma_sep.v $(FLOW_COMMON) flow/floorplan.tcl views/release_1_1/ddma_sep.lef
	$(call stage,$^,$(LAYOUT) flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl
	$(call stage,$^,$(LAYOUT) flow/scan_swap.tcl,$(FLOW_DIR)/2_scan.log)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan.odb $(FLOW_COMMON) flow/pdn.tcl
	$(call stage,$^,$(LAYOUT) flow/pdn.tcl,$(FLOW_DIR)/3_pdn.log)

floorplan: $(FLOW_DIR)/3_pdn.odb

# PLACEMENT
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
	$(call stage,$^,$(LAYOUT) flow/place.tcl,$(FLOW_DIR)/4_place.log)

place: $(FLOW_DIR)/4_place.odb

# CLOCK TREE
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb $(FLOW_COMMON) flow/cts.tcl
	$(call stage,$^,$(LAYOUT) flow/cts.tcl,$(FLOW_DIR)/5_cts.log)

cts: $(FLOW_DIR)/5_cts.odb

# ROUTING
$(FLOW_DIR)/6_grt.odb: $(FLOW_DIR)/5_cts.odb $(FLOW_COMMON) flow/grt.tcl
	$(call stage,$^,$(LAYOUT) flow/grt.tcl,$(FLOW_DIR)/6_grt.log)

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_grt.odb $(FLOW_COMMON) flow/route.tcl
	$(call stage,$^,$(LAYOUT) flow/route.tcl,$(FLOW_DIR)/7_route.log)

grt: $(FLOW_DIR)/6_grt.odb
route: $(FLOW_DIR)/7_route.odb

# ECO
$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/7_route.odb $(FLOW_COMMON) flow/eco.tcl
	$(call stage,$^,$(LAYOUT) flow/eco.tcl,$(FLOW_DIR)/8_eco.log)

eco: $(FLOW_DIR)/8_eco.odb

# FINISHING
$(FLOW_DIR)/final.def: $(FLOW_DIR)/8_eco.odb $(FLOW_COMMON) flow/final.tcl
	$(call stage,$^,$(LAYOUT) flow/final.tcl,$(FLOW_DIR)/final.log)

GDS_INPUTS = -rd def_file=$(<D)/final.def -rd gds_file=$(@D)/final.gds \
	-rd tech_file=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	-rd lef_files="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(SRAM).lef" \
	-rd cell_gds="$(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/$(SRAM).gds"

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/stream_gds.py
	$(call stage,$^,klayout -zz -r flow/stream_gds.py $(GDS_INPUTS),$(FLOW_DIR)/gds.log)

finish: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds

# Picture of the routed block, without the supply grid, for the README.
picture: $(RELEASE_DIR)/final.def
	FLOW_OUT=$(RELEASE_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
		> $(RELEASE_DIR)/picture.log 2>&1 || { tail -20 $(RELEASE_DIR)/picture.log; exit 1; }
	cp $(RELEASE_DIR)/layout.png doc/layout.png
	$(MAKE) spare-map
	cp $(CHECKS_DIR)/spares.png doc/spares.png

# CHECKS
early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/4_place.def --out build/signoff_early

# The placement comes before every metal change, so the check takes no list
# of used spares here.
check-floorplan: $(FLOW_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/4_place.def --settings flow/settings.tcl

# The check must fail on an SRAM turned by 90 degrees, on a missing layout,
# on a die that is not the frozen one, on a spare flop that has lost its
# prefix, on a spare in use that no list names (a revision tie renamed
# into the spare prefix) and on a VDD bar drawn across a VSS tap's channel.
check-floorplan-bad: $(FLOW_DIR)/4_place.odb
	mkdir -p $(CHECKS_DIR)
	sed -f tests/cases/rotated_sram.sed $(FLOW_DIR)/4_place.def > $(CHECKS_DIR)/rotated_sram.def
	! python3 scripts/check_floorplan.py --def $(CHECKS_DIR)/rotated_sram.def --settings flow/settings.tcl \
		> $(CHECKS_DIR)/rotated_sram.txt
	grep "has orientation E" $(CHECKS_DIR)/rotated_sram.txt
	! python3 scripts/check_floorplan.py --def $(CHECKS_DIR)/missing.def --settings flow/settings.tcl \
		> $(CHECKS_DIR)/missing.txt
	grep "no layout" $(CHECKS_DIR)/missing.txt
	sed -f tests/cases/narrow_die.sed $(FLOW_DIR)/4_place.def > $(CHECKS_DIR)/narrow_die.def
	! python3 scripts/check_floorplan.py --def $(CHECKS_DIR)/narrow_die.def --settings flow/settings.tcl \
		> $(CHECKS_DIR)/narrow_die.txt
	grep "not the frozen" $(CHECKS_DIR)/narrow_die.txt
	sed -f tests/cases/unchained_spare.sed $(FLOW_DIR)/4_place.def > $(CHECKS_DIR)/unchained_spare.def
	! python3 scripts/check_floorplan.py --def $(CHECKS_DIR)/unchained_spare.def --settings flow/settings.tcl \
		> $(CHECKS_DIR)/unchained_spare.txt
	grep "1 scan flops are on no chain, such as unchained_r00c00_flop0" $(CHECKS_DIR)/unchained_spare.txt
	sed -f tests/cases/revision_tie_as_spare.sed $(FLOW_DIR)/4_place.def > $(CHECKS_DIR)/tie_as_spare.def
	! python3 scripts/check_floorplan.py --def $(CHECKS_DIR)/tie_as_spare.def --settings flow/settings.tcl \
		--used-spares tests/cases/no_used_spares.txt > $(CHECKS_DIR)/tie_as_spare.txt
	grep "FAIL: 1 spares in $(CHECKS_DIR)/tie_as_spare.def are in use but not listed as used .*spare_r00c00_tiehi9" \
		$(CHECKS_DIR)/tie_as_spare.txt
	sed -f tests/cases/uncut_vdd_bar.sed $(FLOW_DIR)/4_place.def > $(CHECKS_DIR)/uncut_vdd_bar.def
	! cmp -s $(FLOW_DIR)/4_place.def $(CHECKS_DIR)/uncut_vdd_bar.def
	! python3 scripts/check_floorplan.py --def $(CHECKS_DIR)/uncut_vdd_bar.def --settings flow/settings.tcl \
		> $(CHECKS_DIR)/uncut_vdd_bar.txt
	grep "FAIL: VDD has TopMetal2 at .* in the channel of supply pin VSS at x 457.16 to the north edge" \
		$(CHECKS_DIR)/uncut_vdd_bar.txt

# Skew and insertion delay of every clock, by group, on the last database.
clock-report: $(FLOW_DIR)/8_eco.odb
	CLOCK_DB=$(FLOW_DIR)/8_eco.odb $(LAYOUT) scripts/clock_skew.tcl > $(FLOW_DIR)/clock_skew.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/clock_skew.log; exit 1; }
	sed -n '/^clock /,$$p' $(FLOW_DIR)/clock_skew.log | tee $(FLOW_DIR)/clock_skew.txt

# The flow's own figures against the open items of the sign-off list.
check-flow: $(FLOW_DIR)/8_eco.odb
	python3 scripts/check_flow.py --summary $(FLOW_DIR)/8_eco.summary --pending signoff/pending

slack: $(RELEASE_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only slack,electrical --out build/signoff_slack

# The whole sign-off at the release bars, then the project's own checks on
# its netlist and parasitics, and the abstract against the chip's. A release
# compares its figures with
# runs/signoff.csv, which a run of its own with SIGNOFF_FLAGS=--record renews
# after a change that moves them.
#
# The whole run takes three jobs, whatever the flow's thread count. Its model
# checker has a fixed CPU limit per mutant, and with eight jobs sign-off's own
# checks slowed it enough to leave the equivalent mutant 7 a survivor in a
# release run from an empty build (run record Release 2.0). Two jobs did not
# save it either, and sign-off took 53 minutes longer (run record Release 2.1).
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS ?= 3
signoff: $(SYNTH_DIR)/ddma_sep.v $(RELEASE_DIR)/final.def $(RELEASE_DIR)/final.gds
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
		$(MAKE) checks abstract-compare || status=1; exit $$status

# The exception table of the specification, from the timing audit of the
# last whole sign-off. EXCEPTION_RUN names that run in the table.
exception-table:
	python3 scripts/exception_table.py --signoff $(SIGNOFF_OUT) --run '$(EXCEPTION_RUN)' --out doc/exceptions.rst

# The kit's extra DRC rules, which a release leaves out at this size, on the
# same layout. They run in six parts of one core each, for about two hours.
drc-extra: $(RELEASE_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only drc --out build/signoff_drc_extra

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff_bench

# The test command of the README and CI: the bench with its coverage and
# mutants, from the sources alone.
test:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_test

ci:
	.ci/run

# PROJECT CHECKS
# Targets that sign-off does not measure. Each check prints one line, CHECK
# NAME PASS or FAIL, keeps its output in build/checks/NAME.log and fails on
# any fault of its own. By default they judge the final netlist and the
# parasitics that sign-off writes; checks-place runs them on the placement.
include tools/checks.mk
export PYTHONDONTWRITEBYTECODE := 1

CHECKS_DIR := build/checks
SIGNOFF_OUT := build/signoff/ddma_sep_2_4
CHECK_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
CHECK_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CHECK_DEF ?= $(RELEASE_DIR)/final.def
CHECK_REPORT ?= $(SIGNOFF_OUT)/report.json
# The spares that a metal change has put to use, one name a line. Empty means
# that none is in use, and the checks fail on any spare that is.
USED_SPARES ?=

# The chain lengths of the released netlist, which scan patterns are made for.
SCAN_LENGTHS ?= views/release_2_4/scan_chains.tsv
# The version fields that the reset check expects are the bench's, read from
# the release package in the bench's list of the design description.
CHECK_RELEASE = $(filter tb/release_%,$(BENCH_FILES))
CHECK_ID_VERSION ?= $(shell sed -nE "s/^ *localparam int +ID_VERSION = 'h([0-9a-f]+);.*/0x\1/p" $(CHECK_RELEASE))
CHECK_IDCODE_VERSION ?= $(shell sed -nE "s/^ *localparam int +IDCODE_VERSION = 'h([0-9a-f]+);.*/0x\1/p" $(CHECK_RELEASE))
PLACED_NETLIST := $(CHECKS_DIR)/netlist/4_place.v

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_CELL := RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_LIBERTY = --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--liberty $(KIT_REF)/sg13g2_sram/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
CHECK_MODELS = --model $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	--model $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	--model $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_BENCH = --simulate '$(CHECK_SIMULATE)' --design $(DESIGN_JSON) --macro $(SRAM_CELL) \
	--sram-model $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v $(CHECK_MODELS) --out $(CHECKS_DIR)
RTL_ARGUMENTS = $(addprefix --rtl ,$(RTL_FILES))

# Runs a check, keeps its output and passes its exit status on.
define check
	@mkdir -p $(CHECKS_DIR)
	@python3 $(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; cat $(CHECKS_DIR)/$(1).log; exit $$status
endef

.PHONY: checks checks-place checks-bad check-power check-sram-macro-power check-clock-gating check-sram-enables check-ir
.PHONY: check-utilization check-reset-known check-scan check-bist
# The simulation checks share their testbench runs under build/checks/runs.
.NOTPARALLEL: checks checks-place

checks: check-clock-gating check-utilization check-reset-known check-scan check-bist check-sram-enables \
	check-power check-sram-macro-power check-ir check-ir-sram check-handshake-bounds spare-map

checks-place: $(PLACED_NETLIST)
	$(MAKE) -k check-clock-gating check-utilization check-reset-known check-scan check-bist check-sram-enables \
		check-power CHECK_NETLIST=$(PLACED_NETLIST) CHECK_DEF=$(FLOW_DIR)/4_place.def CHECK_SPEF=

# The placed DEF is taken as it stands, so that no check starts the flow.
$(PLACED_NETLIST): $(FLOW_DIR)/4_place.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$(FLOW_DIR)/4_place.def CHECK_NETLIST=$@ $(CHECK_LAYOUT) scripts/write_netlist.tcl > $(@D)/4_place.log 2>&1

check-power:
	$(call check,power,scripts/check_power.py $(CHECK_BENCH) --activity '$(CHECK_ACTIVITY)' \
		--layout-command '$(CHECK_LAYOUT)' --netlist $(CHECK_NETLIST) --spef '$(CHECK_SPEF)' $(CHECK_LIBERTY) \
		--limit idle=15 --limit partial_load=50 --limit bist=100)
	@python3 scripts/sram_power.py $(SRAM_ACCESS_ARGUMENTS) > $(CHECKS_DIR)/sram_power.log 2>&1; status=$$?; \
		cat $(CHECKS_DIR)/sram_power.log; exit $$status

# The SRAM figure that sign-off adds to each macro must be the one that this
# build's full-load access counts give for the busiest SRAM.
check-sram-macro-power:
	$(call check,sram_macro_power,scripts/check_sram_macro_power.py --sram-access $(POWER_DIR)/sram_access.json \
		--cell $(SRAM_CELL) --config $(SIGNOFF_CONFIG))

check-clock-gating:
	$(call check,clock_gating,scripts/check_clock_gating.py --netlist $(CHECK_NETLIST) $(CHECK_LIBERTY) --min-pct 90 \
		$(if $(USED_SPARES),--used-spares $(USED_SPARES)))

check-sram-enables:
	$(call check,sram_enables,scripts/check_sram_enables.py $(CHECK_BENCH) --netlist $(CHECK_NETLIST) \
		--test idle --test partial_load --test full_load --test bist)

check-ir:
	$(call check,ir_margin,scripts/check_ir_margin.py --report $(CHECK_REPORT) --scale 1.25 --max-pct 2)

check-utilization:
	$(call check,utilization,scripts/check_utilization.py --layout-command '$(CHECK_LAYOUT)' --def $(CHECK_DEF) \
		--target-pct 63 --tolerance-pct 2 --log $(CHECKS_DIR)/utilization.session.log \
		$(if $(USED_SPARES),--used-spares $(USED_SPARES)))

check-reset-known:
	$(call check,reset_known,scripts/check_reset_known.py --simulate '$(CHECK_SIMULATE)' $(RTL_ARGUMENTS) \
		--netlist $(CHECK_NETLIST) $(CHECK_MODELS) --model $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v \
		--bench tests/checks/reset_known_tb.sv --lanes 8 --version $(CHECK_ID_VERSION) \
		--idcode-version $(CHECK_IDCODE_VERSION) --out $(CHECKS_DIR)/reset_known)

check-scan:
	$(call check,scan_shift,scripts/check_scan.py --simulate '$(CHECK_SIMULATE)' --netlist $(CHECK_NETLIST) \
		$(CHECK_LIBERTY) $(CHECK_MODELS) --model $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v \
		--bench tests/checks/scan_shift_tb.sv --chains 16 --out $(CHECKS_DIR)/scan \
		$(if $(USED_SPARES),--used-spares $(USED_SPARES)) $(if $(SCAN_LENGTHS),--lengths $(SCAN_LENGTHS)))

# The table of chain lengths that scan patterns are made for, written from
# the scan trace of the released netlist.
.PHONY: scan-table
scan-table:
	$(MAKE) check-scan SCAN_LENGTHS= CHECKS_DIR=build/scan_table
	{ printf 'chain\tflops\n'; sed -nE 's/^chain ([0-9]+) length ([0-9]+) .*/\1\t\2/p' build/scan_table/scan/chains.txt; } \
		> views/release_2_4/scan_chains.tsv

check-bist:
	$(call check,bist,scripts/check_bist.py $(CHECK_BENCH) $(CHECK_LIBERTY) --netlist $(CHECK_NETLIST) --test bist \
		--srams 20 $(if $(USED_SPARES),--used-spares $(USED_SPARES)))

# Every check must fail on its own bad input, each for the reason given. A
# tied flop without the spare prefix fails the gating check, and a spare flop
# renamed out of the prefix fails the scan trace. The utilization band is
# judged with the spares in, so a band that holds only without them fails,
# and so does the routed layout with every spare written three times. A list of used
# spares must name only spares of the netlist, each once and each in use, and
# a spare in use that no list names (a revision tie renamed into the spare
# prefix) must fail the checks. The scan trace must fail on a table of chain
# lengths with one chain a flop short.
BAD := $(CHECKS_DIR)/bad
PLACED_BENCH = $(subst --out $(CHECKS_DIR),--out $(BAD),$(CHECK_BENCH))
PLACED_RTL_ARGUMENTS = $(RTL_ARGUMENTS)
PLACED_ID_VERSION = $(CHECK_ID_VERSION)
PLACED_IDCODE_VERSION = $(CHECK_IDCODE_VERSION)
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix //p' flow/settings.tcl)
checks-bad: $(PLACED_NETLIST) check-ir-sram-bad power-causes-bad check-handshake-bounds-bad
	@mkdir -p $(BAD)
	! python3 scripts/check_clock_gating.py --netlist tests/cases/half_gated.v $(CHECK_LIBERTY) --min-pct 90 \
		> $(BAD)/half_gated.log 2>&1
	grep -q "CHECK clock_gating FAIL 50.0% of 2 flops" $(BAD)/half_gated.log
	! python3 scripts/check_clock_gating.py --netlist tests/cases/clock_through_logic.v $(CHECK_LIBERTY) \
		--min-pct 90 > $(BAD)/clock_through_logic.log 2>&1
	grep -q "CHECK clock_gating FAIL error: clock net gated is driven by u_gate" $(BAD)/clock_through_logic.log
	sed -f tests/cases/unplaced_cell.sed $(FLOW_DIR)/4_place.def > $(BAD)/unplaced_cell.def
	! python3 scripts/check_utilization.py --layout-command '$(CHECK_LAYOUT)' --def $(BAD)/unplaced_cell.def \
		--target-pct 63 --tolerance-pct 2 > $(BAD)/unplaced_cell.log 2>&1
	grep -q "CHECK utilization FAIL error: 1 instances are not placed" $(BAD)/unplaced_cell.log
	! python3 scripts/check_ir_margin.py --report tests/cases/report_without_ir.json --scale 1.25 --max-pct 2 \
		> $(BAD)/report_without_ir.log 2>&1
	grep -q "CHECK ir_margin FAIL error: the sign-off report has no ir check" $(BAD)/report_without_ir.log
	sed -f tests/cases/dout_valid_unknown.sed $(PLACED_NETLIST) > $(BAD)/dout_valid_unknown.v
	! python3 scripts/check_reset_known.py --simulate '$(CHECK_SIMULATE)' $(PLACED_RTL_ARGUMENTS) \
		--netlist $(BAD)/dout_valid_unknown.v $(CHECK_MODELS) --model $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v \
		--bench tests/checks/reset_known_tb.sv --lanes 8 --version $(PLACED_ID_VERSION) \
		--idcode-version $(PLACED_IDCODE_VERSION) --out $(BAD)/reset_known > $(BAD)/dout_valid_unknown.log 2>&1
	grep -q "^netlist: UNKNOWN dout_valid" $(BAD)/dout_valid_unknown.log
	! python3 scripts/check_reset_known.py --simulate '$(CHECK_SIMULATE)' $(PLACED_RTL_ARGUMENTS) \
		--netlist $(PLACED_NETLIST) $(CHECK_MODELS) --model $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v \
		--bench tests/checks/reset_known_tb.sv --lanes 8 --version $(PLACED_ID_VERSION) \
		--idcode-version $$(($(PLACED_IDCODE_VERSION) + 1)) --out $(BAD)/reset_known_idcode \
		> $(BAD)/idcode_version_raised.log 2>&1
	grep -q "CHECK reset_known FAIL error: the rtl run read IDCODE [0-9a-f]* after all resets, expected" \
		$(BAD)/idcode_version_raised.log
	sed -f tests/cases/scan_enable_low.sed $(PLACED_NETLIST) > $(BAD)/scan_enable_low.v
	! python3 scripts/check_scan.py --simulate '$(CHECK_SIMULATE)' --netlist $(BAD)/scan_enable_low.v \
		$(CHECK_LIBERTY) $(CHECK_MODELS) --model $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v \
		--bench tests/checks/scan_shift_tb.sv --chains 16 --out $(BAD)/scan > $(BAD)/scan_enable_low.log 2>&1
	grep -q "CHECK scan_shift FAIL .* wrong bits on chains 15" $(BAD)/scan_enable_low.log
	sed -f tests/cases/sram_read_enable_low.sed $(PLACED_NETLIST) > $(BAD)/sram_read_enable_low.v
	! python3 scripts/check_sram_enables.py $(PLACED_BENCH) \
		--netlist $(BAD)/sram_read_enable_low.v --test full_load > $(BAD)/sram_read_enable_low.log 2>&1
	grep -q "FAIL full_load: SRAM 5 enabled [1-9][0-9]* times without access" $(BAD)/sram_read_enable_low.log
	sed -f tests/cases/bist_write_enable_low.sed $(PLACED_NETLIST) > $(BAD)/bist_write_enable_low.v
	! python3 scripts/check_bist.py $(PLACED_BENCH) \
		$(CHECK_LIBERTY) --netlist $(BAD)/bist_write_enable_low.v --test bist --srams 20 \
		> $(BAD)/bist_write_enable_low.log 2>&1
	grep -q "CHECK bist FAIL .* 19 of 20 SRAMs" $(BAD)/bist_write_enable_low.log
	! python3 scripts/check_power.py $(PLACED_BENCH) \
		--activity '$(CHECK_ACTIVITY)' --layout-command '$(CHECK_LAYOUT)' --netlist $(PLACED_NETLIST) \
		--spef tests/cases/truncated.spef $(CHECK_LIBERTY) --limit idle=15 > $(BAD)/truncated_spef.log 2>&1
	grep -q "CHECK power FAIL error: .*truncated.spef line" $(BAD)/truncated_spef.log
	! python3 scripts/check_sram_macro_power.py --sram-access tests/cases/sram_access_hot.json --cell $(SRAM_CELL) \
		--config $(SIGNOFF_CONFIG) > $(BAD)/sram_macro_power_hot.log 2>&1
	grep -q "CHECK sram_macro_power FAIL macro_mw [0-9.]* mW per SRAM, derived 500.00 from" $(BAD)/sram_macro_power_hot.log
	! python3 scripts/check_sram_macro_power.py --sram-access tests/cases/sram_access_hot.json --cell $(SRAM_CELL) \
		--config tests/cases/config_without_taps.toml > $(BAD)/sram_macro_power_unset.log 2>&1
	grep -q "CHECK sram_macro_power FAIL error: .* sets no \[power\] macro_mw" $(BAD)/sram_macro_power_unset.log
	! python3 scripts/check_clock_gating.py --netlist tests/cases/tied_clock.v $(CHECK_LIBERTY) --min-pct 90 \
		> $(BAD)/tied_clock.log 2>&1
	grep -q "CHECK clock_gating FAIL error: flop u_unit.loose_reg .* has its clock tied to 0 and is no spare" \
		$(BAD)/tied_clock.log
	python3 scripts/check_clock_gating.py --netlist tests/cases/spare_flop.v $(CHECK_LIBERTY) --min-pct 90 \
		> $(BAD)/spare_flop.log 2>&1
	grep -q "CHECK clock_gating PASS 100.0% of 9 flops behind a clock gate, 90.0% of 10 with the 1 spare" \
		$(BAD)/spare_flop.log
	! python3 scripts/check_clock_gating.py --netlist tests/cases/spare_flop.v $(CHECK_LIBERTY) --min-pct 95 \
		> $(BAD)/spare_flop_95.log 2>&1
	grep -q "CHECK clock_gating FAIL 100.0% of 9 flops behind a clock gate, 90.0% of 10 with the 1 spare" \
		$(BAD)/spare_flop_95.log
	! python3 scripts/check_clock_gating.py --netlist tests/cases/spare_flop.v $(CHECK_LIBERTY) --min-pct 90 \
		--settings tests/cases/empty_spare_prefix.tcl > $(BAD)/empty_spare_prefix.log 2>&1
	grep -q "CHECK clock_gating FAIL error: .* sets spare_prefix to '', which names no spare" $(BAD)/empty_spare_prefix.log
	sed -f tests/cases/unchained_spare.sed $(PLACED_NETLIST) > $(BAD)/unchained_spare.v
	! python3 scripts/check_scan.py --simulate '$(CHECK_SIMULATE)' --netlist $(BAD)/unchained_spare.v \
		$(CHECK_LIBERTY) $(CHECK_MODELS) --model $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v \
		--bench tests/checks/scan_shift_tb.sv --chains 16 --out $(BAD)/scan > $(BAD)/unchained_spare.log 2>&1
	grep -q "CHECK scan_shift FAIL error: 1 scan flops are on no chain, such as unchained_r00c00_flop0" \
		$(BAD)/unchained_spare.log
	! python3 scripts/check_utilization.py --layout-command '$(CHECK_LAYOUT)' --def $(FLOW_DIR)/4_place.def \
		--target-pct 58 --tolerance-pct 2 > $(BAD)/utilization_with_spares.log 2>&1
	grep -q "CHECK utilization FAIL [0-9.]*% of the core with [1-9][0-9]* spare cells" $(BAD)/utilization_with_spares.log
	awk -v prefix=$(SPARE_PREFIX) -v copies=2 -f tests/cases/copied_spares.awk $(CHECK_DEF) $(CHECK_DEF) \
		> $(BAD)/tripled_spares.def
	! python3 scripts/check_utilization.py --layout-command '$(CHECK_LAYOUT)' --def $(BAD)/tripled_spares.def \
		--target-pct 63 --tolerance-pct 2 $(if $(USED_SPARES),--used-spares $(USED_SPARES)) \
		> $(BAD)/tripled_spares.log 2>&1
	grep -q "CHECK utilization FAIL 6[5-9]\.[0-9]% of the core with [1-9][0-9]* spare cells, 6[1-4]\.[0-9]% without" \
		$(BAD)/tripled_spares.log
	! python3 scripts/check_clock_gating.py --netlist tests/cases/spare_flop.v $(CHECK_LIBERTY) --min-pct 90 \
		--used-spares tests/cases/used_not_spare.txt > $(BAD)/used_not_spare.log 2>&1
	grep -q "CHECK clock_gating FAIL error: .* u_unit.count_reg\[0\] is no spare" $(BAD)/used_not_spare.log
	! python3 scripts/check_clock_gating.py --netlist tests/cases/spare_flop.v $(CHECK_LIBERTY) --min-pct 90 \
		--used-spares tests/cases/used_missing_spare.txt > $(BAD)/used_missing_spare.log 2>&1
	grep -q "CHECK clock_gating FAIL error: .* spare spare_r99c99_flop0 is not in" $(BAD)/used_missing_spare.log
	! python3 scripts/check_clock_gating.py --netlist tests/cases/spare_flop.v $(CHECK_LIBERTY) --min-pct 90 \
		--used-spares tests/cases/used_spare_twice.txt > $(BAD)/used_spare_twice.log 2>&1
	grep -q "CHECK clock_gating FAIL error: .* spare_r00c00_flop0 is listed again" $(BAD)/used_spare_twice.log
	! python3 scripts/check_clock_gating.py --netlist tests/cases/spare_flop.v $(CHECK_LIBERTY) --min-pct 90 \
		--used-spares tests/cases/used_idle_spare.txt > $(BAD)/used_idle_spare.log 2>&1
	grep -q "CHECK clock_gating FAIL error: 1 spares listed as used .* still tied off .*: spare_r00c00_gate0$$" \
		$(BAD)/used_idle_spare.log
	sed -f tests/cases/revision_tie_as_spare.sed $(PLACED_NETLIST) > $(BAD)/tie_as_spare.v
	sed -f tests/cases/revision_tie_as_spare.sed $(FLOW_DIR)/4_place.def > $(BAD)/tie_as_spare.def
	! python3 scripts/check_clock_gating.py --netlist $(BAD)/tie_as_spare.v $(CHECK_LIBERTY) --min-pct 90 \
		--used-spares tests/cases/no_used_spares.txt > $(BAD)/tie_as_spare_gating.log 2>&1
	grep -q "CHECK clock_gating FAIL error: 1 spares in .* in use but not listed as used .*spare_r00c00_tiehi9" \
		$(BAD)/tie_as_spare_gating.log
	! python3 scripts/check_bist.py $(PLACED_BENCH) $(CHECK_LIBERTY) \
		--netlist $(BAD)/tie_as_spare.v --test bist --srams 20 > $(BAD)/tie_as_spare_bist.log 2>&1
	grep -q "CHECK bist FAIL error: 1 spares in .* in use but not listed as used (no list given)" \
		$(BAD)/tie_as_spare_bist.log
	! python3 scripts/check_utilization.py --layout-command '$(CHECK_LAYOUT)' --def $(BAD)/tie_as_spare.def \
		--target-pct 63 --tolerance-pct 2 > $(BAD)/tie_as_spare_utilization.log 2>&1
	grep -q "CHECK utilization FAIL error: 1 spares in .* in use but not listed as used" \
		$(BAD)/tie_as_spare_utilization.log
	! python3 scripts/check_scan.py --simulate '$(CHECK_SIMULATE)' --netlist $(PLACED_NETLIST) \
		$(CHECK_LIBERTY) $(CHECK_MODELS) --model $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v \
		--bench tests/checks/scan_shift_tb.sv --chains 16 --out $(BAD)/scan --lengths tests/cases/scan_lengths_short.tsv \
		> $(BAD)/scan_lengths_short.log 2>&1
	grep -q "CHECK scan_shift FAIL error: chain 3 traced with 1062 flops, tests/cases/scan_lengths_short.tsv gives 1061$$" \
		$(BAD)/scan_lengths_short.log
	@echo "every check failed on its bad input"

# UNIT TESTS
# Every bench in tests/unit runs on the RTL that it tests. It passes when it
# compiles, the run exits 0 within the time-out and its log holds its pass
# line. Each bench writes build/unit/NAME.log and one result line, and all of
# them run before the target fails.
UNIT_DIR := build/unit
UNIT_SOURCE := tests/unit
UNIT_TIMEOUT := 300
UNIT_BENCHES := ahb_regs cordic_rotator hypothesis_angle mbist phase_gen reset_sync rotator_lane score_select \
	sync_2ff tap ddma_sep_smoke
UNIT_RESULTS = $(UNIT_BENCHES:%=$(UNIT_DIR)/%.result)
UNIT_UNLISTED = $(filter-out $(UNIT_BENCHES),$(patsubst $(UNIT_SOURCE)/%_tb.sv,%,$(wildcard $(UNIT_SOURCE)/*_tb.sv)))
UNIT_CELLS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
UNIT_SRAM = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v

# Sources of each bench
# The BIST bench brings its own model of the clock gate cell.
UNIT_FILES_ahb_regs = $(UNIT_CELLS) rtl/sync_2ff.sv rtl/clock_gate.sv rtl/metal_revision.sv rtl/ahb_regs.sv
UNIT_FILES_cordic_rotator = rtl/cordic_rotator.sv
UNIT_FILES_hypothesis_angle = rtl/hypothesis_angle.sv
UNIT_FILES_mbist = rtl/sync_2ff.sv rtl/clock_gate.sv rtl/mbist.sv
UNIT_FILES_phase_gen = rtl/phase_gen.sv
UNIT_FILES_reset_sync = rtl/reset_sync.sv
UNIT_FILES_rotator_lane = $(UNIT_CELLS) rtl/clock_gate.sv rtl/cordic_rotator.sv rtl/rotator_lane.sv
UNIT_FILES_score_select = rtl/score_select.sv
UNIT_FILES_sync_2ff = rtl/sync_2ff.sv
UNIT_FILES_tap = $(UNIT_CELLS) rtl/sync_2ff.sv rtl/metal_revision.sv rtl/tap.sv
UNIT_FILES_ddma_sep_smoke = $(UNIT_CELLS) $(UNIT_SRAM) model/ddma_model_pkg.sv $(RTL_FILES)

# Pass lines
# A count of passed checks must not be zero.
UNIT_PASS_ahb_regs := ^ahb_regs_tb: [1-9][0-9]* passed, 0 failed$$
UNIT_PASS_cordic_rotator := ^cordic_rotator: [1-9][0-9]* passed, 0 failed$$
UNIT_PASS_hypothesis_angle := ^hypothesis_angle: [1-9][0-9]* passed, 0 failed$$
UNIT_PASS_mbist := ^mbist_tb: [1-9][0-9]* passed, 0 failed$$
UNIT_PASS_phase_gen := ^phase_gen: [1-9][0-9]* passed, 0 failed$$
UNIT_PASS_reset_sync := ^reset_sync_tb: [1-9][0-9]* passed, 0 failed$$
UNIT_PASS_rotator_lane := ^rotator_lane: [1-9][0-9]* passed, 0 failed$$
UNIT_PASS_score_select := ^PASS score_select lanes 16$$
UNIT_PASS_sync_2ff := ^sync_2ff_tb: [1-9][0-9]* passed, 0 failed$$
UNIT_PASS_tap := ^tap_tb: [1-9][0-9]* passed, 0 failed$$
UNIT_PASS_ddma_sep_smoke := ^SMOKE PASS lanes 16$$

.PHONY: unit unit-bad always-run

# The result rule never fails, so that every bench runs. A failure names the
# first line of the log that reports one.
$(UNIT_DIR)/%.result: always-run
	@mkdir -p $(@D)
	@bench=$(UNIT_SOURCE)/$*_tb.sv; log=$(UNIT_DIR)/$*.log; start=$$(date +%s); status=0; reason=; \
	if test ! -f $$bench; then \
		echo "$$bench is missing" > $$log; reason="missing"; \
	elif ! timeout $(UNIT_TIMEOUT) $(call COMPILE_TOPS,$*_tb) $(UNIT_FILES_$*) $$bench > $$log 2>&1; then \
		reason="does not compile"; \
	else \
		timeout $(UNIT_TIMEOUT) $(call SIMULATE_TOPS,$*_tb) $(UNIT_FILES_$*) $$bench >> $$log 2>&1 || status=$$?; \
		if test $$status -eq 124; then reason="timed out after $(UNIT_TIMEOUT) s"; \
		elif test $$status -ne 0; then reason="exit $$status"; \
		elif ! grep -Eq '$(UNIT_PASS_$*)' $$log; then reason="no pass line"; fi; \
	fi; \
	seconds=$$(($$(date +%s) - start)); \
	if test -z "$$reason"; then \
		echo "UNIT $* PASS $$seconds s: $$(grep -Em1 '$(UNIT_PASS_$*)' $$log)"; \
	else \
		detail=$$(grep -Eim1 'fail|error|fatal|missing|watchdog' $$log); \
		echo "UNIT $* FAIL $$reason$${detail:+: $$detail}"; \
	fi | tee $@

unit: $(UNIT_RESULTS)
	@for bench in $(UNIT_UNLISTED); do echo "UNIT $$bench FAIL not in the list of unit tests"; done
	@failed=$$(grep -l ' FAIL ' $(UNIT_RESULTS) | wc -l); \
	test $$failed -eq 0 || echo "$$failed of $(words $(UNIT_BENCHES)) unit tests failed"; \
	test $$failed -eq 0 && test -z "$(UNIT_UNLISTED)"

# The runner must fail on a bench whose check fails, on one that prints its
# failure and exits 0, on one that does not compile, on a missing bench and
# on a bench that is not on its list, each for that reason. The late header
# shows that the smoke bench exits 1 on its own failure.
UNIT_BAD := build/unit_bad

# Each RTL case runs one bench on a copy of one RTL file that a sed case
# changes: bench, case, RTL file.
define unit_rtl_case
	@mkdir -p $(UNIT_BAD)/$(2)
	sed -f tests/cases/$(2).sed $(3) > $(UNIT_BAD)/$(2)/$(notdir $(3))
	! cmp -s $(3) $(UNIT_BAD)/$(2)/$(notdir $(3))
	$(MAKE) --no-print-directory $(UNIT_BAD)/$(2)/$(1).result UNIT_DIR=$(UNIT_BAD)/$(2) \
		UNIT_FILES_$(1)="$(filter-out $(3),$(UNIT_FILES_$(1))) $(UNIT_BAD)/$(2)/$(notdir $(3))" > /dev/null
endef

unit-bad:
	@rm -rf $(UNIT_BAD)
	@mkdir -p $(UNIT_BAD)/src
	sed -f tests/cases/sync_2ff_one_edge.sed tests/unit/sync_2ff_tb.sv > $(UNIT_BAD)/src/sync_2ff_tb.sv
	sed -f tests/cases/smoke_late_header.sed tests/unit/ddma_sep_smoke_tb.sv > $(UNIT_BAD)/src/ddma_sep_smoke_tb.sv
	sed -f tests/cases/tap_unknown_module.sed tests/unit/tap_tb.sv > $(UNIT_BAD)/src/tap_tb.sv
	sed -f tests/cases/angle_check_exits_zero.sed tests/unit/hypothesis_angle_tb.sv \
		> $(UNIT_BAD)/src/hypothesis_angle_tb.sv
	for bench in sync_2ff ddma_sep_smoke tap hypothesis_angle; do \
		! cmp -s tests/unit/$${bench}_tb.sv $(UNIT_BAD)/src/$${bench}_tb.sv || exit 1; \
	done
	cp tests/unit/reset_sync_tb.sv $(UNIT_BAD)/src/
	! $(MAKE) --no-print-directory unit UNIT_SOURCE=$(UNIT_BAD)/src UNIT_DIR=$(UNIT_BAD) \
		UNIT_BENCHES="sync_2ff ddma_sep_smoke tap hypothesis_angle out_builder" > $(UNIT_BAD)/unit.log 2>&1
	grep -q "^UNIT sync_2ff FAIL exit 1: FAIL .*: level after two edges" $(UNIT_BAD)/unit.log
	grep -q "^UNIT ddma_sep_smoke FAIL exit 1: SMOKE FAIL lanes 16" $(UNIT_BAD)/unit.log
	grep -q "^UNIT tap FAIL does not compile: .*tap_controller" $(UNIT_BAD)/unit.log
	grep -q "^UNIT hypothesis_angle FAIL no pass line: hypothesis_angle: 0 passed, [1-9][0-9]* failed" \
		$(UNIT_BAD)/unit.log
	grep -q "^UNIT out_builder FAIL missing" $(UNIT_BAD)/unit.log
	grep -q "^UNIT reset_sync FAIL not in the list" $(UNIT_BAD)/unit.log
	$(call unit_rtl_case,score_select,candidate_tag_when_idle,rtl/score_select.sv)
	grep -q "^UNIT score_select FAIL exit 1: FAIL case 1 write 0: candidate 0 .*, want 1" \
		$(UNIT_BAD)/candidate_tag_when_idle/score_select.result
	$(call unit_rtl_case,score_select,number_bit_15_inverted,rtl/score_select.sv)
	grep -q "^UNIT score_select FAIL exit 1: FAIL case 0 write 0: 8007" \
		$(UNIT_BAD)/number_bit_15_inverted/score_select.result
	$(call unit_rtl_case,ahb_regs,readback_address_every_edge,rtl/ahb_regs.sv)
	grep -q "^UNIT ahb_regs FAIL exit 1: FAIL .*: score address 77 changed to 00 while its read is requested" \
		$(UNIT_BAD)/readback_address_every_edge/ahb_regs.result
	@echo "the unit test runner failed on every bad bench"

# BENCH AT 16 LANES
# The testbench runs at 8 lanes in sign-off. Here a second top sets the design
# to 16, where the output buffer has no spare cycle in a slot, and the runs
# that load it are repeated. So is the freeze run, because at 16 lanes a
# candidate has one pass and the frozen count takes its tag on the edge right
# after its readout. A run passes when it ends with BENCH PASS at 16
# lanes and its log shows that the model was compared on at least the given
# number of gates, on every word of every candidate (a gate header and 17
# words per candidate), and with 16 reads and 16 writes of each output buffer
# SRAM per candidate. A run that sets a count of candidates per gate needs it
# in every gate. Every run must count the gate headers by gap flag, and the
# drain run must show a header of the case in which a din_first is dropped
# while the headers of both parities are due.
BENCH16_DIR := build/bench16
BENCH16_TIMEOUT := 600
BENCH16_TESTS := full_load partial_load drain freeze
BENCH16_RESULTS = $(BENCH16_TESTS:%=$(BENCH16_DIR)/%.result)
BENCH16_RTL = $(RTL_FILES)
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	$(DESIGN_JSON))
BENCH16_FILES = $(UNIT_CELLS) $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH16_RTL) $(BENCH_FILES) tb/lanes_16.sv
BENCH16_GATES_full_load := 12
BENCH16_GATES_partial_load := 12
BENCH16_GATES_drain := 8
BENCH16_GATES_freeze := 24
BENCH16_PER_GATE_full_load := 8
BENCH16_PER_GATE_partial_load := 2
BENCH16_GAP_CASE_drain := drop with the headers of both parities pending
RTL_FILE = $(filter %/$(1),$(RTL_FILES))

.PHONY: bench16 bench16-bad

$(BENCH16_DIR)/%.result: always-run $(BENCH16_RTL)
	@mkdir -p $(@D)
	@log=$(BENCH16_DIR)/$*.log; start=$$(date +%s); status=0; reason=; \
	timeout $(BENCH16_TIMEOUT) $(call SIMULATE_TOPS,ddma_sep_tb lanes_16) $(BENCH16_FILES) +test=$* > $$log 2>&1 \
		|| status=$$?; \
	set -- $$(sed -nE 's/^compared ([0-9]+) gates, ([0-9]+) candidates and ([0-9]+) words with the model$$/\1 \2 \3/p' $$log) \
		$$(sed -nE 's/^counted [0-9]+ SRAM reads and [0-9]+ writes, output buffer ([0-9]+) reads and ([0-9]+) writes$$/\1 \2/p' $$log); \
	per_gate=$(or $(BENCH16_PER_GATE_$*),0); \
	gaps=$$(sed -nE 's/^gap flag 1 in ([0-9]+) headers and 0 in ([0-9]+)$$/1 in \1 and 0 in \2 headers/p' $$log); \
	gap_case="$(BENCH16_GAP_CASE_$*)"; \
	gap_count=$$(sed -nE "s/^gap case $$gap_case: ([0-9]+) headers$$/\1/p" $$log); \
	if test $$status -eq 124; then reason="timed out after $(BENCH16_TIMEOUT) s"; \
	elif test $$status -ne 0; then reason="exit $$status"; \
	elif ! grep -q '^BENCH PASS$$' $$log || grep -q 'BENCH FAIL' $$log; then reason="no pass line"; \
	elif ! grep -q '^FIGURE lanes 16$$' $$log; then reason="not at 16 lanes"; \
	elif test $$# -ne 5; then reason="no counts of compared words and SRAM accesses"; \
	elif test $$1 -lt $(BENCH16_GATES_$*); then reason="$$1 gates compared, fewer than $(BENCH16_GATES_$*)"; \
	elif test $$3 -ne $$(($$1 + 17 * $$2)); then reason="$$3 words compared for $$1 gates and $$2 candidates"; \
	elif test $$4 -ne $$((32 * $$2)) || test $$5 -ne $$((32 * $$2)); then \
		reason="output buffer took $$4 reads and $$5 writes for $$2 candidates"; \
	elif test $$per_gate -ne 0 && test $$2 -ne $$(($$per_gate * $$1)); then \
		reason="$$2 candidates in $$1 gates, not $$per_gate in each"; \
	elif test -z "$$gaps"; then reason="no count of gap flags"; \
	elif test -n "$$gap_case" && test -z "$$gap_count"; then reason="no header of the gap case: $$gap_case"; \
	fi; \
	seconds=$$(($$(date +%s) - start)); \
	if test -z "$$reason"; then \
		echo "BENCH16 $* PASS $$seconds s: $$1 gates, $$2 candidates and $$3 words compared, output buffer $$4 reads and $$5 writes, gap flag $$gaps$${gap_case:+, $$gap_count with a $$gap_case}"; \
	else \
		detail=$$(grep -Eim1 'fail|error|fatal|watchdog' $$log); \
		echo "BENCH16 $* FAIL $$reason$${detail:+: $$detail}"; \
	fi | tee $@

bench16: $(BENCH16_RESULTS)
	@! grep -l ' FAIL ' $(BENCH16_RESULTS) > /dev/null

# A write schedule that needs a free cycle before each buffer write passes
# all twelve runs of the testbench at 8 lanes. At 16 it must fail on the
# assertion that a candidate's writes end inside its slot.
BENCH16_BAD := build/bench16_bad

# The reset, TAP, commit and freeze checks of the testbench must each fail on
# a copy of one RTL file that a sed case changes: an input register that loads
# in reset, March counters that keep their place through a core reset, a TAP
# controller that follows TMS under trst_n, a commit that ends one cycle late,
# a frozen count that takes the tag of the candidate before, and a gap record
# that the acceptance clears one edge early. The first four runs are the same
# at 8 lanes. Arguments: case, RTL file, run.
define bench16_bad_case
	@mkdir -p $(BENCH16_BAD)/$(1)
	sed -f tests/cases/$(1).sed $(2) > $(BENCH16_BAD)/$(1)/$(notdir $(2))
	! cmp -s $(2) $(BENCH16_BAD)/$(1)/$(notdir $(2))
	! $(MAKE) --no-print-directory bench16 BENCH16_DIR=$(BENCH16_BAD)/$(1) BENCH16_TESTS=$(3) \
		BENCH16_RTL="$(filter-out $(2),$(RTL_FILES)) $(BENCH16_BAD)/$(1)/$(notdir $(2))" \
		> $(BENCH16_BAD)/$(1)/bench16.log 2>&1
endef

bench16-bad: $(RTL_FILES)
	@rm -rf $(BENCH16_BAD)
	@mkdir -p $(BENCH16_BAD)
	sed -f tests/cases/buffer_write_after_access.sed $(call RTL_FILE,out_builder.sv) > $(BENCH16_BAD)/out_builder.sv
	! cmp -s $(call RTL_FILE,out_builder.sv) $(BENCH16_BAD)/out_builder.sv
	! $(MAKE) --no-print-directory bench16 BENCH16_DIR=$(BENCH16_BAD) BENCH16_TESTS=full_load \
		BENCH16_RTL="$(filter-out $(call RTL_FILE,out_builder.sv),$(RTL_FILES)) $(BENCH16_BAD)/out_builder.sv" \
		> $(BENCH16_BAD)/bench16.log 2>&1
	grep -q "^BENCH16 full_load FAIL exit 1" $(BENCH16_BAD)/bench16.log
	grep -q "u_out_builder.writes_in_slot" $(BENCH16_BAD)/full_load.log
	$(call bench16_bad_case,capture_input_in_reset,$(call RTL_FILE,capture.sv),reset_core)
	grep -q "^BENCH16 reset_core FAIL no pass line: FAIL cycle [0-9]*: register 0x028: expected" \
		$(BENCH16_BAD)/capture_input_in_reset/bench16.log
	$(call bench16_bad_case,march_counters_kept_in_reset,$(call RTL_FILE,mbist.sv),reset_core)
	grep -q "^BENCH16 reset_core FAIL no pass line: FAIL cycle [0-9]*: MBIST_STATUS after a run cut by a core reset" \
		$(BENCH16_BAD)/march_counters_kept_in_reset/bench16.log
	$(call bench16_bad_case,tap_state_free_in_reset,$(call RTL_FILE,tap.sv),reset_tap)
	grep -q "^BENCH16 reset_tap FAIL no pass line: FAIL cycle [0-9]*: IDCODE after a scan during trst_n" \
		$(BENCH16_BAD)/tap_state_free_in_reset/bench16.log
	$(call bench16_bad_case,commit_ready_one_cycle_late,$(call RTL_FILE,ahb_regs.sv),commit)
	grep -q "^BENCH16 commit FAIL no pass line: FAIL cycle [0-9]*: wait of a write of 1 to COMMIT: expected 5 cycles" \
		$(BENCH16_BAD)/commit_ready_one_cycle_late/bench16.log
	$(call bench16_bad_case,candidate_tag_when_idle,$(call RTL_FILE,score_select.sv),freeze)
	grep -q "^BENCH16 freeze FAIL no pass line: FAIL cycle [0-9]*: STATUS with a freeze held: expected" \
		$(BENCH16_BAD)/candidate_tag_when_idle/bench16.log
	$(call bench16_bad_case,gap_record_cleared_on_accept,$(call RTL_FILE,capture.sv),drain)
	grep -q "^BENCH16 drain FAIL no pass line: FAIL cycle [0-9]*: gap flag in the header of gate 0: expected 1, seen 0" \
		$(BENCH16_BAD)/gap_record_cleared_on_accept/bench16.log
	@echo "the bench at 16 lanes failed on the starved buffer writes and on every bad reset, TAP, commit, freeze and gap case"

# SRAM POWER FROM ACCESSES
# The power check's windows, with each SRAM's reads and writes times the
# Liberty's access energy. The check writes it beside its own figures.
POWER_DIR := $(CHECKS_DIR)/power
POWER_WORKLOADS := full_load partial_load idle bist
SRAM_LIBERTY = $(KIT_REF)/sg13g2_sram/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
SRAM_ACCESS_ARGUMENTS = --liberty $(SRAM_LIBERTY) --cell $(SRAM_CELL) --power-dir $(POWER_DIR) \
	$(addprefix --workload ,$(POWER_WORKLOADS)) --out $(POWER_DIR)/sram_access.json

# SPARE MAP
# Spares by kind and area, and the farthest register from a grid cluster, on
# the routed layout, with the picture of the floorplan document. The map must
# fail on a layout without spares and on a spare in use that no list names.
SPARE_LEFS = --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(SRAM_VIEWS)/lef/$(SRAM).lef
SPARE_MAP_ARGUMENTS = $(SPARE_LEFS) --prefix spare_ --max-reach 120

.PHONY: spare-map spare-map-bad

spare-map:
	$(call check,spare_map,scripts/spare_map.py --def $(CHECK_DEF) $(SPARE_MAP_ARGUMENTS) $(CHECK_LIBERTY) \
		--picture $(CHECKS_DIR)/spares.png $(if $(USED_SPARES),--used-spares $(USED_SPARES)))

spare-map-bad: $(FLOW_DIR)/4_place.odb
	@mkdir -p $(BAD)
	sed 's/ spare_/ other_/g' $(FLOW_DIR)/4_place.def > $(BAD)/no_spares.def
	! python3 scripts/spare_map.py --def $(BAD)/no_spares.def $(SPARE_MAP_ARGUMENTS) $(CHECK_LIBERTY) \
		> $(BAD)/no_spares.log 2>&1
	grep -q "CHECK spare_map FAIL error: no cell has the prefix spare_" $(BAD)/no_spares.log
	sed -f tests/cases/revision_tie_as_spare.sed $(FLOW_DIR)/4_place.def > $(BAD)/tie_as_spare_map.def
	! python3 scripts/spare_map.py --def $(BAD)/tie_as_spare_map.def $(SPARE_MAP_ARGUMENTS) $(CHECK_LIBERTY) \
		--used-spares tests/cases/no_used_spares.txt > $(BAD)/tie_as_spare_map.log 2>&1
	grep -q "CHECK spare_map FAIL error: 1 spares in .* in use but not listed as used .*spare_r00c00_tiehi9" \
		$(BAD)/tie_as_spare_map.log

# HANDSHAKE BOUNDS
# Synthesis reads the commit and readback bounds on the whole clock pair, and
# the flow and sign-off on the launching registers. Both forms must bound the
# same paths from hclk into clk by the same delays.
.PHONY: check-handshake-bounds check-handshake-bounds-bad

check-handshake-bounds:
	$(call check,handshake_bounds,scripts/check_handshake_bounds.py --layout-command '$(CHECK_LAYOUT)' \
		--netlist $(CHECK_NETLIST) --sdc $(SDC) --out $(CHECKS_DIR)/handshake_bounds)

# The check must fail when the register form leaves out the calibration shadows.
check-handshake-bounds-bad:
	@mkdir -p $(BAD)/sdc
	cp constraints/ddma_sep_func.sdc $(BAD)/sdc/
	sed 's/ \*u_ahb_regs\*cal_shadow\*//' constraints/ddma_sep.sdc > $(BAD)/sdc/ddma_sep.sdc
	! cmp -s constraints/ddma_sep.sdc $(BAD)/sdc/ddma_sep.sdc
	! python3 scripts/check_handshake_bounds.py --layout-command '$(CHECK_LAYOUT)' --netlist $(CHECK_NETLIST) \
		--sdc $(BAD)/sdc/ddma_sep_func.sdc --out $(BAD)/handshake_bounds > $(BAD)/handshake_bounds.log 2>&1
	grep -q "CHECK handshake_bounds FAIL .*, 384 bounded differently" $(BAD)/handshake_bounds.log

# FOLD ENABLE MUTANT
# Sign-off's model checker sets this mutant aside only when it finishes within
# its CPU limit. The check shows the mutated enable of base bin 5 equal to the
# RTL's on every input, and the bad case, a bound of 200, must differ at 197.
.PHONY: check-fold-enable

check-fold-enable:
	python3 scripts/check_fold_enable.py --rtl rtl/candidate.sv --bin 5 --bound 196
	! python3 scripts/check_fold_enable.py --rtl rtl/candidate.sv --bin 5 --bound 200 > build/fold_enable_bad.log
	grep -q "differs on 1 of 512 inputs, first at index 197" build/fold_enable_bad.log

# POWER BASIS AND CAUSES
# Sign-off's power over the power check's full-load window, and the check's
# power over sign-off's whole runs, for the comparison of the two readings.
# The causes split each load's power by class, unit, clock tree level and
# root-gate domain, with every clock gate's enable duty and every register's
# clock edges and loads, from the check's windows on the same netlist.
POWER_BASIS_DIR := $(CHECKS_DIR)/whole
POWER_CAUSES := $(CHECKS_DIR)/power_causes.json
POWER_CAUSES_LOADS = $(foreach load,full_load partial_load idle,\
	--load $(load)=$(CHECKS_DIR)/runs/$(load)_window/pins.saif,$(POWER_DIR)/$(load).instances.tsv)

.PHONY: power-basis power-causes power-causes-bad

power-basis:
	signoff run $(basename $(SIGNOFF_CONFIG))_window.toml -j $(THREADS) --only power --out build/signoff_power_window
	python3 scripts/check_power.py $(subst --out $(CHECKS_DIR),--out $(POWER_BASIS_DIR),$(CHECK_BENCH)) \
		--activity '$(CHECK_ACTIVITY)' --layout-command '$(CHECK_LAYOUT)' --netlist $(CHECK_NETLIST) \
		--spef '$(CHECK_SPEF)' $(CHECK_LIBERTY) --limit idle=15 --limit partial_load=50 --whole-run

power-causes:
	$(call check,power_causes,scripts/power_causes.py --netlist $(CHECK_NETLIST) $(CHECK_LIBERTY) \
		$(POWER_CAUSES_LOADS) --out $(POWER_CAUSES))

# The analysis must refuse an instance table that lacks an instance.
power-causes-bad:
	@mkdir -p $(BAD)
	head -1000 $(POWER_DIR)/full_load.instances.tsv > $(BAD)/short.instances.tsv
	! python3 scripts/power_causes.py --netlist $(CHECK_NETLIST) $(CHECK_LIBERTY) \
		--load full_load=$(CHECKS_DIR)/runs/full_load_window/pins.saif,$(BAD)/short.instances.tsv \
		--out $(BAD)/power_causes.json > $(BAD)/power_causes_short.log 2>&1
	grep -q "CHECK power_causes FAIL error: $(BAD)/short.instances.tsv lacks [0-9]* instances" \
		$(BAD)/power_causes_short.log

# POWER REPORTS
# One report per workload for the hand-off, from the figures that the power
# check wrote on the same build. The writer must refuse a check output
# without its macro group, and a missing one.
POWER_REPORT_DIR = $(HANDOFF_DIR)/power
POWER_REPORT_ARGUMENTS = --signoff-report $(CHECK_REPORT) --config $(SIGNOFF_CONFIG) --cell $(SRAM_CELL) \
	$(addprefix --workload ,$(POWER_WORKLOADS)) --full full_load

.PHONY: power-reports power-reports-bad

power-reports:
	python3 scripts/power_report.py --power-dir $(POWER_DIR) $(POWER_REPORT_ARGUMENTS) --out $(POWER_REPORT_DIR)

power-reports-bad:
	@mkdir -p $(BAD)/power
	rm -rf $(BAD)/power_reports
	cp tests/cases/power_without_macro.json $(BAD)/power/full_load.json
	! python3 scripts/power_report.py --power-dir $(BAD)/power $(POWER_REPORT_ARGUMENTS) --out $(BAD)/power_reports \
		> $(BAD)/power_without_macro.log 2>&1
	grep -q "^error: $(BAD)/power/full_load.json has no groups_w.macro.internal$$" $(BAD)/power_without_macro.log
	rm $(BAD)/power/full_load.json
	! python3 scripts/power_report.py --power-dir $(BAD)/power $(POWER_REPORT_ARGUMENTS) --out $(BAD)/power_reports \
		> $(BAD)/power_missing.log 2>&1
	grep -q "^error: $(BAD)/power/full_load.json is missing; make check-power writes it$$" $(BAD)/power_missing.log
	test ! -e $(BAD)/power_reports
	@echo "the report writer refused both bad inputs"

# IR DROP
# Both rails solved on the routed grid, fed at the taps of the sign-off
# configuration alone. The check draws each SRAM's power from its access
# counts at its own supply pins, because the Liberty's SRAM power is low at
# full load. The reports give both cases at full load and at 1.25 times.
IR_DATABASE ?= $(RELEASE_DIR)/final.odb
IR_WORK ?= build/ir
IR_POWER ?= $(CHECKS_DIR)/power/full_load.instances.tsv
IR_SRAM_ACCESS ?= $(CHECKS_DIR)/power/sram_access.json
IR_ARGUMENTS = --layout-command '$(CHECK_LAYOUT)' --database $(IR_DATABASE) --power $(IR_POWER) --voltage 1.08 \
	--scale 1.25 --max-pct 2

.PHONY: check-ir-sram check-ir-sram-bad ir-reports

check-ir-sram:
	$(call check,ir_sram,scripts/check_ir_sram.py $(IR_ARGUMENTS) --config $(SIGNOFF_CONFIG) \
		--sram-access $(IR_SRAM_ACCESS) --out $(CHECKS_DIR)/ir_sram)

# The check must fail on an SRAM that draws half a watt and on a configuration
# without taps.
check-ir-sram-bad:
	@mkdir -p $(BAD)
	! python3 scripts/check_ir_sram.py $(IR_ARGUMENTS) --config $(SIGNOFF_CONFIG) \
		--sram-access tests/cases/sram_access_hot.json --out $(BAD)/ir_sram_hot > $(BAD)/sram_access_hot.log 2>&1
	grep -q "CHECK ir_sram FAIL estimate: VDD [0-9.]*%, VSS [0-9.]*% at 1.25 times" $(BAD)/sram_access_hot.log
	! python3 scripts/check_ir_sram.py $(IR_ARGUMENTS) --config tests/cases/config_without_taps.toml \
		--sram-access $(IR_SRAM_ACCESS) --out $(BAD)/ir_sram_taps > $(BAD)/config_without_taps.log 2>&1
	grep -q "CHECK ir_sram FAIL error: .*config_without_taps.toml gives no power sources for VDD" \
		$(BAD)/config_without_taps.log

ir-reports:
	python3 scripts/ir_reports.py $(IR_ARGUMENTS) --config $(SIGNOFF_CONFIG) --sram-access $(IR_SRAM_ACCESS) \
		--signoff-report $(CHECK_REPORT) --work $(IR_WORK) --out $(HANDOFF_DIR)/ir

# EQUIVALENCE
# The final netlist against the RTL in functional mode, scan held off. The bad
# case turns the netlist's first NAND into a NOR and must end in a proven
# difference (exit 1), so that a refused job or a time-out never passes for it.
EQUIV_DIR := build/eq

.PHONY: equiv equiv-bad

equiv: $(RELEASE_DIR)/final.def
	$(EQUIVALENCE) $(EQUIV_DIR)/final $(RELEASE_DIR)/final.v $(RTL_FILES)

equiv-bad: $(RELEASE_DIR)/final.def
	@mkdir -p $(EQUIV_DIR)
	sed -f tests/cases/nand_to_nor.sed $(RELEASE_DIR)/final.v > $(EQUIV_DIR)/nand_to_nor.v
	! cmp -s $(RELEASE_DIR)/final.v $(EQUIV_DIR)/nand_to_nor.v
	status=0; $(EQUIVALENCE) $(EQUIV_DIR)/nand_to_nor $(EQUIV_DIR)/nand_to_nor.v $(RTL_FILES) || status=$$?; \
		test $$status -eq 1

# HAND-OFF
# The views of the routed block for the chip, each checked for presence and
# read back at the end.
HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_ENV = FLOW_OUT=$(RELEASE_DIR) HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS)
HANDOFF_SESSION := $(addprefix $(HANDOFF_DIR)/ddma_sep_,typ_1p20V_25C.spef func.sdc shift.sdc bist.sdc clocks.txt) \
	$(HANDOFF_DIR)/work/ports.txt
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/ddma_sep,.gds .lef .v _pg.v) $(HANDOFF_SESSION) \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ddma_sep_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ddma_sep_%.spef)

.PHONY: handoff

# The power and IR reports read the outputs of the project's checks, so make
# checks (or make signoff) must have run on the same layout first.
handoff: $(HANDOFF_VIEWS)
	@for view in $^; do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
	@HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_ENV) $(LAYOUT) flow/handoff_check.tcl > $(HANDOFF_DIR)/check.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/check.log; exit 1; }
	@grep '^ddma_sep' $(HANDOFF_DIR)/check.log
	$(MAKE) power-reports ir-reports
	@ls -l $(filter-out %/ports.txt,$^) $(POWER_REPORT_DIR)/* $(HANDOFF_DIR)/ir/*

$(HANDOFF_DIR)/ddma_sep.gds: $(RELEASE_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ddma_sep.v: $(RELEASE_DIR)/final.def
	@mkdir -p $(@D)
	cp $(RELEASE_DIR)/final.v $@

$(HANDOFF_DIR)/ddma_sep_pg.v: $(RELEASE_DIR)/final.def
	@mkdir -p $(@D)
	cp $(RELEASE_DIR)/final_pg.v $@

$(HANDOFF_DIR)/ddma_sep.lef: $(RELEASE_DIR)/final.def flow/handoff.tcl flow/settings.tcl $(CONSTRAINTS)
	@mkdir -p $(HANDOFF_DIR)/work
	$(call stage,$^,$(HANDOFF_ENV) $(LAYOUT) flow/handoff.tcl,$(HANDOFF_DIR)/handoff.log)

$(HANDOFF_SESSION): $(HANDOFF_DIR)/ddma_sep.lef ;

# The abstract and the timing views are committed under views/, and sign-off
# holds them to the ones built here.
signoff: $(HANDOFF_DIR)/ddma_sep.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ddma_sep_%.lib)

# Since release 2.3 the supply pins run out to the edges, so only the outline
# and signal pins must equal release 2.1's, which the chip holds; antenna
# figures may differ. The comparison must fail on a clock pin moved by 1 um.
ABSTRACT_REFERENCE := views/release_2_1/ddma_sep.lef
ABSTRACT_COMPARE = python3 scripts/compare_abstract.py --tech $(KIT_TECH_LEF) --signals-only

.PHONY: abstract-compare abstract-compare-bad

# Every supply pin must also be reachable from its edge on its own layer,
# with the kit's spacing. Release 2.1's abstract, whose taps lie under the
# obstruction, and a VDD pin widened across a VSS channel must fail.
KIT_TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef

abstract-compare: $(HANDOFF_DIR)/ddma_sep.lef
	$(ABSTRACT_COMPARE) --reference $(ABSTRACT_REFERENCE) --abstract $<

abstract-compare-bad: $(HANDOFF_DIR)/ddma_sep.lef
	@mkdir -p $(CHECKS_DIR)/bad
	sed -f tests/cases/moved_clk_pin.sed $< > $(CHECKS_DIR)/bad/moved_clk_pin.lef
	! cmp -s $< $(CHECKS_DIR)/bad/moved_clk_pin.lef
	! $(ABSTRACT_COMPARE) --reference $(ABSTRACT_REFERENCE) \
		--abstract $(CHECKS_DIR)/bad/moved_clk_pin.lef > $(CHECKS_DIR)/bad/moved_clk_pin.log 2>&1
	grep -q "^pin clk: shapes" $(CHECKS_DIR)/bad/moved_clk_pin.log
	! python3 scripts/compare_abstract.py --tech $(KIT_TECH_LEF) --abstract views/release_2_1/ddma_sep.lef \
		> $(CHECKS_DIR)/bad/taps_under_obstruction.log 2>&1
	grep -q "^supply pin VSS at .* cannot be reached from the north edge: .* meets the obstruction" \
		$(CHECKS_DIR)/bad/taps_under_obstruction.log
	sed -f tests/cases/vdd_pin_over_vss_channel.sed $< > $(CHECKS_DIR)/bad/vdd_pin_over_vss_channel.lef
	! cmp -s $< $(CHECKS_DIR)/bad/vdd_pin_over_vss_channel.lef
	! python3 scripts/compare_abstract.py --tech $(KIT_TECH_LEF) --abstract $(CHECKS_DIR)/bad/vdd_pin_over_vss_channel.lef \
		> $(CHECKS_DIR)/bad/vdd_pin_over_vss_channel.log 2>&1
	grep -q "^supply pin VSS at .* cannot be reached from the north edge: .* meets pin VDD" \
		$(CHECKS_DIR)/bad/vdd_pin_over_vss_channel.log

# The slow and fast parasitics are the nominal extraction with every
# capacitance scaled by the spread of the kit's max and min rule sets about
# its nominal one, as sign-off extracts its corners. The values themselves are
# scaled, under a unit of 1 PF, so that no reader depends on the unit's
# multiplier, and each file is read back against the typical one.
$(HANDOFF_DIR)/ddma_sep_slow_1p08V_125C.spef: CAPACITANCE_FACTOR := 1.12
$(HANDOFF_DIR)/ddma_sep_fast_1p32V_m40C.spef: CAPACITANCE_FACTOR := 0.88
$(HANDOFF_DIR)/ddma_sep_slow_1p08V_125C.spef $(HANDOFF_DIR)/ddma_sep_fast_1p32V_m40C.spef: \
		$(HANDOFF_DIR)/ddma_sep_typ_1p20V_25C.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py --typical $< --factor $(CAPACITANCE_FACTOR) --out $@

# The scaling must refuse parasitics whose unit is not 1 PF.
.PHONY: spef-bad
spef-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	! python3 scripts/scale_spef.py --typical tests/cases/scaled_unit.spef --factor 1.12 \
		--out $(CHECKS_DIR)/bad/scaled_unit.spef > $(CHECKS_DIR)/bad/scaled_unit.log
	grep -q "the capacitance unit is '\*C_UNIT 1.12 PF', not 1 PF" $(CHECKS_DIR)/bad/scaled_unit.log

# The sign-off configuration's own TopMetal2 rule must mark the one pair of
# wide bars that is too near, at its gap, and neither the pair 5 um apart, nor
# the narrow lines, nor the run of 40 um.
.PHONY: drc-own-bad
drc-own-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	python3 tests/cases/topmetal2_bars.py $(CHECKS_DIR)/bad/topmetal2_bars.gds
	klayout -b -r signoff/rules/topmetal2.drc -rd input=$(CHECKS_DIR)/bad/topmetal2_bars.gds \
		-rd top_cell=topmetal2_bars -rd report=$(abspath $(CHECKS_DIR)/bad/topmetal2_bars.lyrdb) > $(CHECKS_DIR)/bad/topmetal2_bars.log 2>&1
	test "$$(grep -c '<item>' $(CHECKS_DIR)/bad/topmetal2_bars.lyrdb)" -eq 1
	grep -q '<value>polygon: (0,10;0,13;200,13;200,10)</value>' $(CHECKS_DIR)/bad/topmetal2_bars.lyrdb

# Only the timing views read this copy of the constraints.
$(HANDOFF_DIR)/work/model/ddma_sep_func.sdc: constraints/ddma_sep.sdc constraints/ddma_sep_func.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/ddma_sep.sdc > $(@D)/ddma_sep.sdc
	cp constraints/ddma_sep_func.sdc $@

$(HANDOFF_DIR)/ddma_sep_%.lib: $(HANDOFF_DIR)/ddma_sep_%.spef $(HANDOFF_DIR)/work/model/ddma_sep_func.sdc $(CONSTRAINTS) \
		flow/handoff_timing.tcl flow/settings.tcl
	$(call stage,$^,HANDOFF_CORNER=$* $(HANDOFF_ENV) $(LAYOUT) flow/handoff_timing.tcl,$(HANDOFF_DIR)/timing_$*.log)

# EARLIER RELEASES
# Releases 1.0 to 2.3 are rebuilt from their release commits, each in a
# checkout of its own under build/releases with that commit's own targets:
# releases 1.0, 2.0, 2.1 and 2.3 from synthesis, release 1.1 as ECO 1 on
# release 1.0's routed database, and release 2.2 as ECO 2 on release 2.1's,
# with the ECO 2 patch and stage that stay in eco/ and flow/ outside this
# build. Each ends with its sign-off at the release bars, its checks and its
# hand-off views. The checkout needs the repository's history.
RELEASES_DIR := build/releases
RELEASE_1_0_COMMIT := b27b50d
RELEASE_1_1_COMMIT := 86ac4ac
RELEASE_2_0_COMMIT := 194e93e
RELEASE_2_1_COMMIT := 6e31028
RELEASE_2_2_COMMIT := bd2ef1c
RELEASE_2_3_COMMIT := a3524e2

.PHONY: release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-2.3

$(RELEASES_DIR)/%/Makefile:
	@mkdir -p $(@D)
	git archive $(RELEASE_$(subst .,_,$*)_COMMIT) | tar -x -C $(@D)

release-1.0: $(RELEASES_DIR)/1.0/Makefile
	$(MAKE) -C $(RELEASES_DIR)/1.0 THREADS=$(THREADS) signoff handoff

release-1.1: $(RELEASES_DIR)/1.1/Makefile
	$(MAKE) -C $(RELEASES_DIR)/1.1 THREADS=$(THREADS) eco1 eco1-signoff eco1-handoff

release-2.0: $(RELEASES_DIR)/2.0/Makefile
	$(MAKE) -C $(RELEASES_DIR)/2.0 THREADS=$(THREADS) signoff handoff

release-2.1: $(RELEASES_DIR)/2.1/Makefile
	$(MAKE) -C $(RELEASES_DIR)/2.1 THREADS=$(THREADS) signoff handoff

release-2.2: $(RELEASES_DIR)/2.2/Makefile
	$(MAKE) -C $(RELEASES_DIR)/2.2 THREADS=$(THREADS) signoff handoff

release-2.3: $(RELEASES_DIR)/2.3/Makefile
	$(MAKE) -C $(RELEASES_DIR)/2.3 THREADS=$(THREADS) signoff handoff
