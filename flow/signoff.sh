#!/bin/bash
# the tile, the 1.1 core and the release 1.2 core to GDS and views, the sign-off command on each,
# then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/own_checks
rm -rf "$out"
mkdir -p "$out"
openroad="openroad -no_init -no_splash -exit -threads 2"

# both cores take the tile's views, and then run side by side
make BLOCK=dmma_tile final || exit 1
make BLOCK=dmma_core final > build/signoff_dmma_core_build.log 2>&1 &
core_build=$!
make results > build/signoff_dmma_core_results_build.log 2>&1 &
results_build=$!
wait $core_build
core_status=$?
wait $results_build
results_status=$?
tail -n 20 build/signoff_dmma_core_build.log build/signoff_dmma_core_results_build.log
[ $core_status -eq 0 ] && [ $results_status -eq 0 ] || exit 1
eco=build/dmma_core_results/core
copy=build/dmma_core_results/src

names=()
pids=()
start() {
  local name=$1
  shift
  ( "$@" ) > "$out/$name.log" 2>&1 &
  names+=("$name")
  pids+=($!)
}

# signoff gives PASS with exit 0; OPEN and PARTIAL are not signed off. The run records its figures in
# runs/signoff.csv, against which the release run (make release) compares them.
verdict() {
  local name=$1
  signoff run signoff/$name.toml --record -j 6 --out build/signoff/$name
  grep -q "^SIGNOFF PASS" "$out/signoff_$name.log"
}

start signoff_dmma_tile verdict dmma_tile
start clock_tree_dmma_tile env BLOCK=dmma_tile THREADS=2 DB=build/dmma_tile/6_final.odb SPEF=build/dmma_tile/6_final.spef \
  REPORT=$out/clock_tree_dmma_tile.rpt $openroad flow/checks/clock_tree.tcl
start clock_tree_dmma_core env BLOCK=dmma_core THREADS=2 DB=build/dmma_core/6_final.odb SPEF=build/dmma_core/6_final.spef \
  REPORT=$out/clock_tree_dmma_core.rpt $openroad flow/checks/clock_tree.tcl
for block in dmma_tile dmma_core; do
  start vt_share_$block env BLOCK=$block THREADS=1 DB=build/$block/6_final.odb REPORT=$out/vt_share_$block.rpt \
    $openroad flow/checks/vt_share.tcl
done
start utilization_placed_dmma_tile env BLOCK=dmma_tile THREADS=1 DB=build/dmma_tile/3_place.odb UTIL_LIMIT=59 \
  REPORT=$out/utilization_placed_dmma_tile.rpt $openroad flow/checks/utilization.tcl
start utilization_dmma_tile env BLOCK=dmma_tile THREADS=1 DB=build/dmma_tile/6_final.odb REPORT=$out/utilization_dmma_tile.rpt \
  $openroad flow/checks/utilization.tcl
start channels_dmma_core env BLOCK=dmma_core THREADS=1 DB=build/dmma_core/6_final.odb REPORT=$out/channels_dmma_core.rpt \
  $openroad flow/checks/channels.tcl
start pin_pairing_dmma_tile env BLOCK=dmma_tile THREADS=1 LEF=build/dmma_tile/views/dmma_tile.lef \
  REPORT=$out/pin_pairing_dmma_tile.rpt $openroad flow/checks/pin_pairing.tcl
# the same check seen failing on copies of the abstract with one east pin moved by a track or a layer
start pin_pairing_faults env OUT=$out/pin_pairing_faults LEF=build/dmma_tile/views/dmma_tile.lef \
  bash tests/cases/pin_pairing_faults.sh
# flat timing across both levels fails on negative slack; its script fails only when it can't time
flat() {
  local mode=$1 corner=$2 report=$out/$3.rpt
  shift 3
  env "$@" MODE=$mode CORNER=$corner REPORT=$report sta -no_init -no_splash -exit -threads 2 flow/sta/flat.tcl || return 1
  awk '/^flat / {found = 1; if ($5 < 0 || $7 < 0) bad = 1} END {exit !(found && !bad)}' $report
}
# each corner and mode on its own, so that a miss in one does not hide the others
for mode in func shift; do
  for corner in SS FF; do
    start flat_${mode}_$corner flat $mode $corner flat_${mode}_$corner
  done
done
start views_vs_flat env OUT=$out/views_vs_flat THREADS=2 bash flow/sta/views_vs_flat.sh

