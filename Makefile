FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# SPEED GRADES
# The released grade clocks clk_core at 943 ps. GRADE=1150 builds the
# 1.15 GHz grade, 870 ps, with the same stage scripts under build/1150,
# from settings, constraints, design descriptions and sign-off
# configurations that carry the suffix _1150.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
BUILD ?= build$(if $(GRADE),/$(GRADE))
# The clock period of the project's own bench runs.
BENCH_PERIOD_NS := $(if $(GRADE),0.870,0.943)
THREADS := 4
# Staging depth of the slices. The 870 ps grade takes one entry more than
# the four-cycle lane credit loop, so that a rollover's extra packer cycle
# does not stall the input (runs/r24_grade_1150.rst). Its design
# descriptions give the RTL the same define, which the 943 ps grade leaves
# out, so that its RTL keeps four entries.
STAGE_ENTRIES ?= $(if $(GRADE),5,4)
RTL_DEFINES := $(if $(GRADE),SVB_STAGE_ENTRIES=$(STAGE_ENTRIES))
SIM_DEFINES := $(addprefix -D,$(RTL_DEFINES))
SDC_HELPER_DIR ?= /opt/signoff

SLICE := $(BUILD)/slice
TOP := $(BUILD)/top
VIEWS := $(BUILD)/views

include flow/libraries.mk
include tools/tools.mk
include scripts/gatesim.mk
include scripts/power.mk
include eco/eco.mk
include scripts/mutants.mk

.PHONY: directed_sim directed_sim_broken bump_sources bump_sources_broken bump_sites bump_sites_broken
.PHONY: all path_classes released_compare lef_pins lef_pins_broken rail_stubs rail_stubs_top rail_stubs_broken check_spares_broken gds_merge_broken gather_trace stress_sim signoff ir_maps closure_reports slice top views pictures check_floorplan check_floorplan_top check_final equivalence ci clean FORCE handoff \
  slice_synth slice_floorplan slice_pdn slice_gplace slice_place slice_cts slice_groute slice_route slice_final \
  slice_gds slice_views top_synth top_floorplan top_pdn top_gplace top_place top_cts top_groute top_route \
  top_final top_gds top_ir top_skew top_views slice_skew flat_timing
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

# The 128x64 register file's abstract gets room between its pins and its
# supply bars, which the router cannot enter otherwise.
RF_LEF := $(VIEWS)/fakeregfile_128x64.lef
$(VIEWS)/lef.key: $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef flow/macro_lef.py FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(RF_LEF): $(VIEWS)/lef.key
	python3 flow/macro_lef.py $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $@

# CONSTRAINTS
# The layout is timed in the functional mode.
SLICE_SDC := constraints/svb_slice$(GRADE_SUFFIX).func.sdc
TOP_SDC := constraints/svb_top$(GRADE_SUFFIX).func.sdc
# Each level's constraints of every mode with the files they source. A
# grade keeps the released shift mode and the common margins.
SLICE_MODE_SDC := $(sort $(wildcard constraints/svb_slice$(GRADE_SUFFIX).*.sdc) \
  $(if $(GRADE),constraints/svb_slice.common.sdc constraints/svb_slice.shift.sdc))
TOP_MODE_SDC := $(sort $(wildcard constraints/svb_top$(GRADE_SUFFIX).*.sdc) \
  $(if $(GRADE),constraints/svb_top.common.sdc constraints/svb_top.shift.sdc))

