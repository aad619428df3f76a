#!/bin/bash
set -euo pipefail
level_dir=$(realpath "$1")
top=$2
libs=$3
sources=$4
stage=${STAGE:-4_gplace}
work=$level_dir/equivalence

# REFERENCE AND CANDIDATE
# The scan outputs leave both, and the job holds scan_en at 0.
rm -rf "$work"
mkdir -p "$work/in"
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libs) --remove-port scan_out \
  -o "$work/in/ref.v" $sources > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }
python3 "$(dirname "$0")/drop_ports.py" scan_out < "$level_dir/$stage.v" > "$work/in/net.v"
cp -r "$level_dir/stages" "$work/in/stages"

# JOB
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level down.
liberty=$(printf "'%s', " $libs)
sed -e "s|@LIBERTY@|${liberty%, }|" "$(dirname "$0")/../equivalence_slice.yaml" > "$work/job.yaml"
cd "$work"
status=0
eqcheck --config job.yaml > equivalence.log 2>&1 || status=$?
tail -5 equivalence.log
exit $status
