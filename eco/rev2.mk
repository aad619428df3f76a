# REVISION 2
# Revision 2's RTL, model and bench are patched copies in the build folder,
# so rtl/ and tb/ stay those of revision 1. Its top is laid out by the same
# stages and IR ECO as revision 1's, from its own synthesis and settings
# (flow/settings/svb_top_rev2.tcl), against revision 1's slices. The metal ECO of the change list below made
# revision 2 on release 1.4's top and is kept for such work, outside the
# sign-off target.

.PHONY: rev2_sources rev2_synth

REV2 := $(BUILD)/rev2
REV2_PATCHES := eco/rev2/rtl.patch eco/rev2/model.patch eco/rev2/tb.patch
REV2_RTL_FILES := $(addprefix $(REV2)/,$(RTL_FILES))
REV2_TB_FILES := $(REV2)/tb/svb_model.sv $(REV2)/tb/svb_tb.sv
REV2_DESIGN := $(REV2)/design.json

rev2_sources: $(REV2_DESIGN)

# SOURCES
$(REV2)/sources.key: $(RTL_FILES) tb/svb_model.sv tb/svb_tb.sv $(REV2_PATCHES) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(REV2_RTL_FILES) $(REV2_TB_FILES) &: $(REV2)/sources.key
	@rm -rf $(REV2)/rtl $(REV2)/tb && mkdir -p $(REV2)/tb
	@cp -r rtl $(REV2)/ && cp tb/svb_model.sv tb/svb_tb.sv $(REV2)/tb/
	@for patch in $(abspath $(REV2_PATCHES)); do \
	  (cd $(REV2) && patch -p1 -s --no-backup-if-mismatch < $$patch) || { echo "FAIL $$patch does not apply"; exit 1; }; done
	@echo 'revision 2 sources in $(REV2)'

$(REV2_DESIGN): design.json scripts/design_copy.py $(REV2_RTL_FILES) $(REV2_TB_FILES)
	python3 scripts/design_copy.py design.json --folder $(REV2) --out $@

# SYNTHESIS AND LAYOUT
# The top of revision 2 against the same slice view and constraints, then
# every stage of revision 1's top.
REV2_TOP := $(REV2)/top
svb_top_rev2_env = $(svb_top_env) SETTINGS=svb_top_rev2 LEVEL_DIR='$(abspath $(REV2_TOP))' RTL_FILES='$(abspath $(REV2_RTL_FILES))'

$(eval $(call synthesis,$(REV2_TOP),svb_top_rev2,$(TOP_SDC) $(REV2_RTL_FILES),$(SLICE)/svb_slice_slow.lib))
$(eval $(call stage,$(REV2_TOP),svb_top_rev2,2_floorplan,1_synth.v,floorplan,$(call floorplan_scripts,svb_top) pins/svb_top.pins \
  $(SLICE)/svb_slice.lef $(RF_LEF) pins/svb_top_north_1_5.txt))
$(eval $(call stage,$(REV2_TOP),svb_top_rev2,3_pdn,2_floorplan.odb,pdn,$(call pdn_scripts,svb_top)))
$(eval $(call stage,$(REV2_TOP),svb_top_rev2,4_gplace,3_pdn.odb,global_place,$(GPLACE_SCRIPTS),$(REV2_TOP)/check_setup.rpt))
$(eval $(call stage,$(REV2_TOP),svb_top_rev2,5_place,4_gplace.odb,detail_place,flow/detail_place.tcl))
$(eval $(call stage,$(REV2_TOP),svb_top_rev2,6_cts,5_place.odb,clock_tree,flow/clock_tree.tcl flow/scan_enable_tree.tcl \
  $(SLICE)/svb_slice_fast.lib))
$(eval $(call stage,$(REV2_TOP),svb_top_rev2,7_groute,6_cts.odb,global_route,flow/global_route.tcl))
$(eval $(call stage,$(REV2_TOP),svb_top_rev2,8_route,7_groute.odb,detail_route,flow/detail_route.tcl))
$(eval $(call stage,$(REV2_TOP),svb_top_rev2,9_final,8_route.odb,final,flow/final.tcl))
$(addprefix $(REV2_TOP)/,$(FINAL_VIEWS)): $(REV2_TOP)/9_final.odb ;
$(eval $(call ir_eco,$(REV2_TOP),svb_top_rev2))

.PHONY: rev2_top
rev2_synth: $(REV2_TOP)/1_synth.v
rev2_top: $(REV2_TOP)/10_eco.gds

