include tools/tools.mk

DESIGN_JSON ?= design.json
THREADS ?= 8
SIGNOFF_CONFIG := signoff/ddma_sep.toml
SDC := constraints/ddma_sep_func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(CONSTRAINTS)

.PHONY: all test synth floorplan place cts grt route eco finish gds picture clock-report check-flow slack signoff \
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

GDS_INPUTS = -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$(FLOW_DIR)/final.gds \
	-rd tech_file=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	-rd lef_files="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(SRAM).lef" \
	-rd cell_gds="$(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/$(SRAM).gds"

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/stream_gds.py
	$(call stage,$^,klayout -zz -r flow/stream_gds.py $(GDS_INPUTS),$(FLOW_DIR)/gds.log)

finish: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds

# Picture of the routed block, without the supply grid.
picture: $(FLOW_DIR)/final.def
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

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

# Skew and insertion delay of every clock, by group, on the last database.
clock-report: $(FLOW_DIR)/8_eco.odb
	CLOCK_DB=$(FLOW_DIR)/8_eco.odb $(LAYOUT) scripts/clock_skew.tcl > $(FLOW_DIR)/clock_skew.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/clock_skew.log; exit 1; }
	sed -n '/^clock /,$$p' $(FLOW_DIR)/clock_skew.log | tee $(FLOW_DIR)/clock_skew.txt

# The flow's own figures against the open items of the sign-off list.
check-flow: $(FLOW_DIR)/8_eco.odb
	python3 scripts/check_flow.py --summary $(FLOW_DIR)/8_eco.summary --pending signoff/pending

