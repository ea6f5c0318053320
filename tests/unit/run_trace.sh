#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/rtl_b}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
HD_CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
HD_SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
RTL=$ROOT/rtl
CASES="workload gaps ends scale0 scale3 clean lowsnr short_a short_b"
DEPTH_CASES="workload ends lowsnr"
mkdir -p "$OUT"
cd "$ROOT"

for name in $CASES; do
  if [ ! -f "$ROOT/build/model/$name.dump" ]; then
    python3 model/gen_cases.py --out "$OUT/model_cases" --dump "$ROOT/build/model" --quiet
    break
  fi
done

# VECTORS
python3 tests/unit/trace_vectors.py --out "$OUT/vectors" $CASES > "$OUT/vectors.log"
python3 tests/unit/trace_vectors.py --out "$OUT/corrupt" --corrupt 100 workload >> "$OUT/vectors.log"
for depth in 24 48; do
  python3 tests/unit/trace_vectors.py --depth $depth --out "$OUT/depth$depth" $DEPTH_CASES >> "$OUT/vectors.log"
done

# LINT
UNITS="tcm_ctrl tcm_trace tcm_reorder tcm_update"
WRAPPERS=("$RTL/ihp/tcm_clock_gate.sv" "$RTL/ihp/tcm_mem_1p_256x48.sv")
cat > "$OUT/waiver.vlt" <<EOF
\`verilator_config
lint_off -file "$PDK_ROOT/*"
lint_off -rule SPECIFYIGN -file "$PDK_ROOT/*"
lint_off -file "$RTL/ihp/*"
lint_off -rule TIMESCALEMOD -file "$RTL/ihp/*"
EOF
for unit in $UNITS; do
  verilator --lint-only -Wall "$OUT/waiver.vlt" "${WRAPPERS[@]}" "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$RTL/$unit.sv" --top-module "$unit" > "$OUT/lint_$unit.log" 2>&1 || { cat "$OUT/lint_$unit.log"; exit 1; }
done

# BUILDS
MODELS=("$RTL/ihp/tcm_clock_gate.sv" "$RTL/ihp/tcm_mem_2p_1024x32.sv" "$RTL/ihp/tcm_mem_1p_256x48.sv"
        "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v"
        "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
CHAIN=("$RTL/tcm_ctrl.sv" "$RTL/tcm_trace.sv" "$RTL/tcm_reorder.sv" "$RTL/tcm_update.sv" tests/unit/tb_tcm_chain.sv)
VERILATOR=(verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style)

"${VERILATOR[@]}" --top-module tb_tcm_ctrl -Mdir "$OUT/obj_ctrl" "$RTL/ihp/tcm_clock_gate.sv" \
  "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" "$RTL/tcm_ctrl.sv" tests/unit/tb_tcm_ctrl.sv \
  > "$OUT/build_ctrl.log" 2>&1
"${VERILATOR[@]}" --top-module tb_tcm_chain -DFUNCTIONAL -DUNIT_DELAY= -Mdir "$OUT/obj_chain_sky130" \
  "$RTL/sky130/tcm_clock_gate.sv" "$RTL/sky130/tcm_mem_2p_1024x32.sv" "$RTL/sky130/tcm_mem_1p_256x48.sv" \
  "$HD_CELLS/primitives.v" "$HD_CELLS/sky130_fd_sc_hd.v" \
  "$HD_SRAM/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$HD_SRAM/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "${CHAIN[@]}" > "$OUT/build_chain_sky130.log" 2>&1
for variant in "32 3" "24 3" "48 3" "32 1" "32 4"; do
  set -- $variant
  "${VERILATOR[@]}" --top-module tb_tcm_chain -GUPDATE_DEPTH=$1 -GBMU_LATENCY=$2 -Mdir "$OUT/obj_chain_$1_$2" \
    "${MODELS[@]}" "${CHAIN[@]}" > "$OUT/build_chain_$1_$2.log" 2>&1
done

# RUNS
passed=0
failed=0

run() {
  local log=$1
  shift
  if "$@" > "$log" 2>&1 && grep -q ": 1 passed, 0 failed" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep "^tb_tcm" "$log" || echo "$(basename "$log" .log): no result line"
}

run "$OUT/ctrl.log" "$OUT/obj_ctrl/Vtb_tcm_ctrl"
for name in $CASES; do
  limit=""
  [ "$name" != gaps ] && limit="+gap_limit=4"
  run "$OUT/chain_32_3_$name.log" "$OUT/obj_chain_32_3/Vtb_tcm_chain" +case=$name +vectors="$OUT/vectors" $limit
done
for depth in 24 48; do
  for name in $DEPTH_CASES; do
    run "$OUT/chain_${depth}_3_$name.log" "$OUT/obj_chain_${depth}_3/Vtb_tcm_chain" +case=$name \
      +vectors="$OUT/depth$depth" +cases="$OUT/depth$depth/cases" +gap_limit=4
  done
done
for latency in 1 4; do
  for name in workload ends; do
    run "$OUT/chain_32_${latency}_$name.log" "$OUT/obj_chain_32_$latency/Vtb_tcm_chain" +case=$name +vectors="$OUT/vectors"
  done
done

for name in $DEPTH_CASES; do
  run "$OUT/chain_sky130_$name.log" "$OUT/obj_chain_sky130/Vtb_tcm_chain" +case=$name +vectors="$OUT/vectors" +gap_limit=4 +kit=sky130
done

# A wrong delta in the decision entries of step 100 must be caught.
if "$OUT/obj_chain_32_3/Vtb_tcm_chain" +case=workload +vectors="$OUT/corrupt" > "$OUT/corrupt.log" 2>&1; then
  failed=$((failed + 1))
  echo "tb_tcm_chain workload with a corrupted step: not detected"
elif grep -q "step 100" "$OUT/corrupt.log"; then
  passed=$((passed + 1))
  echo "tb_tcm_chain workload with a corrupted step: detected"
else
  failed=$((failed + 1))
  echo "tb_tcm_chain workload with a corrupted step: failed for another reason"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
