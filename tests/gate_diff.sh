#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# gate_diff.sh  Kit clock gates against gates open in reset
# ----------------------------------------------------------------------------
# Usage: tests/gate_diff.sh OUT_DIR "VERILATOR COMMAND" RTL_FILES...
set -euo pipefail

out=$1
verilate=$2
shift 2
rtl=("$@")
mkdir -p "$out"

bench=(tb/bgc_tb_pkg.sv tb/bgc_tb_axi_memory.sv tb/bgc_tb.sv)
macros=(sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram7_128x64.sv sim/fakeregfile_64x64.sv)

# Builds
$verilate --Mdir "$out/kit" --top-module bgc_tb -o bench -I. "${macros[@]}" tb/bgc_tb_clock_gate.sv \
  "${rtl[@]}" "${bench[@]}" > "$out/kit_build.log" 2>&1
$verilate --Mdir "$out/open" --top-module bgc_tb -o bench -I. -DBGC_TB_OPEN_IN_RESET "${macros[@]}" \
  tb/bgc_tb_clock_gate.sv "${rtl[@]}" "${bench[@]}" > "$out/open_build.log" 2>&1

# Runs, every case of the sign-off bench in both builds
tests=$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
for test in $tests; do
  for build in kit open; do
    echo "$build $test"
  done
done | xargs -P 4 -L 1 bash -c \
  "$out/\$0/bench +verilator+seed+1 +test=\$1 +signature +period_ns=0.909 > $out/\$0_\$1.log 2>&1 || true"

# Comparison
failed=0
for test in $tests; do
  grep "^SIGNATURE" "$out/kit_$test.log" > "$out/kit_$test.sig" || true
  grep "^SIGNATURE" "$out/open_$test.log" > "$out/open_$test.sig" || true
  lines=$(wc -l < "$out/kit_$test.sig")
  releases=$(grep -c "release" "$out/kit_$test.sig" || true)
  verdict=$(grep -h "^BENCH" "$out/kit_$test.log" | tail -n 1 | cut -c1-60)
  # A run that fails its own checks stops at the first one, so its
  # signatures are compared up to there.
  ended=$(cat "$out/kit_$test.sig" "$out/open_$test.sig" | grep -c "^SIGNATURE end" || true)
  if [ "$lines" -eq 0 ]; then
    echo "FAIL $test: no signatures"
    failed=1
  elif ! cmp -s "$out/kit_$test.sig" "$out/open_$test.sig"; then
    first=$(diff "$out/kit_$test.sig" "$out/open_$test.sig" | grep -m 1 "^[<>]" || true)
    echo "FAIL $test: ports differ, first differing line (< kit, > open): $first"
    failed=1
  elif [ "$ended" -ne 2 ]; then
    echo "PASS $test: $lines signatures equal up to the stop of both runs, $releases after releases; kit bench: $verdict"
  else
    echo "PASS $test: $lines signatures equal, $releases after releases; kit bench: $verdict"
  fi
done
exit $failed
