SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8

LEVELS := clie_part clie_top

.PHONY: test cases cases-check model-test function early check-floorplan signoff clean

# continuous integration: the README's test command
test:
	$(PYTHON) scripts/run_checks.py

cases:
	$(PYTHON) model/gen_cases.py tests/cases

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py build/cases
	diff -r -q tests/cases build/cases

model-test:
	$(PYTHON) model/test_model.py

# signoff's function group, without layout
function:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/$$level.function || exit 1; \
	done

include flow/flow.mk

# the floorplan check must reject a wrong outline: a square die in place of the placed one
check-floorplan-part-bad:
	sed 's/^die .*/die 0.000 0.000 150.000 150.000/' build/flow/clie_part/floorplan.rpt > build/flow/clie_part/floorplan_bad.rpt
	! $(PYTHON) scripts/check_floorplan.py build/flow/clie_part/floorplan_bad.rpt > build/flow/clie_part/floorplan_bad.log
	grep -q '^FAIL  aspect' build/flow/clie_part/floorplan_bad.log
