# =============================================================================
# Makefile : Cadair-CTB build, test and sign-off
# =============================================================================

SIGNOFF_CONFIG := signoff/ctb.toml
SIGNOFF_CORES  := 8

.PHONY: all bench mutants early ci signoff clean
.DEFAULT_GOAL := all

all: place

include flow/flow.mk
include flow/backend.mk
-include model/model.mk
-include tb/sweep/sweep.mk
include scripts/checks.mk

# =============================================================================
# Function
# =============================================================================
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

# =============================================================================
# Constraints before routing
# =============================================================================
early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.odb --out build/signoff/early

# =============================================================================
# Continuous integration and sign-off
# =============================================================================
ci:
	scripts/ci.sh

# The project's checks run whatever the sign-off verdict, and either failure
# fails the target
signoff: handoff signoff/ctb.sources.toml
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record; verdict=$$?; \
	$(MAKE) checks checks-cases; checks=$$?; \
	test $$verdict -eq 0 -a $$checks -eq 0

clean:
	rm -rf build/flow build/signoff
