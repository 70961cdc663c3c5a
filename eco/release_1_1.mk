# RELEASE 1.1
# Sign-off, project checks and hand-off of the ECO'd layout run the targets of
# release 1.0 on the ECO's own folders, so nothing of release 1.1 reads a
# result of release 1.0. The ECO's final files are taken as they stand.
ECO1_SIGNOFF_OUT := build/signoff/ddma_sep_eco1
ECO1_HANDOFF_DIR := $(ECO1_DIR)/handoff
ECO1_RELEASE = $(MAKE) --no-print-directory ECO1_NESTED=1 \
	-o $(ECO1_FLOW_DIR)/final.def -o $(ECO1_FLOW_DIR)/final.gds \
	FLOW_DIR=$(ECO1_FLOW_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) CHECKS_DIR=$(ECO1_DIR)/checks \
	SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) SIGNOFF_CONFIG=$(ECO1_CONFIG) DESIGN_JSON=$(ECO1_DESIGN) \
	CHECK_ID_VERSION=2 IR_WORK=$(ECO1_DIR)/ir

.PHONY: eco1-signoff eco1-checks eco1-handoff eco1-drc-extra eco1-picture

# Release 1.1's views are built from the ECO's database before the run, so
# that sign-off can hold the committed ones to them.
eco1-signoff: $(ECO1_SYNTH_DIR)/ddma_sep.v $(ECO1_FLOW_DIR)/final.gds
	$(ECO1_RELEASE) signoff

eco1-checks: $(ECO1_FLOW_DIR)/final.gds
	$(ECO1_RELEASE) checks

eco1-handoff: $(ECO1_FLOW_DIR)/final.gds
	$(ECO1_RELEASE) handoff

eco1-drc-extra: $(ECO1_FLOW_DIR)/final.gds
	signoff run $(ECO1_CONFIG) -j $(THREADS) --only drc --out build/signoff_eco1_drc_extra

# The README shows the layout of the current release.
eco1-picture:
	FLOW_OUT=$(ECO1_FLOW_DIR) $(ECO1_RELEASE) picture
	cp $(ECO1_FLOW_DIR)/layout.png doc/layout.png
