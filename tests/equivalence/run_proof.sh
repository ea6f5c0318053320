#!/bin/sh
set -u
sby_file=$1
patch_file=$2
run_dir=$3
expected=$4
task=${5:-}
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

# MUTATED COPY
rm -rf "$run_dir" && mkdir -p "$run_dir" || exit 1
cp -r "$repo/rtl" "$run_dir/original" && cp -r "$repo/rtl" "$run_dir/mutant" || exit 1
# A proof of a rule on the design alone runs on an unchanged copy.
if [ "$(basename "$patch_file")" != none.patch ]; then
  patch -s -d "$run_dir/mutant" -p2 < "$patch_file" || { echo "$patch_file: does not apply"; exit 1; }
fi
sed -i -E 's/\btcm_([a-z0-9_]+)/mut_tcm_\1/g' "$run_dir"/mutant/*.sv "$run_dir"/mutant/ihp/*.sv

# PROOF
cp "$sby_file" "$here"/*.sv "$here"/*.svh "$repo/tests/clock_gate_model.sv" \
  "$repo/tests/assertions/survivor_constraints.sv" "$run_dir/" || exit 1
name=$(basename "$sby_file" .sby)
start=$(date +%s)
(cd "$run_dir" && sby -j 1 -f "$name.sby" $task > sby.log 2>&1)
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$run_dir/sby.log" | tail -1)
seconds=$(( $(date +%s) - start ))
echo "$(basename "$run_dir") ($name${task:+ $task}, $(basename "$patch_file" .patch)): $status in $seconds s, expected $expected"
test "$status" = "$expected"
