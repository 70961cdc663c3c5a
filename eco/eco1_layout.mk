# ECO 1 LAYOUT
# Release 1.0's routed database takes the netlist patch between the two
# syntheses, and release 1.1's results go to a folder of their own. Each
# step runs again only when the content of its inputs changes.
ECO1_FLOW_DIR := $(ECO1_DIR)/flow
ECO1_NETLIST_PATCH := $(ECO1_FLOW_DIR)/netlist_patch.txt

# Each new register takes the clock of the register that it sits beside in
# the RTL. The check holds the scan ports off, as the functional mode does.
ECO1_NEIGHBOURS := --neighbour u_candidate.total=u_candidate.count \
	--neighbour u_out_builder.gate_totals=u_out_builder.gate_counts \
	--neighbour u_out_builder.stream_total=u_out_builder.stream_count
ECO1_PATCH_INPUTS = --before $(SYNTH_DIR)/ddma_sep.v --after $(ECO1_SYNTH_DIR)/ddma_sep.v \
	--routed $(FLOW_DIR)/final.v --def $(FLOW_DIR)/final.def \
	--liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --liberty $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
	--hold scan_en --hold scan_mode

.PHONY: eco1 eco1-patch eco1-patch-bad

# NETLIST PATCH
ECO1_PATCH_COMMAND = python3 scripts/eco1_patch.py $(ECO1_PATCH_INPUTS) $(ECO1_NEIGHBOURS) \
	--work $(ECO1_FLOW_DIR)/patch --out $(ECO1_NETLIST_PATCH)

$(ECO1_NETLIST_PATCH): $(SYNTH_DIR)/ddma_sep.v $(ECO1_SYNTH_DIR)/ddma_sep.v $(FLOW_DIR)/final.def \
		scripts/eco1_patch.py scripts/netlists.py
	$(call stage,$^,$(ECO1_PATCH_COMMAND),$(ECO1_FLOW_DIR)/netlist_patch.log)

eco1-patch: $(ECO1_NETLIST_PATCH)

# The check of the patch must fail when the ID read is left at version 0x01.
eco1-patch-bad: $(ECO1_NETLIST_PATCH)
	@mkdir -p $(ECO1_FLOW_DIR)/bad
	sed '/hrdata\[8\]/d' $(ECO1_NETLIST_PATCH) > $(ECO1_FLOW_DIR)/bad/id_unchanged.txt
	! cmp -s $(ECO1_NETLIST_PATCH) $(ECO1_FLOW_DIR)/bad/id_unchanged.txt
	! python3 scripts/eco1_patch.py $(ECO1_PATCH_INPUTS) --work $(ECO1_FLOW_DIR)/bad --check-only \
		--out $(ECO1_FLOW_DIR)/bad/id_unchanged.txt > $(ECO1_FLOW_DIR)/bad/id_unchanged.log 2>&1
	grep -q "^CHECK eco1_patch FAIL .* not equal, such as u_ahb_regs.hrdata\[8\]" $(ECO1_FLOW_DIR)/bad/id_unchanged.log
	@echo "the check of the patch failed on the ID left at 0x01"

# LAYOUT
# The release 1.1 targets run release 1.0's rules on the ECO's folder, where
# these two rules would name the same files; there the ECO's results are
# taken as they stand.
ifndef ECO1_NESTED
ECO1_LAYOUT_COMMAND = FLOW_OUT=$(ECO1_FLOW_DIR) ECO1_DATABASE=$(FLOW_DIR)/final.odb \
	ECO1_NETLIST_PATCH=$(ECO1_NETLIST_PATCH) $(LAYOUT) flow/eco1.tcl
ECO1_GDS_INPUTS = $(subst $(FLOW_DIR)/final,$(ECO1_FLOW_DIR)/final,$(GDS_INPUTS))

$(ECO1_FLOW_DIR)/final.def: $(FLOW_DIR)/final.def $(ECO1_NETLIST_PATCH) $(FLOW_COMMON) flow/eco1.tcl
	$(call stage,$^,$(ECO1_LAYOUT_COMMAND),$(ECO1_FLOW_DIR)/eco1.log)

$(ECO1_FLOW_DIR)/final.gds: $(ECO1_FLOW_DIR)/final.def flow/stream_gds.py
	$(call stage,$^,klayout -zz -r flow/stream_gds.py $(ECO1_GDS_INPUTS),$(ECO1_FLOW_DIR)/gds.log)

endif

eco1: $(ECO1_FLOW_DIR)/final.gds
