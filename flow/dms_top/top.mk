TOP_WORK = $(CURDIR)/build/flow/dms_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/dms_top/base
TOP_PLACED = $(TOP_RESULTS)/3_place.odb

# synthesis and placement read abstract views of the partition's placed database; the stages from the clock tree on
# read the Liberty of TOP_VIEWS (the routed partition's views in build/dms_tap once they exist), while the placed
# database keeps the LEF that it was placed with
TOP_ABSTRACT = $(TOP_WORK)/views
TOP_VIEWS ?= $(TOP_ABSTRACT)

# the partition's views come from its own placed database until it is routed; TOP_TAP_TREE=1 for a database with a tree
TOP_TAP_DB ?= $(CURDIR)/build/flow/dms_tap/results/asap7/dms_tap/base/3_place.odb
TOP_TAP_TREE ?= 0

# the platform sets DONT_USE_CELLS itself, so the list goes on the command line; DFFHQx4 and DFFLQx4 have no scan twin
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
# the flow's do- targets of one call share no prerequisites, so the call runs them in order with -j1 whatever the
# caller's -j (make signoff runs the levels side by side)
TOP_ORFS_COMMON = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/dms_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_ORFS = $(TOP_ORFS_COMMON) TAP_VIEWS=$(TOP_ABSTRACT)
TOP_LATE_ORFS = $(TOP_ORFS_COMMON) TAP_VIEWS=$(TOP_VIEWS)

# the tree, the global routes and the detailed route read TOP_TREE_VIEWS, so that make signoff can start them from
# views of the partition's clock tree while the partition is still being routed; the final stage, the ECO stage and
# the swap stages read TOP_VIEWS, and the ECO stage repairs what the routed partition's views change
TOP_TREE_VIEWS ?= $(TOP_VIEWS)
TOP_TREE_ORFS = $(TOP_ORFS_COMMON) TAP_VIEWS=$(TOP_TREE_VIEWS)
TOP_TREE_ABSTRACT = $(TOP_WORK)/views_tree

.PHONY: top-views top-tree-views top-synth top-floorplan top-place top-early top-image top-times top-clean
.PHONY: top-cts top-grt top-route top-final top-eco top-vt top-flat top-handoff top-picture compare-enable

top-views: $(TOP_ABSTRACT)/dms_tap.lef

$(TOP_TAP_DB):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tap-place

$(TOP_ABSTRACT)/dms_tap.lef: $(TOP_TAP_DB) flow/dms_top/abstract.tcl constraints/dms_tap.sdc
	mkdir -p $(TOP_ABSTRACT)
	for corner in slow fast typical; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(TOP_ABSTRACT) TAP_DB=$(TOP_TAP_DB) TAP_TREE=$(TOP_TAP_TREE) \
			TAP_SDC=$(CURDIR)/constraints/dms_tap.sdc \
			openroad -no_init -no_splash -exit flow/dms_top/abstract.tcl > $(TOP_ABSTRACT)/$$corner.log 2>&1 || exit 1; \
	done

# views of the partition's clock tree, timed through the tree on placement parasitics
top-tree-views: $(TOP_TREE_ABSTRACT)/dms_tap.lef

$(TOP_TREE_ABSTRACT)/dms_tap.lef: $(TAP_RESULTS)/4_cts.odb flow/dms_top/abstract.tcl constraints/dms_tap.sdc
	mkdir -p $(TOP_TREE_ABSTRACT)
	for corner in slow fast typical; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(TOP_TREE_ABSTRACT) TAP_DB=$(TAP_RESULTS)/4_cts.odb TAP_TREE=1 \
			TAP_SDC=$(CURDIR)/constraints/dms_tap.sdc \
			openroad -no_init -no_splash -exit flow/dms_top/abstract.tcl > $(TOP_TREE_ABSTRACT)/$$corner.log 2>&1 || exit 1; \
	done

top-synth: top-views
	$(TOP_ORFS) synth

top-floorplan: top-views
	$(TOP_ORFS) floorplan

top-place: top-views
	$(TOP_ORFS) place

# stages after placement
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_SCRIPTS = flow/dms_top/setup.tcl flow/dms_top/tree.tcl $(addprefix flow/lib/,floorplan.tcl scan.tcl checks.tcl report.tcl)
TOP_LIBS = $(TOP_VIEWS)/dms_tap_slow.lib $(TOP_VIEWS)/dms_tap_fast.lib
TOP_TREE_LIBS = $(TOP_TREE_VIEWS)/dms_tap_slow.lib $(TOP_TREE_VIEWS)/dms_tap_fast.lib

