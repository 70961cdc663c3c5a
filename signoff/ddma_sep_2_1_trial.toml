include = ["signoff/ddma_sep.limits.toml", "signoff/ddma_sep_common.toml"]
design = "design_2_1_trial.json"

# TIME-OUTS
# Three times every tool's time-out, as for release 2.1.
patience = 3

# The trial is judged by the bench on its patched RTL, the frozen layout,
# timing, routing and antennas, so it needs its routed layout alone.
[files]
def = "build/trial/final.def"

# FROZEN LAYOUT
# The trial is a metal-only change on release 2.1's routed layout. Every cell,
# fill included, keeps its master and its site, and only connections and
# wires change. Pins and the outline stay as released.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change on release 2.1's spare cells and revision ties proves that the provision is usable before release, so no base layer may change"

# ECO GOALS
# A metal-only change adds, removes, resizes and moves no cell. The trial run
# of flow/trial.tcl rewired 21 nets for the three revision bits, the clocked
# and stitched spare flop, the hold delay cell and the gate pair, and the
# router moved one more, so sign-off counted 22. Not to be raised.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 22
