# =============================================================================
# flow.mk : ctb implementation stages
# =============================================================================

FLOW_BUILD        ?= build/flow/ctb
FLOW_THREADS      := 8
FLOW_RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')
export FLOW_BUILD FLOW_RTL_FILES FLOW_RTL_INCLUDES

FLOW_OPENROAD     := openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_YOSYS        := yosys -q

FLOW_LIBRARY      := flow/ctb/setup.tcl flow/lib/stage.tcl flow/lib/facts.tcl flow/ctb/scan.tcl
FLOW_SDC          := constraints/ctb_func.sdc

.PHONY: synth floorplan pdn place check-floorplan check-floorplan-case flow-force
.DELETE_ON_ERROR:

# =============================================================================
# Content stamps
# =============================================================================
# A stamp holds the sha256 of its stage's inputs and is rewritten only when
# they change. Stages depend on stamps, so they rerun on a change of content
# and never on a change of time alone.
define flow_stamp
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Tool run with log
define flow_run
	@echo "$(1) $(2)"
	@$(1) $(2) > $(FLOW_BUILD)/logs/$(3).log 2>&1 || { tail -40 $(FLOW_BUILD)/logs/$(3).log; exit 1; }
endef

# =============================================================================
# Synthesis
# =============================================================================
$(FLOW_BUILD)/synth.stamp: $(FLOW_RTL_FILES) design.json flow/synth/ctb.tcl flow/ctb/setup.tcl flow-force
	$(flow_stamp)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	$(call flow_run,$(FLOW_YOSYS) -c,flow/synth/ctb.tcl,synth)
	@cat $(FLOW_BUILD)/reports/synth_units.rpt

synth: $(FLOW_BUILD)/synth.v

# =============================================================================
# OpenROAD stages
# =============================================================================
# Stage rule by content stamp
define flow_stage
$(FLOW_BUILD)/$(1).stamp: $(FLOW_BUILD)/$(2) flow/ctb/$(1).tcl $(FLOW_LIBRARY) $(FLOW_SDC) flow-force
	$$(flow_stamp)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).stamp
	$$(call flow_run,$(FLOW_OPENROAD),flow/ctb/$(1).tcl,$(1))

$(1): $(FLOW_BUILD)/$(1).odb
endef

$(eval $(call flow_stage,floorplan,synth.v))
$(eval $(call flow_stage,pdn,floorplan.odb))
$(eval $(call flow_stage,place,pdn.odb))

# =============================================================================
# Floorplan check
# =============================================================================
check-floorplan: $(FLOW_BUILD)/place.odb
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/place.facts.json

# The check must fail on facts with a pin on the wrong side. Its own count
# line is left out, so that the expected failure reads as no test result.
check-floorplan-case:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_pin_side.json --before-scan \
	        > $(FLOW_BUILD)/floorplan_pin_side.out; then \
	    cat $(FLOW_BUILD)/floorplan_pin_side.out; echo "the check passed a pin on the wrong side"; exit 1; \
	fi
	@grep "^FAIL pins .*pcs_tx_hold is on the west side" $(FLOW_BUILD)/floorplan_pin_side.out
	@echo "the floorplan check rejects a pin on the wrong side"

flow-force:
