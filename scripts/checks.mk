# =============================================================================
# checks.mk : project checks beside sign-off, and their failing cases
# =============================================================================

CHECKS_BUILD   ?= build/checks
CHECKS_FLOW    ?= build/flow/ctb
CHECKS_ODB     ?= $(CHECKS_FLOW)/finish.odb
SCAN_NETLIST   ?= $(CHECKS_FLOW)/handoff/ctb.v
SCAN_CHAINS    ?= $(CHECKS_FLOW)/reports/scan_chains.rpt
TRUNK_SPEF     ?= $(CHECKS_FLOW)/handoff/ctb_{corner}.spef
TRUNK_ROUTED   ?= $(CHECKS_FLOW)/route.odb
TRUNK_THREADS  ?= 4
POWER_SPEF     ?= $(CHECKS_FLOW)/finish.spef
CHECKS_DESIGN  ?= design.json
VIEW_CORNERS   ?= slow typical fast
VIEW_REPORTS   ?= $(CHECKS_FLOW)/reports
ANTENNA_GDS    ?= $(CHECKS_FLOW)/handoff/ctb.gds
ANTENNA_DEF    ?= $(CHECKS_FLOW)/finish.def
ANTENNA_LEFS   ?= $(BACKEND_LEFS)

.PHONY: checks checks-cases four-state four-state-case scan-shift scan-shift-case \
        trunk-report trunk-report-case trunk-routing-case idle-power idle-power-case liberty-check liberty-check-case \
        gds-antenna gds-antenna-case checks-view-cases

checks: four-state scan-shift trunk-report idle-power liberty-check gds-antenna

checks-cases: four-state-case scan-shift-case trunk-report-case trunk-routing-case idle-power-case gds-antenna-case

# Needs the hand-off views, so it runs beside sign-off and not in CI
checks-view-cases: liberty-check-case

# =============================================================================
# Checks
# =============================================================================
four-state:
	python3 scripts/four_state_sim.py --design $(CHECKS_DESIGN) --out $(CHECKS_BUILD)/four_state

scan-shift:
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(CHECKS_BUILD)/scan_shift

trunk-report:
	python3 scripts/trunk_report.py --odb $(CHECKS_ODB) --route-odb $(TRUNK_ROUTED) --spef '$(TRUNK_SPEF)' \
	    --threads $(TRUNK_THREADS) --out $(CHECKS_BUILD)/trunk_report --table $(CHECKS_BUILD)/trunk_report.rst

idle-power:
	python3 scripts/idle_power.py --odb $(CHECKS_ODB) --spef $(POWER_SPEF) --design $(CHECKS_DESIGN) \
	    --out $(CHECKS_BUILD)/idle_power

liberty-check: $(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/liberty_$(corner)_model.txt)
	python3 scripts/views/compare_liberty.py --reports $(VIEW_REPORTS) --corners $(VIEW_CORNERS) \
	    --out $(VIEW_REPORTS)/liberty_check.rpt

# The kit's antenna deck, edited at run time so that a diode counts only from
# the metal that joins it. check_antennas in sign-off sees no metal or gate
# inside a macro.
gds-antenna:
	python3 scripts/gds_antenna.py --gds $(ANTENNA_GDS) --def $(ANTENNA_DEF) --lef $(ANTENNA_LEFS) \
	    --out $(CHECKS_BUILD)/gds_antenna

# =============================================================================
# Failing cases
# =============================================================================
# Each check runs on its bad input from tests/cases and must fail there with
# the expected message. A pass, or a failure of another kind, fails the target.
define checks_case
	@mkdir -p $(CHECKS_BUILD)
	@if $(2) > $(CHECKS_BUILD)/$(1).out 2>&1; then \
	    cat $(CHECKS_BUILD)/$(1).out; echo "$(1): the check passed its bad input"; exit 1; \
	fi
	@grep -E "$(strip $(3))" $(CHECKS_BUILD)/$(1).out || { tail -20 $(CHECKS_BUILD)/$(1).out; \
	    echo "$(1): the check failed for another reason"; exit 1; }
	@echo "$(1): the check rejects its bad input"
endef

