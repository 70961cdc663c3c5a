# SYNTHESIS
SYNTHESIS := gatesyn tools/synth.tcl

# LAYOUT
LAYOUT := laypnr -exit

# SIMULATION
SIMULATE := poppy sim

# EQUIVALENCE
# Takes its folder, the netlist and the RTL files.
EQUIVALENCE := bash tools/equivalence.sh
