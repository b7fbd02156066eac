#!/bin/bash
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/stitch.v}
chains=${2:-build/flow/scan_chains.txt}
out=build/scan_shift
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

for file in "$netlist" "$chains" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "SCAN SHIFT FAIL: $file is missing"
    exit 1
  fi
done

# one length a line, chain 0 first
if ! lengths=$(awk '
  $0 !~ /^[0-9]+$/ { exit 1 }
  { printf " +length%d=%d", NR - 1, $0 }
  END { if (NR != 9) exit 1 }' "$chains"); then
  echo "SCAN SHIFT FAIL: $chains does not give nine chain lengths"
  exit 1
fi

# the bench comes first so that its timescale carries to the netlist and the SRAM models
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/sim.vvp" -s scan_shift_tb tb/scan_shift_tb.sv "$netlist" \
    tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "SCAN SHIFT FAIL: iverilog cannot compile $netlist"
  exit 1
fi

timeout 100 vvp -n "$out/sim.vvp" $lengths > "$out/sim.log" 2>&1
status=$?
grep '^chain ' "$out/sim.log"
verdict=$(grep '^SCAN SHIFT ' "$out/sim.log" | tail -n 1)
if [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL: simulation ended with status $status"
  exit 1
fi
if [ -z "$verdict" ]; then
  echo "SCAN SHIFT FAIL: the simulation gave no verdict"
  exit 1
fi
echo "$verdict"
[[ $verdict == "SCAN SHIFT PASS"* ]]
