VIEWS = $(CURDIR)/build/views
VIEW_STAMPS = $(VIEWS)/stamps
VIEW_LOGS = $(VIEWS)/logs
VIEW_MODES = high low shift
VIEW_CORNERS = SS TT FF
VIEW_RUN = openroad -no_init -no_splash -threads 1 -exit
VIEW_TIMING_SCRIPTS = flow/lib/views.tcl scripts/timing_setup.tcl

.PHONY: views view-files

# four single-thread sessions at a time
views:
	$(MAKE) --no-print-directory -j 4 view-files

# hand-off copies
# the flow runs only for a copy that is missing; a copy that exists is judged by its content below
TAP_HANDOFF_FILES = $(addprefix $(TAP_HANDOFF)/,final.odb final.gds final.v)
TOP_HANDOFF_FILES = $(addprefix $(TOP_HANDOFF)/,final.odb final.gds final.v)

$(TAP_HANDOFF_FILES) &:
	$(MAKE) --no-print-directory -j 1 tap-handoff

$(TOP_HANDOFF_FILES) &: | $(TAP_HANDOFF_FILES)
	$(MAKE) --no-print-directory -j 1 top-handoff TOP_VIEWS=$(TAP_HANDOFF)

# one session of flow/lib/views.tcl for the mode in the target's name: $(1) level, $(2) kind, $(3) corner,
# $(4) further environment
define timing_view
	@mkdir -p $(VIEW_LOGS)
	VIEW_LEVEL=$(1) VIEW_KIND=$(2) VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(3) \
		VIEW_DB=$(VIEW_DB_$(1)) VIEW_DIR=$(VIEWS)/$(1) VIEW_OUT=$@ $(4) \
		$(VIEW_RUN) flow/lib/views.tcl > $(VIEW_LOGS)/$(notdir $@).log 2>&1 \
		|| (tail -n 5 $(VIEW_LOGS)/$(notdir $@).log; exit 1)
endef

# parasitics and abstract of $(1) level
define extraction
	@mkdir -p $(VIEWS)/$(1) $(VIEW_LOGS)
	VIEW_LEVEL=$(1) VIEW_DB=$(VIEW_DB_$(1)) VIEW_DIR=$(VIEWS)/$(1) \
		$(VIEW_RUN) flow/lib/extract.tcl > $(VIEW_LOGS)/$(1)_extract.log 2>&1 \
		|| (tail -n 5 $(VIEW_LOGS)/$(1)_extract.log; exit 1)
endef

# partition
VIEW_DB_dms_tap = $(TAP_HANDOFF)/final.odb
TAP_VIEW_DIR = $(VIEWS)/dms_tap
TAP_VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(TAP_VIEW_DIR)/dms_tap_$(corner).spef)
TAP_VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TAP_VIEW_DIR)/dms_tap_$(mode)_$(corner).lib))
TAP_VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(TAP_VIEW_DIR)/dms_tap_$(mode).sdc)

$(VIEW_STAMPS)/dms_tap.layout: $(TAP_HANDOFF_FILES) FORCE
	$(call content_stamp,$(TAP_HANDOFF_FILES) flow/lib/extract.tcl)

$(VIEW_STAMPS)/dms_tap.timing: $(TAP_HANDOFF)/final.odb FORCE
	$(call content_stamp,$(TAP_HANDOFF)/final.odb $(VIEW_TIMING_SCRIPTS) constraints/dms_tap.sdc)

$(TAP_VIEW_DIR)/dms_tap.gds $(TAP_VIEW_DIR)/dms_tap.v &: $(VIEW_STAMPS)/dms_tap.layout
	mkdir -p $(TAP_VIEW_DIR)
	cp $(TAP_HANDOFF)/final.gds $(TAP_VIEW_DIR)/dms_tap.gds
	cp $(TAP_HANDOFF)/final.v $(TAP_VIEW_DIR)/dms_tap.v

