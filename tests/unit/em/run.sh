#!/bin/sh
# estimator unit bench: cases and expected tables from the reference model, then a Verilator run
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/em/unit}
mkdir -p "$out"

python3 "$root/tests/unit/em/gen_cases.py" "$out/cases" --seed "${SEED:-1}" > "$out/cases.log"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j 8 \
  --top-module sre_em_tb --Mdir "$out/obj" -o sim \
  "$root/tests/unit/em/sre_em_tb.sv" "$root/tests/unit/em/kit_cells.sv" \
  "$root/rtl/sre_em.sv" "$root/rtl/sre_em_pair.sv" "$root/rtl/sre_em_tree.sv" \
  "$root/rtl/sre_em_search.sv" "$root/rtl/sre_em_prob.sv" "$root/rtl/sre_em_threshold.sv" \
  "$root/rtl/sre_clock_gate.sv" > "$out/build.log"

cd "$root"
"$out/obj/sim" +cases="$out/cases" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" | tee "$out/sim.log"
grep -q "^BENCH PASS" "$out/sim.log"
! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/sim.log"