# The slice's timing views come from constraints without driving cells,
# which would otherwise count into every arc of the view. The files that
# the mode constraints source are copied beside them.
ABSTRACT_SDC := $(SLICE)/abstract/$(notdir $(SLICE_SDC))
$(SLICE)/abstract.key: $(SLICE_MODE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(ABSTRACT_SDC): $(SLICE)/abstract.key
	@mkdir -p $(@D)
	for file in $(SLICE_MODE_SDC); do \
	  grep -v '^[[:space:]]*set_driving_cell' $$file > $(@D)/$$(basename $$file); done

TOP_ABSTRACT_SDC := $(TOP)/abstract/$(notdir $(TOP_SDC))
$(TOP)/abstract.key: $(TOP_MODE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(TOP_ABSTRACT_SDC): $(TOP)/abstract.key
	@mkdir -p $(@D)
	for file in $(TOP_MODE_SDC); do \
	  grep -v '^[[:space:]]*set_driving_cell' $$file > $(@D)/$$(basename $$file); done

# LEVELS
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SLICE_LIBS := $(SLOW_LIBS) $(abspath $(VIEW_LIBS))
TOP_LIBS := $(SLICE_LIBS) $(abspath $(SLICE)/svb_slice_slow.lib)
SLICE_FAST_LIBS := $(FAST_LIBS) $(abspath $(VIEW_LIBS))
TOP_FAST_LIBS := $(SLICE_FAST_LIBS) $(abspath $(SLICE)/svb_slice_fast.lib)
TOP_TYPICAL_LIBS := $(TYPICAL_LIBS) $(abspath $(VIEW_LIBS)) $(abspath $(SLICE)/svb_slice_typical.lib)

common_env = FLOW_DIR='$(abspath flow)' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS=$(THREADS) SDC_HELPER_DIR='$(SDC_HELPER_DIR)' \
  RTL_FILES='$(abspath $(RTL_FILES))' DONT_USE='$(DONT_USE)' LAYOUT_DONT_USE='$(LAYOUT_DONT_USE)' CLOCK_GATE_CELL='$(CLOCK_GATE_CELL)'$(if $(RTL_DEFINES), DEFINES='$(RTL_DEFINES)')

svb_slice_env = $(common_env) DESIGN=svb_slice$(if $(GRADE), SETTINGS=svb_slice$(GRADE_SUFFIX)) LEVEL_DIR='$(abspath $(SLICE))' \
  SDC_FILE='$(abspath $(SLICE_SDC))' LIB_FILES='$(SLICE_LIBS)' FAST_LIB_FILES='$(SLICE_FAST_LIBS)' \
  MACRO_MASTERS='fakeram_256x64 fakeregfile_64x64' \
  MACRO_LEFS='$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef' \
  PARAMETERS='STAGE_ENTRIES=$(STAGE_ENTRIES)' BLACKBOXES=''

svb_top_env = $(common_env) DESIGN=svb_top$(if $(GRADE), SETTINGS=svb_top$(GRADE_SUFFIX)) LEVEL_DIR='$(abspath $(TOP))' \
  SDC_FILE='$(abspath $(TOP_SDC))' LIB_FILES='$(TOP_LIBS)' FAST_LIB_FILES='$(TOP_FAST_LIBS)' \
  MACRO_MASTERS='fakeregfile_128x64 fakeram7_256x34 svb_slice' \
  MACRO_LEFS='$(abspath $(RF_LEF)) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(abspath $(SLICE)/svb_slice.lef)' \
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
# A grade's settings file sources the released one and changes some values.
settings = flow/settings/$(patsubst %_rev2,%,$(1)).tcl $(if $(filter %_rev2,$(1)),flow/settings/$(1).tcl) \
  $(if $(GRADE),flow/settings/$(1)$(GRADE_SUFFIX).tcl)

# Each stage reads the database of the one before and writes its own
# database and DEF. It reruns only when its inputs' content changes.
define stage
$(1)/$(3).key: $(1)/$(4) flow/load.tcl $(call settings,$(2)) $(PNR_HOOKS) $(6) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$($(2)_env))

$(1)/$(3).odb: $(1)/$(3).key
	@echo '$(3) of $(2)'
	@$$($(2)_env) $$(call run_pnr,$(1)/$(3),flow/$(5).tcl)
	@$$(call check_pnr_log,$(1)/$(3),$(7))
endef

floorplan_scripts = flow/floorplan.tcl flow/spares.tcl flow/outline_$(1).tcl flow/macros_$(1).tcl flow/pins_$(1).tcl flow/scan_swap.tcl
pdn_scripts = flow/pdn.tcl flow/pdn_$(1).tcl flow/rail_ends.tcl
GPLACE_SCRIPTS := flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl

$(eval $(call stage,$(SLICE),svb_slice,2_floorplan,1_synth.v,floorplan,$(call floorplan_scripts,svb_slice)))
$(eval $(call stage,$(SLICE),svb_slice,3_pdn,2_floorplan.odb,pdn,$(call pdn_scripts,svb_slice)))
$(eval $(call stage,$(SLICE),svb_slice,4_gplace,3_pdn.odb,global_place,$(GPLACE_SCRIPTS),$(SLICE)/check_setup.rpt))
$(eval $(call stage,$(SLICE),svb_slice,5_place,4_gplace.odb,detail_place,flow/detail_place.tcl))
$(eval $(call stage,$(SLICE),svb_slice,6_cts,5_place.odb,clock_tree,flow/clock_tree.tcl flow/scan_enable_tree.tcl))
$(eval $(call stage,$(SLICE),svb_slice,7_groute,6_cts.odb,global_route,flow/global_route.tcl))
$(eval $(call stage,$(SLICE),svb_slice,8_route,7_groute.odb,detail_route,flow/detail_route.tcl))
$(eval $(call stage,$(SLICE),svb_slice,9_final,8_route.odb,final,flow/final.tcl))

$(eval $(call stage,$(TOP),svb_top,2_floorplan,1_synth.v,floorplan,$(call floorplan_scripts,svb_top) pins/svb_top.pins $(SLICE)/svb_slice.lef $(RF_LEF) \
  pins/svb_top_north_1_5.txt))
$(eval $(call stage,$(TOP),svb_top,3_pdn,2_floorplan.odb,pdn,$(call pdn_scripts,svb_top)))
$(eval $(call stage,$(TOP),svb_top,4_gplace,3_pdn.odb,global_place,$(GPLACE_SCRIPTS),$(TOP)/check_setup.rpt))
$(eval $(call stage,$(TOP),svb_top,5_place,4_gplace.odb,detail_place,flow/detail_place.tcl))
$(eval $(call stage,$(TOP),svb_top,6_cts,5_place.odb,clock_tree,flow/clock_tree.tcl flow/scan_enable_tree.tcl $(SLICE)/svb_slice_fast.lib))
$(eval $(call stage,$(TOP),svb_top,7_groute,6_cts.odb,global_route,flow/global_route.tcl))
$(eval $(call stage,$(TOP),svb_top,8_route,7_groute.odb,detail_route,flow/detail_route.tcl))
$(eval $(call stage,$(TOP),svb_top,9_final,8_route.odb,final,flow/final.tcl))

# The last stage's views come with its database.
FINAL_VIEWS := 9_final.def 9_final.v 9_final.spef 9_final.sdc
$(addprefix $(SLICE)/,$(FINAL_VIEWS)): $(SLICE)/9_final.odb ;
$(addprefix $(TOP)/,$(FINAL_VIEWS)): $(TOP)/9_final.odb ;
$(TOP)/7_groute.def: $(TOP)/7_groute.odb ;
$(TOP)/3_pdn.def: $(TOP)/3_pdn.odb ;

# GDS
# KLayout puts the kit's cell layouts and the slices' GDS into the final
# DEF. The memories ship no layout and stay empty cells.
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GDS_ALLOW_EMPTY := fake.*

define gds
$(1)/gds.key: $(1)/9_final.def flow/gds_merge.py $(3) $(4) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(KIT_GDS))

$(1)/9_final.gds: $(1)/gds.key
	@echo 'GDS of $(2)'
	@klayout -zz -r flow/gds_merge.py -rd design=$(2) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(1)/9_final.def -rd lef_files='$(KIT_LEFS) $(abspath $(4))' -rd gds_files='$(KIT_GDS) $(abspath $(3))' \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$$@ > $(1)/9_final_gds.log 2>&1 \
	  || { tail -5 $(1)/9_final_gds.log; rm -f $$@; false; }
endef

$(eval $(call gds,$(SLICE),svb_slice,,$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef))
$(eval $(call gds,$(TOP),svb_top,$(SLICE)/9_final.gds,$(RF_LEF) \
  $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(SLICE)/svb_slice.lef))