$(TAP_VIEW_SPEF) $(TAP_VIEW_DIR)/dms_tap.lef &: $(VIEW_STAMPS)/dms_tap.layout
	$(call extraction,dms_tap)

$(TAP_VIEW_LIBERTY): $(TAP_VIEW_DIR)/dms_tap_%.lib: $(VIEW_STAMPS)/dms_tap.timing $(TAP_VIEW_SPEF)
	$(call timing_view,dms_tap,liberty,$(lastword $(subst _, ,$*)))

# the budgets' reference registers are picked at the slow corner
$(TAP_VIEW_SDC): $(TAP_VIEW_DIR)/dms_tap_%.sdc: $(VIEW_STAMPS)/dms_tap.timing $(TAP_VIEW_SPEF)
	$(call timing_view,dms_tap,sdc,SS)

# top, with each mode and corner of the partition's own views
VIEW_DB_dms_top = $(TOP_HANDOFF)/final.odb
TOP_VIEW_DIR = $(VIEWS)/dms_top
TOP_VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/dms_top_$(corner).spef)
TOP_VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/dms_top_$(mode)_$(corner).lib))
TOP_VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(TOP_VIEW_DIR)/dms_top_$(mode).sdc)

$(VIEW_STAMPS)/dms_top.layout: $(TOP_HANDOFF_FILES) FORCE
	$(call content_stamp,$(TOP_HANDOFF_FILES) flow/lib/extract.tcl)

$(VIEW_STAMPS)/dms_top.timing: $(TOP_HANDOFF)/final.odb $(TAP_VIEW_LIBERTY) FORCE
	$(call content_stamp,$(TOP_HANDOFF)/final.odb $(TAP_VIEW_LIBERTY) $(VIEW_TIMING_SCRIPTS) \
		constraints/dms_top.sdc constraints/dms_top_functional.sdc)

$(TOP_VIEW_DIR)/dms_top.gds $(TOP_VIEW_DIR)/dms_top.v &: $(VIEW_STAMPS)/dms_top.layout
	mkdir -p $(TOP_VIEW_DIR)
	cp $(TOP_HANDOFF)/final.gds $(TOP_VIEW_DIR)/dms_top.gds
	cp $(TOP_HANDOFF)/final.v $(TOP_VIEW_DIR)/dms_top.v

$(TOP_VIEW_SPEF) $(TOP_VIEW_DIR)/dms_top.lef &: $(VIEW_STAMPS)/dms_top.layout
	$(call extraction,dms_top)

$(TOP_VIEW_LIBERTY): $(TOP_VIEW_DIR)/dms_top_%.lib: $(VIEW_STAMPS)/dms_top.timing $(TOP_VIEW_SPEF)
	$(call timing_view,dms_top,liberty,$(lastword $(subst _, ,$*)),VIEW_TAP_LIB=$(TAP_VIEW_DIR)/dms_tap_$*.lib)

$(TOP_VIEW_SDC): $(TOP_VIEW_DIR)/dms_top_%.sdc: $(VIEW_STAMPS)/dms_top.timing $(TOP_VIEW_SPEF)
	$(call timing_view,dms_top,sdc,SS,VIEW_TAP_LIB=$(TAP_VIEW_DIR)/dms_tap_$*_SS.lib)

view-files: $(TAP_VIEW_DIR)/dms_tap.gds $(TAP_VIEW_DIR)/dms_tap.v $(TAP_VIEW_SPEF) $(TAP_VIEW_DIR)/dms_tap.lef \
	$(TAP_VIEW_LIBERTY) $(TAP_VIEW_SDC) \
	$(TOP_VIEW_DIR)/dms_top.gds $(TOP_VIEW_DIR)/dms_top.v $(TOP_VIEW_SPEF) $(TOP_VIEW_DIR)/dms_top.lef \
	$(TOP_VIEW_LIBERTY) $(TOP_VIEW_SDC)
