#!/bin/bash
set -u
cd "$(dirname "$0")/.."

openroad="env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads 4"
signoff_out=${1:-build/signoff/drv}
revision=${2:-drv}
# a third argument names the checks to run, all of them when it is empty
only=${3:-}
case $revision in
  drv) layout=build/flow ;;
  drv_eco) layout=build/eco ;;
  *) echo "own checks: unknown revision $revision"; exit 1 ;;
esac
out=build/own_checks/$revision
final=$layout/6_final.odb
mkdir -p "$out"

checks=(
  "reset_xcheck scripts/reset_xcheck.sh"
  "scan_shift scripts/scan_shift.sh $layout/6_final.v"
  "floorplan env CHECK_DB=$final CHECK_STAGE=routed $openroad scripts/check_floorplan.tcl"
  "clock env CHECK_DB=$final SPEF_SLOW=$signoff_out/parasitics/ss_100C_1v60.spef $openroad scripts/check_clock.tcl"
  "eco_scope env CHECK_DB=$final SPEF_SLOW=$signoff_out/parasitics/ss_100C_1v60.spef SPEF_FAST=$signoff_out/parasitics/ff_n40C_1v95.spef $openroad scripts/eco_scope.tcl"
  "sram_power python3 scripts/sram_power.py $signoff_out"
  "grid_current python3 scripts/grid_current.py $signoff_out/ir $layout/6_final.def ${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
)

# the stepping is an ECO on the routed block
if [ "$revision" = drv_eco ]; then
  checks+=(
    "eco_changes python3 scripts/eco_changes.py build/flow/6_final.def $signoff_out/report.json"
    "hold_share python3 scripts/hold_share.py $layout/6_final.def ${FLOW_HOME:-}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
    "supply_macros python3 scripts/supply_macros.py build/flow/6_final.def $layout/6_final.def"
  )
fi

# a failing check listed in signoff/pending under its name is reported and
# not counted, and a listed check that passes must leave the list
listed=$(awk '$1 !~ /^#/ && $1 !~ /:/ { print $1 }' signoff/pending 2>/dev/null)
failures=0
ran=0
for entry in "${checks[@]}"; do
  name=${entry%% *}
  command=${entry#* }
  if [ -n "$only" ] && ! grep -qw -- "$name" <<< "$only"; then
    continue
  fi
  ran=$((ran + 1))
  /usr/bin/time -f "%e" -o "$out/$name.time" $command > "$out/$name.log" 2>&1
  status=$?
  seconds=$(cat "$out/$name.time" 2>/dev/null | tail -n 1)
  if [ $status -eq 0 ]; then
    if grep -qx "$name" <<< "$listed"; then
      echo "$name: passes, but signoff/pending still lists it ($seconds s)"
      failures=$((failures + 1))
    else
      echo "$name: pass ($seconds s)"
    fi
  elif grep -qx "$name" <<< "$listed"; then
    echo "$name: pending ($seconds s)"
  else
    echo "$name: FAIL ($seconds s), see $out/$name.log"
    failures=$((failures + 1))
  fi
  grep -h "^miss\|^pending\|^[a-z_]*: " "$out/$name.log" | grep -v "^\[" | tail -n 8 | sed 's/^/  /'
done

if [ -n "$only" ] && [ $ran -ne $(wc -w <<< "$only") ]; then
  echo "own checks: $ran of the checks named ran: $only"
  failures=$((failures + 1))
fi
if [ $failures -gt 0 ]; then
  echo "OWN CHECKS FAIL: $failures"
  exit 1
fi
echo "OWN CHECKS PASS"
