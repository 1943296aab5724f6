# ----------------------------------------------------------------------
# flow.mk: implementation targets of the hds block
# ----------------------------------------------------------------------

FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
# The thread count is pinned, since a build is only known to repeat at
# the same count, and runs/signoff.csv holds the figures of a build from
# a clean checkout at this count.
FLOW_THREADS ?= 14
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/hds/$(FLOW_VARIANT)
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/hds/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so ours goes on the command
# line. DFFHQx4 has no scan twin, SDFL is the falling-edge scan flop,
# and the RVT cells are read only for the port driver.
#
# Three cells are left out for their pin access. Of the 1,432 M1 and M2
# end-of-line and spacing markers that R17's router left after three
# iterations, 791 sit on them: AO221x1 567 on 1,275 instances, OAI22x1
# 158 M1 spacing markers on 4,192 (R14: no iteration clears them) and
# OA33x2 66 on 455. OA211x2 (363 on 4,765) stays: without it too, an
# extractor grew from 180.0 to 215.2 um2 and its placement region was
# 45% full. Synthesis without the three gave 62,657 cells against
# 61,881, and 187.0 um2 an extractor.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R \
                AO221x1_ASAP7* OAI22x1_ASAP7* OA33x2_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) \
    FLOW_VARIANT=$(FLOW_VARIANT) \
    NUM_CORES=$(FLOW_THREADS) \
    DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: flow-tools flow-synth flow-floorplan flow-place flow-detail-place flow-cts flow-grt flow-route flow-final
.PHONY: flow-eco-resume flow-eco-swap
.PHONY: flow-ci check-floorplan flow-clean

flow-tools:
	@test -n "$(FLOW_HOME)" && test -d "$(FLOW_HOME)/platforms/asap7" || \
	    { echo "FLOW_HOME must point to OpenROAD-flow-scripts with the asap7 platform" >&2; exit 1; }

# ======================================================================
# Stages
# ======================================================================

flow-synth: flow-tools
	$(ORFS) synth

flow-floorplan: flow-tools
	$(ORFS) floorplan

flow-place: flow-tools
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

flow-detail-place: flow-tools
	$(ORFS) place

flow-cts: flow-tools
	$(ORFS) cts

# Global route and its repair alone, to judge a build before the
# detailed router
flow-grt: flow-tools
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

flow-route: flow-tools
	$(ORFS) route

# The block to GDS with every repair step: the fill stage's first round
# of the routed-block repair (flow/eco.tcl), a second round, a third
# round with the port-skew trial (flow/eco_resume.tcl), the leaf-buffer
# swap (flow/eco_swap.tcl), and the final stage on the block they leave.
# Each later step writes 6_1_fill.odb over the block that it starts
# from, and a stamp in the results when it has ended; a step runs again
# when the step before it is newer than its stamp, and then first drops
# the kept starts of itself and of the steps after it that are older
# than the step before, which came from an older block. A step stopped
# part-way and run again keeps its own kept start, which carries the
# time it was made (eco_start_from_kept), and starts from it.
flow-final: flow-tools
	$(ORFS) $(FLOW_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/6_1_fill_swap.done
	$(ORFS) finish

$(FLOW_RESULTS)/6_1_fill_round2.done: $(FLOW_LOGS)/6_1_fill.log
	$(call flow_drop_kept,$<,before2 before3 beforeswap)
	$(MAKE) --no-print-directory flow-eco-resume ECO_ROUND=2
	touch $@

$(FLOW_RESULTS)/6_1_fill_round3.done: $(FLOW_RESULTS)/6_1_fill_round2.done
	$(call flow_drop_kept,$<,before3 beforeswap)
	$(MAKE) --no-print-directory flow-eco-resume ECO_ROUND=3 HDS_ECO_PORT_SKEW_TRIAL=on
	touch $@

$(FLOW_RESULTS)/6_1_fill_swap.done: $(FLOW_RESULTS)/6_1_fill_round3.done
	$(call flow_drop_kept,$<,beforeswap)
	$(MAKE) --no-print-directory flow-eco-swap
	touch $@

# $(1): the step before; $(2): the kept starts older than it, which go
flow_drop_kept = for kept in $(2); do \
	    file=$(FLOW_RESULTS)/6_1_fill_$$kept.odb; \
	    if [ -e $$file ] && [ $$file -ot $(1) ]; then rm -f $$file; fi; \
	done

# One later round of the routed-block repair (ECO_ROUND = 2 or 3) on the
# block in 6_1_fill.odb, in a session of its own (flow/eco_resume.tcl);
# flow-final runs both with the swap after them
flow-eco-resume: flow-tools
	@case "$(ECO_ROUND)" in 2|3) ;; *) echo "ECO_ROUND must be 2 or 3" >&2; exit 1;; esac
	HDS_ECO_RESUME_ROUND=$(ECO_ROUND) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_resume.tcl \
	    RUN_LOG_NAME_STEM=6_1_fill_round$(ECO_ROUND)

# The leaf clock buffers of late trunk port registers swapped for their
# SLVT twins on the block in 6_1_fill.odb (flow/eco_swap.tcl); flow-final
# runs it after the third round
flow-eco-swap: flow-tools
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_1_fill_swap

# ======================================================================
# Checks
# ======================================================================

# Flow through global placement in a variant of its own, with the
# checks that CI runs on it
flow-ci: flow-tools
	FLOW_WORK=$(FLOW_WORK) scripts/check_placed_flow

check-floorplan: flow-place
	HDS_PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb HDS_SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb \
	    HDS_FLOW_CONFIG=$(CURDIR)/flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_WORK)