# The merge must refuse a drawn layout that holds a cell of the design's
# own, such as a block's via of the same name and another shape.
gds_merge_broken: $(SLICE)/4_gplace.odb tests/cases/gds_clash.py flow/gds_merge.py
	@klayout -zz -r tests/cases/gds_clash.py -rd design=svb_slice -rd out_file=$(SLICE)/gds_clash.gds > /dev/null
	@if klayout -zz -r flow/gds_merge.py -rd design=svb_slice -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(SLICE)/4_gplace.def -rd lef_files='$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef' \
	  -rd gds_files='$(KIT_GDS) $(abspath $(SLICE)/gds_clash.gds)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out_file=$(SLICE)/gds_clash_merged.gds > $(SLICE)/gds_clash.log 2>&1; then \
	  echo 'FAIL the merge took a layout that overwrites the design'"'"'s own via'; false; \
	elif grep -q "holds cells of the design's own" $(SLICE)/gds_clash.log; then \
	  grep 'GDS error' $(SLICE)/gds_clash.log; echo 'PASS the merge refuses a layout that overwrites the design'"'"'s own via'; \
	else tail -5 $(SLICE)/gds_clash.log; echo 'FAIL the merge stopped for another reason'; false; fi

# SKEW ACROSS THE HIERARCHY
# One session a corner. The top adds the slice's own register arrivals of
# that corner behind each slice clock pin.
$(TOP)/skew.key: $(TOP)/9_final.odb $(SLICE)/skew.rpt flow/skew.tcl flow/load.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_top_env))

$(TOP)/skew.rpt: $(TOP)/skew.key
	@echo 'skew of svb_top'
	@$(svb_top_env) CORNER=slow SLICE_SKEW='$(abspath $(SLICE)/skew.rpt)' \
	  $(call run_pnr,$(TOP)/skew_slow,flow/skew.tcl)
	@$(svb_top_env) CORNER=fast SLICE_SKEW='$(abspath $(SLICE)/skew.rpt)' LIB_FILES='$(TOP_FAST_LIBS)' \
	  $(call run_pnr,$(TOP)/skew_fast,flow/skew.tcl)
	@cat $(TOP)/skew_slow.rpt $(TOP)/skew_fast.rpt > $@
	@cat $@

$(SLICE)/skew.key: $(SLICE)/9_final.odb flow/skew.tcl flow/load.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_slice_env))

$(SLICE)/skew.rpt: $(SLICE)/skew.key
	@echo 'skew of svb_slice'
	@$(svb_slice_env) CORNER=slow $(call run_pnr,$(SLICE)/skew_slow,flow/skew.tcl)
	@$(svb_slice_env) CORNER=fast LIB_FILES='$(SLICE_FAST_LIBS)' $(call run_pnr,$(SLICE)/skew_fast,flow/skew.tcl)
	@cat $(SLICE)/skew_slow.rpt $(SLICE)/skew_fast.rpt > $@
	@cat $@

# FLAT TIMING
# Both levels' routed netlists and parasitics in one session a corner, with
# each slice's registers behind its pins.
FLAT_LEFS := $(abspath $(RF_LEF)) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
flat_env = $(svb_top_env) SLICE_DIR='$(abspath $(SLICE))' FLAT_LEFS='$(FLAT_LEFS)'

$(TOP)/flat.key: $(TOP)/9_final.odb $(SLICE)/9_final.odb flow/flat_timing.tcl flow/load.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(TOP)/9_final.v $(SLICE)/9_final.v $(TOP)/9_final.spef $(SLICE)/9_final.spef,$(flat_env))

$(TOP)/flat.rpt: $(TOP)/flat.key
	@echo 'flat timing of svb_top'
	@$(flat_env) CORNER=slow LIB_FILES='$(SLICE_LIBS)' $(call run_pnr,$(TOP)/flat_slow,flow/flat_timing.tcl)
	@$(flat_env) CORNER=fast LIB_FILES='$(SLICE_FAST_LIBS)' $(call run_pnr,$(TOP)/flat_fast,flow/flat_timing.tcl)
	@cat $(TOP)/flat_slow.rpt $(TOP)/flat_fast.rpt > $@.new
	@cat $@.new
	@if grep -q '^FAIL' $@.new; then rm -f $@.new; false; else mv $@.new $@; fi

# IR ESTIMATE
# Static drop of the placed top, with a source under each bump. The slices'
# logic power follows their cell area in their final report.
$(TOP)/ir.key: $(TOP)/5_place.odb $(SLICE)/9_final.odb flow/ir.tcl flow/load.tcl $(call settings,svb_top) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_top_env))

$(TOP)/ir.rpt: $(TOP)/ir.key
	@echo 'IR estimate of svb_top'
	@$(svb_top_env) SLICE_AREA_REPORT='$(abspath $(SLICE)/9_final_area.rpt)' $(call run_pnr,$(TOP)/ir,flow/ir.tcl)
	@cat $@

# SLICE VIEWS
# One session a corner, so that each view holds its own corner's delays.
$(SLICE)/views.key: $(SLICE)/9_final.odb $(ABSTRACT_SDC) flow/abstract.tcl flow/load.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_slice_env) $(TYPICAL_LIBS) $(FAST_LIBS))

SLICE_VIEW_FILES := $(SLICE)/svb_slice.lef $(SLICE)/svb_slice_slow.lib $(SLICE)/svb_slice_typical.lib $(SLICE)/svb_slice_fast.lib
$(SLICE_VIEW_FILES) &: $(SLICE)/views.key
	@echo 'views of svb_slice'
	@$(svb_slice_env) SDC_FILE='$(abspath $(ABSTRACT_SDC))' CORNER=slow \
	  $(call run_pnr,$(SLICE)/6_abstract_slow,flow/abstract.tcl)
	@$(svb_slice_env) SDC_FILE='$(abspath $(ABSTRACT_SDC))' CORNER=typical \
	  LIB_FILES='$(TYPICAL_LIBS) $(abspath $(VIEW_LIBS))' \
	  $(call run_pnr,$(SLICE)/6_abstract_typical,flow/abstract.tcl)
	@$(svb_slice_env) SDC_FILE='$(abspath $(ABSTRACT_SDC))' CORNER=fast \
	  LIB_FILES='$(FAST_LIBS) $(abspath $(VIEW_LIBS))' \
	  $(call run_pnr,$(SLICE)/6_abstract_fast,flow/abstract.tcl)

# TOP VIEWS
# The same views of the top as released, for the integration of the block:
# after the IR ECO at the 943 ps grade, and routed at the 870 ps grade,
# whose drop needs none.
TOP_RELEASE := $(if $(GRADE),9_final,10_eco)
$(TOP)/views.key: $(TOP)/$(TOP_RELEASE).odb $(TOP_ABSTRACT_SDC) flow/abstract.tcl flow/load.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_top_env) $(TOP_TYPICAL_LIBS) $(TOP_FAST_LIBS))

