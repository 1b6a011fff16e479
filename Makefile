# Coupeville-SXB build: bench and sign-off runs, model checking, the physical flow and the hand-off views.

LEVELS   := sxb_slice sxb_safety sxb_top
THREADS  ?= 4
PYTHON   ?= python3
SIGNOFF  ?= signoff

.PHONY: all test ci bench mutants early model model-test signoff views clean

all: test

# Continuous integration: function checks, reference model tests, the slice flow through
# placement, early constraint checks, the floorplan and scan checks on the placed slice, and the
# flow gate's bad inputs, and the reset path check on the top's synthesized netlist with its bad
# input.
ci: model-test bench ci-flow early floorplan-check scan-check-sxb_slice flow-check-cases \
  reset-path-check reset-path-case

test: ci

model-test:
	$(PYTHON) -m pytest -q model

bench:
	set -e; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$$level.function; \
	done

# The whole sign-off from what is committed: every level built and given its full signoff run, the
# partitions side by side and then the top, which merges their GDS and reads their runs, and the
# project's own checks on those runs. Every part runs, and the target fails after them if any
# level is not signed off or any check fails.
signoff:
	@failed=0; \
	  $(MAKE) --no-print-directory -j2 signoff-sxb_slice signoff-sxb_safety || failed=1; \
	  $(MAKE) --no-print-directory signoff-sxb_top || failed=1; \
	  $(MAKE) --no-print-directory -k project-checks || failed=1; \
	  exit $$failed

early: early-targets
	set -e; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --early $$(cat build/$$level/early.target) --out build/signoff/$$level.early; \
	done

include model/model.mk
include flow/flow.mk
include flow/scan.mk
include flow/checks.mk
include flow/bumps.mk
include flow/handoff.mk
