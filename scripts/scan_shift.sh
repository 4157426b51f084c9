#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 2 ]; then
  echo "usage: scan_shift.sh NETLIST CHAINFILE [build directory]"
  exit 1
fi
netlist=$(realpath -e "$1") || { echo "SCAN SHIFT FAIL netlist $1 not found"; exit 1; }
chains=$(realpath -e "$2") || { echo "SCAN SHIFT FAIL chain list $2 not found"; exit 1; }
out=$(realpath -m "${3:-$root/build/scan_shift}")
mkdir -p "$out"
rm -f "$out"/cells.v "$out"/stubs.v "$out"/*.svh "$out"/scan_shift.vvp "$out"/*.log

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Cell models come from the slow-corner Liberty of every threshold. Yosys writes each
# flop with a nonblocking assignment, so flops behind clock gates and clock buffers
# sample before any flop output moves. The clock gate has no Liberty function and takes
# the behavioural model in tb/models.
liberty=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -1)
    if [ -z "$file" ]; then
      echo "SCAN SHIFT FAIL no $group $vt Liberty under $platform/lib/NLDM"
      exit 1
    fi
    liberty="$liberty read_liberty -ignore_miss_func $file;"
  done
done
if ! yosys -q -p "$liberty write_verilog -noattr $out/cells.v" > "$out/models.log" 2>&1; then
  cat "$out/models.log"
  echo "SCAN SHIFT FAIL cell models, see $out/models.log"
  exit 1
fi

# The clock tree stage sizes the clock gates up and the ECO trims their threshold, so every
# clock gate of the netlist gets a copy of the ICGx1 model under its own name.
rm -f "$out/clock_gates.v"
for gate in $(sed -n 's/^ \(ICGx[0-9]*_ASAP7_75t_[A-Z]*\) .*/\1/p' "$netlist" | sort -u); do
  if [ "$gate" != ICGx1_ASAP7_75t_R ]; then
    sed "s/^module ICGx1_ASAP7_75t_R /module $gate /" "$root/tb/models/icgx1_asap7.sv" >> "$out/clock_gates.v"
  fi
done
touch "$out/clock_gates.v"

# physical cells without pins (taps, fill) get empty modules, any other unknown cell stops the run
{
  sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$out/cells.v" "$out/clock_gates.v"
  echo ICGx1_ASAP7_75t_R
  echo fakeram_256x64
} | sort -u > "$out/modelled.txt"
awk '/^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ +\(/ {
       if ($0 ~ /\(\);$/) { empty[$1] = 1 } else { used[$1] = 1 }
     }
     END {
       for (m in used) print "pins", m
       for (m in empty) if (!(m in used)) print "empty", m
     }' "$netlist" | sort > "$out/masters.txt"
missing=$(awk 'NR == FNR { known[$1] = 1; next } $1 == "pins" && !($2 in known) { print $2 }' \
  "$out/modelled.txt" "$out/masters.txt")
if [ -n "$missing" ]; then
  echo "SCAN SHIFT FAIL no model for" $missing
  exit 1
fi
awk 'NR == FNR { known[$1] = 1; next } $1 == "empty" && !($2 in known) { print "module " $2 "();\nendmodule" }' \
  "$out/modelled.txt" "$out/masters.txt" > "$out/stubs.v"

# The chain list names flops as the database does, with escaped brackets. The netlist
# writes them as escaped identifiers without those backslashes.
awk -v out="$out/scan_chains.svh" -v checks="$out/scan_flop_checks.svh" '
  function close_chain() {
    if (count > 0 && position != length_of[chain]) {
      print "chain " chain " lists " position " flops for a length of " length_of[chain]; bad = 1
    }
  }
  /^chain / {
    close_chain()
    chain = $2; length_of[chain] = $4; count++; position = 0
    if ($4 > longest) longest = $4
    next
  }
  {
    name = $0; gsub(/\\/, "", name)
    printf "  check_flop(%d, %d, dut.\\%s .QN, \"%s\");\n", chain, position, name, name > checks
    position++; flops++
  }
  END {
    close_chain()
    if (count == 0) { print "no chains"; bad = 1 }
    if (bad) exit 1
    print "localparam int CHAIN_COUNT = " count ";" > out
    print "localparam int LONGEST_CHAIN = " longest ";" > out
    print "function automatic int chain_length(int chain);" > out
    print "  case (chain)" > out
    for (c = 0; c < count; c++) print "    " c ": return " length_of[c] ";" > out
    print "    default: return 0;" > out
    print "  endcase" > out
    print "endfunction" > out
    print "task automatic check_flops();" > out
    print "`include \"scan_flop_checks.svh\"" > out
    print "endtask" > out
    print flops
  }' "$chains" > "$out/chain_count.txt" || { cat "$out/chain_count.txt"; echo "SCAN SHIFT FAIL chain list $chains"; exit 1; }
listed=$(cat "$out/chain_count.txt")
flops=$(grep -c '^ SDFH[A-Za-z0-9_]* ' "$netlist")
if [ "$listed" -ne "$flops" ]; then
  echo "SCAN SHIFT FAIL the chain list holds $listed flops, the netlist $flops"
  exit 1
fi

if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
    "$out/cells.v" "$out/stubs.v" "$out/clock_gates.v" "$root/tb/models/icgx1_asap7.sv" "$root/tb/models/fakeram_256x64.sv" \
    "$netlist" "$root/tests/scan/scan_shift_tb.sv" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "SCAN SHIFT FAIL build error, see $out/build.log"
  exit 1
fi

timeout 600 vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1
status=$?
grep 'SCAN SHIFT' "$out/run.log" | head -40
if [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL vvp exit status $status, see $out/run.log"
  exit 1
fi
if grep -q 'SCAN SHIFT FAIL' "$out/run.log"; then
  exit 1
fi
if ! grep -q 'SCAN SHIFT PASS' "$out/run.log"; then
  echo "SCAN SHIFT FAIL no verdict, see $out/run.log"
  exit 1
fi
exit 0
