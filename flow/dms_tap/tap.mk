TAP_WORK = $(CURDIR)/build/flow/dms_tap
TAP_RESULTS = $(TAP_WORK)/results/asap7/dms_tap/base
TAP_PLACED = $(TAP_RESULTS)/3_place.odb

# the platform sets DONT_USE_CELLS itself, so the list goes on the command line; DFFHQx4 and DFFLQx4 have no scan twin
TAP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
TAP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/dms_tap/config.mk \
	WORK_HOME=$(TAP_WORK) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(TAP_DONT_USE)'

.PHONY: tap-synth tap-floorplan tap-place tap-early tap-image tap-times tap-clean
.PHONY: tap-cts tap-grt tap-route tap-final tap-eco tap-views tap-handoff tap-picture tap-stages FORCE

tap-synth:
	$(TAP_ORFS) synth

tap-floorplan:
	$(TAP_ORFS) floorplan

tap-place:
	$(TAP_ORFS) place

# stages after placement
# each stamp holds the checksums of its stage's inputs and is rewritten only when they change, so a stage is redone on content and not on dates
TAP_STAMPS = $(TAP_WORK)/stamps
TAP_SCRIPTS = flow/dms_tap/setup.tcl $(addprefix flow/lib/,floorplan.tcl scan.tcl checks.tcl report.tcl)

