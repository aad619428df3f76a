# IR ECO
# The slice is not touched, so its own run stands for it.

.PHONY: eco eco_top eco_gds eco_signoff eco_whole_drop eco_maps metal_eco metal_eco_gds metal_dry_run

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
# Each top takes it through ir_eco, called once the libraries are named.
# A level's own settings, which may list cells to size, are part of the
# stage's stamp.
ECO_GDS_LEFS = $(RF_LEF) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(SLICE)/svb_slice.lef

define ir_eco
$(1)/10_eco.key: $(1)/9_final.odb flow/load.tcl flow/settings/svb_top.tcl \
  $(filter-out flow/settings/svb_top.tcl,$(wildcard flow/settings/$(2).tcl)) $(PNR_HOOKS) $(ECO_SCRIPTS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$($(2)_env))

$(1)/10_eco.odb: $(1)/10_eco.key
	@echo '10_eco of $(2)'
	@$$($(2)_env) $$(call run_pnr,$(1)/10_eco,eco/ir_eco.tcl)
	@$$(call check_pnr_log,$(1)/10_eco)

$(addprefix $(1)/,$(ECO_VIEWS)): $(1)/10_eco.odb ;

# GDS
# The same merge as that of the final DEF.
$(1)/10_eco_gds.key: $(1)/10_eco.def flow/gds_merge.py $(SLICE)/9_final.gds $(ECO_GDS_LEFS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$(KIT_GDS))

$(1)/10_eco.gds: $(1)/10_eco_gds.key
	@echo 'GDS of $(2) after the IR ECO'
	@klayout -zz -r flow/gds_merge.py -rd design=svb_top -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(1)/10_eco.def -rd lef_files='$$(KIT_LEFS) $(abspath $(ECO_GDS_LEFS))' \
	  -rd gds_files='$$(KIT_GDS) $(abspath $(SLICE)/9_final.gds)' \
	  -rd allow_empty='$$(GDS_ALLOW_EMPTY)' -rd out_file=$$@ > $(1)/10_eco_gds.log 2>&1 \
	  || { tail -5 $(1)/10_eco_gds.log; rm -f $$@; false; }
endef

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

# METAL ECO
# Spare cells rewired on the released top by a change list, and only the
# nets that change routed again. METAL_CHANGES names the list.
METAL_CHANGES ?= eco/changes/inverter_pair.txt
METAL_VIEWS := 11_metal.def 11_metal.v 11_metal.spef 11_metal.sdc
METAL_SIGNOFF := $(BUILD)/signoff/metal_dry_run
METAL_CHECKS := frozen,equiv,rtl,routing,drc,lvs,slack,electrical

metal_eco: $(TOP)/11_metal.odb
metal_eco_gds: $(TOP)/11_metal.gds

$(TOP)/11_metal.key: $(TOP)/10_eco.odb flow/load.tcl flow/settings/svb_top.tcl $(PNR_HOOKS) eco/metal_eco.tcl eco/change_list.tcl \
  $(METAL_CHANGES) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_top_env) METAL_CHANGES=$(METAL_CHANGES))

$(TOP)/11_metal.odb: $(TOP)/11_metal.key
	@echo '11_metal of svb_top from $(METAL_CHANGES)'
	@$(svb_top_env) METAL_CHANGES='$(abspath $(METAL_CHANGES))' ECO_STAGE=11_metal $(call run_pnr,$(TOP)/11_metal,eco/metal_eco.tcl)
	@$(call check_pnr_log,$(TOP)/11_metal)

$(addprefix $(TOP)/,$(METAL_VIEWS)): $(TOP)/11_metal.odb ;

$(TOP)/11_metal_gds.key: $(TOP)/11_metal.def flow/gds_merge.py $(SLICE)/9_final.gds $(ECO_GDS_LEFS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(KIT_GDS))

$(TOP)/11_metal.gds: $(TOP)/11_metal_gds.key
	@echo 'GDS of svb_top after the metal ECO'
	@klayout -zz -r flow/gds_merge.py -rd design=svb_top -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(TOP)/11_metal.def -rd lef_files='$(KIT_LEFS) $(abspath $(ECO_GDS_LEFS))' \
	  -rd gds_files='$(KIT_GDS) $(abspath $(SLICE)/9_final.gds)' \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@ > $(TOP)/11_metal_gds.log 2>&1 \
	  || { tail -5 $(TOP)/11_metal_gds.log; rm -f $@; false; }

# The dry run's sign-off is called by hand and is no part of make signoff.
# It judges the layout against the released top of the same build.
metal_dry_run: $(TOP)/11_metal.gds
	@mkdir -p $(dir $(METAL_SIGNOFF))
	@status=0; signoff run signoff/svb_top_metal.toml --only $(METAL_CHECKS) -j $(THREADS) -D build=$(BUILD) \
	  --out $(METAL_SIGNOFF) > $(METAL_SIGNOFF).log 2>&1 || status=$$?; cat $(METAL_SIGNOFF).log; exit $$status
