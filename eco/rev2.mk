# REVISION 2
# Revision 2's RTL, model and bench are patched copies in the build folder,
# so rtl/ and tb/ stay those of revision 1. Its layout is the released top
# with a change list put into spare cells and metal.

.PHONY: rev2_sources rev2_synth

REV2 := $(BUILD)/rev2
REV2_PATCHES := eco/rev2/rtl.patch eco/rev2/model.patch eco/rev2/tb.patch
REV2_RTL_FILES := $(addprefix $(REV2)/,$(RTL_FILES))
REV2_TB_FILES := $(REV2)/tb/svb_model.sv $(REV2)/tb/svb_tb.sv
REV2_DESIGN := $(REV2)/design.json

rev2_sources: $(REV2_DESIGN)
rev2_synth: $(REV2)/1_synth.v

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

# SYNTHESIS
# The top of revision 2 against the same slice view and constraints.
$(REV2)/1_synth.key: $(REV2_RTL_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) $(VIEW_LIBS) $(SLICE)/svb_slice_slow.lib FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_top_env))

$(REV2)/1_synth.v: $(REV2)/1_synth.key
	@echo 'synthesis of svb_top, revision 2'
	@$(svb_top_env) RTL_FILES='$(abspath $(REV2_RTL_FILES))' RESULT_DIR='$(abspath $(REV2))' $(call run_synth,$(REV2)/1_synth)

# METAL ECO
# Revision 2's change list on the released top, by the metal ECO stage,
# with the VSS rail ties that the stage draws after routing.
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
# Revision 2's goals are committed, written from the released top's run,
# and must equal those written from the build's own run of it.
REV2_SIGNOFF := $(BUILD)/signoff/svb_top_rev2
REV2_GOALS := signoff/svb_top_rev2.goals.toml
REV2_SIGNOFF_FLAGS ?=
REV2_SIGNOFF_INPUTS := signoff/svb_top_rev2.toml signoff/svb_top.limits.toml $(REV2_DESIGN) $(REV2_RTL_FILES) \
  $(REV2_TB_FILES) $(wildcard constraints/svb_top.*.sdc) $(REV2)/1_synth.v $(TOP)/10_eco.def $(TOP)/11_rev2.def \
  $(TOP)/11_rev2.gds $(SLICE)/9_final.gds $(SLICE_VIEW_FILES) $(VIEW_LIBS) $(RF_LEF)

.PHONY: rev2_signoff rev2_handoff
rev2_signoff: $(REV2_SIGNOFF).verdict

.PHONY: rev2_goals_check
rev2_goals_check: $(ECO_SIGNOFF).log scripts/eco_goals.py
	@python3 scripts/eco_goals.py $(ECO_SIGNOFF)/report.json $(REV2)/goals.toml
	@cmp $(REV2)/goals.toml $(REV2_GOALS) && echo 'PASS revision 2 goals equal those of the build'"'"'s released top' \
	  || { diff $(REV2)/goals.toml $(REV2_GOALS); echo 'FAIL revision 2 goals differ from the build'"'"'s released top'; false; }

$(REV2_SIGNOFF).key: $(REV2_SIGNOFF_INPUTS) $(REV2_GOALS) FORCE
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
# revision 1's. The pins and arcs must not have moved.
REV2_VIEWS_DIR := $(REV2)/views
REV2_VIEW_FILES := $(addprefix $(REV2_VIEWS_DIR)/,svb_top.lef svb_top_slow.lib svb_top_typical.lib svb_top_fast.lib)

$(REV2)/views.key: $(TOP)/11_rev2.odb $(TOP_ABSTRACT_SDC) flow/abstract.tcl flow/load.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_top_env) $(TOP_TYPICAL_LIBS) $(TOP_FAST_LIBS))