four-state-case:
	$(call checks_case,four_state_case,\
	    python3 scripts/four_state_sim.py --case tests/cases/four_state_lost_reset.sv \
	        --out $(CHECKS_BUILD)/four_state_case,\
	    ^FOUR_STATE unknown .* exp_tready x$$)

scan-shift-case:
	$(call checks_case,scan_shift_case,\
	    python3 scripts/scan_shift_sim.py --netlist tests/cases/scan_shift_skipped_flop.v \
	        --chains tests/cases/scan_shift_skipped_flop.rpt --top scan_shift_skipped_flop \
	        --out $(CHECKS_BUILD)/scan_shift_case,\
	    ^chain 1: report gives 3 flops. pattern arrives after 2)

trunk-report-case:
	$(call checks_case,trunk_report_case,\
	    python3 scripts/trunk_report.py --measured tests/cases/trunk_report_skew.tsv --parts trees \
	        --table $(CHECKS_BUILD)/trunk_report_case.rst,\
	    ^func slow: clk_mac skew 0.630 ns. limit 0.6$$)

trunk-routing-case:
	$(call checks_case,trunk_routing_case,\
	    python3 scripts/trunk_report.py --measured tests/cases/trunk_routing_rerouted.tsv --parts routing \
	        --table $(CHECKS_BUILD)/trunk_routing_case.rst,\
	    ^routing: clknet_trunk_clk_mac_2 differs from the routed database: rule clock_trunk to none. Metal4 26.41 to 38.07 um. Metal5 367.14 to 318.52 um$$)

idle-power-case:
	$(call checks_case,idle_power_case,\
	    python3 scripts/idle_power.py --measured tests/cases/idle_power_over_limit.tsv,\
	    ^idle-power: FAIL idle standard-cell power is 31.0% of full load)

gds-antenna-case:
	@mkdir -p $(CHECKS_BUILD)/gds_antenna_case
	klayout -b -r tests/cases/gds_antenna_late_diode.py -rd out=$(CHECKS_BUILD)/gds_antenna_case/case.gds
	$(call checks_case,gds_antenna_case,\
	    python3 scripts/gds_antenna.py --gds $(CHECKS_BUILD)/gds_antenna_case/case.gds --top gds_antenna_late_diode \
	        --out $(CHECKS_BUILD)/gds_antenna_case,\
	    ^gds-antenna: Ant.b_Metal3 ratio 308.9 .limit 200.)

# The slow early view with pcs_tx_hold's hold arc 0.1 ns optimistic, read back
# as the release views are
LIBERTY_CASE := $(CHECKS_BUILD)/liberty_case

liberty-check-case: $(VIEW_REPORTS)/liberty_slow_database.txt $(CHECKS_FLOW)/handoff/ctb_slow_early.lib \
                    $(CHECKS_FLOW)/handoff/ctb_slow_late.lib
	@mkdir -p $(LIBERTY_CASE)
	cp $< $(LIBERTY_CASE)/
	python3 scripts/views/optimistic_arc.py $(CHECKS_FLOW)/handoff/ctb_slow_early.lib $(LIBERTY_CASE)/ctb_slow_early.lib \
	    --pin pcs_tx_hold --by 0.1
	VIEW_CORNER=slow VIEW_EARLY=$(LIBERTY_CASE)/ctb_slow_early.lib VIEW_LATE=$(CHECKS_FLOW)/handoff/ctb_slow_late.lib \
	    VIEW_NETLIST=$(CHECKS_FLOW)/handoff/ctb.v VIEW_REPORT=$(LIBERTY_CASE)/liberty_slow_model.txt \
	    VIEW_WRAPPER=$(LIBERTY_CASE)/ctb_readback.v sta -no_init -no_splash -exit scripts/views/liberty_readback.tcl \
	    > $(LIBERTY_CASE)/readback.log 2>&1
	$(call checks_case,liberty_check_case,\
	    python3 scripts/views/compare_liberty.py --reports $(LIBERTY_CASE) --corners slow \
	        --out $(LIBERTY_CASE)/liberty_check.rpt,\
	    ^liberty-check: slow pcs_tx_hold hold clk_mac rise: optimistic by 0.09)
