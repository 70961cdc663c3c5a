include = ["signoff/ddma_sep.limits.toml", "signoff/ddma_sep_common.toml"]
design = "design_eco1.json"

[files]
synth = "build/eco1/synth/ddma_sep.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# DECKS
# The kit's extra rules take about 5.3 core-hours at this size, in six parts
# of one core each with 8 threads, the longest 110 minutes (run 9). A release leaves them out above 10,000 cells, so they are run on the
# ECO'd layout by a DRC run of their own (make eco1-drc-extra).

# FROZEN LAYOUT
# Release 1.1 is a functional ECO on release 1.0's routed layout. Ports, pin
# shapes and order, the outline and every cell that release 1.0 placed stay
# where they are, except the cells that the patch removes: the old D logic of
# the two ID version bits and of the seven gate header bits that release 1.0
# sent as zero.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_089066_", "_089090_", "_089091_", "_089092_", "_089093_", "_089094_", "_089117_", "_089119_",
          "_089120_", "_089121_", "_089122_", "_111098_", "_111099_", "_111100_", "_111101_", "_111102_",
          "_148300_", "_148305_", "_148382_", "_148383_", "_148384_", "_148385_", "_148386_", "_148387_",
          "_148388_", "_148389_", "_148390_", "_148391_", "_148392_", "_148393_", "_148394_", "_148395_"]
reason = "old D logic of u_ahb_regs.hrdata[8] and hrdata[9] (ID version) and of u_out_builder.dout_data[22] to dout_data[28] (gate header count), which the patch replaces"

# HAND-OFF VIEWS
# Release 1.1's abstract and timing views are committed beside release 1.0's,
# and make eco1-signoff builds them again from the ECO'd layout before the run.
[[rebuilt]]
committed = "views/release_1_1/ddma_sep.lef"
built = "build/eco1/handoff/ddma_sep.lef"

[[rebuilt]]
committed = "views/release_1_1/ddma_sep_*.lib"
built = "build/eco1/handoff/ddma_sep_*.lib"

# ECO GOALS
# From the trial run of flow/eco1.tcl (run record ECO 1 and release 1.1): 162
# cells of the patch, 4 clock leaf buffers, 14 fanout buffers and 11 SRAM
# hold cells added, 32 cells removed, and the nets of 191 new cells, 32
# removed ones and 218 rewired or rerouted ones. Not to be raised.
[[goal]]
figure = "cells_added"
max = 191

[[goal]]
figure = "cells_removed"
max = 32

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 440
