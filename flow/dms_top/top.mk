TOP_WORK = $(CURDIR)/build/flow/dms_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/dms_top/base
TOP_PLACED = $(TOP_RESULTS)/3_place.odb
TOP_VIEWS ?= $(TOP_WORK)/views

# the partition's views come from its own placed database until it is routed; TOP_TAP_TREE=1 for a database with a tree
TOP_TAP_DB ?= $(CURDIR)/build/flow/dms_tap/results/asap7/dms_tap/base/3_place.odb
TOP_TAP_TREE ?= 0

# the platform sets DONT_USE_CELLS itself, so the list goes on the command line; DFFHQx4 and DFFLQx4 have no scan twin
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/dms_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	TAP_VIEWS=$(TOP_VIEWS) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-views top-synth top-floorplan top-place top-early top-image top-times top-clean

top-views: $(TOP_VIEWS)/dms_tap.lef

$(TOP_TAP_DB):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tap-place

$(TOP_VIEWS)/dms_tap.lef: $(TOP_TAP_DB) flow/dms_top/abstract.tcl constraints/dms_tap.sdc
	mkdir -p $(TOP_VIEWS)
	for corner in slow fast typical; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) TAP_DB=$(TOP_TAP_DB) TAP_TREE=$(TOP_TAP_TREE) \
			TAP_SDC=$(CURDIR)/constraints/dms_tap.sdc \
			openroad -no_init -no_splash -exit flow/dms_top/abstract.tcl > $(TOP_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

top-synth: top-views
	$(TOP_ORFS) synth

top-floorplan: top-views
	$(TOP_ORFS) floorplan

top-place: top-views
	$(TOP_ORFS) place

top-early: top-place
	signoff run signoff/dms_top.toml --early $(TOP_PLACED)

top-image: top-place
	mkdir -p runs
	IMAGE_DB=$(TOP_PLACED) IMAGE_SHAPES=$(TOP_WORK)/placed_shapes.txt \
		openroad -no_init -no_splash -exit flow/dms_top/picture.tcl > $(TOP_WORK)/picture.log 2>&1
	python3 flow/dms_top/picture.py $(TOP_WORK)/placed_shapes.txt runs/dms_top_placed.png 900

top-times:
	@grep -H "Elapsed time" $(TOP_WORK)/logs/asap7/dms_top/base/*.log

top-clean:
	rm -rf $(TOP_WORK)