TOP_VIEW_FILES := $(TOP)/svb_top.lef $(TOP)/svb_top_slow.lib $(TOP)/svb_top_typical.lib $(TOP)/svb_top_fast.lib
$(TOP_VIEW_FILES) &: $(TOP)/views.key
	@echo 'views of svb_top'
	@$(svb_top_env) SDC_FILE='$(abspath $(TOP_ABSTRACT_SDC))' CORNER=slow STAGE=$(TOP_RELEASE) \
	  $(call run_pnr,$(TOP)/10_abstract_slow,flow/abstract.tcl)
	@$(svb_top_env) SDC_FILE='$(abspath $(TOP_ABSTRACT_SDC))' CORNER=typical STAGE=$(TOP_RELEASE) LIB_FILES='$(TOP_TYPICAL_LIBS)' \
	  $(call run_pnr,$(TOP)/10_abstract_typical,flow/abstract.tcl)
	@$(svb_top_env) SDC_FILE='$(abspath $(TOP_ABSTRACT_SDC))' CORNER=fast STAGE=$(TOP_RELEASE) LIB_FILES='$(TOP_FAST_LIBS)' \
	  $(call run_pnr,$(TOP)/10_abstract_fast,flow/abstract.tcl)

# PICTURES
TOP_PICTURES := $(foreach kind,layout detail congestion,doc/images/svb_top$(GRADE_SUFFIX)_$(kind).png)
SLICE_PICTURE := doc/images/svb_slice$(GRADE_SUFFIX)_layout.png
pictures: $(TOP_PICTURES) $(SLICE_PICTURE)

$(TOP_PICTURES) &: $(TOP)/9_final.odb flow/images.tcl
	@$(svb_top_env) IMAGE_DIR='$(abspath doc/images)' $(call run_image,$(TOP)/9_images,flow/images.tcl)

$(SLICE_PICTURE): $(SLICE)/9_final.odb flow/images.tcl
	@$(svb_slice_env) IMAGE_DIR='$(abspath doc/images)' $(call run_image,$(SLICE)/9_images,flow/images.tcl)

# CLOSURE REPORTS
# Hold buffers of each level by the endpoints they serve, and the scan-enable
# slews on route estimates against extraction.
closure_reports: $(foreach level,$(SLICE) $(TOP),$(level)/hold_breakdown.rpt $(level)/slew_compare.rpt $(level)/clock_tree.rpt) \
  $(TOP)/repair_buffers.rpt $(SLICE)/spare_tracks.rpt $(TOP)/spare_tracks.rpt

# Free tracks around each spare cluster of the routed slice and of the top
# after the IR ECO, with each level's spare list for the hand-off.
SPARE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

$(SLICE)/spare_tracks.rpt: $(SLICE)/9_final.def scripts/spare_tracks.py
	python3 scripts/spare_tracks.py $< --lef $(SPARE_LEFS) --list $(SLICE)/svb_slice_spares.txt > $@.new
	@mv $@.new $@
	@cat $@

$(TOP)/spare_tracks.rpt: $(TOP)/$(TOP_RELEASE).def scripts/spare_tracks.py
	python3 scripts/spare_tracks.py $< --lef $(SPARE_LEFS) --list $(TOP)/svb_top_spares.txt > $@.new
	@mv $@.new $@
	@cat $@

$(SLICE)/clock_tree.rpt: $(SLICE)/9_final.odb scripts/clock_tree.tcl
	@$(svb_slice_env) STAGE=9_final REPORT='$(abspath $@)' $(call run_pnr,$(SLICE)/clock_tree,scripts/clock_tree.tcl)
	@cat $@

$(TOP)/clock_tree.rpt: $(TOP)/9_final.odb scripts/clock_tree.tcl
	@$(svb_top_env) STAGE=9_final REPORT='$(abspath $@)' $(call run_pnr,$(TOP)/clock_tree,scripts/clock_tree.tcl)
	@cat $@

$(SLICE)/hold_breakdown.rpt: $(SLICE)/9_final.odb scripts/hold_breakdown.tcl
	@$(svb_slice_env) STAGE=9_final REPORT='$(abspath $@)' $(call run_pnr,$(SLICE)/hold_breakdown,scripts/hold_breakdown.tcl)
	@cat $@

$(TOP)/hold_breakdown.rpt: $(TOP)/9_final.odb scripts/hold_breakdown.tcl
	@$(svb_top_env) STAGE=9_final REPORT='$(abspath $@)' $(call run_pnr,$(TOP)/hold_breakdown,scripts/hold_breakdown.tcl)
	@cat $@

%/slew_compare.rpt: %/9_final.odb scripts/slew_compare.py
	python3 scripts/slew_compare.py --estimate $*/7_groute_scan_enable.txt --extracted $*/9_final_scan_enable.txt \
	  --estimate-spef $*/7_groute_estimate_slow.spef --extracted-spef $*/9_final.spef > $@.new
	@mv $@.new $@
	@cat $@

# IR MAPS
# Drawn from the voltage tables of the last whole sign-off run of each level.
IR_MAPS := $(foreach level,svb_slice$(GRADE_SUFFIX) svb_top$(GRADE_SUFFIX),$(foreach net,vdd vss,doc/images/$(level)_ir_$(net).png))
ir_maps: $(IR_MAPS)

doc/images/%_ir_vdd.png: $(BUILD)/signoff/%/ir/VDD.voltage.csv scripts/ir_map.py signoff/%.limits.toml
	python3 scripts/ir_map.py $< --supply 0.7 --limits signoff/$*.limits.toml --out $@

doc/images/%_ir_vss.png: $(BUILD)/signoff/%/ir/VSS.voltage.csv scripts/ir_map.py signoff/%.limits.toml
	python3 scripts/ir_map.py $< --supply 0.7 --ground --limits signoff/$*.limits.toml --out $@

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

