include = ["signoff/ddma_sep.limits.toml", "signoff/ddma_sep_common.toml"]
design = "design_2_3.json"

# TIME-OUTS
# Three times every tool's time-out, as sign-off advises for a design of this
# size. It does not reach the model checker's CPU limit on each mutant, which
# stopped the proof of mutant 7 in release 2.1 (run record *Release 2.1*,
# Sign-off).
patience = 3

[files]
synth = "build/synth/ddma_sep.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# DECKS
# The kit's extra rules take about 5.3 core-hours at this size, in six parts
# of one core each. A release leaves them out above 10,000 cells, so they are
# run on the release layout by a DRC run of their own (make drc-extra).
[decks]
own = ["signoff/rules/topmetal2.drc"]

# HAND-OFF VIEWS
# The abstract and the timing views of the release are committed; make
# signoff builds them again from the routed layout before this run.
[[rebuilt]]
committed = "views/release_2_4/ddma_sep.lef"
built = "build/handoff/ddma_sep.lef"

[[rebuilt]]
committed = "views/release_2_4/ddma_sep_*.lib"
built = "build/handoff/ddma_sep_*.lib"

# POWER GOAL
# Release 2.3's goal, set before its first layout. Release 2.4 changes the
# supply bars alone. Not to be raised.
[[goal]]
figure = "power_mw"
max = 160.5
