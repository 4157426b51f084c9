#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=${1:-build/assertions}
rtl=${2:-rtl}
mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.log

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
runs=$(python3 -c "import json; print(' '.join(a.lstrip('+') for a in json.load(open('design.json'))['bench']['plusargs']))") || exit 1
sources=""
for file in $files; do
  sources="$sources $rtl/${file#rtl/}"
done

# LANES=16 builds the derivative
defines=""
if [ "${LANES:-8}" = 16 ]; then
  defines="-DCSF_TAP_LANES=16"
fi

# the sign-off bench builds without --assert, so the RTL's assertions are checked here
if ! verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $defines \
    --top-module csf_tb -Mdir "$out/obj" -o csf_tb_assert \
    $sources tb/models/fakeram_256x64.sv tb/models/icgx1_asap7.sv tb/csf_tb.sv \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "ASSERTIONS FAIL build error, see $out/build.log"
  exit 1
fi

failed=0
for run in $runs; do
  name=${run//=/_}
  timeout 120 "$out/obj/csf_tb_assert" "+$run" +period_ns=0.909 > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/$name.log" \
      || grep -q -i 'assertion failed\|BENCH FAIL' "$out/$name.log"; then
    echo "ASSERTIONS FAIL $run (exit status $status), see $out/$name.log"
    grep -i -m 3 'assert' "$out/$name.log"
    failed=1
  else
    echo "ASSERTIONS PASS $run"
  fi
done
exit $failed