# METAL ECO
# Revision 2's change list on release 1.4's top, by the metal ECO stage,
# with the VSS rail ties that the stage draws after routing. It names that
# top's cells and nets and runs at commit 1893339.
REV2_CHANGES := eco/changes/rev2.txt
REV2_RAIL_TIES := eco/changes/rev2_rail_ties.txt
REV2_VIEWS := 11_rev2.def 11_rev2.v 11_rev2.spef 11_rev2.sdc

.PHONY: rev2_eco rev2_gds
rev2_eco: $(TOP)/11_rev2.odb
rev2_gds: $(TOP)/11_rev2.gds

# FEASIBILITY
# Before any edit: the spare cells that the list needs against those in
# reach, the wire it adds, and the slack through every design pin it moves.
$(TOP)/11_rev2_feasibility.key: $(TOP)/10_eco.odb flow/load.tcl flow/settings/svb_top.tcl eco/feasibility.tcl \
  eco/change_list.tcl $(REV2_CHANGES) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_top_env))

$(TOP)/11_rev2_feasibility.rpt: $(TOP)/11_rev2_feasibility.key
	@echo 'feasibility of revision 2 on svb_top'
	@$(svb_top_env) METAL_CHANGES='$(abspath $(REV2_CHANGES))' ECO_STAGE=11_rev2 \
	  $(call run_pnr,$(TOP)/11_rev2_feasibility,eco/feasibility.tcl)
	@cat $@

# The report must fail on a list that takes a spare from beyond the reach,
# and on one that needs more cells of a type than lie in reach.
.PHONY: rev2_feasibility_broken
rev2_feasibility_broken: $(TOP)/10_eco.odb eco/feasibility.tcl eco/change_list.tcl
	@for case in far_spare short_spares; do \
	  if $(svb_top_env) METAL_CHANGES='$(abspath tests/cases/eco)/'$$case.txt ECO_STAGE=feasibility_$$case \
	    $(call run_pnr,$(TOP)/feasibility_$$case,eco/feasibility.tcl) > /dev/null; then \
	    echo "FAIL the feasibility report passed the $$case list"; exit 1; fi; \
	  grep -q 'short, or spares lie beyond' $(TOP)/feasibility_$$case.log \
	    || { echo "FAIL the $$case list stopped for another reason"; exit 1; }; \
	  grep -E 'beyond the reach|needed +[0-9]+ in reach' $(TOP)/feasibility_$${case}_feasibility.rpt \
	    | awk '/beyond/ || $$2 > $$4'; \
	  echo "PASS the feasibility report fails on the $$case list"; \
	done

$(TOP)/11_rev2.key: $(TOP)/10_eco.odb $(TOP)/11_rev2_feasibility.rpt flow/load.tcl flow/settings/svb_top.tcl $(PNR_HOOKS) \
  eco/metal_eco.tcl eco/change_list.tcl eco/rail_ties.tcl $(REV2_CHANGES) $(REV2_RAIL_TIES) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_top_env))

$(TOP)/11_rev2.odb: $(TOP)/11_rev2.key
	@echo '11_rev2 of svb_top from $(REV2_CHANGES)'
	@$(svb_top_env) METAL_CHANGES='$(abspath $(REV2_CHANGES))' RAIL_TIES='$(abspath $(REV2_RAIL_TIES))' ECO_STAGE=11_rev2 \
	  $(call run_pnr,$(TOP)/11_rev2,eco/metal_eco.tcl)
	@$(call check_pnr_log,$(TOP)/11_rev2)

$(addprefix $(TOP)/,$(REV2_VIEWS)): $(TOP)/11_rev2.odb ;

$(TOP)/11_rev2_gds.key: $(TOP)/11_rev2.def flow/gds_merge.py $(SLICE)/9_final.gds $(ECO_GDS_LEFS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(KIT_GDS))

$(TOP)/11_rev2.gds: $(TOP)/11_rev2_gds.key
	@echo 'GDS of svb_top, revision 2'
	@klayout -zz -r flow/gds_merge.py -rd design=svb_top -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(TOP)/11_rev2.def -rd lef_files='$(KIT_LEFS) $(abspath $(ECO_GDS_LEFS))' \
	  -rd gds_files='$(KIT_GDS) $(abspath $(SLICE)/9_final.gds)' \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@ > $(TOP)/11_rev2_gds.log 2>&1 \
	  || { tail -5 $(TOP)/11_rev2_gds.log; rm -f $@; false; }