$(TOP_STAMPS)/cts: top-place FORCE
	$(call content_stamp,$(TOP_PLACED) $(TOP_RESULTS)/3_place.sdc flow/dms_top/clock.tcl flow/dms_top/clocked.tcl $(TOP_SCRIPTS) flow/dms_top/config.mk constraints/dms_top.sdc $(TOP_TREE_LIBS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_TREE_ORFS) do-cts

top-cts: $(TOP_RESULTS)/4_cts.odb

# the flow's global route is a stage of its own, so that a change to the repair steps after it starts from its result
$(TOP_STAMPS)/grt_flow: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc flow/dms_top/balance.tcl flow/dms_top/routed.tcl flow/dms_top/layers.tcl $(TOP_SCRIPTS) flow/dms_top/config.mk constraints/dms_top.sdc $(TOP_TREE_LIBS))

$(TOP_STAMPS)/grt: $(TOP_RESULTS)/5_1_grt_flow.odb FORCE
	@mkdir -p $(TOP_STAMPS); echo '$(TOP_GRT_STEPS) margin $(TOP_GRT_HOLD_MARGIN)' > $(TOP_STAMPS)/grt_settings
	$(call content_stamp,$(TOP_STAMPS)/grt_settings $(TOP_RESULTS)/5_1_grt_flow.odb flow/dms_top/grt_repair.tcl flow/dms_top/layers.tcl flow/dms_top/edges.tcl flow/lib/eco.tcl $(TOP_SCRIPTS) flow/dms_top/config.mk constraints/dms_top.sdc constraints/dms_top_functional.sdc $(TOP_TREE_LIBS))

# the constraints that global routing writes define clk_cfg ahead of its master clk_core, which the tree creates,
# and read back they stop at STA-0378; the later stages read the project's own with the tree built instead
# the flow's global route is kept as 5_1_grt_flow.odb, and repair steps on the globally routed design may write the
# 5_1_grt.odb that detailed routing reads: the ECO stage of run top-p8 added 7,350 hold buffers to the routed layout
# and its ECO route did not converge, so TOP_GRT_HOLD_STEPS repairs hold ahead of detailed routing, one mode a session
# (flow/dms_top/grt_repair.tcl), on placement parasitics after the first two steps: design and setup on the flow's
# global route (the few nets of the design step's buffers have no route there), then hold in high and shift mode at
# FF and SS together, setup at SS, and hold at SS alone for the clk_core to clk_cfg paths that the two-corner session
# leaves; a global route of the whole design ends them. Low mode shares every clock path
# behind the root mux with high mode, so its hold is left to sign-off. At a margin of 10 ps the last global route did
# not converge in the channels between the partitions (run top-p9); with no margin and less reserve on the upper
# layers it ended with no overflow (runs/dms_top_route.rst)
TOP_GRT_HOLD_STEPS = high_design_gr high_setup_gr high_hold_pl shift_hold_pl high_setup_pl high_sshold_pl high_route
TOP_GRT_STEPS ?= $(TOP_GRT_HOLD_STEPS)
TOP_GRT_HOLD_MARGIN ?= 0
TOP_GRT_LOGS = $(TOP_WORK)/logs/asap7/dms_top/base/grt_repair

$(TOP_RESULTS)/5_1_grt_flow.odb: $(TOP_STAMPS)/grt_flow
	$(TOP_TREE_ORFS) do-5_1_grt
	mv $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_flow.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	mkdir -p $(TOP_GRT_LOGS)
	in=$(TOP_RESULTS)/5_1_grt_flow.odb; \
	round=0; \
	for step in $(TOP_GRT_STEPS); do \
		round=$$((round + 1)); \
		out=$(TOP_RESULTS)/5_1_grt_$${round}_$$step.odb; \
		GRT_STEP=$$step GRT_IN=$$in GRT_OUT=$$out GRT_SDC=$(CURDIR)/constraints/dms_top.sdc \
			GRT_HOLD_MARGIN=$(TOP_GRT_HOLD_MARGIN) TAP_VIEWS=$(TOP_TREE_VIEWS) NUM_CORES=4 FLOW_LIB_DIR=$(CURDIR)/flow/lib \
			openroad -no_init -no_splash -exit flow/dms_top/grt_repair.tcl > $(TOP_GRT_LOGS)/$${round}_$$step.log 2>&1 || exit 1; \
		grep -E '^(worst slack|tns|.* cells added)' $(TOP_GRT_LOGS)/$${round}_$$step.log | sed "s/^/$$step: /"; \
		in=$$out; \
	done; \
	cp $$in $(TOP_RESULTS)/5_1_grt.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $(CURDIR)/constraints/dms_top.sdc > $(TOP_RESULTS)/5_1_grt.sdc

