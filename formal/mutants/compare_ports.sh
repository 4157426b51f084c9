#!/bin/bash
# usage: [LANES=16] formal/mutants/compare_ports.sh BUILD_DIR PATCH RUN
# LANES (8 by default, as in the Makefile) picks the design description, whose files and
# defines build the bench
set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 3 ]; then
  echo "usage: $0 BUILD_DIR PATCH RUN" >&2
  exit 2
fi
build=$1
patch_file=$2
run=$3
mkdir -p "$build"
# patch refuses a relative output path through a linked folder (build may be a link), so the
# folder is named from / on, through the link
build=$(cd "$build" && pwd)

lanes=${LANES:-8}
case $lanes in
  8) design=design.json ;;
  16) design=designs/malbork_csf_x16.json ;;
  *) echo "COMPARE FAIL LANES is 8 or 16, not $lanes"; exit 2 ;;
esac
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") || exit 1
defines=$(python3 -c "import json, sys; print(' '.join('-D' + d for d in json.load(open(sys.argv[1])).get('defines') or []))" "$design") || exit 1
input=$(sed -n '1s/^--- //p' "$patch_file")
rm -rf "$build/rtl_mutant"
cp -r rtl "$build/rtl_mutant"
if ! patch --quiet --no-backup-if-mismatch -o "$build/rtl_mutant/${input#rtl/}" "$input" < "$patch_file"; then
  echo "COMPARE FAIL $patch_file does not apply to $input"
  exit 1
fi

# the patch renames the module for the proofs, and the bench needs the original name
sed -i '1s/_mutant\b//' "$build/rtl_mutant/${input#rtl/}"

for version in original mutant; do
  rtl=rtl
  [ $version = mutant ] && rtl="$build/rtl_mutant"
  sources=""
  for file in $files; do
    sources="$sources $rtl/${file#rtl/}"
  done
  if ! verilator --binary --build-jobs 1 --no-assert --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $defines \
      --top-module port_log -Mdir "$build/obj_$version" -o port_log \
      $sources tb/models/fakeram_256x64.sv tb/models/icgx1_asap7.sv tb/csf_tb.sv formal/mutants/port_log.sv \
      > "$build/build_$version.log" 2>&1; then
    echo "COMPARE FAIL build of the $version, see $build/build_$version.log"
    exit 1
  fi
  timeout 300 "$build/obj_$version/port_log" "+test=$run" +period_ns=0.909 > "$build/$version.log" 2>&1
  if ! grep -q '^BENCH PASS' "$build/$version.log"; then
    if [ $version = original ]; then
      echo "COMPARE FAIL the RTL does not pass +test=$run, see $build/$version.log"
      exit 1
    fi
    echo "COMPARE NOTE the mutant does not pass +test=$run"
  fi
  # port_log prints the lane count that the build took
  if ! grep -q "^TAP_LANES $lanes\$" "$build/$version.log"; then
    echo "COMPARE FAIL the RTL was not built with $lanes tap lanes, see $build/$version.log"
    exit 1
  fi
done

# only res_data may differ, and only where res_valid is low
grep '^PORTS' "$build/original.log" > "$build/original.ports"
grep '^PORTS' "$build/mutant.log" > "$build/mutant.ports"
python3 - "$build/original.ports" "$build/mutant.ports" <<'EOF'
import sys

original = open(sys.argv[1]).read().splitlines()
mutant = open(sys.argv[2]).read().splitlines()

invalid = 0
other = []
for edge, (left, right) in enumerate(zip(original, mutant)):
    if left == right:
        continue
    a = left.split()
    b = right.split()
    same_except_data = a[:3] + a[4:] == b[:3] + b[4:]
    if same_except_data and a[2] == '0':
        invalid += 1
    else:
        other.append(edge)

if other:
    print(f'COMPARE FAIL {len(other)} edges differ in more than res_data while res_valid is low, first at edge {other[0]}')
    sys.exit(1)
if len(original) != len(mutant):
    print(f'COMPARE FAIL the runs last {len(original)} and {len(mutant)} edges')
    sys.exit(1)
print(f'COMPARE PASS {invalid} of {len(original)} edges differ, each in res_data alone with res_valid low')
EOF
