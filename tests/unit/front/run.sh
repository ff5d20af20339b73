#!/bin/sh
# Runs the unit bench of the front store. The macro and clock-gate wrappers are replaced by
# behavioural models of the same names, found in MODELS (default build/front/sim). Products go to OUT
# (default build/front), and THREADS (default 4) sets the threads of both simulators.
set -e
cd "$(dirname "$0")/../../.."
models=${MODELS:-build/front/sim}
threads=${THREADS:-4}
work=${OUT:-build/front}
out=$work/bench
mkdir -p "$work"
for model in sre_sram_256x128 sre_clock_gate; do
  if [ ! -f "$models/$model.sv" ]; then
    echo "missing behavioural model $models/$model.sv" >&2
    exit 1
  fi
done

sources="tests/unit/front/sre_front_tb.sv rtl/sre_front.sv rtl/sre_ingest.sv rtl/sre_front_sweep.sv
  rtl/sre_llr_map.sv rtl/sre_stripe.sv rtl/sre_xpose_buffer.sv rtl/sre_out.sv
  $models/sre_sram_256x128.sv $models/sre_clock_gate.sv"
verilator --binary --timing --assert -j $threads -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module sre_front_tb --Mdir "$out" -o sre_front_tb \
  $sources > "$out.log" 2>&1

status=0
for case in workload one_member; do
  python3 tests/unit/front/front_expect.py "$case" "$work/case"
done
for run in "" "+case=workload" "+case=one_member"; do
  result=$("$out/sre_front_tb" +verilator+rand+reset+2 +case_folder="$work/case" $run 2>&1 | tail -n 20)
  echo "$result" | grep -E "^(case|load|output|estimator|BENCH)"
  echo "$result" | grep -q "^BENCH PASS" || status=1
done

# four states from an unknown start: no unknown may reach a control output after reset
result=$(make --no-print-directory -s four-states-unit UNIT_SOURCES="$sources" UNIT_TOP=sre_front_tb \
  THREADS=$threads 2>&1 | tail -n 20)
echo "$result" | grep -E "^(ERROR|BENCH)" | sed 's/^/four states: /'
echo "$result" | grep -q "^BENCH PASS" || status=1
exit $status
