# =============================================================================
# backend.mk : ctb clock tree, routing, finish and hand-off
# =============================================================================

BACKEND_LIBRARY  := $(FLOW_LIBRARY) flow/lib/clock_tree.tcl flow/ctb/extract.tcl
BACKEND_HANDOFF  := $(FLOW_BUILD)/handoff
BACKEND_CORNERS  := slow fast
BACKEND_MODES    := func shift

BACKEND_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
BACKEND_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
BACKEND_SRAMS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BACKEND_MACROS   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
BACKEND_LEFS     := $(BACKEND_PLATFORM)/lef/sg13g2_tech.lef $(BACKEND_CELLS)/lef/sg13g2_stdcell.lef \
                    $(foreach macro,$(BACKEND_MACROS),$(BACKEND_SRAMS)/lef/$(macro).lef)
BACKEND_GDS      := $(BACKEND_CELLS)/gds/sg13g2_stdcell.gds \
                    $(foreach macro,$(BACKEND_MACROS),$(BACKEND_SRAMS)/gds/$(macro).gds)

# The kit's SRAM layouts hold these cells empty
BACKEND_EMPTY    := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: cts route eco finish handoff

# =============================================================================
# OpenROAD stages
# =============================================================================
# Stage rule by content stamp
define backend_stage
$(FLOW_BUILD)/$(1).stamp: $(FLOW_BUILD)/$(2).odb flow/ctb/$(3).tcl $(BACKEND_LIBRARY) $(FLOW_SDC) flow-force
	$$(flow_stamp)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).stamp
	$$(call flow_run,$(FLOW_OPENROAD),flow/ctb/$(3).tcl,$(1))

$(1): $(FLOW_BUILD)/$(1).odb
endef

$(eval $(call backend_stage,cts,place,clock))
$(eval $(call backend_stage,route,cts,route))
$(eval $(call backend_stage,eco,route,eco))
$(eval $(call backend_stage,finish,eco,finish))

