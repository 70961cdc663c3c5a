include = ["signoff/ddma_sep.limits.toml", "signoff/ddma_sep_common.toml"]
design = "design.json"

[files]
synth = "build/synth/ddma_sep.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# DECKS
# The kit's extra rules take about 5.3 core-hours at this size, in six parts
# of one core each with 8 threads, the longest 110 minutes (run 9). A release leaves them out above 10,000 cells, so they are run on the
# release layout by a DRC run of their own (make drc-extra).

# HAND-OFF VIEWS
# The abstract and the timing views of the release are committed; make
# signoff builds them again from the routed layout before this run.
[[rebuilt]]
committed = "views/release_1_0/ddma_sep.lef"
built = "build/handoff/ddma_sep.lef"

[[rebuilt]]
committed = "views/release_1_0/ddma_sep_*.lib"
built = "build/handoff/ddma_sep_*.lib"