slack: $(FLOW_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only slack,electrical --out build/signoff_slack

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
signoff: $(SYNTH_DIR)/ddma_sep.v $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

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
SIGNOFF_OUT := build/signoff/ddma_sep
CHECK_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
CHECK_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CHECK_DEF ?= $(FLOW_DIR)/final.def
CHECK_REPORT ?= $(SIGNOFF_OUT)/report.json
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

.PHONY: checks checks-place checks-bad check-power check-clock-gating check-sram-enables check-ir
.PHONY: check-utilization check-reset-known check-scan check-bist
# The simulation checks share their testbench runs under build/checks/runs.
.NOTPARALLEL: checks checks-place

checks: check-clock-gating check-utilization check-reset-known check-scan check-bist check-sram-enables \
	check-power check-ir check-ir-sram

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

check-clock-gating:
	$(call check,clock_gating,scripts/check_clock_gating.py --netlist $(CHECK_NETLIST) $(CHECK_LIBERTY) --min-pct 90)

check-sram-enables:
	$(call check,sram_enables,scripts/check_sram_enables.py $(CHECK_BENCH) --netlist $(CHECK_NETLIST) \
		--test idle --test partial_load --test full_load --test bist)

check-ir:
	$(call check,ir_margin,scripts/check_ir_margin.py --report $(CHECK_REPORT) --scale 1.25 --max-pct 2)

check-utilization:
	$(call check,utilization,scripts/check_utilization.py --layout-command '$(CHECK_LAYOUT)' --def $(CHECK_DEF) \
		--target-pct 63 --tolerance-pct 2 --log $(CHECKS_DIR)/utilization.session.log)

check-reset-known:
	$(call check,reset_known,scripts/check_reset_known.py --simulate '$(CHECK_SIMULATE)' $(RTL_ARGUMENTS) \
		--netlist $(CHECK_NETLIST) $(CHECK_MODELS) --model $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v \
		--bench tests/checks/reset_known_tb.sv --lanes 8 --out $(CHECKS_DIR)/reset_known)

check-scan:
	$(call check,scan_shift,scripts/check_scan.py --simulate '$(CHECK_SIMULATE)' --netlist $(CHECK_NETLIST) \
		$(CHECK_LIBERTY) $(CHECK_MODELS) --model $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v \
		--bench tests/checks/scan_shift_tb.sv --chains 16 --out $(CHECKS_DIR)/scan)

check-bist:
	$(call check,bist,scripts/check_bist.py $(CHECK_BENCH) --netlist $(CHECK_NETLIST) --test bist --srams 20)

# Every check must fail on its own bad input, each for the reason given.
BAD := $(CHECKS_DIR)/bad
checks-bad: $(PLACED_NETLIST) check-ir-sram-bad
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
	! python3 scripts/check_reset_known.py --simulate '$(CHECK_SIMULATE)' $(RTL_ARGUMENTS) \
		--netlist $(BAD)/dout_valid_unknown.v $(CHECK_MODELS) --model $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v \
		--bench tests/checks/reset_known_tb.sv --lanes 8 --out $(BAD)/reset_known > $(BAD)/dout_valid_unknown.log 2>&1
	grep -q "^netlist: UNKNOWN dout_valid" $(BAD)/dout_valid_unknown.log
	sed -f tests/cases/scan_enable_low.sed $(PLACED_NETLIST) > $(BAD)/scan_enable_low.v
	! python3 scripts/check_scan.py --simulate '$(CHECK_SIMULATE)' --netlist $(BAD)/scan_enable_low.v \
		$(CHECK_LIBERTY) $(CHECK_MODELS) --model $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_CELL).v \
		--bench tests/checks/scan_shift_tb.sv --chains 16 --out $(BAD)/scan > $(BAD)/scan_enable_low.log 2>&1
	grep -q "CHECK scan_shift FAIL .* wrong bits on chains 15" $(BAD)/scan_enable_low.log
	sed -f tests/cases/sram_read_enable_low.sed $(PLACED_NETLIST) > $(BAD)/sram_read_enable_low.v
	! python3 scripts/check_sram_enables.py $(subst --out $(CHECKS_DIR),--out $(BAD),$(CHECK_BENCH)) \
		--netlist $(BAD)/sram_read_enable_low.v --test full_load > $(BAD)/sram_read_enable_low.log 2>&1
	grep -q "FAIL full_load: SRAM 5 enabled [1-9][0-9]* times without access" $(BAD)/sram_read_enable_low.log
	sed -f tests/cases/bist_write_enable_low.sed $(PLACED_NETLIST) > $(BAD)/bist_write_enable_low.v
	! python3 scripts/check_bist.py $(subst --out $(CHECKS_DIR),--out $(BAD),$(CHECK_BENCH)) \
		--netlist $(BAD)/bist_write_enable_low.v --test bist --srams 20 > $(BAD)/bist_write_enable_low.log 2>&1
	grep -q "CHECK bist FAIL .* 19 of 20 SRAMs" $(BAD)/bist_write_enable_low.log
	! python3 scripts/check_power.py $(subst --out $(CHECKS_DIR),--out $(BAD),$(CHECK_BENCH)) \
		--activity '$(CHECK_ACTIVITY)' --layout-command '$(CHECK_LAYOUT)' --netlist $(PLACED_NETLIST) \
		--spef tests/cases/truncated.spef $(CHECK_LIBERTY) --limit idle=15 > $(BAD)/truncated_spef.log 2>&1
	grep -q "CHECK power FAIL error: .*truncated.spef line" $(BAD)/truncated_spef.log
	@echo "every check failed on its bad input"

# IR DROP
# Both rails solved on the routed grid, fed at the taps of the sign-off
# configuration alone. The check draws each SRAM's power from its access
# counts at its own supply pins, because the Liberty's SRAM power is low at
# full load. The reports give both cases at full load and at 1.25 times.
IR_DATABASE ?= $(FLOW_DIR)/final.odb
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
		--signoff-report $(CHECK_REPORT) --work build/ir --out $(HANDOFF_DIR)/ir

# EQUIVALENCE
# The final netlist against the RTL in functional mode, scan held off. The bad
# case turns the netlist's first NAND into a NOR and must end in a proven
# difference (exit 1), so that a refused job or a time-out never passes for it.
EQUIV_DIR := build/eq

.PHONY: equiv equiv-bad

equiv: $(FLOW_DIR)/final.def
	$(EQUIVALENCE) $(EQUIV_DIR)/final $(FLOW_DIR)/final.v $(RTL_FILES)