# The checks must fail on a placed slice with a floating spare input and on
# one with a spare cluster missing.
check_spares_broken: $(SLICE)/4_gplace.odb tests/cases/spare_faults.tcl scripts/check_floorplan.tcl
	@for fault in floating missing; do \
	  $(svb_slice_env) STAGE=4_gplace SPARE_FAULT=$$fault $(call run_pnr,$(SLICE)/spare_$$fault,tests/cases/spare_faults.tcl) || exit 1; \
	  if $(svb_slice_env) STAGE=4_gplace_$$fault $(call run_pnr,$(SLICE)/check_spare_$$fault,scripts/check_floorplan.tcl); then \
	    echo "FAIL the checks passed a slice with a $$fault spare fault"; exit 1; fi; \
	  grep -E '^FAIL.*spare' $(SLICE)/check_spare_$$fault.log || { echo "FAIL the $$fault fault failed no spare check"; exit 1; }; \
	  echo "PASS the checks fail on a slice with a $$fault spare fault"; \
	done

# The final databases against the same targets, and the top's once more
# with targets that it cannot meet, which must fail.
check_final: $(SLICE)/9_final.odb $(TOP)/9_final.odb
	@$(svb_slice_env) STAGE=9_final $(call run_pnr,$(SLICE)/check_final,scripts/check_floorplan.tcl) \
	  || { $(call report_checks,$(SLICE)/check_final.log); false; }
	@$(call report_checks,$(SLICE)/check_final.log)
	@$(svb_top_env) STAGE=9_final $(call run_pnr,$(TOP)/check_final,scripts/check_floorplan.tcl) \
	  || { $(call report_checks,$(TOP)/check_final.log); false; }
	@$(call report_checks,$(TOP)/check_final.log)
	@if $(svb_top_env) STAGE=9_final TIGHT_TARGETS=1 $(call run_pnr,$(TOP)/check_tight,scripts/check_floorplan.tcl); then \
	  echo 'FAIL the checks passed targets that the top cannot meet'; false; \
	else grep -E '^FAIL' $(TOP)/check_tight.log; echo 'PASS the checks fail on targets that the top cannot meet'; fi

# BARE RAIL STUBS
# The longest bare rail stub of each level's routed layout, which fails past
# the grid's own longest (scripts/rail_stubs.tcl), and the same check on the
# top's grid built again on its floorplan without the rail-end ties
# (tests/cases/rail_ends_untied.tcl), which must fail. The 943 ps slice's
# grid has no ties, so that grade checks its top alone (rail_stubs_top).
report_stubs = grep -E '^(RAILS|STUB|PASS|FAIL)' $(1)

rail_stubs: rail_stubs_top $(SLICE)/9_final.odb scripts/rail_stubs.tcl
	@$(svb_slice_env) STAGE=9_final $(call run_pnr,$(SLICE)/rail_stubs,scripts/rail_stubs.tcl) \
	  || { $(call report_stubs,$(SLICE)/rail_stubs.log); false; }
	@$(call report_stubs,$(SLICE)/rail_stubs.log)

rail_stubs_top: $(TOP)/9_final.odb scripts/rail_stubs.tcl
	@$(svb_top_env) STAGE=9_final $(call run_pnr,$(TOP)/rail_stubs,scripts/rail_stubs.tcl) \
	  || { $(call report_stubs,$(TOP)/rail_stubs.log); false; }
	@$(call report_stubs,$(TOP)/rail_stubs.log)

rail_stubs_broken: $(TOP)/2_floorplan.odb scripts/rail_stubs.tcl tests/cases/rail_ends_untied.tcl
	@$(svb_top_env) $(call run_pnr,$(TOP)/rail_ends_untied,tests/cases/rail_ends_untied.tcl)
	@if $(svb_top_env) STAGE=rail_ends_untied $(call run_pnr,$(TOP)/rail_stubs_untied,scripts/rail_stubs.tcl); then \
	  echo 'FAIL the check passed the grid of the top without rail-end ties'; false; \
	elif grep -q '^FAIL rail stubs' $(TOP)/rail_stubs_untied.log; then \
	  grep -E '^(RAILS|FAIL)' $(TOP)/rail_stubs_untied.log; echo 'PASS the check fails on the grid of the top without rail-end ties'; \
	else tail -5 $(TOP)/rail_stubs_untied.log; echo 'FAIL the check stopped for another reason'; false; fi

# BUMP SOURCES
# The feed points in each top configuration against the bumps that the
# built grid gives (scripts/bump_sources.py), and once more against a copy
# with one point moved, which must fail.
BUMP_CONFIGS := $(if $(GRADE),signoff/svb_top$(GRADE_SUFFIX).toml,signoff/svb_top.toml signoff/svb_top_eco.toml \
  signoff/svb_top_rev2.toml)

bump_sources: $(TOP)/3_pdn.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< --check $(BUMP_CONFIGS)

# The pads of both rails alternate on one grid at the bump pitch in every
# top configuration, and the check fails on release 1.7's sources, whose
# VSS pads sat beside the VDD pads.
bump_sites:
	python3 scripts/bump_sources.py --sites signoff/svb_top.toml signoff/svb_top_eco.toml signoff/svb_top_rev2.toml \
	  signoff/svb_top_1150.toml

bump_sites_broken:
	! python3 scripts/bump_sources.py --sites tests/cases/bump_sources_shared_sites.toml

bump_sources_broken: $(TOP)/3_pdn.def scripts/bump_sources.py
	@sed '0,/\["M9", /s//["M9", 1/' $(firstword $(BUMP_CONFIGS)) > $(TOP)/bump_moved.toml
	@if python3 scripts/bump_sources.py $< --check $(TOP)/bump_moved.toml; then \
	  echo 'FAIL the check passed a configuration with a moved feed point'; false; \
	else echo 'PASS the check fails on a configuration with a moved feed point'; fi

# PATH CLASSES
# The setup endpoints of a stage under SLACK_BELOW ps at the slow corner, by
# the class of their worst path (scripts/path_classes.tcl), at each level.
CLASS_STAGE ?= 5_place
SLACK_BELOW ?= 10
CLOCK_SKEW_PS ?= 20
class_env = STAGE=$(CLASS_STAGE) SLACK_BELOW=$(SLACK_BELOW) CLOCK_SKEW_PS=$(CLOCK_SKEW_PS)

path_classes: $(SLICE)/$(CLASS_STAGE).odb $(TOP)/$(CLASS_STAGE).odb scripts/path_classes.tcl
	@$(svb_slice_env) $(class_env) REPORT='$(abspath $(SLICE)/$(CLASS_STAGE)_classes.rpt)' \
	  $(call run_pnr,$(SLICE)/$(CLASS_STAGE)_classes,scripts/path_classes.tcl)
	@$(svb_top_env) $(class_env) REPORT='$(abspath $(TOP)/$(CLASS_STAGE)_classes.rpt)' \
	  $(call run_pnr,$(TOP)/$(CLASS_STAGE)_classes,scripts/path_classes.tcl)
	@for level in $(SLICE) $(TOP); do echo "$$level/$(CLASS_STAGE)_classes.rpt"; tail -7 $$level/$(CLASS_STAGE)_classes.rpt; done

