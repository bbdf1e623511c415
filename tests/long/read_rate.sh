#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# read_rate.sh  Input rate against read latency and block matching
# ----------------------------------------------------------------------------
# Usage: tests/long/read_rate.sh OUT_DIR "VERILATOR COMMAND" RTL_FILES...
# A case fails unless its run ends with BENCH PASS, which needs a vector for
# every searchable block in both matched frames and every pixel output.
set -euo pipefail

out=$1
verilate=$2
shift 2
rtl=("$@")
mkdir -p "$out"

macros=(sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram7_128x64.sv sim/fakeregfile_64x64.sv)
$verilate --Mdir "$out/build" --top-module bgc_rate_tb -o rate "${macros[@]}" sim/ICGx1_ASAP7_75t_R.sv \
  "${rtl[@]}" tests/long/bgc_rate_tb.sv > "$out/build.log" 2>&1

# name, then plusargs. The grid is GRID_ORIGIN (1, 1), 16 x 16 blocks with a
# column step of 15 and a row step of 1 unless a case says otherwise.
cases=(
  "full_64x32       +width=64   +height=32"
  "full_256x32      +width=256  +height=32"
  "full_1024x32     +width=1024 +height=32"
  "full_3840x32     +width=3840 +height=32"
  "full_256x64_c0   +width=256  +height=64  +columns=0"
  "full_1024x128_c0 +width=1024 +height=128 +columns=0"
  "full_64x512_c0   +width=64   +height=512 +columns=0"
  "full_256x64      +width=256  +height=64"
  "full_64x128      +width=64   +height=128"
  "full_256x128     +width=256  +height=128"
  "full_1024x128    +width=1024 +height=128"
  "full_3840x128    +width=3840 +height=128 +budget=32768"
  "full_64x512      +width=64   +height=512"
  "rate45_l128      +width=1024 +height=64 +x0=28 +offer_num=80 +offer_den=9 +latency=128"
  "rate45_l160      +width=1024 +height=64 +x0=28 +offer_num=80 +offer_den=9 +latency=160"
  "rate45_l180      +width=1024 +height=64 +x0=28 +offer_num=80 +offer_den=9 +latency=180"
  "rate45_l190      +width=1024 +height=64 +x0=28 +offer_num=80 +offer_den=9 +latency=190"
  "rate45_l180_c0   +width=1024 +height=64 +x0=28 +offer_num=80 +offer_den=9 +latency=180 +columns=0"
  "rate45_l190_c0   +width=1024 +height=64 +x0=28 +offer_num=80 +offer_den=9 +latency=190 +columns=0"
)

printf '%s\n' "${cases[@]}" | xargs -P 4 -L 1 bash -c \
  "$out/build/rate +verilator+seed+1 \"\${@:1}\" > $out/\$0.log 2>&1 || true"

status=0
: > "$out/rates.txt"
for entry in "${cases[@]}"; do
  name=${entry%% *}
  log=$out/$name.log
  line=$(grep -h "^RATE " "$log" || true)
  if [[ -z $line ]] || ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "failed: $log"
    status=1
  fi
  printf '%-17s %s\n' "$name" "${line:-no RATE line}" | tee -a "$out/rates.txt"
done
exit $status
