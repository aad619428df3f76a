# GATE-LEVEL SIMULATION
# Each check has a run on a copy broken at run time, which passes only
# when the check fails on it.

.PHONY: scan_sim scan_sim_broken reset_sim reset_sim_broken

GATESIM := $(BUILD)/gatesim
GATESIM_KIT := $(PLATFORM_DIR)/verilog/stdcell
GATESIM_KIT_MODELS := $(addprefix $(GATESIM_KIT)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
GATESIM_MODELS := models/ICGx1_ASAP7_75t_L.v models/fakeram_256x64.v models/fakeregfile_64x64.v \
  models/fakeregfile_128x64.v models/fakeram7_256x34.v
GATESIM_SCRIPT := scripts/scan_chains.py
GATESIM_NETLISTS := $(SLICE)/9_final.v $(TOP)/9_final.v

# The file lists under tb/gate name their inputs through these.
gatesim_env = GATESIM_KIT='$(GATESIM_KIT)' GATESIM_DIR='$(abspath $(or $(3),$(GATESIM)))' \
  GATESIM_SLICE_NETLIST='$(abspath $(1))' GATESIM_TOP_NETLIST='$(abspath $(2))'

# The bench's own lines: its verdict, and the faults it names.
gatesim_lines = grep -E '^(PASS|FAIL)|FAIL |svb_(slice|top)[ :]' $(1) | grep -v '^ *Time' | head -$(2)

# CELL MODELS AND CHAIN TABLES
$(GATESIM)/cells.v: $(GATESIM_NETLISTS) $(GATESIM_KIT_MODELS) $(GATESIM_MODELS) $(GATESIM_SCRIPT)
	@mkdir -p $(@D)
	@python3 $(GATESIM_SCRIPT) models --kit $(GATESIM_KIT_MODELS) --known $(GATESIM_MODELS) --out $@ $(GATESIM_NETLISTS)

$(GATESIM)/slice/scan_chains.svh: $(SLICE)/9_final.v $(GATESIM_SCRIPT)
	@mkdir -p $(@D)
	@python3 $(GATESIM_SCRIPT) trace --top svb_slice --models $(GATESIM_KIT_MODELS) $(GATESIM_MODELS) \
	  --table $(@D)/scan_chains.txt --svh $@ $(SLICE)/9_final.v

$(GATESIM)/top/scan_chains.svh: $(GATESIM_NETLISTS) $(GATESIM_SCRIPT)
	@mkdir -p $(@D)
	@python3 $(GATESIM_SCRIPT) trace --top svb_top --models $(GATESIM_KIT_MODELS) $(GATESIM_MODELS) \
	  --table $(@D)/scan_chains.txt --svh $@ $(TOP)/9_final.v $(SLICE)/9_final.v

# BROKEN COPIES
$(GATESIM)/broken/svb_slice_swapped.v: $(SLICE)/9_final.v $(GATESIM_SCRIPT)
	@mkdir -p $(@D)
	@python3 $(GATESIM_SCRIPT) swap --top svb_slice --models $(GATESIM_KIT_MODELS) $(GATESIM_MODELS) \
	  --chain-a 3 --chain-b 4 --out $@ $(SLICE)/9_final.v

$(GATESIM)/broken/svb_top_reset_cut.v: $(TOP)/9_final.v $(GATESIM_SCRIPT)
	@mkdir -p $(@D)
	@python3 $(GATESIM_SCRIPT) cut --top svb_top --instance 'u_core_reset.second_stage*_' --pin QN \
	  --out $@ $(TOP)/9_final.v

# RUNS
# gatesim_pass: list, top, log, slice netlist, top netlist, and the folder
# of cell models and chain tables if not the default. The run must end well
# and the bench must say PASS.
define gatesim_pass
	@echo 'gate-level simulation: $(2) on $(strip $(4) $(5))'
	@start=$$(date +%s); $(call gatesim_env,$(4),$(5),$(6)) $(call run_gate_sim,$(1),$(2),$(3)); status=$$?; \
	  echo "  $$(( $$(date +%s) - start )) s, log $(3)"; \
	  grep -q '^PASS' $(3) && [ $$status -eq 0 ] && $(call gatesim_lines,$(3),8) \
	  || { $(call gatesim_lines,$(3),30); echo 'FAIL: $(2), see $(3)'; false; }
endef

# gatesim_fail: list, top, log, slice netlist, top netlist, the bench's
# verdict to find, and the outputs that the verdict must name. The run must
# end non-zero with that verdict naming them, so that a run which cannot
# compile or ends early never counts.
define gatesim_fail
	@echo 'gate-level simulation, broken copy: $(2) on $(strip $(4) $(5))'
	@start=$$(date +%s); $(call gatesim_env,$(4),$(5)) $(call run_gate_sim,$(1),$(2),$(3)); status=$$?; \
	  echo "  $$(( $$(date +%s) - start )) s, log $(3)"; $(call gatesim_lines,$(3),20); \
	  if [ $$status -eq 0 ] || grep -q '^PASS' $(3); then echo 'FAIL: the check passed on the broken copy'; false; fi
	@grep -q '$(6)' $(3) || { echo 'FAIL: the broken run ended without the verdict "$(6)"'; false; }
	@for word in $(foreach word,$(7),'$(word)'); do grep '$(6)' $(3) | tr ' ' '\n' | grep -qxF "$$word" \
	  || { echo "FAIL: the verdict does not name $$word"; exit 1; }; done
	@echo 'PASS: the check failed on the broken copy, naming $(7)'
endef

SCAN_BROKEN := $(GATESIM)/broken/svb_slice_swapped.v
RESET_BROKEN := $(GATESIM)/broken/svb_top_reset_cut.v

scan_sim: $(GATESIM_NETLISTS) $(GATESIM)/cells.v $(GATESIM)/slice/scan_chains.svh $(GATESIM)/top/scan_chains.svh
	@tail -1 $(GATESIM)/slice/scan_chains.txt
	$(call gatesim_pass,tb/gate/scan_slice.f,scan_shift_tb,$(GATESIM)/scan_slice.log,$(SLICE)/9_final.v,)
	@tail -1 $(GATESIM)/top/scan_chains.txt
	$(call gatesim_pass,tb/gate/scan_top.f,scan_shift_tb,$(GATESIM)/scan_top.log,$(SLICE)/9_final.v,$(TOP)/9_final.v)

scan_sim_broken: $(GATESIM)/cells.v $(GATESIM)/slice/scan_chains.svh $(SCAN_BROKEN)
	$(call gatesim_fail,tb/gate/scan_slice.f,scan_shift_tb,$(GATESIM)/scan_slice_broken.log,$(SCAN_BROKEN),,FAIL scan shift of svb_slice,scan_out[3] scan_out[4])

reset_sim: $(GATESIM_NETLISTS) $(GATESIM)/cells.v
	$(call gatesim_pass,tb/gate/reset_top.f,reset_tb,$(GATESIM)/reset_top.log,$(SLICE)/9_final.v,$(TOP)/9_final.v)

reset_sim_broken: $(SLICE)/9_final.v $(GATESIM)/cells.v $(RESET_BROKEN)
	$(call gatesim_fail,tb/gate/reset_top.f,reset_tb,$(GATESIM)/reset_top_broken.log,$(SLICE)/9_final.v,$(RESET_BROKEN),FAIL reset of svb_top,in_tready vw_tvalid pl_tvalid)
