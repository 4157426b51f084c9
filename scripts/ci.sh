#!/bin/bash
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $out/$name.log:"
    tail -20 "$out/$name.log"
  fi
}


step function signoff run signoff/malbork_csf.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/signoff_function"
step function_x16 signoff run signoff/malbork_csf_x16.toml --only lock,design,bench -j "$threads" --out "$out/signoff_x16"
step reset_x bash scripts/check_reset_x.sh "$out/xprop"
step assertions bash scripts/check_assertions.sh "$out/assertions"
step vectors bash -c "python3 model/gen_vectors.py $out/cases && diff -r -q $out/cases tests/cases"
step flow make place THREADS="$threads"
step early signoff run signoff/malbork_csf.toml --early build/flow/place.odb -j "$threads" --out "$out/signoff_early"
step floorplan make check_floorplan
step power_sources make check_power_sources
# the compact level: its lock and design, its netlist against malbork_csf_x16's, its
# floorplan at placement and its feed points
step design_x16c signoff run signoff/malbork_csf_x16c.toml --only lock,design -j "$threads" --out "$out/signoff_x16c"
step flow_x16c make place LANES=16 OUTLINE=compact THREADS="$threads"
step netlist_x16c make check_netlist LANES=16 OUTLINE=compact
step floorplan_x16c make check_floorplan LANES=16 OUTLINE=compact
step power_sources_x16c make check_power_sources LANES=16 OUTLINE=compact

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
  exit 1
fi
