SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all test model-test cases bench mutants early signoff signoff-tap signoff-top clean check-floorplan-tap check-floorplan-top selftest-floorplan selftest-floorplan-top top-early-synth

all: test

# a stage's stamp holds the checksums of its inputs and is rewritten only when they change, so a stage is redone
# on content and not on dates
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# sign-off and the levels above read a level's netlist, database and GDS at stable paths
define handoff_copy
	mkdir -p $(3)
	cp $(1)/1_2_yosys.v $(3)/synth.v
	cp $(2)/6_final.odb $(3)/final.odb
	cp $(2)/6_final.gds $(3)/final.gds
	cp $(2)/6_final.v $(3)/final.v
	cp $(2)/6_final.spef $(3)/final.spef
endef

# repair rounds on a routed database, one openroad session a step, each reading the previous step's result:
# $(1) level, $(2) base results, $(3) ECO results, $(4) ECO logs, $(5) steps, $(6) threads, $(7) further environment
define eco_rounds
	mkdir -p $(3) $(4)
	in=$(2)/5_2_route.odb; \
	round=0; \
	for step in $(5); do \
		round=$$((round + 1)); \
		out=$(3)/5_2_eco_$${round}_$$step.odb; \
		log=$(4)/5_2_eco_$${round}_$$step.log; \
		ECO_STEP=$$step ECO_IN=$$in ECO_OUT=$$out ECO_SDC=$(CURDIR)/constraints/$(1).sdc \
			ECO_SPEF=$(2)/6_final.spef ECO_DRC=$(4)/5_2_eco_drc.rpt ECO_FOOTPRINTS=$(3)/footprints.txt $(7) \
			ECO_LOG=$$log NUM_CORES=$(6) FLOW_LIB_DIR=$(CURDIR)/flow/lib \
			openroad -no_init -no_splash -exit flow/$(1)/eco.tcl > $$log 2>&1 || exit 1; \
		in=$$out; \
	done; \
	cp $$in $(3)/5_2_route.odb
endef

include flow/dms_tap/tap.mk
include flow/dms_top/top.mk
include flow/views.mk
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
	signoff run signoff/dms_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(MAKE) tap-place
	$(MAKE) check-util-tap CHECK_TAP_ODB=$(TAP_PLACED)
	$(MAKE) check-scan-tap CHECK_TAP_ODB=$(TAP_PLACED)
	$(MAKE) check-floorplan-tap CHECK_TAP_ODB=$(TAP_PLACED)
	$(MAKE) selftest-floorplan CHECK_TAP_ODB=$(TAP_PLACED)
	$(MAKE) tap-early
	$(MAKE) top-early-synth

# both levels to GDS from this checkout, sign-off of each in all three modes, then the project's own checks. The top's
# tree and routes read views of the partition's clock tree and run beside the partition's routing; the partition's
# sign-off starts once its hand-off is written, beside the top's final and ECO stages, which read the routed partition.
# Every part whose inputs were built runs, and the target fails where any part failed
SIGNOFF_TOP_VIEWS = TOP_VIEWS=$(CURDIR)/build/dms_tap TOP_TREE_VIEWS=$(TOP_TREE_ABSTRACT)

signoff:
	$(MAKE) tap-cts
	$(MAKE) top-place top-tree-views
	failed=0; \
	$(MAKE) -k -j 2 signoff-tap signoff-top $(SIGNOFF_TOP_VIEWS) || failed=1; \
	$(MAKE) -k checks check-floorplan-top || failed=1; \
	$(MAKE) -k selftest-checks selftest-floorplan selftest-floorplan-top CHECK_TAP_ODB=$(TAP_PLACED) || failed=1; \
	exit $$failed

# the partition's sign-off runs on 2 cores beside the top's stages (the ECO stage's detailed route takes 14), the
# top's on 8
signoff-tap: tap-handoff
	signoff run signoff/dms_tap.toml -j 2 --out build/signoff/dms_tap

signoff-top: tap-handoff top-route
	$(MAKE) top-handoff
	signoff run signoff/dms_top.toml -j 8 --out build/signoff/dms_top

clean:
	rm -rf build/*

# floorplan and scan targets of a placed level: pin sides, pin and routing layers, chains, SRAM pairs and keep-outs
check-floorplan-tap check-floorplan-top:
	@mkdir -p build/checks/floorplan; \
	level=$(if $(findstring tap,$@),dms_tap,dms_top); \
	odb=$(if $(findstring tap,$@),$(CHECK_TAP_ODB),$(CHECK_TOP_ODB)); \
	log=build/checks/floorplan/targets_$$level.log; \
	LEVEL=$$level ODB=$$odb CONFIG_MK=flow/$$level/config.mk \
	    openroad -no_init -no_splash -exit scripts/floorplan_targets.tcl > $$log 2>&1; \
	grep -E '^(chain|PASS|FAIL|[0-9]+ pin)' $$log; grep -q '^PASS' $$log

# the same check on a deliberately bad setting must fail
selftest-floorplan:
	@mkdir -p build/checks/floorplan; \
	LEVEL=dms_tap ODB=$(CHECK_TAP_ODB) CONFIG_MK=tests/cases/checks/tap_config_m7.mk \
	    openroad -no_init -no_splash -exit scripts/floorplan_targets.tcl > build/checks/floorplan/selftest.log 2>&1; \
	if grep -q '^FAIL floorplan_targets: MAX_ROUTING_LAYER is M7' build/checks/floorplan/selftest.log; then \
	    echo "selftest-floorplan: the bad setting failed as it must"; \
	else \
	    echo "selftest-floorplan: FAIL, the bad setting was not caught"; exit 1; \
	fi

# a register in the gap between two SRAM groups must fail the top's check
selftest-floorplan-top:
	@mkdir -p build/checks/floorplan; \
	GOOD_ODB=$(SELFTEST_TOP_ODB) BAD_ODB=build/checks/floorplan/top_cell_in_gap.odb \
	    openroad -no_init -no_splash -threads 1 -exit tests/cases/checks/top_cell_in_gap.tcl > build/checks/floorplan/top_cell_in_gap.log 2>&1; \
	LEVEL=dms_top ODB=build/checks/floorplan/top_cell_in_gap.odb CONFIG_MK=flow/dms_top/config.mk \
	    openroad -no_init -no_splash -exit scripts/floorplan_targets.tcl > build/checks/floorplan/selftest_top.log 2>&1; \
	if grep -q '^FAIL floorplan_targets: the gap between the SRAM groups of taps 0 and 1 holds 1 cells' build/checks/floorplan/selftest_top.log; then \
	    echo "selftest-floorplan-top: the register in the gap failed as it must"; \
	else \
	    echo "selftest-floorplan-top: FAIL, the register in the gap was not caught"; exit 1; \
	fi

top-early-synth: top-synth
	signoff run signoff/dms_top.toml --early $(TOP_RESULTS)/1_2_yosys.v
