#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=${1:-build/xprop}
rtl=${2:-rtl}
mkdir -p "$out"
rm -f "$out/csf_xprop.vvp" "$out/build.log" "$out/run.log"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
sources=""
for file in $files; do
  sources="$sources $rtl/${file#rtl/}"
done

# LANES=16 builds the derivative
defines=""
if [ "${LANES:-8}" = 16 ]; then
  defines="-DCSF_TAP_LANES=16"
fi

# icarus has no concurrent assertions, so only the immediate ones are kept
if ! iverilog -g2012 -gsupported-assertions $defines -o "$out/csf_xprop.vvp" -s csf_xprop_tb \
    $sources tb/models/fakeram_256x64.sv tb/models/icgx1_asap7.sv tests/xprop/csf_xprop_tb.sv \
    > "$out/build.log" 2>&1; then
  grep -v 'constant selects in always_\* processes' "$out/build.log"
  echo "RESET X FAIL build error, see $out/build.log"
  exit 1
fi

timeout 300 vvp -n "$out/csf_xprop.vvp" > "$out/run.log" 2>&1
status=$?
grep 'RESET X' "$out/run.log"
if [ $status -ne 0 ]; then
  echo "RESET X FAIL vvp exit status $status, see $out/run.log"
  exit 1
fi
if grep -q 'RESET X FAIL' "$out/run.log"; then
  exit 1
fi
if grep -q '^ERROR:' "$out/run.log"; then
  echo "RESET X FAIL assertion in the RTL, see $out/run.log"
  exit 1
fi
if ! grep -q 'RESET X PASS' "$out/run.log"; then
  echo "RESET X FAIL no verdict, see $out/run.log"
  exit 1
fi
exit 0
