#!/bin/bash
# Usage: unit_equivalence.sh GOLD_RTL GATE_RTL MODULE WORK [NAME=VALUE ...]
set -euo pipefail
gold=$(realpath "$1")
gate=$(realpath "$2")
module=$3
work=$4
shift 4
constants=$(IFS=,; echo "$*" | sed 's/=/: /g; s/,/, /g')

# REFERENCE AND CANDIDATE
# The original is the word-level reference, the mutated copy a generic gate
# netlist of the open synthesis. The checker refuses inputs in its own
# folder, so they lie one level down.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
sources() { find "$1" -maxdepth 1 -name '*.sv' | sort; }
library=${CELL_LIB:+--lib $CELL_LIB}
gatesyn ref --top "$module" $library -o "$work/in/gold.v" $(sources "$gold") > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 5; }
yosys -q -l "$work/candidate.log" -p "${CELL_LIB:+read_liberty -lib $CELL_LIB;} read_slang $(sources "$gate" | tr '\n' ' ') --top $module; \
  synth -flatten -top $module; opt_clean -purge; write_verilog -noattr -noexpr $work/in/gate.v" > /dev/null \
  || { tail -20 "$work/candidate.log"; exit 5; }

# JOB
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/gold.v', 'in/gold.v.boxes']
  - ['in/gate.v', 'in/gold.v.boxes']
${CELL_LIB:+liberty_files: [$CELL_LIB]}
verilog_design1_top: $module
verilog_design2_top: $module
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
coarse_cells: true
fine_cells: both
clock: [clk]
constants: {${constants}}
budget_wall_s: 300
threads: 1
JOB
cd "$work"
status=0
eqcheck --config job.yaml > equivalence.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' equivalence.log | tail -3
exit $status
