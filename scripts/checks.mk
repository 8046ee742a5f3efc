CHECKS = build/checks
OPENROAD_RUN = openroad -no_init -no_splash -threads 4 -exit
STA_RUN = sta -no_init -no_splash -threads 4 -exit
# tool messages stay in the logs
CHECK_NOISE = ^(\[(INFO|WARNING)|Warning( [0-9]+)?:|  [A-Za-z0-9_]+$$|$$)

# final layouts, views and sign-off's extraction
CHECK_TAP_ODB ?= build/dms_tap/final.odb
CHECK_TOP_ODB ?= build/dms_top/final.odb
CHECK_TAP_VIEWS ?= build/dms_tap
CHECK_TAP_NETLIST ?= build/signoff/dms_tap/layout/final.v
CHECK_TOP_NETLIST ?= build/signoff/dms_top/layout/final.v
CHECK_TAP_SPEF_DIR ?= build/signoff/dms_tap/parasitics
CHECK_TOP_SPEF_DIR ?= build/signoff/dms_top/parasitics
# trials on placed databases estimate parasitics from placement
CHECK_ESTIMATE ?= 0
check_spef = $(if $(filter 1,$(CHECK_ESTIMATE)),,$(1)/$$corner.spef)

# placed databases for the negative cases of the timing scripts
SELFTEST_TAP_ODB ?= build/flow/dms_tap/results/asap7/dms_tap/base/3_place.odb
SELFTEST_TOP_ODB ?= build/flow/dms_top/results/asap7/dms_top/base/3_place.odb
SELFTEST_TAP_VIEWS ?= build/flow/dms_top/views

.PHONY: checks check-reset check-scan-tap check-scan-top check-util-tap check-util-top check-slvt \
	check-clocks check-flat check-mux selftest-checks

checks: check-reset check-scan-tap check-scan-top check-util-tap check-util-top check-slvt check-clocks check-flat check-mux \
	check-rate-switch check-full-frame prove-mutants

check-reset:
	scripts/four_state_reset

check-scan-tap:
	scripts/scan_shift dms_tap --odb $(CHECK_TAP_ODB)

check-scan-top:
	scripts/scan_shift dms_top --odb $(CHECK_TOP_ODB) --partition-odb $(CHECK_TAP_ODB)

# one session per level, mode and corner, which passes only with its PASS line
check-util-tap check-util-top check-slvt:
	@mkdir -p $(CHECKS)/floorplan; failed=0; \
	case $@ in \
	    check-util-tap) runs="utilization:dms_tap:$(CHECK_TAP_ODB)" ;; \
	    check-util-top) runs="utilization:dms_top:$(CHECK_TOP_ODB)" ;; \
	    check-slvt) runs="slvt_share:dms_tap:$(CHECK_TAP_ODB) slvt_share:dms_top:$(CHECK_TOP_ODB)" ;; \
	esac; \
	for run in $$runs; do \
	    script=$${run%%:*}; rest=$${run#*:}; level=$${rest%%:*}; odb=$${rest#*:}; \
	    log=$(CHECKS)/floorplan/$${script}_$$level.log; \
	    LEVEL=$$level ODB=$$odb $(OPENROAD_RUN) scripts/$$script.tcl > $$log 2>&1 || failed=1; \
	    grep -vE '$(CHECK_NOISE)' $$log; grep -q '^PASS' $$log || failed=1; \
	done; \
	exit $$failed

# insertion and skew at SS in high and low mode
check-clocks:
	@mkdir -p $(CHECKS)/clocks; failed=0; corner=SS; \
	for mode in high low; do \
	    log=$(CHECKS)/clocks/dms_tap_$${mode}_$$corner.log; \
	    LEVEL=dms_tap MODE=$$mode CORNER=$$corner ODB=$(CHECK_TAP_ODB) ESTIMATE=$(CHECK_ESTIMATE) \
	        SPEF=$(call check_spef,$(CHECK_TAP_SPEF_DIR)) LATENCY_OUT=$(CHECKS)/clocks/dms_tap_$$mode.latency \
	        $(OPENROAD_RUN) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
	    grep -vE '$(CHECK_NOISE)' $$log; grep -q '^PASS' $$log || failed=1; \
	done; \
	for mode in high low; do \
	    log=$(CHECKS)/clocks/dms_top_$${mode}_$$corner.log; \
	    LEVEL=dms_top MODE=$$mode CORNER=$$corner ODB=$(CHECK_TOP_ODB) ESTIMATE=$(CHECK_ESTIMATE) \
	        SPEF=$(call check_spef,$(CHECK_TOP_SPEF_DIR)) TAP_LIB=$(CHECK_TAP_VIEWS)/dms_tap_slow.lib \
	        TAP_LATENCY=$(CHECKS)/clocks/dms_tap_$$mode.latency \
	        $(OPENROAD_RUN) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
	    grep -vE '$(CHECK_NOISE)' $$log; grep -q '^PASS' $$log || failed=1; \
	done; \
	exit $$failed

check-flat:
	@mkdir -p $(CHECKS)/flat; failed=0; \
	for mode in high low shift; do \
	    for corner in SS FF; do \
	        log=$(CHECKS)/flat/$${mode}_$$corner.log; \
	        MODE=$$mode CORNER=$$corner TOP_NETLIST=$(CHECK_TOP_NETLIST) TAP_NETLIST=$(CHECK_TAP_NETLIST) \
	            TOP_SPEF=$(call check_spef,$(CHECK_TOP_SPEF_DIR)) TAP_SPEF=$(call check_spef,$(CHECK_TAP_SPEF_DIR)) \
	            ESTIMATE=$(CHECK_ESTIMATE) $(STA_RUN) scripts/flat_sta.tcl > $$log 2>&1; status=$$?; \
	        grep -vE '$(CHECK_NOISE)' $$log; grep -q '^PASS' $$log || failed=1; \
	        if [ $$status -gt 128 ]; then \
	            echo "FAIL flat_sta $$mode $$corner: sta stopped on signal $$((status - 128)), see $$log"; \
	        fi; \
	        [ $$status -eq 0 ] || failed=1; \
	    done; \
	done; \
	exit $$failed

check-mux:
	@mkdir -p $(CHECKS)/mux; failed=0; \
	for mode in high low; do \
	    for corner in SS FF; do \
	        view=$$([ $$corner = SS ] && echo slow || echo fast); \
	        log=$(CHECKS)/mux/$${mode}_$$corner.log; \
	        MODE=$$mode CORNER=$$corner ODB=$(CHECK_TOP_ODB) SPEF=$(call check_spef,$(CHECK_TOP_SPEF_DIR)) \
	            TAP_LIB=$(CHECK_TAP_VIEWS)/dms_tap_$$view.lib ESTIMATE=$(CHECK_ESTIMATE) \
	            $(OPENROAD_RUN) scripts/mux_enable_sta.tcl > $$log 2>&1 || failed=1; \
	        grep -vE '$(CHECK_NOISE)' $$log; grep -q '^PASS' $$log || failed=1; \
	    done; \
	done; \
	exit $$failed

# each check must fail on its bad input, with the failure that the input plants
SELFTEST = $(CHECKS)/selftest
SELFTESTS = reset scan-tap scan-top scan-top-long util-tap util-top util-top-sram slvt clocks-divider mux flat \
	rate-switch prove-mutants

selftest-checks: $(addprefix selftest-,$(SELFTESTS))
	@echo "PASS selftest-checks: every check failed on its bad input"

# name, command and the line that the planted fault must give
comma := ,
define expect_failure
	@mkdir -p $(SELFTEST)
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
	    echo "FAIL selftest-$(1): the check passed a bad input, see $(SELFTEST)/$(1).log"; exit 1; \
	fi; \
	if ! grep -qE '$(3)' $(SELFTEST)/$(1).log; then \
	    echo "FAIL selftest-$(1): the check failed without '$(3)', see $(SELFTEST)/$(1).log"; exit 1; \
	fi; \
	echo "selftest-$(1): failed as planted"; grep -m 3 -E '$(3)' $(SELFTEST)/$(1).log
endef

.PHONY: $(addprefix selftest-,$(SELFTESTS))

selftest-reset:
	$(call expect_failure,reset,scripts/four_state_reset --skip-reset,^RESET CHECK FAIL high)

selftest-scan-tap:
	$(call expect_failure,scan-tap,scripts/scan_shift dms_tap --netlist tests/cases/checks/dms_tap_broken_chain.v \
		--work $(SELFTEST)/scan_tap,^FAIL scan_shift dms_tap: 1 of 8 chains)

selftest-scan-top:
	$(call expect_failure,scan-top,scripts/scan_shift dms_top --netlist tests/cases/checks/dms_top_small.v \
		--partition-netlist tests/cases/checks/dms_tap_broken_chain.v --work $(SELFTEST)/scan_top,^FAIL scan_shift dms_top: 4 of 43 chains)

selftest-scan-top-long:
	$(call expect_failure,scan-top-long,scripts/scan_shift dms_top --netlist tests/cases/checks/dms_top_long_chain.v \
		--partition-netlist tests/cases/checks/dms_tap_broken_chain.v --work $(SELFTEST)/scan_top_long,^FAIL scan_shift dms_top: dms_top chain 32 has 1001 flops of its own, more than 1000)

$(SELFTEST)/%.odb: tests/cases/checks/%.def tests/cases/checks/dms_tap_outline.lef scripts/case_db.tcl
	@mkdir -p $(SELFTEST)
	CASE_DEF=$< CASE_ODB=$@ $(OPENROAD_RUN) scripts/case_db.tcl > $@.log 2>&1 || (cat $@.log; exit 1)

selftest-util-tap: $(SELFTEST)/tap_square.odb
	$(call expect_failure,util-tap,env LEVEL=dms_tap ODB=$< $(OPENROAD_RUN) scripts/utilization.tcl,^FAIL utilization dms_tap: aspect)

selftest-util-top: $(SELFTEST)/top_wide_channels.odb
	$(call expect_failure,util-top,env LEVEL=dms_top ODB=$< $(OPENROAD_RUN) scripts/utilization.tcl,^FAIL utilization dms_top: channel between u_tap0 and u_tap1)

selftest-util-top-sram: $(SELFTEST)/top_tall_channel.odb
	$(call expect_failure,util-top-sram,env LEVEL=dms_top ODB=$< $(OPENROAD_RUN) scripts/utilization.tcl,^FAIL utilization dms_top: channel between u_tap2 and the SRAMs above it is 20.000 um)

selftest-slvt: $(SELFTEST)/slvt_heavy.odb
	$(call expect_failure,slvt,env LEVEL=dms_tap ODB=$< $(OPENROAD_RUN) scripts/slvt_share.tcl,^FAIL slvt_share dms_tap: 50.0% SLVT)

# the divider is left out of clk_core by its own name only: a register planted beside it on the same net, under a
# name that starts like the divider's, must be counted and fail the insertion window as the earliest clk_core sink
SELFTEST_ROUTED_TAP_ODB ?= $(CHECK_TAP_ODB)
SELFTEST_ROUTED_TOP_ODB ?= $(CHECK_TOP_ODB)

$(SELFTEST)/dms_top_planted.odb: $(SELFTEST_ROUTED_TOP_ODB) tests/cases/checks/plant_root_register.tcl
	@mkdir -p $(SELFTEST)
	CASE_IN=$< CASE_OUT=$@ $(OPENROAD_RUN) tests/cases/checks/plant_root_register.tcl > $@.log 2>&1 || (cat $@.log; exit 1)

$(SELFTEST)/dms_tap_routed_high.latency: $(SELFTEST_ROUTED_TAP_ODB)
	@mkdir -p $(SELFTEST)
	LEVEL=dms_tap MODE=high CORNER=SS ODB=$< ESTIMATE=1 LATENCY_OUT=$@ \
	    $(OPENROAD_RUN) scripts/clock_report.tcl > $@.log 2>&1; test -s $@ || (cat $@.log; exit 1)

selftest-clocks-divider: $(SELFTEST)/dms_top_planted.odb $(SELFTEST)/dms_tap_routed_high.latency
	$(call expect_failure,clocks-divider,env LEVEL=dms_top MODE=high CORNER=SS ODB=$< ESTIMATE=1 \
		TAP_LIB=$(CHECK_TAP_VIEWS)/dms_tap_slow.lib TAP_LATENCY=$(SELFTEST)/dms_tap_routed_high.latency \
		$(OPENROAD_RUN) scripts/clock_report.tcl,^FAIL clock_report dms_top high SS: clk_core insertion [0-9.]+ to [0-9.]+ ps$(comma) outside 600 \+- 50$(comma) earliest u_clock_root\.divider_shadow\$$_DFF_P_/CLK)
	@grep -E '^u_clock_root\.divider\$$_[A-Z0-9_]+/CLK: .* left out of clk_core' $(SELFTEST)/clocks-divider.log || \
	    (echo "FAIL selftest-clocks-divider: the divider was not reported on its own line"; exit 1)

selftest-mux:
	$(call expect_failure,mux,env MODE=high CORNER=SS ODB=$(SELFTEST_TOP_ODB) ESTIMATE=1 \
		TAP_LIB=$(SELFTEST_TAP_VIEWS)/dms_tap_slow.lib EXTRA_SDC=tests/cases/checks/gating_margin.sdc \
		$(OPENROAD_RUN) scripts/mux_enable_sta.tcl,^FAIL mux_enable_sta high SS: u_clock_root.u_gate_hi.u_and/B setup slack -)

$(SELFTEST)/%_placed.v: $(SELFTEST_TAP_ODB) $(SELFTEST_TOP_ODB)
	@mkdir -p $(SELFTEST)
	echo 'read_db $(if $(filter dms_tap,$*),$(SELFTEST_TAP_ODB),$(SELFTEST_TOP_ODB)); write_verilog $@' > $@.tcl
	$(OPENROAD_RUN) $@.tcl > $@.log 2>&1 || (cat $@.log; exit 1)

selftest-flat: $(SELFTEST)/dms_tap_placed.v $(SELFTEST)/dms_top_placed.v
	$(call expect_failure,flat,env MODE=high CORNER=SS TOP_NETLIST=$(SELFTEST)/dms_top_placed.v \
		TAP_NETLIST=$(SELFTEST)/dms_tap_placed.v ESTIMATE=1 REPORT_DIR=$(SELFTEST) \
		EXTRA_SDC=tests/cases/checks/uncertainty_large.sdc $(STA_RUN) scripts/flat_sta.tcl,^FAIL flat_sta high SS: hold slack)

# the rate_switch run of the bench, built here with a monitor bound into the clock root, because the sign-off
# bench may not look inside the design; every phase of the mux output and of clk_core must be at least 500 ps
RATE_SWITCH_BENCH = tb/models/*.v tb/dms_tb.sv tb/dms_tb_clock_phases.sv

# folder, RTL files
define rate_switch_run
	mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module dms_tb -Itb -Irtl \
	    --Mdir $(1)/obj -o bench $(2) $(RATE_SWITCH_BENCH) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	cd $(CURDIR) && $(1)/obj/bench +test=rate_switch +period_ns=1 > $(1)/run.log 2>&1; \
	grep -E '^(ERROR|clk_selected|clk_core|MUX PHASE|BENCH)' $(1)/run.log | head -20; \
	grep -q '^BENCH PASS' $(1)/run.log && grep -q '^MUX PHASE PASS' $(1)/run.log
endef

.PHONY: check-rate-switch

check-rate-switch:
	$(call rate_switch_run,$(CHECKS)/rate_switch,rtl/*.v)

# the enable of the high side moved to the rising edge with 200 ps of clock-to-output, so the switch to low
# mode clips a high phase of the mux output to 200 ps
$(SELFTEST)/rate_switch/dms_clock_root.v: rtl/dms_clock_root.v
	mkdir -p $(dir $@)
	sed -e 's/always @(negedge clk_hi_local) begin/always @(posedge clk_hi_local) begin/' \
	    -e 's/enable_hi <= !grant/enable_hi <= #0.2 !grant/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 2

selftest-rate-switch: $(SELFTEST)/rate_switch/dms_clock_root.v
	$(call expect_failure,rate-switch,$(MAKE) --no-print-directory rate-switch-planted,^MUX PHASE FAIL)

.PHONY: rate-switch-planted
rate-switch-planted:
	$(call rate_switch_run,$(SELFTEST)/rate_switch,$(filter-out rtl/dms_clock_root.v,$(wildcard rtl/*.v)) $(SELFTEST)/rate_switch/dms_clock_root.v)

# the full_frame run of the bench takes minutes, so it stays out of sign-off's bench; it must pass on the RTL and fail
# on a copy whose gain stage clears bit 11 of the line tag, a mutant that sign-off's draw keeps
FULL_FRAME_BENCH = tb/models/*.v tb/dms_tb.sv
FULL_FRAME_MUTANT = $(CHECKS)/full_frame/mutant/dms_tap_gain.v

# folder, RTL files
define full_frame_run
	mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module dms_tb -Itb -Irtl \
	    --Mdir $(1)/obj -o bench $(2) $(FULL_FRAME_BENCH) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	cd $(CURDIR) && $(1)/obj/bench +test=full_frame +period_ns=1 > $(1)/run.log 2>&1; \
	grep -E '^(ERROR|run full_frame|BENCH)' $(1)/run.log | head -12
endef

$(FULL_FRAME_MUTANT): rtl/dms_tap_gain.v tests/mutants/line_tag_bit11.sed
	mkdir -p $(dir $@)
	sed -f tests/mutants/line_tag_bit11.sed $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1

.PHONY: check-full-frame

check-full-frame: $(FULL_FRAME_MUTANT)
	$(call full_frame_run,$(CHECKS)/full_frame/rtl,rtl/*.v)
	@grep -q '^BENCH PASS' $(CHECKS)/full_frame/rtl/run.log || \
	    { echo "FAIL check-full-frame: the frame failed on the RTL, see $(CHECKS)/full_frame/rtl/run.log"; exit 1; }
	$(call full_frame_run,$(CHECKS)/full_frame/mutant,$(filter-out rtl/dms_tap_gain.v,$(wildcard rtl/*.v)) $(FULL_FRAME_MUTANT))
	@grep -q '^BENCH FAIL' $(CHECKS)/full_frame/mutant/run.log || \
	    { echo "FAIL check-full-frame: the frame was not failed with bit 11 of the line tag cleared"; exit 1; }
	@echo "PASS check-full-frame: the full frame passes on the RTL and fails with bit 11 of the line tag cleared"

# surviving mutants of the sign-off draw that a proof shows to change no output: name and the source that
# tests/mutants/NAME.sed mutates
MUTANT_PROOFS = window_select:rtl/dms_tap_window.v overflow_sync:rtl/dms_sync.v seam_sums_reset:rtl/dms_seam_sums.v \
	framer_padding:rtl/dms_tap_framer.v xbar_rejoin_reset:rtl/dms_seam_xbar.v

# $(1) empty for the mutants, _planted for the changes that must fail
define mutant_proofs
	@mkdir -p $(CHECKS)/mutants; failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	    name=$${proof%%:*}; source=$${proof#*:}; work=$(CHECKS)/mutants/$${name}$(1); mkdir -p $$work; \
	    sed -f tests/mutants/$${name}$(1).sed $$source > $$work/mutant.v; \
	    if [ "$$(diff $$source $$work/mutant.v | grep -c '^>')" != "$$(grep -c '^s' tests/mutants/$${name}$(1).sed)" ]; then \
	        echo "FAIL $$name: tests/mutants/$${name}$(1).sed no longer matches $$source"; failed=1; continue; \
	    fi; \
	    MUTANT=$$work/mutant.v yosys -q -l $$work/proof.log -c tests/mutants/$$name.tcl || failed=1; \
	done; \
	exit $$failed
endef

.PHONY: prove-mutants

prove-mutants:
	$(call mutant_proofs,)

# each proof must fail on its planted change that is not equivalent
selftest-prove-mutants:
	@mkdir -p $(SELFTEST)
	@if $(MAKE) --no-print-directory prove-mutants-planted > $(SELFTEST)/prove-mutants.log 2>&1; then \
	    echo "FAIL selftest-prove-mutants: a planted change passed, see $(SELFTEST)/prove-mutants.log"; exit 1; \
	fi; \
	for proof in $(MUTANT_PROOFS); do \
	    if ! grep -q "^FAIL $${proof%%:*}: .*differ" $(SELFTEST)/prove-mutants.log; then \
	        echo "FAIL selftest-prove-mutants: $${proof%%:*} did not fail on its planted change"; exit 1; \
	    fi; \
	done; \
	echo "selftest-prove-mutants: every planted change failed"; grep '^FAIL' $(SELFTEST)/prove-mutants.log

.PHONY: prove-mutants-planted
prove-mutants-planted:
	$(call mutant_proofs,_planted)