# SIGN-OFF
# Revision 2's top after the IR ECO, the slices as revision 1's run left them.
REV2_SIGNOFF := $(BUILD)/signoff/svb_top_rev2
REV2_SIGNOFF_FLAGS ?=
REV2_SIGNOFF_INPUTS := signoff/svb_top_rev2.toml signoff/svb_top.limits.toml $(REV2_DESIGN) $(REV2_RTL_FILES) \
  $(REV2_TB_FILES) $(wildcard constraints/svb_top.*.sdc) $(REV2_TOP)/1_synth.v $(REV2_TOP)/9_final.def \
  $(REV2_TOP)/10_eco.def $(REV2_TOP)/10_eco.gds $(SLICE)/9_final.gds $(SLICE_VIEW_FILES) $(VIEW_LIBS) $(RF_LEF)

.PHONY: rev2_signoff rev2_handoff
rev2_signoff: $(REV2_SIGNOFF).verdict

$(REV2_SIGNOFF).key: $(REV2_SIGNOFF_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(REV2_SIGNOFF).log: $(REV2_SIGNOFF).key
	-signoff run signoff/svb_top_rev2.toml -j $(SIGNOFF_CORES) -D build=$(BUILD) $(REV2_SIGNOFF_FLAGS) \
	  --out $(REV2_SIGNOFF) > $@ 2>&1

$(REV2_SIGNOFF).verdict: $(REV2_SIGNOFF).log
	@tail -1 $< > $@.new
	@grep -q '^SIGNOFF PASS' $@.new || { tail -30 $<; rm -f $@.new; false; }
	@mv $@.new $@
	@cat $@

# VIEWS
# Revision 2's abstract and timing views, one session a corner, beside
# revision 1's.
REV2_VIEWS_DIR := $(REV2)/views
REV2_VIEW_FILES := $(addprefix $(REV2_VIEWS_DIR)/,svb_top.lef svb_top_slow.lib svb_top_typical.lib svb_top_fast.lib)

$(REV2)/views.key: $(REV2_TOP)/10_eco.odb $(TOP_ABSTRACT_SDC) flow/abstract.tcl flow/load.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_top_rev2_env) $(TOP_TYPICAL_LIBS) $(TOP_FAST_LIBS))

$(REV2_VIEW_FILES) &: $(REV2)/views.key
	@echo 'views of svb_top, revision 2'
	@mkdir -p $(REV2_VIEWS_DIR)
	@$(svb_top_rev2_env) SDC_FILE='$(abspath $(TOP_ABSTRACT_SDC))' CORNER=slow STAGE=10_eco VIEW_DIR='$(abspath $(REV2_VIEWS_DIR))' \
	  $(call run_pnr,$(REV2_VIEWS_DIR)/abstract_slow,flow/abstract.tcl)
	@$(svb_top_rev2_env) SDC_FILE='$(abspath $(TOP_ABSTRACT_SDC))' CORNER=typical STAGE=10_eco LIB_FILES='$(TOP_TYPICAL_LIBS)' \
	  VIEW_DIR='$(abspath $(REV2_VIEWS_DIR))' $(call run_pnr,$(REV2_VIEWS_DIR)/abstract_typical,flow/abstract.tcl)
	@$(svb_top_rev2_env) SDC_FILE='$(abspath $(TOP_ABSTRACT_SDC))' CORNER=fast STAGE=10_eco LIB_FILES='$(TOP_FAST_LIBS)' \
	  VIEW_DIR='$(abspath $(REV2_VIEWS_DIR))' $(call run_pnr,$(REV2_VIEWS_DIR)/abstract_fast,flow/abstract.tcl)

# Revision 2 is a layout of its own, so its pins, their order, layers and
# shapes must equal revision 1's, and its timing views must hold the same
# pin attributes and arcs. Their values are its own layout's, held to the
# port budgets by its sign-off run.
$(REV2)/views_compare.txt: $(REV2_VIEW_FILES) $(TOP_VIEW_FILES) scripts/view_compare.py scripts/lef_pins.py
	{ python3 scripts/lef_pins.py $(TOP)/svb_top.lef $(REV2_VIEWS_DIR)/svb_top.lef --macro svb_top \
	  && python3 scripts/view_compare.py --first $(TOP) --second $(REV2_VIEWS_DIR) --design svb_top --timing-only \
	  --arcs-only; } > $@.new \
	  || { cat $@.new; rm -f $@.new; false; }
	@mv $@.new $@
	@cat $@

