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
# Revision 2's change list on the released top, by the metal ECO stage.
REV2_CHANGES := eco/changes/rev2.txt
REV2_VIEWS := 11_rev2.def 11_rev2.v 11_rev2.spef 11_rev2.sdc

.PHONY: rev2_eco rev2_gds
rev2_eco: $(TOP)/11_rev2.odb
rev2_gds: $(TOP)/11_rev2.gds

$(TOP)/11_rev2.key: $(TOP)/10_eco.odb flow/load.tcl flow/settings/svb_top.tcl $(PNR_HOOKS) eco/metal_eco.tcl $(REV2_CHANGES) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(svb_top_env))

$(TOP)/11_rev2.odb: $(TOP)/11_rev2.key
	@echo '11_rev2 of svb_top from $(REV2_CHANGES)'
	@$(svb_top_env) METAL_CHANGES='$(abspath $(REV2_CHANGES))' ECO_STAGE=11_rev2 $(call run_pnr,$(TOP)/11_rev2,eco/metal_eco.tcl)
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