equiv-bad: $(FLOW_DIR)/final.def
	@mkdir -p $(EQUIV_DIR)
	sed -f tests/cases/nand_to_nor.sed $(FLOW_DIR)/final.v > $(EQUIV_DIR)/nand_to_nor.v
	! cmp -s $(FLOW_DIR)/final.v $(EQUIV_DIR)/nand_to_nor.v
	status=0; $(EQUIVALENCE) $(EQUIV_DIR)/nand_to_nor $(EQUIV_DIR)/nand_to_nor.v $(RTL_FILES) || status=$$?; \
		test $$status -eq 1

# HAND-OFF
# The views of the routed block for the chip, each checked for presence and
# read back at the end.
HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_ENV = FLOW_OUT=$(FLOW_DIR) HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS)
HANDOFF_SESSION := $(addprefix $(HANDOFF_DIR)/ddma_sep_,typ_1p20V_25C.spef func.sdc shift.sdc bist.sdc clocks.txt) \
	$(HANDOFF_DIR)/work/ports.txt
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/ddma_sep,.gds .lef .v _pg.v) $(HANDOFF_SESSION) \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ddma_sep_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ddma_sep_%.spef)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@for view in $^; do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
	@HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_ENV) $(LAYOUT) flow/handoff_check.tcl > $(HANDOFF_DIR)/check.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/check.log; exit 1; }
	@grep '^ddma_sep' $(HANDOFF_DIR)/check.log
	@ls -l $(filter-out %/ports.txt,$^)

$(HANDOFF_DIR)/ddma_sep.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ddma_sep.v: $(FLOW_DIR)/final.def
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.v $@

$(HANDOFF_DIR)/ddma_sep_pg.v: $(FLOW_DIR)/final.def
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final_pg.v $@

$(HANDOFF_DIR)/ddma_sep.lef: $(FLOW_DIR)/final.def flow/handoff.tcl flow/settings.tcl $(CONSTRAINTS)
	@mkdir -p $(HANDOFF_DIR)/work
	$(call stage,$^,$(HANDOFF_ENV) $(LAYOUT) flow/handoff.tcl,$(HANDOFF_DIR)/handoff.log)

$(HANDOFF_SESSION): $(HANDOFF_DIR)/ddma_sep.lef ;

# The slow and fast parasitics are the nominal extraction with every
# capacitance scaled through the SPEF unit, by the spread of the kit's max and
# min rule sets about its nominal one. Sign-off extracts its corners the same way.
$(HANDOFF_DIR)/ddma_sep_slow_1p08V_125C.spef: CAPACITANCE_UNIT := 1.12
$(HANDOFF_DIR)/ddma_sep_fast_1p32V_m40C.spef: CAPACITANCE_UNIT := 0.88
$(HANDOFF_DIR)/ddma_sep_slow_1p08V_125C.spef $(HANDOFF_DIR)/ddma_sep_fast_1p32V_m40C.spef: \
		$(HANDOFF_DIR)/ddma_sep_typ_1p20V_25C.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(CAPACITANCE_UNIT) PF/' $< > $@
	head -20 $@ | grep -q '^\*C_UNIT $(CAPACITANCE_UNIT) PF$$'

# Only the timing views read this copy of the constraints.
$(HANDOFF_DIR)/work/model/ddma_sep_func.sdc: constraints/ddma_sep.sdc constraints/ddma_sep_func.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/ddma_sep.sdc > $(@D)/ddma_sep.sdc
	cp constraints/ddma_sep_func.sdc $@

$(HANDOFF_DIR)/ddma_sep_%.lib: $(HANDOFF_DIR)/ddma_sep_%.spef $(HANDOFF_DIR)/work/model/ddma_sep_func.sdc $(CONSTRAINTS) \
		flow/handoff_timing.tcl flow/settings.tcl
	$(call stage,$^,HANDOFF_CORNER=$* $(HANDOFF_ENV) $(LAYOUT) flow/handoff_timing.tcl,$(HANDOFF_DIR)/timing_$*.log)
