FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
THREADS := 4
STAGE_ENTRIES ?= 4
SDC_HELPER_DIR ?= /opt/signoff

SLICE := $(BUILD)/slice
TOP := $(BUILD)/top
VIEWS := $(BUILD)/views

include flow/libraries.mk
include tools/tools.mk

.PHONY: all slice top views pictures check_floorplan check_floorplan_top equivalence ci clean FORCE \
  slice_synth slice_floorplan slice_pdn slice_gplace slice_place slice_views \
  top_synth top_floorplan top_pdn top_gplace top_place top_groute
.DELETE_ON_ERROR:

all: top pictures

# CONTENT STAMPS
# A stamp holds the hash of a stage's input files and settings and is
# rewritten only when that hash changes, so stages follow content, not dates.
stamp = @mkdir -p $(@D); { echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new; \
  if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# MACRO VIEWS
views: $(VIEW_LIBS)

$(VIEWS)/views.key: $(KIT_MACRO_LIBS) flow/macro_views.py FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(VIEW_LIBS) &: $(VIEWS)/views.key
	python3 flow/macro_views.py $(VIEWS) $(KIT_MACRO_LIBS)

# CONSTRAINTS
# The layout is timed in the functional mode.
SLICE_SDC := constraints/svb_slice.func.sdc
TOP_SDC := constraints/svb_top.func.sdc

# The slice's timing views come from constraints without driving cells,
# which would otherwise count into every arc of the view. The files that
# the mode constraints source are copied beside them.
ABSTRACT_SDC := $(SLICE)/abstract/$(notdir $(SLICE_SDC))
$(SLICE)/abstract.key: $(wildcard constraints/svb_slice.*.sdc) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(ABSTRACT_SDC): $(SLICE)/abstract.key
	@mkdir -p $(@D)
	for file in $(wildcard constraints/svb_slice.*.sdc); do \
	  grep -v '^[[:space:]]*set_driving_cell' $$file > $(@D)/$$(basename $$file); done

# LEVELS
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SLICE_LIBS := $(SLOW_LIBS) $(abspath $(VIEW_LIBS))
TOP_LIBS := $(SLICE_LIBS) $(abspath $(SLICE)/svb_slice_slow.lib)

common_env = FLOW_DIR='$(abspath flow)' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS=$(THREADS) SDC_HELPER_DIR='$(SDC_HELPER_DIR)' \
  RTL_FILES='$(abspath $(RTL_FILES))' DONT_USE='$(DONT_USE)' LAYOUT_DONT_USE='$(LAYOUT_DONT_USE)' CLOCK_GATE_CELL='$(CLOCK_GATE_CELL)'

svb_slice_env = $(common_env) DESIGN=svb_slice LEVEL_DIR='$(abspath $(SLICE))' \
  SDC_FILE='$(abspath $(SLICE_SDC))' LIB_FILES='$(SLICE_LIBS)' \
  MACRO_MASTERS='fakeram_256x64 fakeregfile_64x64' \
  MACRO_LEFS='$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef' \
  PARAMETERS='STAGE_ENTRIES=$(STAGE_ENTRIES)' BLACKBOXES=''

svb_top_env = $(common_env) DESIGN=svb_top LEVEL_DIR='$(abspath $(TOP))' \
  SDC_FILE='$(abspath $(TOP_SDC))' LIB_FILES='$(TOP_LIBS)' \
  MACRO_MASTERS='fakeregfile_128x64 fakeram7_256x34 svb_slice' \
  MACRO_LEFS='$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(abspath $(SLICE)/svb_slice.lef)' \
  PARAMETERS='' BLACKBOXES='svb_slice' PINS_FILE='$(abspath pins/svb_top.pins)'

# SYNTHESIS
define synthesis
$(1)/1_synth.key: $(RTL_FILES) $(3) $(SYNTH_SCRIPT) $(VIEW_LIBS) $(4) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$($(2)_env))

$(1)/1_synth.v: $(1)/1_synth.key
	@echo 'synthesis of $(2)'
	@$$($(2)_env) RESULT_DIR='$$(abspath $(1))' $$(call run_synth,$(1)/1_synth)
endef

$(eval $(call synthesis,$(SLICE),svb_slice,$(SLICE_SDC),))
$(eval $(call synthesis,$(TOP),svb_top,$(TOP_SDC),$(SLICE)/svb_slice_slow.lib))

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own
# database and DEF. It reruns only when its inputs' content changes.
define stage
$(1)/$(3).key: $(1)/$(4) flow/load.tcl flow/settings/$(2).tcl $(6) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$($(2)_env))

$(1)/$(3).odb: $(1)/$(3).key
	@echo '$(3) of $(2)'
	@$$($(2)_env) $$(call run_pnr,$(1)/$(3),flow/$(5).tcl)
	@$$(call check_pnr_log,$(1)/$(3),$(7))
endef

floorplan_scripts = flow/floorplan.tcl flow/outline_$(1).tcl flow/macros_$(1).tcl flow/pins_$(1).tcl flow/scan_swap.tcl
pdn_scripts = flow/pdn.tcl flow/pdn_$(1).tcl
GPLACE_SCRIPTS := flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl

