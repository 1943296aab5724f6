# ----------------------------------------------------------------------
# checks.mk: the project's own checks beside sign-off
# ----------------------------------------------------------------------

CHECKS_OUT     ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_RESULTS ?= build/flow/results/asap7/hds/base

# DB and NETLIST name the design that a check reads. Without them the
# SLVT share and the scan shift read the final database and the clock
# figures the clock tree database. The scan shift takes its chain file
# from SCAN_CHAINS, else from beside the design, and SCAN_CASE names a
# faulty case from tests/cases on which it must fail.
DB          ?=
NETLIST     ?=
SCAN_CHAINS ?=
SCAN_CASE   ?=

# The power ratios also read the final database, with the parasitics
# that PARASITICS names: extract (OpenRCX on the routed database),
# estimate (from global routing, before detailed routing) or a SPEF file.
# POWER_CASE names a faulty case from tests/cases on which they must fail.
PARASITICS ?= extract
POWER_CASE ?=

# The power report runs the ratio check into POWER_REPORT_OUT and adds
# the power of each group and the activity behind the ratios. POWER_FROM
# names the folder of a finished ratio check to read instead.
POWER_REPORT_OUT ?= build/power_report
POWER_FROM       ?=

# The IR report reads the rail files of the sign-off run in IR_SIGNOFF.
# The drop map goes to IR_PICTURE, and IR_LABEL names the run in it.
IR_SIGNOFF ?= build/signoff/hds
IR_OUT     ?= build/ir_report
IR_PICTURE ?= $(IR_OUT)/hds_ir_drop.png
IR_LABEL   ?=
PYTHON_EXE ?= python3

.PHONY: check-own check-fourstate check-bist-status check-bumps check-slvt check-clocks check-power check-scanshift
.PHONY: power-report ir-report

check-own: check-fourstate check-bist-status check-bumps check-slvt check-scanshift check-power

check-fourstate:
	HDS_CHECKS_OUT=$(abspath $(CHECKS_OUT)) scripts/check_four_state

check-bist-status:
	HDS_CHECKS_OUT=$(abspath $(CHECKS_OUT)) scripts/check_bist_status

check-bumps:
	scripts/check_bumps signoff/hds.toml $(if $(DB),--db $(DB))

check-slvt:
	scripts/check_slvt $(if $(NETLIST),--netlist $(NETLIST),--db $(or $(DB),$(CHECKS_RESULTS)/6_final.odb))

check-clocks:
	HDS_DB=$(or $(DB),$(CHECKS_RESULTS)/4_cts.odb) \
	    openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/check_clocks.tcl

check-scanshift:
	HDS_CHECKS_OUT=$(abspath $(CHECKS_OUT)) scripts/check_scan_shift \
	    $(if $(NETLIST),--netlist $(NETLIST),--db $(or $(DB),$(CHECKS_RESULTS)/6_final.odb)) \
	    $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) $(if $(SCAN_CASE),--case $(SCAN_CASE)) \
	    --threads $(CHECKS_THREADS)

check-power:
	scripts/check_power_ratios --db $(or $(DB),$(CHECKS_RESULTS)/6_final.odb) --parasitics $(PARASITICS) \
	    $(if $(POWER_CASE),--config $(POWER_CASE)) --threads $(CHECKS_THREADS) \
	    --out $(abspath $(CHECKS_OUT))/power_ratios

power-report:
	scripts/power_report --db $(or $(DB),$(CHECKS_RESULTS)/6_final.odb) --parasitics $(PARASITICS) \
	    --threads $(CHECKS_THREADS) --out $(abspath $(POWER_REPORT_OUT)) $(if $(POWER_FROM),--from $(POWER_FROM))

ir-report:
	$(PYTHON_EXE) scripts/ir_report.py --signoff $(IR_SIGNOFF) --out $(IR_OUT) --picture $(IR_PICTURE) \
	    $(if $(IR_LABEL),--label "$(IR_LABEL)")
