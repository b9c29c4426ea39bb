#!/usr/bin/env bash
# usage: scripts/fourstate.sh   (RTL_DIR=DIR simulates another copy of the RTL)
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=${RTL_DIR:-rtl}
work=${BUILD:-build}/fourstate/$(echo "$rtl_dir" | tr '/' '_')
mkdir -p "$work"

sources=("$rtl_dir/fsync_pkg.sv")
for file in $(ls "$rtl_dir"/*.sv | sort); do
  [ "$file" = "$rtl_dir/fsync_pkg.sv" ] || sources+=("$file")
done
sources+=(sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv tests/unit/ICGx1_ASAP7_75t_R.sv tests/fourstate/fourstate_tb.sv)

# Icarus takes minutes to elaborate the four partitions, so the image is
# rebuilt only when a source differs from the last build.
signature=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ ! -f "$work/fourstate.vvp" ] || [ "$(cat "$work/signature" 2>/dev/null)" != "$signature" ]; then
  rm -f "$work/fourstate.vvp" "$work/signature"
  if ! iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb "${sources[@]}" >"$work/iverilog.log" 2>&1; then
    grep -v "sorry: constant selects" "$work/iverilog.log" | head -20
    echo "FAIL: iverilog could not build the bench (see $work/iverilog.log)"
    exit 1
  fi
  echo "$signature" >"$work/signature"
fi

vvp -n "$work/fourstate.vvp" >"$work/fourstate.log" 2>&1
grep -E "^(UNKNOWN|lock at|fourstate:)" "$work/fourstate.log" | head -30
if tail -n 3 "$work/fourstate.log" | grep -q "^FOURSTATE PASS" && ! grep -q "FOURSTATE FAIL" "$work/fourstate.log"; then
  echo "PASS"
  exit 0
fi
echo "FAIL (see $work/fourstate.log)"
exit 1