# RELEASE 1.5
# The 943 ps grade's netlists and layouts against release 1.5's closing
# build, whose checksums runs/release_1_5_layouts.sha256 holds.
RELEASE_1_5 := $(abspath runs/release_1_5_layouts.sha256)
released_compare: $(SLICE)/1_synth.v $(SLICE)/9_final.def $(SLICE)/9_final.v $(TOP)/1_synth.v $(TOP)/9_final.def \
  $(TOP)/9_final.v $(TOP)/10_eco.def $(TOP)/10_eco.v $(TOP)/11_rev2.def $(TOP)/11_rev2.v
	cd $(BUILD) && sha256sum --check --strict $(RELEASE_1_5)

# DROP-IN PINS
# A grade's top against the 943 ps grade's: outline, pins, their order,
# kinds, layers and shapes (scripts/lef_pins.py), and the comparison once
# more against a copy of that abstract with one pin moved, which must fail.
# RELEASED_BUILD names the 943 ps grade's build folder.
RELEASED_BUILD ?= build
lef_pins: $(TOP)/svb_top.lef $(RELEASED_BUILD)/top/svb_top.lef scripts/lef_pins.py
	python3 scripts/lef_pins.py $(RELEASED_BUILD)/top/svb_top.lef $(TOP)/svb_top.lef --macro svb_top

lef_pins_broken: $(RELEASED_BUILD)/top/svb_top.lef scripts/lef_pins.py tests/cases/moved_pin.py
	@mkdir -p $(TOP)
	@python3 tests/cases/moved_pin.py $< $(TOP)/svb_top_moved_pin.lef
	@if python3 scripts/lef_pins.py $< $(TOP)/svb_top_moved_pin.lef --macro svb_top; then \
	  echo 'FAIL the comparison passed an abstract with a moved pin'; false; \
	else echo 'PASS the comparison fails on an abstract with a moved pin'; fi

# EQUIVALENCE
# The last netlist of the slice's CI flow against the RTL, scan held off.
equivalence: $(SLICE)/4_gplace.odb
	@echo 'equivalence of svb_slice at 4_gplace'
	@$(svb_slice_env) STAGE=4_gplace $(call run_pnr,$(SLICE)/4_gplace_netlist,flow/write_netlist.tcl)
	@$(call run_equivalence,$(SLICE),svb_slice,$(SLOW_LIBS) $(abspath $(VIEW_LIBS)),-G STAGE_ENTRIES=$(STAGE_ENTRIES) $(abspath $(RTL_FILES)))

# HAND-OFF
# The views that leave the block: the slice as routed and the top as
# released, each with GDS, LEF, Liberty at every corner, netlist, SPEF and
# spare list, and the constraints of every mode with the files they source.
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(SLICE)/9_final.gds $(SLICE_VIEW_FILES) $(SLICE)/9_final.v $(SLICE)/9_final.spef \
  $(TOP)/$(TOP_RELEASE).gds $(TOP_VIEW_FILES) $(TOP)/$(TOP_RELEASE).v $(TOP)/$(TOP_RELEASE).spef
HANDOFF_SDC := $(SLICE_MODE_SDC) $(TOP_MODE_SDC)

