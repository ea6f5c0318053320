#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/unit_trace}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS=$ROOT/tests/models
HD_CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
HD_SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
RTL=$ROOT/rtl
CASES="workload gaps ends scale0 scale3 clean lowsnr short_a short_b noise cycle restart"
DEPTH_CASES="workload ends lowsnr"
mkdir -p "$OUT"
cd "$ROOT"

# MODEL DUMPS AND VECTORS
python3 model/gen_cases.py --out "$OUT/model_cases" --dump "$OUT/dump" --quiet
for name in $CASES; do
  for prefix in "" b_; do
    cmp -s "$OUT/model_cases/$prefix$name.llr" "tests/cases/$prefix$name.llr" \
      || { echo "tests/cases/$prefix$name.llr differs from the model"; exit 1; }
  done
done
python3 tests/unit/trace_vectors.py --dump "$OUT/dump" --out "$OUT/vectors" $CASES > "$OUT/vectors.log"
python3 tests/unit/trace_vectors.py --dump "$OUT/dump" --out "$OUT/corrupt" --corrupt 100 workload >> "$OUT/vectors.log"
python3 tests/unit/trace_vectors.py --depth 48 --out "$OUT/depth48" $DEPTH_CASES >> "$OUT/vectors.log"
python3 tests/unit/trace_vectors.py --dump "$OUT/dump" --out "$OUT/vectors_b" --banks 2 $CASES >> "$OUT/vectors.log"
python3 tests/unit/trace_vectors.py --dump "$OUT/dump" --out "$OUT/corrupt_b" --banks 2 --corrupt 100 workload \
  >> "$OUT/vectors.log"

