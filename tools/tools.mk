# SYNTHESIS
SYNTHESIS := gatesyn tools/synth.tcl

# LAYOUT
LAYOUT := laypnr -exit

# SIMULATION
SIMULATE := poppy sim

# Unit tests and bench runs of the RTL, with the tops named in $(1). The kit's
# clock gate model runs without its specify block. The compile step elaborates
# and runs nothing.
SIMULATE_TOPS = $(SIMULATE) -nospecify --threads 4 $(addprefix --top ,$(1))
COMPILE_TOPS = $(SIMULATE_TOPS) --lint-only

# EQUIVALENCE
# Takes its folder, the netlist and the RTL files.
EQUIVALENCE := bash tools/equivalence.sh