handoff: $(HANDOFF_FILES) $(HANDOFF_SDC) $(SLICE)/spare_tracks.rpt $(TOP)/spare_tracks.rpt
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints
	@$(if $(GRADE),,$(MAKE) --no-print-directory rev2_handoff)
	@cp $(SLICE)/svb_slice_spares.txt $(TOP)/svb_top_spares.txt $(HANDOFF)/
	@for file in $(SLICE)/9_final.gds $(SLICE)/9_final.v $(SLICE)/9_final.spef; do \
	  cp $$file $(HANDOFF)/svb_slice$${file##*/9_final}; done
	@for file in $(TOP)/$(TOP_RELEASE).gds $(TOP)/$(TOP_RELEASE).v $(TOP)/$(TOP_RELEASE).spef; do \
	  cp $$file $(HANDOFF)/svb_top$${file##*/$(TOP_RELEASE)}; done
	@cp $(SLICE_VIEW_FILES) $(TOP_VIEW_FILES) $(HANDOFF)/
	@cp $(HANDOFF_SDC) $(HANDOFF)/constraints/
	@cd $(HANDOFF) && sha256sum $$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS
	@ls -R $(HANDOFF)

# TARGETS
slice: $(SLICE)/svb_slice.lef $(SLICE)/9_final.gds
top: $(TOP)/9_final.gds

slice_synth: $(SLICE)/1_synth.v
slice_floorplan: $(SLICE)/2_floorplan.odb
slice_pdn: $(SLICE)/3_pdn.odb
slice_gplace: $(SLICE)/4_gplace.odb
slice_place: $(SLICE)/5_place.odb
slice_cts: $(SLICE)/6_cts.odb
slice_groute: $(SLICE)/7_groute.odb
slice_route: $(SLICE)/8_route.odb
slice_final: $(SLICE)/9_final.odb
slice_gds: $(SLICE)/9_final.gds
slice_views: $(SLICE)/svb_slice.lef
slice_skew: $(SLICE)/skew.rpt
top_synth: $(TOP)/1_synth.v
top_floorplan: $(TOP)/2_floorplan.odb
top_pdn: $(TOP)/3_pdn.odb
top_gplace: $(TOP)/4_gplace.odb
top_place: $(TOP)/5_place.odb
top_cts: $(TOP)/6_cts.odb
top_groute: $(TOP)/7_groute.odb
top_route: $(TOP)/8_route.odb
top_final: $(TOP)/9_final.odb
top_gds: $(TOP)/9_final.gds
top_ir: $(TOP)/ir.rpt
flat_timing: $(TOP)/flat.rpt
top_skew: $(TOP)/skew.rpt
top_views: $(TOP)/svb_top.lef

# CONTINUOUS INTEGRATION
# The directed testbenches at both grades, and the sign-off command's
# function and coverage checks at both levels, the slice flow
# through global placement with its log checks, the floorplan and scan
# check, the equivalence of the placed slice netlist with the RTL, the
# early constraint run of each level, and revision 2's bench, on its own RTL
# and, where it must fail, on revision 1's. Mutants run at the top, whose draw
# covers the slice's modules too. The top's early run reads its synthesized
# netlist, which needs the slice's timing view. The 870 ps grade's lock,
# design, bench and coverage checks run the released bench at that grade's
# period.
SIGNOFF_CORES ?= 8
CI_OUT := $(BUILD)/signoff

ci: tool_check stress_sim directed_sim directed_sim_broken bump_sites bump_sites_broken
	$(MAKE) GRADE=1150 directed_sim
	signoff run signoff/svb_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_top
	signoff run signoff/svb_slice.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_slice
	$(MAKE) $(SLICE)/4_gplace.odb
	$(MAKE) check_floorplan
	$(MAKE) check_spares_broken
	$(MAKE) mutant_checks
	$(MAKE) gds_merge_broken
	$(MAKE) power_breakdown_broken
	$(MAKE) equivalence
	signoff run signoff/svb_slice.toml --early $(SLICE)/4_gplace.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/early_slice
	$(MAKE) $(TOP)/1_synth.v
	signoff run signoff/svb_top.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_CORES) --out $(CI_OUT)/early_top
	$(MAKE) rev2_sources
	signoff run signoff/svb_top_rev2.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_rev2
	$(MAKE) rev2_bench_broken
	signoff run signoff/svb_top_1150.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(CI_OUT)/ci_top_1150

# DIRECTED TESTS
# The directed testbenches of tests/cases, judged against the grade's known
# misses, which must still fail. directed_sim_broken shows the verdict
# failing on a log with an unlisted failure and on a run cut short.
DIRECTED_BENCHES := column_edges_tb rates_tb
DIRECTED_GRADE := $(if $(GRADE),$(GRADE),943)

directed_sim:
	@mkdir -p $(BUILD)/directed
	@for bench in $(DIRECTED_BENCHES); do $(call run_directed_sim,$$bench,$(BUILD)/directed/$$bench.log) || true; done
	python3 scripts/directed_verdict.py --misses tests/cases/known_misses.txt --grade $(DIRECTED_GRADE) \
	  $(addprefix $(BUILD)/directed/,$(addsuffix .log,$(DIRECTED_BENCHES)))

# RATE PROBE
# The rates testbench's random mixes over PROBE_SEEDS columns each, outside
# CI, with a summary of the columns over their bound (runs/r31_drain_rate.rst).
PROBE_SEEDS ?= 40
PROBE_CASES := mixed_0_1024 mixed_13_1024 mixed_8_64
.PHONY: rate_probe
rate_probe:
	@mkdir -p $(BUILD)/probe
	@for case in $(PROBE_CASES); do $(call run_rate_probe,$$case,$(PROBE_SEEDS),$(BUILD)/probe/$$case.log) || true; done
	python3 scripts/probe_summary.py $(DIRECTED_GRADE) $(addprefix $(BUILD)/probe/,$(addsuffix .log,$(PROBE_CASES)))

directed_sim_broken:
	! python3 scripts/directed_verdict.py --misses tests/cases/known_misses.txt --grade 943 tests/cases/directed/unlisted_fail.log
	! python3 scripts/directed_verdict.py --misses tests/cases/known_misses.txt --grade 943 tests/cases/directed/cut_short.log

# GATHER TRACES
# Cycle tables of the bench's gather run from its waveform: one 16-byte
# view through the distributor, slice 0 and the merger, and the slices'
# reads and pulls on the 1,000-byte views. TRACE_SOURCE names another
# checkout to trace its RTL against the same bench.
TRACE := $(BUILD)/trace
TRACE_SOURCE ?= .
DUT := svb_tb.dut
TRACE_COMMON := --clock $(DUT).clk_core --when log --signal log=svb_tb.logging
TRACE_VIEW := --signal in_ready=$(DUT).in_tready --signal view_queue=$(DUT).u_gather_lookup.view_count \
  --signal advance=$(DUT).u_gather_lookup.request_advance --signal record_room=$(DUT).u_gather_lookup.result_space \
  --signal credit_room=$(DUT).u_gather_lookup.credit_space --signal reply=$(DUT).u_gather_lookup.reply_valid \
  --signal request=$(DUT).u_gather_lookup.gq_valid --signal records=$(DUT).u_merger.u_gather.order_count \
  --signal s0_in=$(DUT).u_slice0.gq_valid_q --signal s0_queue=$(DUT).u_slice0.u_gather.queue_valid \
  --signal s0_check=$(DUT).u_slice0.u_gather.checked_valid --signal s0_grant=$(DUT).u_slice0.u_gather.read_grant \
  --signal s0_fifo=$(DUT).u_slice0.u_gather.beat_push --signal s0_credits=$(DUT).u_slice0.u_gather.credits \
  --signal s0_avail=$(DUT).u_slice0.rt_gather_avail --signal s0_pull=$(DUT).u_slice0.rt_pull_q \
  --signal s0_return=$(DUT).u_slice0.rt_valid --signal pull=$(DUT).u_merger.u_gather.pull_grant \
  --signal pull_slice=$(DUT).u_merger.u_gather.pull_slice --signal packed=$(DUT).u_merger.u_gather.consume \
  --signal view_end=$(DUT).u_merger.u_gather.order_pop
TRACE_LONG := $(foreach s,0 1 2 3,--signal s$(s)_grant=$(DUT).u_slice$(s).u_gather.read_grant \
  --signal s$(s)_credits=$(DUT).u_slice$(s).u_gather.credits --signal s$(s)_pull=$(DUT).u_slice$(s).rt_pull_q) \
  --signal pull=$(DUT).u_merger.u_gather.pull_grant --signal pull_slice=$(DUT).u_merger.u_gather.pull_slice \
  --signal packed=$(DUT).u_merger.u_gather.consume --signal records=$(DUT).u_merger.u_gather.order_count \
  --signal data_out=$(DUT).u_merger.data_take

# GATHER STRESS TEST
# Core reset in mid-gather, a long pl_tready stall under a gather batch and
# pack beats, and batches of failed views, checked from the pins alone.
stress_sim:
	@mkdir -p $(BUILD)/stress
	$(call run_stress_sim,$(BUILD)/stress/gather_stress.log) || { tail -20 $(BUILD)/stress/gather_stress.log; false; }
	grep -E '^FIGURE|PASS|FAIL' $(BUILD)/stress/gather_stress.log
	grep -q '^STRESS PASS' $(BUILD)/stress/gather_stress.log

gather_trace:
	@mkdir -p $(TRACE)
	$(call run_rtl_wave,$(abspath $(TRACE_SOURCE)),gather,$(abspath $(TRACE))/gather.vcd,$(abspath $(TRACE))/gather.log)
	grep -E '^FIGURE|^BENCH' $(TRACE)/gather.log
	grep -q '^BENCH PASS' $(TRACE)/gather.log
	python3 scripts/wave_table.py $(TRACE)/gather.vcd $(TRACE_COMMON) $(TRACE_VIEW) --rows 40 > $(TRACE)/view16.txt
	python3 scripts/wave_table.py $(TRACE)/gather.vcd $(TRACE_COMMON) $(TRACE_LONG) > $(TRACE)/gather_all.txt
	@echo "$(TRACE)/view16.txt and $(TRACE)/gather_all.txt"

# SIGN-OFF
# Both levels from the committed files to GDS and views, the whole sign-off
# run at each level, the slice first since the top's run reads its verdict,
# then the IR ECO on the top's routed database and the whole run of its own
# configuration, revision 2's top through the same stages and its run, and
# the project's own checks (grade_943_signoff); and the same for the 870 ps
# grade (grade_1150_signoff). The two grades share no build folder, so they
# run side by side, each sign-off run on SIGNOFF_CORES of the machine's
# cores: first both grades' layouts, since the 870 ps grade's own checks
# compare with the 943 ps grade's top, then both grades' runs and checks,
# the 870 ps grade's output in $(BUILD)/grade_1150_signoff.log. Each
# side's runs take SIGNOFF_SIDE_CORES cores, so that both fit the machine's
# fifteen. Every step
# runs, and any failure fails the target at the end. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv, for the ECO's run too. released_compare, which
# holds the 943 ps grade to release 1.5's files, runs at commit 1893339.
SIGNOFF_FLAGS ?=
SIGNOFF_OWN := flat_timing check_final scan_sim scan_sim_broken reset_sim reset_sim_broken ir_maps closure_reports \
  power_breakdown power_breakdown_broken eco_whole_drop eco_maps mutant_checks bump_sources bump_sources_broken bump_sites bump_sites_broken \
  rail_stubs_top rail_stubs_broken
.PHONY: grade_943_layouts grade_943_signoff
SIGNOFF_SIDE_CORES ?= 7

signoff:
	@mkdir -p $(BUILD); status=0; \
	$(MAKE) --no-print-directory grade_1150 > $(BUILD)/grade_1150_layouts.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory grade_943_layouts || status=1; \
	wait $$grade || { status=1; tail -40 $(BUILD)/grade_1150_layouts.log; }; \
	$(MAKE) --no-print-directory grade_1150_signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) \
	  > $(BUILD)/grade_1150_signoff.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory grade_943_signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) \
	  || status=1; \
	wait $$grade || status=1; \
	cat $(BUILD)/grade_1150_signoff.log; \
	exit $$status

