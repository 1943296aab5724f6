# ----------------------------------------------------------------------
# Makefile: build, test and sign-off targets of the hds block
# ----------------------------------------------------------------------

SIGNOFF        ?= signoff
SIGNOFF_CONFIG  = signoff/hds.toml
SIGNOFF_OUT     = build/signoff

# --record renews runs/signoff.csv from a whole sign-off run
SIGNOFF_RUN_ARGS ?=
export FLOW_HOME ?= /opt/orfs/flow

include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk

.PHONY: all ci bench coverage mutants early signoff clean layout-picture

all: ci

# ======================================================================
# Function
# ======================================================================

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

# ======================================================================
# Constraints and taps on the placed block
# ======================================================================

early: flow-detail-place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

# ======================================================================
# Sign-off: the whole block from a clean build to GDS, then every check
# ======================================================================

# The own checks run after the sign-off command even when it fails, and
# the target fails if either does.
signoff: flow-final
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_OUT)/hds || status=1; \
	$(MAKE) --no-print-directory check-own DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-clocks DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	exit $$status

# ======================================================================
# Continuous integration
# ======================================================================

# flow-ci places its own variant and runs the early sign-off and the
# floorplan check on it
ci: bench coverage mutants check-fourstate check-bist-status check-bumps flow-ci

clean: flow-clean
	rm -rf $(SIGNOFF_OUT)

# ======================================================================
# Layout picture of the README
# ======================================================================

PICTURE_DB      ?= $(FLOW_RESULTS)/6_final.odb
PICTURE_ROUTING ?= 1
PICTURE_PNG     ?= doc/images/hds_routed.png

layout-picture:
	HDS_DB=$(PICTURE_DB) HDS_PNG=build/layout.png HDS_ROUTING=$(PICTURE_ROUTING) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_picture.tcl
	/usr/bin/python3 scripts/shrink_picture.py build/layout.png $(PICTURE_PNG)
