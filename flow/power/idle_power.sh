#!/bin/bash
set -euo pipefail
export POWER_STAGE=${POWER_STAGE:-6_final}
out=build/power
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
openroad="openroad -no_init -no_splash -exit -threads 1"
mkdir -p $out

# workload on the RTL, with the ports of tile 0 recorded at each falling edge
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Irtl -Irtl/tile -Irtl/core --top-module dmma_power_trace --Mdir $out/rtl_obj -o bench -j 3 \
  $files tb/models/*.v tb/dmma_tb.sv flow/power/dmma_power_trace.sv > $out/verilator.log
$out/rtl_obj/bench +test=workload +ports=$out/tile_ports.txt > $out/workload.log
grep -q "^BENCH PASS" $out/workload.log
figure() {
  sed -n "s/^FIGURE $1 //p" $out/workload.log | grep -x '[0-9]\+'
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
grep "^FIGURE" $out/workload.log

# netlist of the stage; the kit has simulation models of the RVT cells only, and the other
# threshold voltages share their function
$openroad -log $out/netlist.log flow/power/netlist.tcl > /dev/null
sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $out/dmma_tile_replay_cells.v > $out/dmma_tile_replay.v
echo "+timescale+1ns/1ps" > $out/replay.cmd
iverilog -c $out/replay.cmd -g2012 -s dmma_tile_replay -o $out/replay.vvp \
  flow/power/dmma_tile_replay.sv $out/dmma_tile_replay.v flow/power/models/SDFHx1_ASAP7_75t_R.v \
  tb/models/ICGx2_ASAP7_75t_R.v tb/models/ICGx4_ASAP7_75t_R.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/empty.v > $out/iverilog.log 2>&1

# one replay a window, each checking the tile outputs against the RTL at every falling edge
vvp -n $out/replay.vvp +ports=$out/tile_ports.txt +vcd=$out/load.vcd \
  +dump_start_ns=$load_start +dump_end_ns=$load_end > $out/replay_load.log &
load_pid=$!
vvp -n $out/replay.vvp +ports=$out/tile_ports.txt +vcd=$out/idle.vcd \
  +dump_start_ns=$idle_start +dump_end_ns=$idle_end > $out/replay_idle.log
wait $load_pid
for window in load idle; do
  grep "^replay" $out/replay_$window.log
  grep -q "^REPLAY PASS" $out/replay_$window.log
done

# power of each window, a thread each, with the tile's clock edges in the window; every pin must
# carry an activity from its window
clock_window() {
  sed -n 's/^replay: window of \([0-9]\+\) cycles, \([0-9]\+\) clock edges$/\1 \2/p' $out/replay_$1.log | grep .
}
CLOCK_WINDOW=$(clock_window load) THREADS=1 WINDOW=load $openroad -log $out/load.log flow/power/idle_power.tcl > /dev/null &
load_pid=$!
CLOCK_WINDOW=$(clock_window idle) THREADS=1 WINDOW=idle $openroad -log $out/idle.log flow/power/idle_power.tcl > /dev/null
wait $load_pid
for window in load idle; do
  if ! grep -q "^unannotated *0$" $out/$window.annotation.rpt; then
    echo "$window: pins without activity" >&2
    head -20 $out/$window.unannotated.rpt >&2
    exit 1
  fi
  sed -n 's/^vcd */'$window' annotated pins /p' $out/$window.annotation.rpt
  sed "s/^/$window /" $out/$window.clock.rpt
done
python3 flow/power/idle_share.py $out/load.power.json $out/idle.power.json | tee $out/idle_power.txt
