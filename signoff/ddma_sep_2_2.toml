include = ["signoff/ddma_sep.limits.toml", "signoff/ddma_sep_common.toml"]
design = "design_2_2.json"

# TIME-OUTS
# Three times every tool's time-out, as for release 2.1.
patience = 3

# The equivalence reference is the patched RTL synthesized anew, and the
# layout is ECO 2 on release 2.1's routed layout.
[files]
synth = "build/synth_2_2/ddma_sep.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# HAND-OFF VIEWS
# The abstract and the timing views of the release are committed; make
# signoff builds them again from the ECO layout before this run.
[[rebuilt]]
committed = "views/release_2_2/ddma_sep.lef"
built = "build/handoff_2_2/ddma_sep.lef"

[[rebuilt]]
committed = "views/release_2_2/ddma_sep_*.lib"
built = "build/handoff_2_2/ddma_sep_*.lib"

# FROZEN LAYOUT
# ECO 2 is a metal-only change on release 2.1's spare cells and revision
# ties. Every cell, fill included, keeps its master and its site, and only
# connections and wires change. Pins and the outline stay as released.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 2.2 must be made from release 2.1's base masks, so only metal and via layers may change"

# ECO GOALS
# A metal-only change adds, removes, resizes and moves no cell.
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

# POWER GOAL
# Set before the first ECO run: release 2.1's 157.31 mW plus 1% for four
# flops, a few gates and the buffered net across the block. Not to be raised.
[[goal]]
figure = "power_mw"
max = 158.9

# The trial run of flow/eco2.tcl, before any change to it, rewired 42 nets
# for the gap record, its copies, the header bit, the scan hops and the
# three revision bits, and sign-off counted 43. Not to be raised.
[[goal]]
figure = "nets_rerouted"
max = 43
