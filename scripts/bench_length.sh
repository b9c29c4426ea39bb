#!/usr/bin/env bash
# usage: scripts/bench_length.sh LENGTH [TEST ...]   (default: every run of design.json's bench)
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

length=${1:?usage: scripts/bench_length.sh LENGTH [TEST ...]}
shift
threads=${THREADS:-4}
work=${BUILD:-build}/bench_length/L$length
mkdir -p "$work"

for tool in verilator python3; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# the bench runs and RTL files as the sign-off command takes them
if [ $# -gt 0 ]; then
  tests=("$@")
else
  mapfile -t tests < <(python3 -c 'import json; [print(run.split("=", 1)[1]) for run in json.load(open("design.json"))["bench"]["plusargs"]]')
fi
mapfile -t files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')

# a copy of the RTL in which only the package's correlation length differs
if [ "$(grep -c '^  localparam int CORR_LENGTH = [0-9]*;' rtl/fsync_pkg.sv)" != 1 ]; then
  echo "FAIL: CORR_LENGTH not found once in rtl/fsync_pkg.sv"
  exit 1
fi
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
sed -i "s/^\(  localparam int CORR_LENGTH = \)[0-9]*;/\1$length;/" "$work/rtl/fsync_pkg.sv"

sources=()
for file in "${files[@]}"; do
  sources+=("$work/rtl/$(basename "$file")")
done
sources+=(sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv tests/unit/ICGx1_ASAP7_75t_R.sv tb/fsync_tb.sv)

# Verilator skips its conversion when no source has changed since the last build
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$work/obj" --top-module fsync_tb "${sources[@]}" >"$work/build.log" 2>&1; then
  echo "FAIL: the bench did not build at CORR_LENGTH $length (see $work/build.log)"
  exit 1
fi

status=0
for test in "${tests[@]}"; do
  log="$work/$(echo "$test" | tr ' +=' '_').log"
  start=$(date +%s)
  "$work/obj/Vfsync_tb" +test=$test +period_ns=1 >"$log" 2>&1
  code=$?
  # the last line before Verilator's own report
  if [ "$code" = 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass +test=$test ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL +test=$test (exit $code, see $log)"
    grep -m 3 -i "fail" "$log"
    status=1
  fi
done

echo "CORR_LENGTH $length: $([ $status = 0 ] && echo PASS || echo FAIL)"
exit $status