$(REV2_VIEW_FILES) &: $(REV2)/views.key
	@echo 'views of svb_top, revision 2'
	@mkdir -p $(REV2_VIEWS_DIR)
	@$(svb_top_env) SDC_FILE='$(abspath $(TOP_ABSTRACT_SDC))' CORNER=slow STAGE=11_rev2 VIEW_DIR='$(abspath $(REV2_VIEWS_DIR))' \
	  $(call run_pnr,$(REV2_VIEWS_DIR)/abstract_slow,flow/abstract.tcl)
	@$(svb_top_env) SDC_FILE='$(abspath $(TOP_ABSTRACT_SDC))' CORNER=typical STAGE=11_rev2 LIB_FILES='$(TOP_TYPICAL_LIBS)' \
	  VIEW_DIR='$(abspath $(REV2_VIEWS_DIR))' $(call run_pnr,$(REV2_VIEWS_DIR)/abstract_typical,flow/abstract.tcl)
	@$(svb_top_env) SDC_FILE='$(abspath $(TOP_ABSTRACT_SDC))' CORNER=fast STAGE=11_rev2 LIB_FILES='$(TOP_FAST_LIBS)' \
	  VIEW_DIR='$(abspath $(REV2_VIEWS_DIR))' $(call run_pnr,$(REV2_VIEWS_DIR)/abstract_fast,flow/abstract.tcl)

$(REV2)/views_compare.txt: $(REV2_VIEW_FILES) $(TOP_VIEW_FILES) scripts/view_compare.py
	python3 scripts/view_compare.py --first $(TOP) --second $(REV2_VIEWS_DIR) --design svb_top > $@.new \
	  || { cat $@.new; rm -f $@.new; false; }
	@mv $@.new $@
	@cat $@

# OWN CHECKS
# The checks of revision 1's layout, on revision 2's: final database with
# the used spares counted as logic, flat timing and skew with the slices,
# scan shift and four-state reset of the routed netlist, and the drop the
# design sees. Their reports sit beside revision 1's under names of their own.
REV2_GATESIM := $(GATESIM)/rev2
REV2_OWN := rev2_goals_check rev2_feasibility_broken rev2_check_final rev2_flat_timing rev2_skew rev2_scan_sim rev2_reset_sim rev2_whole_drop rev2_views

.PHONY: $(REV2_OWN)

rev2_check_final: $(TOP)/11_rev2.odb
	@$(svb_top_env) STAGE=11_rev2 SPARES_USED=1 $(call run_pnr,$(TOP)/check_rev2,scripts/check_floorplan.tcl) \
	  || { $(call report_checks,$(TOP)/check_rev2.log); grep '^INFO\|^  used' $(TOP)/check_rev2.log; false; }
	@$(call report_checks,$(TOP)/check_rev2.log)
	@grep '^INFO.*spare\|^INFO untouched' $(TOP)/check_rev2.log

$(TOP)/flat_rev2.key: $(TOP)/11_rev2.odb $(SLICE)/9_final.odb flow/flat_timing.tcl flow/load.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(TOP)/11_rev2.v $(SLICE)/9_final.v $(TOP)/11_rev2.spef $(SLICE)/9_final.spef,$(flat_env))

$(TOP)/flat_11_rev2.rpt: $(TOP)/flat_rev2.key
	@echo 'flat timing of svb_top, revision 2'
	@$(flat_env) STAGE=11_rev2 CORNER=slow LIB_FILES='$(SLICE_LIBS)' $(call run_pnr,$(TOP)/flat_11_rev2_slow,flow/flat_timing.tcl)
	@$(flat_env) STAGE=11_rev2 CORNER=fast LIB_FILES='$(SLICE_FAST_LIBS)' $(call run_pnr,$(TOP)/flat_11_rev2_fast,flow/flat_timing.tcl)
	@cat $(TOP)/flat_11_rev2_slow.rpt $(TOP)/flat_11_rev2_fast.rpt > $@.new
	@cat $@.new
	@if grep -q '^FAIL' $@.new; then rm -f $@.new; false; else mv $@.new $@; fi

rev2_flat_timing: $(TOP)/flat_11_rev2.rpt

$(TOP)/skew_rev2.key: $(TOP)/11_rev2.odb $(SLICE)/skew.rpt flow/skew.tcl flow/load.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_top_env))

