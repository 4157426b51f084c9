#!/bin/bash
# usage: [LANES=16] formal/mutants/run_proofs.sh BUILD_DIR [PROOF ...]
# LANES (8 by default, as in the Makefile) picks the design description, whose defines reach
# read_slang, so that the harnesses and the RTL take that lane count
set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [PROOF ...]" >&2
  exit 2
fi
build=$1
shift
source_dir=formal/mutants

case ${LANES:-8} in
  8) design=design.json ;;
  16) design=designs/malbork_csf_x16.json ;;
  *) echo "PROOF FAIL LANES is 8 or 16, not $LANES"; exit 2 ;;
esac
defines=$(python3 -c "import json, sys; print(' '.join('-D' + d for d in json.load(open(sys.argv[1])).get('defines') or []))" "$design") || exit 1

# proof, SBY file, patch that makes the second copy
table="
mutant_7 mutant_7.sby mutant_7.patch
mutant_106_tap_generator mutant_106_tap_generator.sby mutant_106.patch
mutant_106_pass_sequencer mutant_106_pass_sequencer.sby -
mutant_106_tile_tags mutant_106_tile_tags.sby -
mutant_106_crossbar_compare mutant_106_crossbar_compare.sby -
mutant_99 mutant_99.sby mutant_99.patch
mutant_26 mutant_7.sby mutant_26.patch
mutant_28 mutant_99.sby mutant_28.patch
"
proofs=${*:-mutant_7 mutant_106_tap_generator mutant_106_pass_sequencer mutant_106_tile_tags mutant_106_crossbar_compare mutant_99}

for tool in sby yosys yosys-smtbmc yosys-abc z3 yices-smt2 patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "PROOF FAIL $tool not found"
    exit 1
  fi
done

mkdir -p "$build"
# patch refuses a relative output path through a linked folder (build may be a link), so the
# folder is named from / on, through the link
build=$(cd "$build" && pwd)
failed=0
for proof in $proofs; do
  row=$(echo "$table" | awk -v name="$proof" '$1 == name')
  if [ -z "$row" ]; then
    echo "PROOF FAIL $proof is not a known proof"
    failed=1
    continue
  fi
  read -r _ sby_file patch_file <<< "$row"

  work="$build/$proof"
  rm -rf "$work"
  mkdir -p "$work"
  cp rtl/*.sv "$source_dir"/*.sv "$source_dir/$sby_file" "$work"/
  if [ -n "$defines" ]; then
    sed -i "s/^read_slang /read_slang $defines /" "$work/$sby_file"
  fi

  # the patch names the RTL file it applies to and the file it writes
  if [ "$patch_file" != "-" ]; then
    input=$(sed -n '1s/^--- //p' "$source_dir/$patch_file")
    output=$(sed -n '2s/^+++ //p' "$source_dir/$patch_file")
    if ! patch --quiet --no-backup-if-mismatch -o "$work/$output" "$input" < "$source_dir/$patch_file"; then
      echo "PROOF FAIL $proof: $patch_file does not apply to $input"
      failed=1
      continue
    fi
  fi

  start=$(date +%s)
  (cd "$work" && timeout 900 sby -f "$sby_file" > sby.log 2>&1)
  status=$?
  seconds=$(( $(date +%s) - start ))
  result=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | cut -d'(' -f2)
  if [ $status -eq 0 ] && [ "$result" = "PASS" ]; then
    echo "PROOF PASS $proof, $seconds s${defines:+, $defines}"
  else
    [ $status -eq 124 ] && result="TIMEOUT"
    echo "PROOF FAIL $proof: ${result:-ERROR} after $seconds s, see $work/sby.log"
    failed=1
  fi
done
exit $failed