grade_943_layouts: slice top top_views rev2_top pictures

grade_943_signoff: grade_943_layouts
	@status=0; \
	signoff run signoff/svb_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/svb_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco_signoff ECO_SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	$(MAKE) --no-print-directory rev2_signoff REV2_SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	for target in $(SIGNOFF_OWN); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# THE 870 PS GRADE
# grade_1150 builds the grade's layouts and views alone, for working runs,
# and grade_1150_signoff signs them off with the project's own checks, as
# the sign-off target does for both grades. Inside, GRADE=1150 names the
# grade's files and build folder. The grade's own checks add the rail
# stubs and the drop-in pins, with their broken cases, to the released
# grade's set, and judge the routed top, which needs no IR ECO.
GRADE_OWN := rail_stubs rail_stubs_broken lef_pins lef_pins_broken flat_timing top_skew check_final scan_sim \
  scan_sim_broken reset_sim reset_sim_broken ir_maps closure_reports power_breakdown power_breakdown_broken \
  whole_drop mutant_checks bump_sources bump_sources_broken
GRADE_SIGNOFF_FLAGS ?=
.PHONY: grade_1150 grade_1150_signoff grade_signoff whole_drop

grade_1150:
	$(MAKE) --no-print-directory GRADE=1150 slice top top_views pictures

grade_1150_signoff:
	$(MAKE) --no-print-directory GRADE=1150 grade_signoff GRADE_SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

grade_signoff: slice top top_views pictures
	@status=0; \
	signoff run signoff/svb_slice$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) -D build=$(BUILD) $(GRADE_SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_RUNS)/svb_slice$(GRADE_SUFFIX) || status=1; \
	signoff run signoff/svb_top$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) -D build=$(BUILD) $(GRADE_SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_RUNS)/svb_top$(GRADE_SUFFIX) || status=1; \
	for target in $(GRADE_OWN); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# WHOLE DROP
# The slice's own drop on top of the top's drop under each slice, from the
# grade's whole runs.
whole_drop: $(SIGNOFF_RUNS)/$(SLICE_RUN)/report.json $(SIGNOFF_RUNS)/$(TOP_RUN)/report.json scripts/whole_drop.py
	python3 scripts/whole_drop.py --slice $(SIGNOFF_RUNS)/$(SLICE_RUN) --top routed=$(SIGNOFF_RUNS)/$(TOP_RUN) \
	  --def $(TOP)/9_final.def --lef $(SLICE)/svb_slice.lef > $(SIGNOFF_RUNS)/whole_drop.txt.new \
	  || { cat $(SIGNOFF_RUNS)/whole_drop.txt.new; false; }
	@mv $(SIGNOFF_RUNS)/whole_drop.txt.new $(SIGNOFF_RUNS)/whole_drop.txt
	@cat $(SIGNOFF_RUNS)/whole_drop.txt

clean:
	rm -rf $(SLICE) $(TOP) $(VIEWS) $(HANDOFF)

# The IR ECO of revision 1's top. Revision 2 reads the names above.
$(eval $(call ir_eco,$(TOP),svb_top))
include eco/rev2.mk
include eco/rev2_bench.mk