top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_STAMPS)/route: $(TOP_RESULTS)/5_1_grt.odb FORCE
	@mkdir -p $(TOP_STAMPS); echo 'threads $(TOP_ROUTE_THREADS) passes $(TOP_ROUTE_PASSES)' > $(TOP_STAMPS)/route_settings
	$(call content_stamp,$(TOP_STAMPS)/route_settings $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc flow/dms_top/config.mk $(TOP_TREE_LIBS))

# the router runs on the default allocator: with jemalloc preloaded and the libraries loaded, it crashed reading the
# access points that pin access stored (signal 11 in setAccessPoints, run top-p7), and clearing those points instead
# crashed it when it wrote its own back, after 40 minutes of routing

# the router's result depends on its thread count, which is pinned. Run top-p20 on 8 threads had 94 violations left
# after pass 8, 13 after pass 16, 7 after pass 30 and 4 after pass 52, all at the partitions' edges, with single
# passes of up to 36 minutes from pass 44 on, and run top-p21 on 14 threads took 3 h 19 min for 30 passes. The ECO
# stage's step route routes the whole design again after its rounds (run top-p21: 12,317 violations after its first
# pass, 11 after its fourth, then 4 to 7 up to pass 30), so the detailed route stops after TOP_ROUTE_PASSES passes and
# leaves what is left to that step and to step mend, which routes each net that a violation names again
# (runs/dms_top_route.rst)
TOP_ROUTE_THREADS = 14
TOP_ROUTE_PASSES = 12

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route
	$(TOP_TREE_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_PASSES) do-5_2_route
	$(TOP_TREE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_STAMPS)/final: $(TOP_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc flow/dms_top/final.tcl $(TOP_SCRIPTS) flow/dms_top/config.mk $(TOP_LIBS) $(wildcard $(TOP_VIEWS)/final.gds))

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final
	$(TOP_LATE_ORFS) do-finish do-gds

top-final: $(TOP_RESULTS)/6_final.gds

# repairs on the routed database, one mode and one corner a round against the extracted parasitics, then a detailed
# route of every signal net on the flow's own global route (touched nets on a box over their pins), a global and
# detailed route again of each net that the router left a violation on, and the flow's own fill, finishing and GDS in
# the variant eco
TOP_ECO = $(TOP_WORK)/results/asap7/dms_top/eco
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/dms_top/eco
# the rounds run on the default allocator, because with jemalloc preloaded the guide step's pin access crashed or
# never ended while reading the access points stored in the database
# the rounds run on 4 threads and the detailed route on TOP_ROUTE_THREADS. Hold rounds see one corner each, so the
# delay cells of the FF rounds can cost setup at SS (-80.6 ps after them, run top-p7): setup is repaired again last
# With hold repaired ahead of detailed routing, the rounds touch few nets, so those keep their wires (keep) instead of
# the whole design being routed again on the flow's guides (guide, as in run top-p8). Low mode shares the clock paths
# behind the root mux with high mode and is left to sign-off. Leaf drivers far from their registers move to them
# (leaves) and nets with slow loads at the end of long wires get repeaters (slew) ahead of the hold rounds, since
# sign-off of run top-p11 before its ECO stage found clock slew at five stream port registers and 191 slow pins.
# The hold rounds read the partition's earliest output arrivals beside its views (flow/dms_tap/views.tcl), which the
# partition's hand-off folder holds: the ECO stage runs on TOP_VIEWS=build/dms_tap, as make signoff sets it
TOP_EARLY = $(TOP_VIEWS)/dms_tap_slow_early.txt $(TOP_VIEWS)/dms_tap_fast_early.txt
# nets that sign-off's routing or LVS checks find open on a finished layout, where the router reported them connected,
# are named in TOP_RELEASE_NETS and routed again by the steps release, route and mend appended to TOP_ECO_STEPS. The
# names belong to one layout: run top-p11f's three north-band nets (net7815 _00297_ net7780) were routed again so at
# commit 2c45a49 (runs/dms_top_route.rst)
TOP_RELEASE_NETS ?=
TOP_ECO_STEPS ?= high_design legalize high_leaves legalize high_slew legalize high_ports legalize high_hold legalize \
	shift_hold legalize high_sshold legalize shift_sshold legalize high_setup legalize keep route mend

