#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/unit_bmu_acs}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL=$ROOT/rtl
mkdir -p "$OUT"

python3 "$ROOT/tests/unit/make_vectors.py" --out "$OUT/vectors" > "$OUT/vectors.log"

GATE=("$RTL/ihp/tcm_clock_gate.sv" "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v")
VERILATOR=(verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style)

"${VERILATOR[@]}" --top-module acs_tb -Mdir "$OUT/obj_acs" "${GATE[@]}" \
  "$RTL/tcm_prefix_add.sv" "$RTL/tcm_metric_cmp.sv" "$RTL/tcm_acs.sv" "$RTL/tcm_acs_array.sv" \
  "$ROOT/tests/unit/acs_tb.sv" > "$OUT/build_acs.log" 2>&1
"${VERILATOR[@]}" --top-module bmu_tb -Mdir "$OUT/obj_bmu" "${GATE[@]}" \
  "$RTL/tcm_bmu_pair.sv" "$RTL/tcm_bmu.sv" \
  "$ROOT/tests/unit/bmu_tb.sv" > "$OUT/build_bmu.log" 2>&1

passed=0
failed=0
while read -r unit name steps scale; do
  vectors=$OUT/vectors/${unit}_$name
  if "$OUT/obj_$unit/V${unit}_tb" +in="$vectors.in" +exp="$vectors.exp" +steps="$steps" \
       +scale="$scale" +name="$name" > "$OUT/${unit}_$name.log" 2>&1 \
     && grep -q " 0 mismatches" "$OUT/${unit}_$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep "^${unit}_tb" "$OUT/${unit}_$name.log" || echo "${unit}_tb $name: no result line"
done < "$OUT/vectors/runs.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
