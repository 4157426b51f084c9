#!/bin/bash
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# RECORD=1 writes the run's figures to runs/signoff.csv, to be committed after a change
# that moves them
record=""
if [ "${RECORD:-0}" = 1 ]; then
  record="--record"
fi
# LANES=16 signs off the derivative in build/x16, and LANES=16 OUTLINE=compact the compact
# derivative in build/x16c
lanes=${LANES:-8}
outline=${OUTLINE:-full}
export LANES=$lanes OUTLINE=$outline
if [ "$lanes" = 16 ] && [ "$outline" = compact ]; then
  config=signoff/malbork_csf_x16c.toml
  build=build/x16c
  suffix=_x16c
elif [ "$lanes" = 16 ] && [ "$outline" = full ]; then
  config=signoff/malbork_csf_x16.toml
  build=build/x16
  suffix=_x16
elif [ "$lanes" = 8 ] && [ "$outline" = full ]; then
  config=signoff/malbork_csf.toml
  build=build
  suffix=""
else
  echo "signoff.sh: LANES=$lanes OUTLINE=$outline is no level"
  exit 1
fi
out=$build/signoff_full
logs=$build/signoff_logs
mkdir -p "$logs"
passed=0
failed=0
open=0
failures=""

# A failing step of the project's own stands as open when signoff/pending lists its
# name as a key without a colon, as the signoff command does with its own rows. The
# derivatives' steps are listed with the suffix _x16 or _x16c.
pending() {
  [ -f signoff/pending ] && grep -q -E "^$1$suffix([[:space:]]|$)" signoff/pending
}

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  elif pending "$name"; then
    open=$((open + 1))
    echo "OPEN $name ($((SECONDS - started)) s), listed in signoff/pending as $name$suffix, see $logs/$name.log"
    return 1
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $logs/$name.log:"
    tail -20 "$logs/$name.log"
    return 1
  fi
}

# steps on the layout fail unrun when the flow fails, because make would only start the
# same failing flow again
skip() {
  failed=$((failed + 1))
  failures="$failures $1"
  echo "FAIL $1 (not run, the flow failed)"
}

step reset_x bash scripts/check_reset_x.sh $build/xprop
verdict=""
if step flow make final THREADS="$threads"; then
  step signoff signoff run $config -j "$threads" --out "$out" $record
  verdict=$(grep -h -o -E 'SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$logs/signoff.log" | tail -1)
  echo "signoff verdict: ${verdict:-none}"
  step power_sources make check_power_sources
  step check_layout make check_layout THREADS="$threads"
  step check_clocks make check_clocks THREADS="$threads"
  step scan_shift make scan_shift THREADS="$threads"
  step views make views THREADS="$threads"
  step check_views make check_views THREADS="$threads"
else
  for name in signoff power_sources check_layout check_clocks scan_shift views check_views; do
    skip $name
  done
fi

echo "signoff.sh: $passed passed, $open open, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
  exit 1
fi
if [ "$verdict" != "SIGNOFF PASS" ] || [ "$open" -ne 0 ]; then
  echo "signoff.sh: not signed off"
  exit 0
fi
echo "signoff.sh: signed off"