start scan_sim_dmma_tile env BLOCK=dmma_tile SCAN_OUT=$out/scan_dmma_tile bash flow/scan/shift_sim.sh
start scan_sim_dmma_core env BLOCK=dmma_core SCAN_OUT=$out/scan_dmma_core bash flow/scan/shift_sim.sh
start xcheck env BUILD=$out/xcheck bash tests/xcheck/run.sh
start gating_netlist env NETLIST=1 GATING_OUT=$out/gating_netlist JOBS=2 bash tests/gating/run.sh
# the same testbench must fail on every fault patch of the core gate's enable
start gating_faults env FAULTS=1 GATING_OUT=$out/gating_faults JOBS=2 bash tests/gating/run.sh
start idle_power bash flow/power/idle_power.sh
start idle_power_dmma_core env POWER_CORE_OUT=$out/power_core bash flow/power/idle_power_core.sh

# the top's runs need the tile's own run to have passed first
statuses=()
wait "${pids[0]}"
statuses[0]=$?
start signoff_dmma_core verdict dmma_core
start signoff_dmma_core_results verdict dmma_core_results

# own checks started so far, while the sign-off runs and views_vs_flat, a long series of small
# sessions, go on
settle() {
  local index
  for index in "${!pids[@]}"; do
    if [ -z "${statuses[$index]:-}" ] && [[ ${names[$index]} != signoff_* && ${names[$index]} != views_vs_flat* ]]; then
      wait "${pids[$index]}"
      statuses[$index]=$?
    fi
  done
}

# Release 1.2's own checks run after those of release 1.1, its timing first and then its
# simulations. Started together with the 1.1 checks and the sign-off runs, they ran a 47 GB machine
# out of memory, and flat timing was killed.
settle

# Release 1.2's layout: the checks that take a database by name run here, and those with fixed
# paths or on the RTL run inside the patched copy, whose build folder links the tile's build and the
# release 1.2 core's.
start clock_tree_dmma_core_results env BLOCK=dmma_core THREADS=2 DB=$eco/6_final.odb SPEF=$eco/6_final.spef \
  REPORT=$out/clock_tree_dmma_core_results.rpt $openroad flow/checks/clock_tree.tcl
start vt_share_dmma_core_results env BLOCK=dmma_core THREADS=1 DB=$eco/6_final.odb REPORT=$out/vt_share_dmma_core_results.rpt \
  $openroad flow/checks/vt_share.tcl
start channels_dmma_core_results env BLOCK=dmma_core THREADS=1 DB=$eco/6_final.odb REPORT=$out/channels_dmma_core_results.rpt \
  $openroad flow/checks/channels.tcl
for mode in func shift; do
  for corner in SS FF; do
    start flat_${mode}_${corner}_dmma_core_results flat $mode $corner flat_${mode}_${corner}_dmma_core_results \
      CORE_NETLIST=$eco/6_final.v CORE_SPEF=$eco/6_final.spef
  done
done
start views_vs_flat_dmma_core_results env OUT=$out/views_vs_flat_dmma_core_results THREADS=2 BLOCKS=dmma_core \
  CORE_VIEWS=$eco/views CORE_NETLIST=$eco/6_final.v CORE_SPEF=$eco/6_final.spef bash flow/sta/views_vs_flat.sh
# the release 1.2 abstract keeps every pin of release 1.1, and the comparison fails on a pin moved by a
# track or a layer
start lef_pins_faults env OUT=$out/lef_pins_faults bash tests/cases/lef_pins_faults.sh
settle

inside_copy() {
  cd $copy && env "$@"
}
here=$PWD
start scan_sim_dmma_core_results inside_copy BLOCK=dmma_core SCAN_OUT=$here/$out/scan_dmma_core_results bash flow/scan/shift_sim.sh
start xcheck_dmma_core_results inside_copy BUILD=$here/$out/xcheck_dmma_core_results bash tests/xcheck/run.sh
start gating_netlist_dmma_core_results inside_copy NETLIST=1 GATING_OUT=$here/$out/gating_netlist_dmma_core_results JOBS=2 \
  bash tests/gating/run.sh
start gating_faults_dmma_core_results inside_copy FAULTS=1 GATING_OUT=$here/$out/gating_faults_dmma_core_results JOBS=2 \
  bash tests/gating/run.sh
start idle_power_dmma_core_results inside_copy POWER_CORE_OUT=$here/$out/power_core_dmma_core_results \
  bash flow/power/idle_power_core.sh

passed=0
failed=0
for index in "${!pids[@]}"; do
  if [ -z "${statuses[$index]:-}" ]; then
    wait "${pids[$index]}"
    statuses[$index]=$?
  fi
  if [ "${statuses[$index]}" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  ${names[$index]}"
  else
    failed=$((failed + 1))
    echo "FAIL  ${names[$index]} (log: $out/${names[$index]}.log)"
    tail -15 "$out/${names[$index]}.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