define tap_stamp
	@mkdir -p $(TAP_STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(TAP_STAMPS)/cts: tap-place FORCE
	$(call tap_stamp,$(TAP_PLACED) $(TAP_RESULTS)/3_place.sdc flow/dms_tap/clock.tcl flow/dms_tap/clocked.tcl $(TAP_SCRIPTS) flow/dms_tap/config.mk constraints/dms_tap.sdc)

$(TAP_RESULTS)/4_cts.odb: $(TAP_STAMPS)/cts
	$(TAP_ORFS) do-cts

tap-cts: $(TAP_RESULTS)/4_cts.odb

$(TAP_STAMPS)/grt: $(TAP_RESULTS)/4_cts.odb FORCE
	$(call tap_stamp,$(TAP_RESULTS)/4_cts.odb $(TAP_RESULTS)/4_cts.sdc flow/dms_tap/config.mk)

$(TAP_RESULTS)/5_1_grt.odb: $(TAP_STAMPS)/grt
	$(TAP_ORFS) do-5_1_grt

tap-grt: $(TAP_RESULTS)/5_1_grt.odb

$(TAP_STAMPS)/route: $(TAP_RESULTS)/5_1_grt.odb FORCE
	$(call tap_stamp,$(TAP_RESULTS)/5_1_grt.odb $(TAP_RESULTS)/5_1_grt.sdc flow/dms_tap/config.mk flow/dms_tap/route.tcl)

# the detailed router keeps every worker of a batch until the batch ends; with the default allocator it also kept the
# pages freed between batches, and jemalloc returns them, though a batch alone still reached 8.5 GB at 33,000 cells
TAP_ROUTE_MALLOC = LD_PRELOAD=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2 MALLOC_CONF=background_thread:true,dirty_decay_ms:0,muzzy_decay_ms:0

# the router's later passes take the last markers in workers several gcells wide, each of a few GB
TAP_ROUTE_THREADS = 6

$(TAP_RESULTS)/5_route.odb: $(TAP_STAMPS)/route
	$(TAP_ROUTE_MALLOC) $(TAP_ORFS) NUM_CORES=$(TAP_ROUTE_THREADS) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/dms_tap/route.tcl do-5_2_route
	$(TAP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

tap-route: $(TAP_RESULTS)/5_route.odb

$(TAP_STAMPS)/final: $(TAP_RESULTS)/5_route.odb FORCE
	$(call tap_stamp,$(TAP_RESULTS)/5_route.odb $(TAP_RESULTS)/5_route.sdc flow/dms_tap/final.tcl $(TAP_SCRIPTS) flow/dms_tap/config.mk)

$(TAP_RESULTS)/6_final.gds: $(TAP_STAMPS)/final
	$(TAP_ORFS) do-finish do-gds

tap-final: $(TAP_RESULTS)/6_final.gds

# repairs on the routed database, one mode a round against the extracted parasitics, then the router on the nets
# that the rounds touched, and the flow's own fill, finishing and GDS in the variant eco
TAP_ECO = $(TAP_WORK)/results/asap7/dms_tap/eco
TAP_ECO_LOGS = $(TAP_WORK)/logs/asap7/dms_tap/eco
TAP_ECO_STEPS = flow legalize shift legalize high legalize route

$(TAP_STAMPS)/eco: $(TAP_RESULTS)/6_final.gds FORCE
	$(call tap_stamp,$(TAP_RESULTS)/5_2_route.odb $(TAP_RESULTS)/6_final.spef flow/dms_tap/eco.tcl flow/lib/eco.tcl constraints/dms_tap.sdc)

$(TAP_ECO)/6_final.gds: $(TAP_STAMPS)/eco
	mkdir -p $(TAP_ECO) $(TAP_ECO_LOGS)
	in=$(TAP_RESULTS)/5_2_route.odb; \
	round=0; \
	for step in $(TAP_ECO_STEPS); do \
		round=$$((round + 1)); \
		out=$(TAP_ECO)/5_2_eco_$${round}_$$step.odb; \
		ECO_STEP=$$step ECO_IN=$$in ECO_OUT=$$out ECO_SDC=$(CURDIR)/constraints/dms_tap.sdc \
			ECO_SPEF=$(TAP_RESULTS)/6_final.spef ECO_DRC=$(TAP_ECO_LOGS)/5_2_eco_drc.rpt \
			ECO_FOOTPRINTS=$(TAP_ECO)/footprints.txt \
			NUM_CORES=$(TAP_ROUTE_THREADS) FLOW_LIB_DIR=$(CURDIR)/flow/lib \
			openroad -no_init -no_splash -exit flow/dms_tap/eco.tcl > $(TAP_ECO_LOGS)/5_2_eco_$${round}_$$step.log 2>&1 || exit 1; \
		in=$$out; \
	done
	cp $$(ls $(TAP_ECO)/5_2_eco_*_route.odb) $(TAP_ECO)/5_2_route.odb
	cp $(TAP_RESULTS)/5_1_grt.sdc $(TAP_ECO)/5_1_grt.sdc
	$(TAP_ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

tap-eco: $(TAP_ECO)/6_final.gds

# timing views, one corner a session, from the SDC without its driving cell
TAP_VIEWS = $(TAP_WORK)/views

$(TAP_STAMPS)/views: $(TAP_ECO)/6_final.gds FORCE
	$(call tap_stamp,$(TAP_ECO)/6_final.odb $(TAP_ECO)/6_final.spef flow/dms_tap/views.tcl constraints/dms_tap.sdc)

$(TAP_VIEWS)/dms_tap.lef: $(TAP_STAMPS)/views
	mkdir -p $(TAP_VIEWS)
	for corner in slow fast typical; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(TAP_VIEWS) VIEW_DB=$(TAP_ECO)/6_final.odb VIEW_SPEF=$(TAP_ECO)/6_final.spef \
			VIEW_SDC=$(CURDIR)/constraints/dms_tap.sdc \
			openroad -no_init -no_splash -exit flow/dms_tap/views.tcl > $(TAP_VIEWS)/$$corner.log 2>&1 || exit 1; \
		sed -i '1i /* generated by make tap-views (flow/dms_tap/views.tcl) */' $(TAP_VIEWS)/dms_tap_$$corner.lib; \
	done
	sed -i '1i # generated by make tap-views (flow/dms_tap/views.tcl)' $@

tap-views: $(TAP_VIEWS)/dms_tap.lef

# sign-off and the top read the partition at stable paths
TAP_HANDOFF = $(CURDIR)/build/dms_tap

tap-handoff: tap-views
	mkdir -p $(TAP_HANDOFF)
	cp $(TAP_RESULTS)/1_2_yosys.v $(TAP_HANDOFF)/synth.v
	cp $(TAP_ECO)/6_final.odb $(TAP_HANDOFF)/final.odb
	cp $(TAP_ECO)/6_final.gds $(TAP_HANDOFF)/final.gds
	cp $(TAP_VIEWS)/dms_tap.lef $(TAP_VIEWS)/dms_tap_slow.lib $(TAP_VIEWS)/dms_tap_fast.lib $(TAP_VIEWS)/dms_tap_typical.lib $(TAP_HANDOFF)/

tap-picture: tap-final
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(TAP_ECO)/6_final.odb IMAGE_PNG=$(TAP_WORK)/dms_tap_routed.png IMAGE_WIDTH=480 \
		openroad -no_init -no_splash -exit flow/lib/image.tcl
	magick $(TAP_WORK)/dms_tap_routed.png -colors 32 -set comment "generated by make tap-picture (flow/lib/image.tcl)" \
		runs/dms_tap_routed.png

tap-early: tap-place
	signoff run signoff/dms_tap.toml --early $(TAP_PLACED)

tap-image: tap-place
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(TAP_PLACED) IMAGE_PNG=$(TAP_WORK)/dms_tap_placed.png IMAGE_WIDTH=480 \
		openroad -no_init -no_splash -exit flow/lib/image.tcl
	magick $(TAP_WORK)/dms_tap_placed.png -colors 32 -set comment "generated by make tap-image (flow/lib/image.tcl)" \
		runs/dms_tap_placed.png

tap-times:
	@grep -H "Elapsed time" $(TAP_WORK)/logs/asap7/dms_tap/base/*.log

tap-clean:
	rm -rf $(TAP_WORK)
