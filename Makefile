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

# The project's checks run beside sign-off, whatever its verdict, each one
# even where another fails (-k), and either failure fails the target. The
# release bars leave nothing open and compare the figures with
# runs/signoff.csv, which only a run of its own may write (--record).
signoff: handoff signoff/ctb.sources.toml
	mkdir -p build; \
	$(MAKE) -k checks checks-cases checks-view-cases > build/checks.log 2>&1 & checks_pid=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release; verdict=$$?; \
	wait $$checks_pid; checks=$$?; cat build/checks.log; \
	echo "project checks: exit $$checks"; \
	test $$verdict -eq 0 -a $$checks -eq 0

clean:
	rm -rf build/flow build/signoff