$(TOP_STAMPS)/eco: $(TOP_RESULTS)/6_final.gds FORCE
	@mkdir -p $(TOP_STAMPS); echo '$(TOP_ECO_STEPS) release $(TOP_RELEASE_NETS) threads $(TOP_ROUTE_THREADS) passes $(TOP_ROUTE_PASSES)' > $(TOP_STAMPS)/eco_settings
	$(call content_stamp,$(TOP_STAMPS)/eco_settings $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/6_final.spef flow/dms_top/eco.tcl flow/dms_top/eco_procs.tcl flow/dms_top/edges.tcl flow/lib/eco.tcl $(TOP_SCRIPTS) constraints/dms_top.sdc constraints/dms_top_functional.sdc $(TOP_LIBS) $(TOP_EARLY))

$(TOP_ECO)/6_final.gds: $(TOP_STAMPS)/eco
	$(call eco_rounds,dms_top,$(TOP_RESULTS),$(TOP_ECO),$(TOP_ECO_LOGS),$(TOP_ECO_STEPS),4,TAP_VIEWS=$(TOP_VIEWS) ECO_ROUTE_THREADS=$(TOP_ROUTE_THREADS) ECO_ROUTE_PASSES=$(TOP_ROUTE_PASSES) ECO_RELEASE_NETS="$(TOP_RELEASE_NETS)")
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ECO)/5_1_grt.sdc
	$(TOP_LATE_ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

top-eco: $(TOP_ECO)/6_final.gds

# threshold-voltage swaps on the ECO stage's finished layout, timed on its own extraction one corner a session
# (flow/dms_top/vt_swap.tcl): every cell keeps its outline and pins, so no wire changes, and the flow's finishing
# extracts and streams the result in the variant vt. TOP_VT_SOURCE names another finished layout to start from
TOP_VT = $(TOP_WORK)/results/asap7/dms_top/vt
TOP_VT_LOGS = $(TOP_WORK)/logs/asap7/dms_top/vt
TOP_VT_SOURCE ?= $(TOP_ECO)
TOP_VT_STEPS ?= high_slew high_slew_fast high_setup high_hold shift_hold high_setup high_hold shift_hold high_setup high_hold shift_hold
TOP_VT_SETUP_MARGIN ?= 5
TOP_VT_HOLD_MARGIN ?= 3

$(TOP_STAMPS)/vt: $(TOP_VT_SOURCE)/6_final.gds FORCE
	@mkdir -p $(TOP_STAMPS); echo '$(TOP_VT_STEPS) margins $(TOP_VT_SETUP_MARGIN) $(TOP_VT_HOLD_MARGIN)' > $(TOP_STAMPS)/vt_settings
	$(call content_stamp,$(TOP_STAMPS)/vt_settings $(TOP_VT_SOURCE)/6_final.odb $(TOP_VT_SOURCE)/6_final.spef flow/dms_top/vt_swap.tcl flow/lib/eco.tcl constraints/dms_top.sdc constraints/dms_top_functional.sdc $(TOP_LIBS) $(TOP_EARLY))

$(TOP_VT)/6_final.gds: $(TOP_STAMPS)/vt
	mkdir -p $(TOP_VT) $(TOP_VT_LOGS)
	rm -f $(TOP_VT)/swaps.txt
	in=$(TOP_VT_SOURCE)/6_final.odb; \
	round=0; \
	for step in $(TOP_VT_STEPS); do \
		round=$$((round + 1)); \
		out=$(TOP_VT)/6_vt_$${round}_$$step.odb; \
		VT_STEP=$$step VT_IN=$$in VT_OUT=$$out VT_SPEF=$(TOP_VT_SOURCE)/6_final.spef VT_SDC=$(CURDIR)/constraints/dms_top.sdc \
			VT_RECORD=$(TOP_VT)/swaps.txt VT_SETUP_MARGIN=$(TOP_VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(TOP_VT_HOLD_MARGIN) \
			TAP_VIEWS=$(TOP_VIEWS) NUM_CORES=4 FLOW_LIB_DIR=$(CURDIR)/flow/lib \
			openroad -no_init -no_splash -exit flow/dms_top/vt_swap.tcl > $(TOP_VT_LOGS)/6_vt_$${round}_$$step.log 2>&1 || exit 1; \
		grep '^vt_swap' $(TOP_VT_LOGS)/6_vt_$${round}_$$step.log; \
		in=$$out; \
	done; \
	cp $$in $(TOP_VT)/5_route.odb
	cp $(TOP_VT_SOURCE)/5_route.sdc $(TOP_VT)/5_route.sdc
	$(TOP_LATE_ORFS) FLOW_VARIANT=vt do-finish do-gds

top-vt: $(TOP_VT)/6_final.gds

# threshold-voltage swaps decided on flat timing, on the vt stage's finished layout. A step flat_KIND decides its
# swaps in sta with both levels' netlists and extractions read flat (flow/dms_top/flat_step.tcl, one mode and corner a
# session, as make check-flat times them) and makes them in the layout (flow/dms_top/flat_apply.tcl); the other steps
# are the vt stage's, which time the result on the partition's views again and repair what they miss there. The
# stage's record starts from the vt stage's, so that no step reverses an earlier swap
TOP_FLAT = $(TOP_WORK)/results/asap7/dms_top/flat
TOP_FLAT_LOGS = $(TOP_WORK)/logs/asap7/dms_top/flat
TOP_FLAT_STEPS ?= flat_sram flat_window high_setup high_hold shift_hold
TOP_FLAT_HOLD_MARGIN ?= 3

$(TOP_STAMPS)/flat: $(TOP_VT)/6_final.gds FORCE
	@mkdir -p $(TOP_STAMPS); echo '$(TOP_FLAT_STEPS) margins $(TOP_VT_SETUP_MARGIN) $(TOP_VT_HOLD_MARGIN) $(TOP_FLAT_HOLD_MARGIN)' > $(TOP_STAMPS)/flat_settings
	$(call content_stamp,$(TOP_STAMPS)/flat_settings $(TOP_VT)/6_final.odb $(TOP_VT)/6_final.v $(TOP_VT)/6_final.spef $(TOP_VT)/swaps.txt flow/dms_top/flat_step.tcl flow/dms_top/flat_apply.tcl flow/dms_top/vt_swap.tcl scripts/timing_setup.tcl flow/lib/eco.tcl constraints/dms_top.sdc constraints/dms_top_functional.sdc $(TOP_LIBS) $(TOP_EARLY) $(TOP_VIEWS)/final.v $(TOP_VIEWS)/final.spef)

$(TOP_FLAT)/6_final.gds: $(TOP_STAMPS)/flat
	mkdir -p $(TOP_FLAT) $(TOP_FLAT_LOGS)
	cp $(TOP_VT)/swaps.txt $(TOP_FLAT)/swaps.txt
	in=$(TOP_VT)/6_final.odb; \
	round=0; \
	for step in $(TOP_FLAT_STEPS); do \
		round=$$((round + 1)); \
		out=$(TOP_FLAT)/6_flat_$${round}_$$step.odb; \
		log=$(TOP_FLAT_LOGS)/6_flat_$${round}_$$step.log; \
		case $$step in \
		flat_*) \
			FLAT_STEP=$${step#flat_} TOP_NETLIST=$(TOP_VT)/6_final.v TAP_NETLIST=$(TOP_VIEWS)/final.v \
				TOP_SPEF=$(TOP_VT)/6_final.spef TAP_SPEF=$(TOP_VIEWS)/final.spef FLAT_RECORD=$(TOP_FLAT)/swaps.txt \
				FLAT_HOLD_MARGIN=$(TOP_FLAT_HOLD_MARGIN) \
				sta -no_init -no_splash -threads 4 -exit flow/dms_top/flat_step.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
			FLAT_STEP=$${step#flat_} FLAT_IN=$$in FLAT_OUT=$$out FLAT_RECORD=$(TOP_FLAT)/swaps.txt \
				openroad -no_init -no_splash -exit flow/dms_top/flat_apply.tcl >> $$log 2>&1 || { tail -5 $$log; exit 1; }; \
			grep -E '^flat_(step|apply)' $$log;; \
		*) \
			VT_STEP=$$step VT_IN=$$in VT_OUT=$$out VT_SPEF=$(TOP_VT)/6_final.spef VT_SDC=$(CURDIR)/constraints/dms_top.sdc \
				VT_RECORD=$(TOP_FLAT)/swaps.txt VT_SETUP_MARGIN=$(TOP_VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(TOP_VT_HOLD_MARGIN) \
				TAP_VIEWS=$(TOP_VIEWS) NUM_CORES=4 FLOW_LIB_DIR=$(CURDIR)/flow/lib \
				openroad -no_init -no_splash -exit flow/dms_top/vt_swap.tcl > $$log 2>&1 || exit 1; \
			grep '^vt_swap' $$log;; \
		esac; \
		in=$$out; \
	done; \
	cp $$in $(TOP_FLAT)/5_route.odb
	cp $(TOP_VT)/5_route.sdc $(TOP_FLAT)/5_route.sdc
	$(TOP_LATE_ORFS) FLOW_VARIANT=flat do-finish do-gds

top-flat: $(TOP_FLAT)/6_final.gds

TOP_HANDOFF = $(CURDIR)/build/dms_top

# the hand-off takes the layout after the swaps on flat timing (flat); TOP_HANDOFF_SOURCE=vt takes the layout before
# them, eco the ECO stage's result and final the routed layout before it
TOP_HANDOFF_SOURCE ?= flat

ifeq ($(TOP_HANDOFF_SOURCE),flat)
top-handoff: top-flat
	$(call handoff_copy,$(TOP_RESULTS),$(TOP_FLAT),$(TOP_HANDOFF))
else ifeq ($(TOP_HANDOFF_SOURCE),vt)
top-handoff: top-vt
	$(call handoff_copy,$(TOP_RESULTS),$(TOP_VT),$(TOP_HANDOFF))
else ifeq ($(TOP_HANDOFF_SOURCE),eco)
top-handoff: top-eco
	$(call handoff_copy,$(TOP_RESULTS),$(TOP_ECO),$(TOP_HANDOFF))
else
top-handoff: top-final
	$(call handoff_copy,$(TOP_RESULTS),$(TOP_RESULTS),$(TOP_HANDOFF))
endif

# the hand-off copy is drawn, which is the layout that sign-off reads; the layers above M4 are left out, since the
# M7 straps would cover the partitions and SRAMs
top-picture: $(TOP_HANDOFF)/final.odb
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(TOP_HANDOFF)/final.odb IMAGE_HIDDEN="M5 M6 M7 V4 V5 V6" IMAGE_PNG=$(TOP_WORK)/dms_top_routed.png IMAGE_WIDTH=700 \
		openroad -no_init -no_splash -exit flow/lib/image.tcl
	magick $(TOP_WORK)/dms_top_routed.png -colors 32 -set comment "generated by make top-picture (flow/lib/image.tcl)" \
		runs/dms_top_routed.png

top-early: top-place
	signoff run signoff/dms_top.toml --early $(TOP_PLACED)

top-image: top-place
	mkdir -p runs
	IMAGE_DB=$(TOP_PLACED) IMAGE_SHAPES=$(TOP_WORK)/placed_shapes.txt \
		openroad -no_init -no_splash -exit flow/dms_top/picture.tcl > $(TOP_WORK)/picture.log 2>&1
	python3 flow/dms_top/picture.py $(TOP_WORK)/placed_shapes.txt runs/dms_top_placed.png 900

# the stream port's leaf clock gates against an enable mux at each port register, in one session at SS in high mode on
# a globally routed database, which is read and never written
COMPARE_ODB ?= $(TOP_RESULTS)/5_1_grt.odb
COMPARE_TAP_LIB ?= $(TOP_VIEWS)/dms_tap_slow.lib
COMPARE_DIR ?= $(CURDIR)/build/compare/enable

compare-enable:
	@mkdir -p $(COMPARE_DIR); \
	log=$(COMPARE_DIR)/enable_compare.log; \
	COMPARE_ODB=$(COMPARE_ODB) TAP_LIB=$(COMPARE_TAP_LIB) COMPARE_DIR=$(COMPARE_DIR) \
	    openroad -threads 4 -no_init -no_splash -exit flow/dms_top/enable_compare.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|compare:|equivalence:|enable_compare:)' $$log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $$log; then echo "FAIL enable_compare: openroad stopped with status $$status, see $$log"; fi; \
	[ $$status -eq 0 ] && grep -q '^enable_compare: done' $$log

top-times:
	@grep -H "Elapsed time" $(TOP_WORK)/logs/asap7/dms_top/base/*.log

top-clean:
	rm -rf $(TOP_WORK)
