SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all test model-test cases bench mutants early signoff clean

all: test

include flow/dms_tap/tap.mk
include flow/dms_top/top.mk
-include scripts/checks.mk

# reference model and generated cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# testbench on the RTL, with mutants
bench:
	signoff run signoff/dms_top.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/dms_top.toml --only mutants --out build/signoff/mutants

# constraints and taps before routing
early: tap-early top-early

# what CI runs
test: model-test
	signoff run signoff/dms_top.toml --only lock,design,bench,mutants --out build/signoff/ci_function
	$(MAKE) tap-place
	$(MAKE) check-util-tap CHECK_TAP_ODB=$(TAP_PLACED)
	$(MAKE) check-scan-tap CHECK_TAP_ODB=$(TAP_PLACED)
	$(MAKE) tap-early
	$(MAKE) top-early-synth

clean:
	rm -rf build/*
