# IR ECO
# The slice is not touched, so its own run stands for it.

.PHONY: eco eco_top eco_gds eco_signoff eco_whole_drop eco_maps

ECO_SCRIPTS := eco/ir_eco.tcl eco/ir_eco_svb_top.tcl
ECO_VIEWS := 10_eco.def 10_eco.v 10_eco.spef 10_eco.sdc
ECO_SIGNOFF := $(BUILD)/signoff/svb_top_eco
ECO_FROZEN_SIGNOFF := $(BUILD)/signoff/svb_top
ECO_SLICE_SIGNOFF := $(BUILD)/signoff/svb_slice
ECO_SIGNOFF_FLAGS ?=
ECO_MAPS := doc/images

eco: eco_whole_drop eco_maps
eco_top: $(TOP)/10_eco.odb
eco_gds: $(TOP)/10_eco.gds
eco_signoff: $(ECO_SIGNOFF).verdict
eco_whole_drop: $(ECO_SIGNOFF)_whole_drop.txt

# STAGE
$(TOP)/10_eco.key: $(TOP)/9_final.odb flow/load.tcl flow/settings/svb_top.tcl $(PNR_HOOKS) $(ECO_SCRIPTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_top_env))

$(TOP)/10_eco.odb: $(TOP)/10_eco.key
	@echo '10_eco of svb_top'
	@$(svb_top_env) $(call run_pnr,$(TOP)/10_eco,eco/ir_eco.tcl)
	@$(call check_pnr_log,$(TOP)/10_eco)

$(addprefix $(TOP)/,$(ECO_VIEWS)): $(TOP)/10_eco.odb ;

# GDS
# The same merge as that of the final DEF.
ECO_GDS_LEFS := $(RF_LEF) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(SLICE)/svb_slice.lef

$(TOP)/10_eco_gds.key: $(TOP)/10_eco.def flow/gds_merge.py $(SLICE)/9_final.gds $(ECO_GDS_LEFS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(KIT_GDS))

$(TOP)/10_eco.gds: $(TOP)/10_eco_gds.key
	@echo 'GDS of svb_top after the IR ECO'
	@klayout -zz -r flow/gds_merge.py -rd design=svb_top -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(TOP)/10_eco.def -rd lef_files='$(KIT_LEFS) $(abspath $(ECO_GDS_LEFS))' \
	  -rd gds_files='$(KIT_GDS) $(abspath $(SLICE)/9_final.gds)' \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@ > $(TOP)/10_eco_gds.log 2>&1 \
	  || { tail -5 $(TOP)/10_eco_gds.log; rm -f $@; false; }

# SIGN-OFF
# The run's log stands for it, and is redone when any of its inputs changes.
# A failed run keeps its log and folder for the drop and the maps, and fails
# eco_signoff.
ECO_SIGNOFF_INPUTS := signoff/svb_top_eco.toml signoff/svb_top.limits.toml design.json $(RTL_FILES) \
  $(wildcard constraints/svb_top.*.sdc) $(TOP)/1_synth.v $(TOP)/9_final.def $(TOP)/10_eco.def $(TOP)/10_eco.gds \
  $(SLICE)/9_final.gds $(SLICE_VIEW_FILES) $(VIEW_LIBS) $(RF_LEF)

ECO_GOALS := $(BUILD)/signoff/svb_top_eco_goals.toml

$(ECO_GOALS): $(ECO_FROZEN_SIGNOFF)/report.json scripts/eco_goals.py
	python3 scripts/eco_goals.py $< $@

# The run's flags stay out of the stamp, or the own checks' call without
# --record would run it again.
$(ECO_SIGNOFF).key: $(ECO_SIGNOFF_INPUTS) $(ECO_GOALS) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(ECO_SIGNOFF).log: $(ECO_SIGNOFF).key
	-signoff run signoff/svb_top_eco.toml -j $(SIGNOFF_CORES) -D build=$(BUILD) $(ECO_SIGNOFF_FLAGS) \
	  --out $(ECO_SIGNOFF) > $@ 2>&1

$(ECO_SIGNOFF).verdict: $(ECO_SIGNOFF).log
	@tail -1 $< > $@.new
	@grep -q '^SIGNOFF PASS' $@.new || { tail -30 $<; rm -f $@.new; false; }
	@mv $@.new $@
	@cat $@

# WHOLE DROP
# The slice's own drop on top of the top's drop under each slice, before
# and after the ECO.
ECO_DROP_ARGS := --slice $(ECO_SLICE_SIGNOFF) --top frozen=$(ECO_FROZEN_SIGNOFF) --top eco=$(ECO_SIGNOFF) \
  --def $(TOP)/10_eco.def --lef $(SLICE)/svb_slice.lef

$(ECO_SIGNOFF)_whole_drop.txt: $(ECO_SIGNOFF).log scripts/whole_drop.py
	python3 scripts/whole_drop.py $(ECO_DROP_ARGS) > $@.new || { cat $@.new; rm -f $@.new; false; }
	@mv $@.new $@
	@cat $@

# MAPS
eco_maps: $(ECO_MAPS)/svb_top_eco_ir_vdd.png $(ECO_MAPS)/svb_top_eco_ir_vss.png

$(ECO_MAPS)/svb_top_eco_ir_vdd.png: $(ECO_SIGNOFF).log scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(ECO_SIGNOFF)/ir/VDD.voltage.csv --supply 0.7 --limits signoff/svb_top.limits.toml --out $@

$(ECO_MAPS)/svb_top_eco_ir_vss.png: $(ECO_SIGNOFF).log scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py $(ECO_SIGNOFF)/ir/VSS.voltage.csv --supply 0.7 --ground --limits signoff/svb_top.limits.toml --out $@