$(eval $(call stage,$(SLICE),svb_slice,2_floorplan,1_synth.v,floorplan,$(call floorplan_scripts,svb_slice)))
$(eval $(call stage,$(SLICE),svb_slice,3_pdn,2_floorplan.odb,pdn,$(call pdn_scripts,svb_slice)))
$(eval $(call stage,$(SLICE),svb_slice,4_gplace,3_pdn.odb,global_place,$(GPLACE_SCRIPTS),$(SLICE)/check_setup.rpt))
$(eval $(call stage,$(SLICE),svb_slice,5_place,4_gplace.odb,detail_place,flow/detail_place.tcl))

$(eval $(call stage,$(TOP),svb_top,2_floorplan,1_synth.v,floorplan,$(call floorplan_scripts,svb_top) pins/svb_top.pins $(SLICE)/svb_slice.lef))
$(eval $(call stage,$(TOP),svb_top,3_pdn,2_floorplan.odb,pdn,$(call pdn_scripts,svb_top)))
$(eval $(call stage,$(TOP),svb_top,4_gplace,3_pdn.odb,global_place,$(GPLACE_SCRIPTS),$(TOP)/check_setup.rpt))
$(eval $(call stage,$(TOP),svb_top,5_place,4_gplace.odb,detail_place,flow/detail_place.tcl))
$(eval $(call stage,$(TOP),svb_top,6_groute,5_place.odb,global_route,flow/global_route.tcl))

# SLICE VIEWS
# One session a corner, so that each view holds its own corner's delays.
$(SLICE)/views.key: $(SLICE)/5_place.odb $(ABSTRACT_SDC) flow/abstract.tcl flow/load.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_slice_env) $(FAST_LIBS))

$(SLICE)/svb_slice.lef $(SLICE)/svb_slice_slow.lib $(SLICE)/svb_slice_fast.lib &: $(SLICE)/views.key
	@echo 'views of svb_slice'
	@$(svb_slice_env) SDC_FILE='$(abspath $(ABSTRACT_SDC))' CORNER=slow \
	  $(call run_pnr,$(SLICE)/6_abstract_slow,flow/abstract.tcl)
	@$(svb_slice_env) SDC_FILE='$(abspath $(ABSTRACT_SDC))' CORNER=fast \
	  LIB_FILES='$(FAST_LIBS) $(abspath $(VIEW_LIBS))' \
	  $(call run_pnr,$(SLICE)/6_abstract_fast,flow/abstract.tcl)

# PICTURES
pictures: doc/images/svb_top_layout.png doc/images/svb_top_congestion.png

doc/images/svb_top_layout.png doc/images/svb_top_congestion.png &: $(TOP)/6_groute.odb flow/images.tcl
	@$(svb_top_env) IMAGE_DIR='$(abspath doc/images)' $(call run_image,$(TOP)/7_images,flow/images.tcl)

# PIN ORDER
$(BUILD)/pins.key: scripts/make_pins.py rtl/svb_top.sv FORCE
	$(call stamp,$(filter-out FORCE,$^),)

pins/svb_top.pins: $(BUILD)/pins.key
	python3 scripts/make_pins.py rtl/svb_top.sv > $@

# FLOORPLAN CHECKS
report_checks = grep -E '^(PASS|FAIL)' $(1) | grep -v '^PASS chain [0-9]'

check_floorplan: $(SLICE)/4_gplace.odb
	@$(svb_slice_env) STAGE=4_gplace $(call run_pnr,$(SLICE)/check_floorplan,scripts/check_floorplan.tcl) \
	  || { $(call report_checks,$(SLICE)/check_floorplan.log); false; }
	@$(call report_checks,$(SLICE)/check_floorplan.log)

check_floorplan_top: $(TOP)/5_place.odb
	@$(svb_top_env) STAGE=5_place $(call run_pnr,$(TOP)/check_floorplan,scripts/check_floorplan.tcl) \
	  || { $(call report_checks,$(TOP)/check_floorplan.log); false; }
	@$(call report_checks,$(TOP)/check_floorplan.log)

# EQUIVALENCE
# The last netlist of the slice's CI flow against the RTL, scan held off.
equivalence: $(SLICE)/4_gplace.odb
	@echo 'equivalence of svb_slice at 4_gplace'
	@$(svb_slice_env) STAGE=4_gplace $(call run_pnr,$(SLICE)/4_gplace_netlist,flow/write_netlist.tcl)
	@$(call run_equivalence,$(SLICE),svb_slice,$(SLOW_LIBS) $(abspath $(VIEW_LIBS)),-G STAGE_ENTRIES=$(STAGE_ENTRIES) $(abspath $(RTL_FILES)))

# TARGETS
slice: $(SLICE)/svb_slice.lef
top: $(TOP)/6_groute.odb

slice_synth: $(SLICE)/1_synth.v
slice_floorplan: $(SLICE)/2_floorplan.odb
slice_pdn: $(SLICE)/3_pdn.odb
slice_gplace: $(SLICE)/4_gplace.odb
slice_place: $(SLICE)/5_place.odb
slice_views: $(SLICE)/svb_slice.lef
top_synth: $(TOP)/1_synth.v
top_floorplan: $(TOP)/2_floorplan.odb
top_pdn: $(TOP)/3_pdn.odb
top_gplace: $(TOP)/4_gplace.odb
top_place: $(TOP)/5_place.odb
top_groute: $(TOP)/6_groute.odb

ci: tool_check $(SLICE)/4_gplace.odb
	$(MAKE) check_floorplan
	$(MAKE) equivalence

clean:
	rm -rf $(SLICE) $(TOP) $(VIEWS)