# =============================================================================
# GDS
# =============================================================================
# KLayout reads the LEF files relative to the DEF's folder, so the layer
# technology is written there. Pins land on datatype 2 and their labels on
# 25, as the kit's map gives them.
$(BACKEND_HANDOFF)/ctb.gds: $(FLOW_BUILD)/finish.odb
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BACKEND_PLATFORM)/sg13g2.lyt \
	    --output $(FLOW_BUILD)/klayout.lyt --lef-files $(BACKEND_LEFS) \
	    --reference-dir $(FLOW_BUILD) --map-files $(BACKEND_PLATFORM)/sg13g2.map
	$(call flow_run,GDS_ALLOW_EMPTY='$(BACKEND_EMPTY)' klayout,-zz -rd design_name=ctb -rd in_def=$(FLOW_BUILD)/finish.def \
	    -rd in_files="$(BACKEND_GDS)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,gds)

# =============================================================================
# Views of one corner
# =============================================================================
# One session for each mode and corner, and one for each corner's Liberty.
# The typical corner takes the nominal extraction that the finish stage
# writes beside the database.
BACKEND_VIEW_CORNERS := slow typical fast
BACKEND_VIEW_SPEF    := $(foreach corner,$(BACKEND_VIEW_CORNERS),$(BACKEND_HANDOFF)/ctb_$(corner).spef)
BACKEND_VIEW_LIB     := $(foreach corner,$(BACKEND_VIEW_CORNERS),$(BACKEND_HANDOFF)/ctb_$(corner)_early.lib \
                                                               $(BACKEND_HANDOFF)/ctb_$(corner)_late.lib)
BACKEND_READBACK     := scripts/views/liberty_readback.tcl scripts/views/port_timing.tcl constraints/ctb_func.sdc

define backend_view
$(FLOW_BUILD)/reports/clock_tree_$(1)_$(2).rpt: $(FLOW_BUILD)/finish.odb $(BACKEND_HANDOFF)/ctb_$(2).spef constraints/ctb_$(1).sdc
	$$(call flow_run,FLOW_VIEW_MODE=$(1) FLOW_VIEW_CORNER=$(2) $(FLOW_OPENROAD),flow/ctb/finish.tcl,view_$(1)_$(2))
endef

$(foreach mode,$(BACKEND_MODES),$(foreach corner,$(BACKEND_VIEW_CORNERS),$(eval $(call backend_view,$(mode),$(corner)))))

$(BACKEND_HANDOFF)/ctb_slow.spef $(BACKEND_HANDOFF)/ctb_fast.spef: $(FLOW_BUILD)/finish.odb
	@test -s $@ || { echo "$@ is missing, the finish stage writes it"; exit 1; }

$(BACKEND_HANDOFF)/ctb_typical.spef: $(FLOW_BUILD)/finish.odb
	cp $(FLOW_BUILD)/finish.spef $@

# Timing model and the database's port figures, in one session
$(FLOW_BUILD)/reports/liberty_%_database.txt: $(FLOW_BUILD)/finish.odb $(BACKEND_HANDOFF)/ctb_%.spef constraints/ctb_func.sdc \
                                              scripts/views/port_timing.tcl
	$(call flow_run,FLOW_VIEW_MODE=liberty FLOW_VIEW_CORNER=$* $(FLOW_OPENROAD),flow/ctb/finish.tcl,view_liberty_$*)

$(FLOW_BUILD)/ctb_%_model.lib: $(FLOW_BUILD)/reports/liberty_%_database.txt
	@test -s $@ || { echo "$@ is missing, the model's session writes it"; exit 1; }

# The model read back as it stands
$(FLOW_BUILD)/reports/liberty_%_raw.txt: $(FLOW_BUILD)/ctb_%_model.lib $(BACKEND_HANDOFF)/ctb.v $(BACKEND_READBACK)
	$(call flow_run,VIEW_CORNER=$* VIEW_EARLY=$< VIEW_LATE=$< VIEW_NETLIST=$(BACKEND_HANDOFF)/ctb.v VIEW_REPORT=$@ \
	    VIEW_WRAPPER=$(FLOW_BUILD)/ctb_readback_raw_$*.v sta -no_init -no_splash -exit,scripts/views/liberty_readback.tcl,readback_raw_$*)

# Early and late views, each arc moved to the database's figure
$(BACKEND_HANDOFF)/ctb_%_early.lib $(BACKEND_HANDOFF)/ctb_%_late.lib: $(FLOW_BUILD)/ctb_%_model.lib \
        $(FLOW_BUILD)/reports/liberty_%_database.txt $(FLOW_BUILD)/reports/liberty_%_raw.txt \
        scripts/views/liberty_view.py scripts/views/port_figures.py
	python3 scripts/views/liberty_view.py $< --database $(FLOW_BUILD)/reports/liberty_$*_database.txt \
	    --readback $(FLOW_BUILD)/reports/liberty_$*_raw.txt --sdc constraints/ctb_func.sdc \
	    --early $(BACKEND_HANDOFF)/ctb_$*_early.lib --late $(BACKEND_HANDOFF)/ctb_$*_late.lib \
	    --source "$(FLOW_BUILD)/finish.odb at $*"

# Kept for the SDC's header and the views' check
.SECONDARY: $(foreach corner,$(BACKEND_VIEW_CORNERS),$(FLOW_BUILD)/ctb_$(corner)_model.lib \
                $(FLOW_BUILD)/reports/liberty_$(corner)_database.txt $(FLOW_BUILD)/reports/liberty_$(corner)_raw.txt \
                $(FLOW_BUILD)/reports/liberty_$(corner)_model.txt)

# The views read back as the chip reads them
$(FLOW_BUILD)/reports/liberty_%_model.txt: $(BACKEND_HANDOFF)/ctb_%_early.lib $(BACKEND_HANDOFF)/ctb_%_late.lib \
                                           $(BACKEND_HANDOFF)/ctb.v $(BACKEND_READBACK)
	$(call flow_run,VIEW_CORNER=$* VIEW_EARLY=$(BACKEND_HANDOFF)/ctb_$*_early.lib VIEW_LATE=$(BACKEND_HANDOFF)/ctb_$*_late.lib \
	    VIEW_NETLIST=$(BACKEND_HANDOFF)/ctb.v VIEW_REPORT=$@ \
	    VIEW_WRAPPER=$(FLOW_BUILD)/ctb_readback_$*.v sta -no_init -no_splash -exit,scripts/views/liberty_readback.tcl,readback_$*)

# =============================================================================
# Feed points of the static drop analysis
# =============================================================================
# Generated from the power grid and committed, since sign-off reads it
signoff/ctb.sources.toml: $(FLOW_BUILD)/pdn.odb scripts/power_sources.tcl
	POWER_ODB=$< POWER_TOML=$@ openroad -exit -no_init -threads 1 scripts/power_sources.tcl

# =============================================================================
# Hand-off
# =============================================================================
# One session writes both netlists and the raw abstract. The abstract then
# gets its pins cut out of the obstructions and is checked.
$(BACKEND_HANDOFF)/ctb.v: $(FLOW_BUILD)/finish.odb
	$(call flow_run,FLOW_VIEW_MODE=abstract $(FLOW_OPENROAD),flow/ctb/finish.tcl,view_abstract)

$(BACKEND_HANDOFF)/ctb_pg.v $(FLOW_BUILD)/ctb_abstract.lef: $(BACKEND_HANDOFF)/ctb.v
	@test -s $@ || { echo "$@ is missing, the abstract session writes it"; exit 1; }

$(BACKEND_HANDOFF)/ctb.lef: $(FLOW_BUILD)/ctb_abstract.lef $(FLOW_BUILD)/finish.odb scripts/views/abstract_lef.py
	python3 scripts/views/abstract_lef.py $< $@ --tech $(BACKEND_PLATFORM)/lef/sg13g2_tech.lef \
	    --def $(FLOW_BUILD)/finish.def --cell-lef $(BACKEND_CELLS)/lef/sg13g2_stdcell.lef \
	    --source $(FLOW_BUILD)/finish.odb

# The functional SDC takes the PCS's edge from the corner, so its copy names
# the figure at each corner as the model's sessions measured it
$(BACKEND_HANDOFF)/ctb_func.sdc: constraints/ctb_func.sdc scripts/views/handoff_sdc.py $(BACKEND_VIEW_LIB)
	python3 scripts/views/handoff_sdc.py $< $@ --database $(FLOW_BUILD)/finish.odb \
	    $(foreach corner,$(BACKEND_VIEW_CORNERS),--corner $(corner) $(FLOW_BUILD)/reports/liberty_$(corner)_database.txt)

$(BACKEND_HANDOFF)/ctb_shift.sdc: constraints/ctb_shift.sdc scripts/views/handoff_sdc.py
	@mkdir -p $(@D)
	python3 scripts/views/handoff_sdc.py $< $@ --database $(FLOW_BUILD)/finish.odb

handoff: $(BACKEND_HANDOFF)/ctb.gds $(BACKEND_HANDOFF)/ctb.lef $(BACKEND_HANDOFF)/ctb.v $(BACKEND_HANDOFF)/ctb_pg.v \
         $(BACKEND_VIEW_LIB) $(BACKEND_VIEW_SPEF) \
         $(foreach mode,$(BACKEND_MODES),$(BACKEND_HANDOFF)/ctb_$(mode).sdc) \
         $(foreach mode,$(BACKEND_MODES),$(foreach corner,$(BACKEND_VIEW_CORNERS),$(FLOW_BUILD)/reports/clock_tree_$(mode)_$(corner).rpt))
	@ls -l $(BACKEND_HANDOFF)