# OWN CHECKS
# The checks of revision 1's layout, on revision 2's: final database, flat
# timing and skew with the slices, scan shift and four-state reset of the
# routed netlist, and the drop the design sees. Their reports sit in
# revision 2's folder.
REV2_GATESIM := $(GATESIM)/rev2
REV2_OWN := rev2_check_final rev2_flat_timing rev2_skew rev2_scan_sim rev2_reset_sim rev2_whole_drop rev2_views rev2_views_broken
rev2_flat_env = $(flat_env) LEVEL_DIR='$(abspath $(REV2_TOP))'

.PHONY: $(REV2_OWN)

rev2_check_final: $(REV2_TOP)/10_eco.odb
	@$(svb_top_rev2_env) STAGE=10_eco $(call run_pnr,$(REV2_TOP)/check_final,scripts/check_floorplan.tcl) \
	  || { $(call report_checks,$(REV2_TOP)/check_final.log); false; }
	@$(call report_checks,$(REV2_TOP)/check_final.log)

$(REV2_TOP)/flat_10_eco.key: $(REV2_TOP)/10_eco.odb $(SLICE)/9_final.odb flow/flat_timing.tcl flow/load.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(REV2_TOP)/10_eco.v $(SLICE)/9_final.v $(REV2_TOP)/10_eco.spef $(SLICE)/9_final.spef,$(rev2_flat_env))

$(REV2_TOP)/flat_10_eco.rpt: $(REV2_TOP)/flat_10_eco.key
	@echo 'flat timing of svb_top, revision 2'
	@$(rev2_flat_env) STAGE=10_eco CORNER=slow LIB_FILES='$(SLICE_LIBS)' $(call run_pnr,$(REV2_TOP)/flat_slow,flow/flat_timing.tcl)
	@$(rev2_flat_env) STAGE=10_eco CORNER=fast LIB_FILES='$(SLICE_FAST_LIBS)' $(call run_pnr,$(REV2_TOP)/flat_fast,flow/flat_timing.tcl)
	@cat $(REV2_TOP)/flat_10_eco_slow.rpt $(REV2_TOP)/flat_10_eco_fast.rpt > $@.new
	@cat $@.new
	@if grep -q '^FAIL' $@.new; then rm -f $@.new; false; else mv $@.new $@; fi

rev2_flat_timing: $(REV2_TOP)/flat_10_eco.rpt

$(REV2_TOP)/skew_10_eco.key: $(REV2_TOP)/10_eco.odb $(SLICE)/skew.rpt flow/skew.tcl flow/load.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_top_rev2_env))

$(REV2_TOP)/skew_10_eco.rpt: $(REV2_TOP)/skew_10_eco.key
	@echo 'skew of svb_top, revision 2'
	@$(svb_top_rev2_env) STAGE=10_eco CORNER=slow SLICE_SKEW='$(abspath $(SLICE)/skew.rpt)' \
	  $(call run_pnr,$(REV2_TOP)/skew_slow,flow/skew.tcl)
	@$(svb_top_rev2_env) STAGE=10_eco CORNER=fast SLICE_SKEW='$(abspath $(SLICE)/skew.rpt)' LIB_FILES='$(TOP_FAST_LIBS)' \
	  $(call run_pnr,$(REV2_TOP)/skew_fast,flow/skew.tcl)
	@cat $(REV2_TOP)/skew_10_eco_slow.rpt $(REV2_TOP)/skew_10_eco_fast.rpt > $@
	@cat $@

rev2_skew: $(REV2_TOP)/skew_10_eco.rpt

$(REV2_GATESIM)/top/scan_chains.svh: $(REV2_TOP)/10_eco.v $(SLICE)/9_final.v $(GATESIM_SCRIPT)
	@mkdir -p $(@D)
	@python3 $(GATESIM_SCRIPT) trace --top svb_top --models $(GATESIM_KIT_MODELS) $(GATESIM_MODELS) \
	  --table $(@D)/scan_chains.txt --svh $@ $(REV2_TOP)/10_eco.v $(SLICE)/9_final.v

$(REV2_GATESIM)/cells.v: $(SLICE)/9_final.v $(REV2_TOP)/10_eco.v $(GATESIM_KIT_MODELS) $(GATESIM_MODELS) $(GATESIM_SCRIPT)
	@mkdir -p $(@D)
	@python3 $(GATESIM_SCRIPT) models --kit $(GATESIM_KIT_MODELS) --known $(GATESIM_MODELS) --out $@ \
	  $(SLICE)/9_final.v $(REV2_TOP)/10_eco.v

