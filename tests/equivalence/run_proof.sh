#!/bin/sh
set -u
sby_file=$1
patch_file=$2
run_dir=$3
expected=$4
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

# MUTATED COPY
rm -rf "$run_dir" && mkdir -p "$run_dir" || exit 1
cp -r "$repo/rtl" "$run_dir/original" && cp -r "$repo/rtl" "$run_dir/mutant" || exit 1
patch -s -d "$run_dir/mutant" -p2 < "$patch_file" || { echo "$patch_file: does not apply"; exit 1; }
sed -i -E 's/\btcm_([a-z0-9_]+)/mut_tcm_\1/g' "$run_dir"/mutant/*.sv "$run_dir"/mutant/ihp/*.sv

# PROOF
cp "$sby_file" "$here"/*.sv "$here"/*.svh "$repo/tests/clock_gate_model.sv" "$run_dir/" || exit 1
name=$(basename "$sby_file" .sby)
start=$(date +%s)
(cd "$run_dir" && sby -f "$name.sby" > sby.log 2>&1)
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$run_dir/sby.log" | tail -1)
seconds=$(( $(date +%s) - start ))
echo "$(basename "$patch_file" .patch): $status in $seconds s, expected $expected"
test "$status" = "$expected"
