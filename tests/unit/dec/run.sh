#!/bin/sh
# decoder unit bench: vectors from the reference model (MODEL=folder for another copy), then a Verilator run
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/dec/unit
mkdir -p "$out"

python3 "$root/tests/unit/dec/gen_vectors.py" "$out/vectors" ${MODEL:+--model "$MODEL"}

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j 8 \
  --top-module sre_dec_tb --Mdir "$out/obj" -o sim \
  "$root/tests/unit/dec/sre_dec_tb.sv" "$root/tests/unit/dec/kit_cells.sv" \
  "$root/rtl/sre_dec.sv" "$root/rtl/sre_dec_ctrl.sv" "$root/rtl/sre_dec_lane.sv" \
  "$root/rtl/sre_dec_shift.sv" "$root/rtl/sre_dec_delay.sv" "$root/rtl/sre_dec_code.sv" \
  "$root/rtl/sre_sram_256x128.sv" "$root/rtl/sre_sram_64x256.sv" "$root/rtl/fakeram7_64x256.sv" \
  "$root/rtl/sre_clock_gate.sv" > "$out/build.log"

cd "$root"
"$out/obj/sim" +vectors="$out/vectors" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" | tee "$out/sim.log"
grep -q "^BENCH PASS" "$out/sim.log"
! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/sim.log"