# LINT
UNITS="tcm_ctrl tcm_trace tcm_reorder"
WRAPPERS=("$RTL/ihp/tcm_clock_gate.sv" "$RTL/ihp/tcm_mem_1p_256x48.sv")
cat > "$OUT/waiver.vlt" <<EOF
\`verilator_config
lint_off -file "$PDK_ROOT/*"
lint_off -file "$MODELS/*"
lint_off -rule SPECIFYIGN -file "$PDK_ROOT/*"
lint_off -file "$RTL/ihp/*"
lint_off -rule TIMESCALEMOD -file "$RTL/ihp/*"
lint_off -rule SYNCASYNCNET
EOF
for unit in $UNITS; do
  verilator --lint-only -Wall "$OUT/waiver.vlt" "${WRAPPERS[@]}" "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    "$MODELS/RM_IHPSG13_1P_256x48_c2_bm_bist.sv" \
    "$RTL/$unit.sv" --top-module "$unit" > "$OUT/lint_$unit.log" 2>&1 || { cat "$OUT/lint_$unit.log"; exit 1; }
done
verilator --lint-only -Wall "$OUT/waiver.vlt" "${WRAPPERS[@]}" "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
  "$MODELS/RM_IHPSG13_1P_256x48_c2_bm_bist.sv" \
  "$RTL/tcm_trace.sv" --top-module tcm_trace -GDMEM_BANKS=2 > "$OUT/lint_tcm_trace_b.log" 2>&1 \
  || { cat "$OUT/lint_tcm_trace_b.log"; exit 1; }

# BUILDS
VERILATOR=(verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style)
IHP=("$RTL/ihp/tcm_clock_gate.sv" "$RTL/ihp/tcm_mem_1p_256x48.sv" "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v"
     "$MODELS/RM_IHPSG13_1P_256x48_c2_bm_bist.sv")
SKY=("$RTL/sky130/tcm_clock_gate.sv" "$RTL/sky130/tcm_mem_1p_256x48.sv" "$HD_CELLS/primitives.v"
     "$HD_CELLS/sky130_fd_sc_hd.v" "$HD_SRAM/sky130_sram_1kbyte_1rw1r_32x256_8.v")
CHAIN=("$RTL/tcm_ctrl.sv" "$RTL/tcm_trace.sv" "$RTL/tcm_reorder.sv" tests/unit/tb_tcm_chain.sv)

for depth in 24 48; do
  "${VERILATOR[@]}" --top-module tb_trace -GUPDATE_DEPTH=$depth -Mdir "$OUT/obj_trace_$depth" -DFUNCTIONAL "${IHP[@]}" \
    "$RTL/tcm_trace.sv" tests/unit/tb_trace.sv > "$OUT/build_trace_$depth.log" 2>&1
  "${VERILATOR[@]}" --top-module tb_tcm_chain -GUPDATE_DEPTH=$depth -Mdir "$OUT/obj_chain_$depth" -DFUNCTIONAL \
    "${IHP[@]}" "${CHAIN[@]}" > "$OUT/build_chain_$depth.log" 2>&1
done
"${VERILATOR[@]}" --top-module tb_tcm_chain -Mdir "$OUT/obj_chain_sky130" -DFUNCTIONAL -DUNIT_DELAY= "${SKY[@]}" \
  "${CHAIN[@]}" > "$OUT/build_chain_sky130.log" 2>&1
"${VERILATOR[@]}" --top-module tb_trace -GDMEM_BANKS=2 -Mdir "$OUT/obj_trace_b" -DFUNCTIONAL "${IHP[@]}" \
  "$RTL/tcm_trace.sv" tests/unit/tb_trace.sv > "$OUT/build_trace_b.log" 2>&1
"${VERILATOR[@]}" --top-module tb_tcm_chain -GDMEM_BANKS=2 -Mdir "$OUT/obj_chain_b" -DFUNCTIONAL "${IHP[@]}" \
  "${CHAIN[@]}" > "$OUT/build_chain_b.log" 2>&1

# RUNS
passed=0
failed=0

run() {
  local log=$1
  local pattern=$2
  shift 2
  if "$@" > "$log" 2>&1 && grep -q "$pattern" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep "^tb_" "$log" | grep -v PASSED || echo "$(basename "$log" .log): no result line"
}

# trace passes alone: every group read, cut and word against the model
for name in $CASES; do
  run "$OUT/trace_$name.log" "tb_trace $name PASSED" "$OUT/obj_trace_24/Vtb_trace" +case=$name +vectors="$OUT/vectors"
done
for name in workload lowsnr noise; do
  run "$OUT/trace_gaps_$name.log" "tb_trace $name PASSED" "$OUT/obj_trace_24/Vtb_trace" +case=$name \
    +vectors="$OUT/vectors" +gaps=5 +busy=1
done
for name in $DEPTH_CASES; do
  run "$OUT/trace_48_$name.log" "tb_trace $name PASSED" "$OUT/obj_trace_48/Vtb_trace" +case=$name +vectors="$OUT/depth48"
done

# the same with two banks: each cycle's reads on both banks, and the words of the reference rule
for name in $CASES; do
  run "$OUT/trace_b_$name.log" "tb_trace $name PASSED" "$OUT/obj_trace_b/Vtb_trace" +case=$name +vectors="$OUT/vectors_b"
done
for name in workload lowsnr noise; do
  run "$OUT/trace_b_gaps_$name.log" "tb_trace $name PASSED" "$OUT/obj_trace_b/Vtb_trace" +case=$name \
    +vectors="$OUT/vectors_b" +gaps=5 +busy=1
done

# stream control, trace and reorder from the symbol files, streams ended by idle cycles or by ENABLE
for name in $CASES; do
  run "$OUT/chain_$name.log" ": 1 passed, 0 failed" "$OUT/obj_chain_24/Vtb_tcm_chain" +case=$name +vectors="$OUT/vectors"
done
for gap in 1 2 3 4 5 6 7 8 12 40; do
  for name in ends restart; do
    run "$OUT/chain_enable${gap}_$name.log" ": 1 passed, 0 failed" "$OUT/obj_chain_24/Vtb_tcm_chain" +case=$name \
      +vectors="$OUT/vectors" +enable_gap=$gap
  done
done
for name in $DEPTH_CASES; do
  run "$OUT/chain_48_$name.log" ": 1 passed, 0 failed" "$OUT/obj_chain_48/Vtb_tcm_chain" +case=$name \
    +vectors="$OUT/depth48" +cases="$OUT/depth48/cases"
done
for name in workload ends lowsnr; do
  run "$OUT/chain_sky130_$name.log" ": 1 passed, 0 failed" "$OUT/obj_chain_sky130/Vtb_tcm_chain" +case=$name \
    +vectors="$OUT/vectors" +kit=sky130
done

# the same with two banks, whose passes always take two cycles a node
for name in $CASES; do
  run "$OUT/chain_b_$name.log" ": 1 passed, 0 failed" "$OUT/obj_chain_b/Vtb_tcm_chain" +case=$name +vectors="$OUT/vectors_b"
done
for gap in 1 2 3 4 5 6 7 8 12 40; do
  for name in ends restart; do
    run "$OUT/chain_b_enable${gap}_$name.log" ": 1 passed, 0 failed" "$OUT/obj_chain_b/Vtb_tcm_chain" +case=$name \
      +vectors="$OUT/vectors_b" +enable_gap=$gap
  done
done

# Assertions take the reset as a condition, which the lint rule SYNCASYNCNET reports.
# A wrong delta in the decision entries of step 100 must be caught.
if "$OUT/obj_trace_24/Vtb_trace" +case=workload +vectors="$OUT/corrupt" > "$OUT/corrupt.log" 2>&1; then
  failed=$((failed + 1))
  echo "tb_trace workload with a corrupted step: not detected"
elif grep -q "step 100 word" "$OUT/corrupt.log"; then
  passed=$((passed + 1))
  echo "tb_trace workload with a corrupted step: detected"
else
  failed=$((failed + 1))
  echo "tb_trace workload with a corrupted step: failed for another reason"
fi
if "$OUT/obj_trace_b/Vtb_trace" +case=workload +vectors="$OUT/corrupt_b" > "$OUT/corrupt_b.log" 2>&1; then
  failed=$((failed + 1))
  echo "tb_trace workload with two banks and a corrupted step: not detected"
elif grep -q "step 100 word" "$OUT/corrupt_b.log"; then
  passed=$((passed + 1))
  echo "tb_trace workload with two banks and a corrupted step: detected"
else
  failed=$((failed + 1))
  echo "tb_trace workload with two banks and a corrupted step: failed for another reason"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
