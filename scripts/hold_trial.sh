#!/bin/bash
# Hold repair trial on the slice: the clock-tree stage and the route stage up to
# detailed routing, from the build's placed database, in a scratch folder.
# usage: scripts/hold_trial.sh SCRATCH [restitch] [OPTION...]
# restitch regroups the scan chains by clock leaf behind the tree; the options
# are appended to every repair_timing -hold call of both stages. With
# PLACE_OPTIONS set, placement is run again first, with these options appended
# to its global_placement.
set -euo pipefail
scratch=$(realpath -m "$1")
shift
restitch=0
if [ "${1:-}" = restitch ]; then
  restitch=1
  shift
fi
options="$*"
build=${BUILD:-build}
pnr=${PNR:?PNR names the layout tool of tools/tools.mk}

# only an earlier trial's folder is cleared
if [ -e "$scratch" ] && [ ! -f "$scratch/4_route_trial.tcl" ]; then
  echo "FAIL hold_trial: $scratch exists and holds no earlier trial"
  exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"
cp -r flow "$scratch/flow"
if [ -n "${PLACE_OPTIONS:-}" ]; then
  ln -s "$(realpath $build/hn_slice/pnr/1_floorplan.odb)" "$scratch/1_floorplan.odb"
  sed -i "s/^global_placement -timing_driven -density \$place_density\$/& $PLACE_OPTIONS/" "$scratch/flow/2_place.tcl"
  grep -q "^global_placement .* $PLACE_OPTIONS" "$scratch/flow/2_place.tcl" || { echo "FAIL hold_trial: no global_placement to change"; exit 1; }
else
  ln -s "$(realpath $build/hn_slice/pnr/2_place.odb)" "$scratch/2_place.odb"
fi
sed -i "s/^repair_timing -hold -hold_margin \$hold_margin -max_buffer_percent 30\$/& $options/" \
  "$scratch/flow/3_cts.tcl" "$scratch/flow/4_route.tcl"
if [ $restitch = 1 ]; then
  sed -i "s|^  buffer_macro_clocks \$macro_clock_pins\$|&\n  source $PWD/scripts/restitch_by_leaf.tcl|" "$scratch/flow/3_cts.tcl"
  grep -q restitch_by_leaf "$scratch/flow/3_cts.tcl" || { echo "FAIL hold_trial: no place for the restitch"; exit 1; }
fi

# the route stage stops ahead of detailed routing and counts the cells
{
  sed -n '1,/^# detailed route/p' "$scratch/flow/4_route.tcl"
  cat <<'TCL'
set counts {hold 0 repair 0 cells 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match hold* $name] || [string match HB* $master]} {
    dict incr counts hold
  } elseif {[string match rebuffer* $name] || [string match split* $name]} {
    dict incr counts repair
  }
  if {![string match TAP* $master] && ![string match fake* $master]} {
    dict incr counts cells
  }
}
puts "trial: $counts"
puts "trial: $repaired"
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
TCL
} > "$scratch/4_route_trial.tcl"

export FLOW_DIR=$scratch/flow FLOW_PLATFORM=${FLOW_PLATFORM:-$FLOW_HOME/platforms/asap7} FLOW_LEVEL=hn_slice \
  FLOW_OUT=$scratch FLOW_NETLIST=$build/hn_slice/synth/synth.v FLOW_SDC=constraints/hn_slice/func.sdc \
  PNR_THREADS=${PNR_THREADS:-4} FLOW_EXTRA_LEF= FLOW_EXTRA_LIB=
if [ -n "${PLACE_OPTIONS:-}" ]; then
  $pnr -exit "$scratch/flow/2_place.tcl" > "$scratch/2_place.log" 2>&1
  grep -h "^check \|Movable instances area" "$scratch/2_place.log"
  cat "$scratch/2_place.figures"
fi
$pnr -exit "$scratch/flow/3_cts.tcl" > "$scratch/3_cts.log" 2>&1
$pnr -exit "$scratch/4_route_trial.tcl" > "$scratch/4_route_trial.log" 2>&1
grep -h "^scan:\|^clock tree:\|^after repair\|Inserted .* hold buffers\|^check " "$scratch/3_cts.log"
grep -h "^global route:\|^after repair\|Inserted .* hold buffers\|^trial:\|Movable instances area" "$scratch/4_route_trial.log"
