# SYNTHESIS
# Settings reach the script through the environment.
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
run_synth = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1).log 2>&1 && grep -E 'FLOW-040' $(1).log \
  || { tail -20 $(1).log; false; }

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR_HOOKS := tools/hooks/repair.tcl
run_pnr = PNR_HOOKS='$(abspath $(PNR_HOOKS))' $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(1).log $(2) > /dev/null 2>&1 \
  || { grep -E 'ERROR|Error' $(1).log | tail -20; false; }
check_pnr_log = tclsh tools/hooks/check_log.tcl $(1) $(2)

# EQUIVALENCE
run_equivalence = STAGE=4_gplace tools/hooks/equivalence.sh $(1) $(2) '$(3)' '$(4)'

# PICTURES
# The router draws no pictures, so the open tool renders the DEF.
IMAGE_TOOL := openroad
run_image = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -exit -no_splash -threads $(THREADS) -log $(1).log $(2) > /dev/null 2>&1 \
  || { tail -20 $(1).log; exit 1; }

# VERSIONS
tool_versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@eqcheck --version
	@poppy --version
	@$(IMAGE_TOOL) -version

# PRESENCE
# CI stops here, before any stage, when a tool is missing.
tool_check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) eqcheck poppy $(IMAGE_TOOL) signoff verilator; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# GATE-LEVEL SIMULATION
# A routed netlist runs in four states from X with the kit's cell models,
# their timing left out. The bench gives the verdict: the run ends non-zero
# on an error, and a run past the time limit ends non-zero too.
GATE_SIM_TOOL := poppy
GATE_SIM_SEED ?= 1
GATE_SIM_SECONDS ?= 600
run_gate_sim = timeout $(GATE_SIM_SECONDS) $(GATE_SIM_TOOL) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) \
  --seed $(GATE_SIM_SEED) -f $(1) --top $(2) > $(3) 2>&1

# RTL WAVEFORM
# One bench run of a source tree with its waveform, for cycle traces.
RTL_SIM_TOOL := poppy
run_rtl_wave = cd $(1) && timeout $(GATE_SIM_SECONDS) $(RTL_SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) \
  --seed $(GATE_SIM_SEED) --top svb_tb --timescale 1ns/1ps $(SIM_DEFINES) -Itb -Irtl -I. models/ICGx1_ASAP7_75t_L.v \
  $(sort $(wildcard $(1)/rtl/*.sv)) tb/svb_model.sv tb/svb_tb.sv +test=$(2) +period_ns=$(BENCH_PERIOD_NS) -vcd $(3) > $(4) 2>&1

# GATHER STRESS TEST
# The directed gather testbench of tests/cases, self-checking; it ends
# non-zero on any error, and a run past the time limit ends non-zero too.
run_stress_sim = timeout $(GATE_SIM_SECONDS) $(RTL_SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) \
  --seed $(GATE_SIM_SEED) --top gather_stress_tb --timescale 1ns/1ps $(SIM_DEFINES) -Itb -Irtl -I. models/ICGx1_ASAP7_75t_L.v \
  $(RTL_FILES) tests/cases/gather_stress_tb.sv > $(1) 2>&1

# DIRECTED TESTS
# One directed testbench of tests/cases, named by its top module. It prints
# a verdict line for each case; the exit code is left to the caller, which
# judges the cases against the list of known misses.
run_directed_sim = timeout $(GATE_SIM_SECONDS) $(RTL_SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) \
  --seed $(GATE_SIM_SEED) --top $(1) --timescale 1ns/1ps $(SIM_DEFINES) -Itb -Irtl -I. models/ICGx1_ASAP7_75t_L.v \
  $(RTL_FILES) tests/cases/$(1).sv > $(2) 2>&1

# DIRECTED CASE ON AN RTL COPY
# One case of a directed testbench against the RTL files of a folder, for
# the mutant checks.
run_directed_copy = timeout $(BENCH_TEST_SECONDS) $(RTL_SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) \
  --seed $(GATE_SIM_SEED) --top $(2) --timescale 1ns/1ps $(SIM_DEFINES) -Itb -I$(1) -I. models/ICGx1_ASAP7_75t_L.v \
  $(1)/*.sv tests/cases/$(2).sv +case=$(3) > $(4) 2>&1

# RATE PROBE
# One case of the rates testbench against rtl/ with more columns of each
# random mix, for the rate probe.
run_rate_probe = timeout $(GATE_SIM_SECONDS) $(RTL_SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) \
  --seed $(GATE_SIM_SEED) --top rates_tb --timescale 1ns/1ps $(SIM_DEFINES) -Itb -Irtl -I. models/ICGx1_ASAP7_75t_L.v \
  $(RTL_FILES) tests/cases/rates_tb.sv +case=$(1) +mix_seeds=$(2) > $(3) 2>&1

# BENCH TEST ON AN RTL COPY
# One bench test against the RTL files of a folder, without waveform, for
# the mutant checks. The folder's files are taken when the rule runs.
BENCH_TEST_SECONDS ?= 300
run_bench_test = timeout $(BENCH_TEST_SECONDS) $(RTL_SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) \
  --seed $(GATE_SIM_SEED) --top svb_tb --timescale 1ns/1ps $(SIM_DEFINES) -Itb -I$(1) -I. models/ICGx1_ASAP7_75t_L.v \
  $(1)/*.sv tb/svb_model.sv tb/svb_tb.sv +test=$(2) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1

# BENCH TEST OF A SOURCE COPY
# One bench test of a testbench folder against the RTL files of another,
# with plusargs of its own, for patched copies such as revision 2's.
run_bench_copy = timeout $(BENCH_TEST_SECONDS) $(RTL_SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) \
  --seed $(GATE_SIM_SEED) --top svb_tb --timescale 1ns/1ps $(SIM_DEFINES) -I$(2) -I$(1) -I. models/ICGx1_ASAP7_75t_L.v \
  $(1)/*.sv $(2)/svb_model.sv $(2)/svb_tb.sv +test=$(3) +period_ns=$(BENCH_PERIOD_NS) $(5) > $(4) 2>&1

# UNIT EQUIVALENCE
# A unit of an RTL copy against the same unit of another, from a reset,
# with some inputs held (NAME=VALUE).
UNIT_CELL_LIB ?= $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
run_unit_equivalence = CELL_LIB='$(UNIT_CELL_LIB)' tools/hooks/unit_equivalence.sh $(1) $(2) $(3) $(4) $(5)