$(TOP)/skew_11_rev2.rpt: $(TOP)/skew_rev2.key
	@echo 'skew of svb_top, revision 2'
	@$(svb_top_env) STAGE=11_rev2 CORNER=slow SLICE_SKEW='$(abspath $(SLICE)/skew.rpt)' \
	  $(call run_pnr,$(TOP)/skew_11_rev2_slow,flow/skew.tcl)
	@$(svb_top_env) STAGE=11_rev2 CORNER=fast SLICE_SKEW='$(abspath $(SLICE)/skew.rpt)' LIB_FILES='$(TOP_FAST_LIBS)' \
	  $(call run_pnr,$(TOP)/skew_11_rev2_fast,flow/skew.tcl)
	@cat $(TOP)/skew_11_rev2_slow.rpt $(TOP)/skew_11_rev2_fast.rpt > $@
	@cat $@

rev2_skew: $(TOP)/skew_11_rev2.rpt

$(REV2_GATESIM)/top/scan_chains.svh: $(TOP)/11_rev2.v $(SLICE)/9_final.v $(GATESIM_SCRIPT)
	@mkdir -p $(@D)
	@python3 $(GATESIM_SCRIPT) trace --top svb_top --models $(GATESIM_KIT_MODELS) $(GATESIM_MODELS) \
	  --table $(@D)/scan_chains.txt --svh $@ $(TOP)/11_rev2.v $(SLICE)/9_final.v

$(REV2_GATESIM)/cells.v: $(GATESIM)/cells.v
	@mkdir -p $(@D)
	@cp $< $@

rev2_scan_sim: $(TOP)/11_rev2.v $(REV2_GATESIM)/cells.v $(REV2_GATESIM)/top/scan_chains.svh
	@tail -1 $(REV2_GATESIM)/top/scan_chains.txt
	$(call gatesim_pass,tb/gate/scan_top.f,scan_shift_tb,$(REV2_GATESIM)/scan_top.log,$(SLICE)/9_final.v,$(TOP)/11_rev2.v,$(REV2_GATESIM))

rev2_reset_sim: $(TOP)/11_rev2.v $(REV2_GATESIM)/cells.v
	$(call gatesim_pass,tb/gate/reset_top.f,reset_tb,$(REV2_GATESIM)/reset_top.log,$(SLICE)/9_final.v,$(TOP)/11_rev2.v,$(REV2_GATESIM))

REV2_DROP_ARGS := --slice $(ECO_SLICE_SIGNOFF) --top released=$(ECO_SIGNOFF) --top rev2=$(REV2_SIGNOFF) \
  --def $(TOP)/11_rev2.def --lef $(SLICE)/svb_slice.lef

$(REV2_SIGNOFF)_whole_drop.txt: $(REV2_SIGNOFF).log scripts/whole_drop.py
	python3 scripts/whole_drop.py $(REV2_DROP_ARGS) > $@.new || { cat $@.new; rm -f $@.new; false; }
	@mv $@.new $@
	@cat $@

rev2_whole_drop: $(REV2_SIGNOFF)_whole_drop.txt
rev2_views: $(REV2)/views_compare.txt

# HAND-OFF
# Revision 2's views in a folder of their own beside revision 1's, with
# its spare list marking the cells it uses.
REV2_HANDOFF_FILES := $(TOP)/11_rev2.gds $(TOP)/11_rev2.v $(TOP)/11_rev2.spef $(REV2_VIEW_FILES)

$(REV2)/svb_top_spares.txt: $(TOP)/11_rev2.def scripts/spare_tracks.py
	python3 scripts/spare_tracks.py $< --lef $(SPARE_LEFS) --list $@ > $(REV2)/spare_tracks.rpt
	@tail -1 $(REV2)/spare_tracks.rpt

rev2_handoff: $(REV2_HANDOFF_FILES) $(REV2)/svb_top_spares.txt $(REV2)/views_compare.txt
	@rm -rf $(HANDOFF)/rev2 && mkdir -p $(HANDOFF)/rev2/constraints
	@for file in $(TOP)/11_rev2.gds $(TOP)/11_rev2.v $(TOP)/11_rev2.spef; do \
	  cp $$file $(HANDOFF)/rev2/svb_top$${file##*/11_rev2}; done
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