rev2_scan_sim: $(REV2_TOP)/10_eco.v $(REV2_GATESIM)/cells.v $(REV2_GATESIM)/top/scan_chains.svh
	@tail -1 $(REV2_GATESIM)/top/scan_chains.txt
	$(call gatesim_pass,tb/gate/scan_top.f,scan_shift_tb,$(REV2_GATESIM)/scan_top.log,$(SLICE)/9_final.v,$(REV2_TOP)/10_eco.v,$(REV2_GATESIM))

rev2_reset_sim: $(REV2_TOP)/10_eco.v $(REV2_GATESIM)/cells.v
	$(call gatesim_pass,tb/gate/reset_top.f,reset_tb,$(REV2_GATESIM)/reset_top.log,$(SLICE)/9_final.v,$(REV2_TOP)/10_eco.v,$(REV2_GATESIM))

REV2_DROP_ARGS := --slice $(ECO_SLICE_SIGNOFF) --top revision_1=$(ECO_SIGNOFF) --top revision_2=$(REV2_SIGNOFF) \
  --def $(REV2_TOP)/10_eco.def --lef $(SLICE)/svb_slice.lef

$(REV2_SIGNOFF)_whole_drop.txt: $(REV2_SIGNOFF).log scripts/whole_drop.py
	python3 scripts/whole_drop.py $(REV2_DROP_ARGS) > $@.new || { cat $@.new; rm -f $@.new; false; }
	@mv $@.new $@
	@cat $@

rev2_whole_drop: $(REV2_SIGNOFF)_whole_drop.txt
rev2_views: $(REV2)/views_compare.txt

# The arc comparison must fail on revision 2's views with one arc dropped.
.PHONY: rev2_views_broken
rev2_views_broken: $(REV2_VIEW_FILES) $(TOP_VIEW_FILES) scripts/view_compare.py tests/cases/drop_arc.py
	@python3 tests/cases/drop_arc.py $(REV2_VIEWS_DIR) $(REV2)/views_dropped_arc
	@if python3 scripts/view_compare.py --first $(TOP) --second $(REV2)/views_dropped_arc --design svb_top \
	  --timing-only --arcs-only > $(REV2)/views_dropped_arc.txt; then \
	  echo 'FAIL the arc comparison passed views with an arc dropped'; false; \
	else grep FAIL $(REV2)/views_dropped_arc.txt | head -3; echo 'PASS the arc comparison fails on views with an arc dropped'; fi

# HAND-OFF
# Revision 2's views in a folder of their own beside revision 1's.
REV2_HANDOFF_FILES := $(REV2_TOP)/10_eco.gds $(REV2_TOP)/10_eco.v $(REV2_TOP)/10_eco.spef $(REV2_VIEW_FILES)

$(REV2)/svb_top_spares.txt: $(REV2_TOP)/10_eco.def scripts/spare_tracks.py
	python3 scripts/spare_tracks.py $< --lef $(SPARE_LEFS) --list $@ > $(REV2)/spare_tracks.rpt
	@tail -1 $(REV2)/spare_tracks.rpt

rev2_handoff: $(REV2_HANDOFF_FILES) $(REV2)/svb_top_spares.txt $(REV2)/views_compare.txt
	@rm -rf $(HANDOFF)/rev2 && mkdir -p $(HANDOFF)/rev2/constraints
	@for file in $(REV2_TOP)/10_eco.gds $(REV2_TOP)/10_eco.v $(REV2_TOP)/10_eco.spef; do \
	  cp $$file $(HANDOFF)/rev2/svb_top$${file##*/10_eco}; done
	@cp $(REV2_VIEW_FILES) $(REV2)/svb_top_spares.txt $(HANDOFF)/rev2/
	@cp $(wildcard constraints/svb_top.*.sdc) $(HANDOFF)/rev2/constraints/

SIGNOFF_OWN += $(REV2_OWN) rev2_bench_broken

# MAPS
# Revision 2's drop maps from the voltage tables of its last whole run.
.PHONY: rev2_maps
rev2_maps: $(ECO_MAPS)/svb_top_rev2_ir_vdd.png $(ECO_MAPS)/svb_top_rev2_ir_vss.png

$(ECO_MAPS)/svb_top_rev2_ir_vdd.png: $(REV2_SIGNOFF).log scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(REV2_SIGNOFF)/ir/VDD.voltage.csv --supply 0.7 --limits signoff/svb_top.limits.toml --out $@

$(ECO_MAPS)/svb_top_rev2_ir_vss.png: $(REV2_SIGNOFF).log scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(REV2_SIGNOFF)/ir/VSS.voltage.csv --supply 0.7 --ground --limits signoff/svb_top.limits.toml --out $@
