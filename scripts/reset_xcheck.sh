#!/bin/bash
set -u
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=build/reset_xcheck
mkdir -p "$out"

files=$(python3 -c '
import json, sys
design = json.load(open("design.json"))
print(" ".join(name.replace("rtl/", sys.argv[1] + "/", 1) for name in design["files"]))
' "$rtl")
if [ -z "$files" ]; then
  echo "RESET XCHECK FAIL: no RTL files from design.json"
  exit 1
fi

# the bench comes first so that its timescale carries to the RTL and the models
if ! iverilog -g2012 -o "$out/sim.vvp" -s reset_xcheck_tb tb/reset_xcheck_tb.sv $files \
    tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    tb/cells/sky130_fd_sc_hd__sdlclkp_4.v > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "RESET XCHECK FAIL: iverilog cannot compile the RTL in $rtl"
  exit 1
fi

timeout 60 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^unknown ' "$out/sim.log"
verdict=$(grep '^RESET XCHECK ' "$out/sim.log" | tail -n 1)
if [ $status -ne 0 ]; then
  echo "RESET XCHECK FAIL: simulation ended with status $status"
  exit 1
fi
if [ -z "$verdict" ]; then
  echo "RESET XCHECK FAIL: the simulation gave no verdict"
  exit 1
fi
echo "$verdict"
[[ $verdict == "RESET XCHECK PASS"* ]]
