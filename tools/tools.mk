# SYNTHESIS
SYNTHESIS := gatesyn tools/synth.tcl

# LAYOUT
LAYOUT := laypnr -exit

# SIMULATION
SIMULATE := poppy sim

# EQUIVALENCE
EQUIVALENCE := eqcheck --config
