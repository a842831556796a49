#!/bin/bash
set -euo pipefail
out=${POWER_CORE_OUT:-build/power_core}
export POWER_CORE_OUT=$out
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
openroad="openroad -no_init -no_splash -exit -threads 1"
mkdir -p $out
rm -f $out/*.log $out/*.rpt $out/*.json $out/*.vcd $out/*.txt

# workload on the RTL, with the ports of the core recorded at every change of an input
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Irtl -Irtl/tile -Irtl/core --top-module dmma_core_power_trace --Mdir $out/rtl_obj -o bench -j 3 \
  $files tb/models/*.v tb/dmma_tb.sv flow/power/dmma_core_power_trace.sv > $out/verilator.log
$out/rtl_obj/bench +test=workload +ports=$out/core_ports.txt +tiles=$out/tile_ports.txt +tile_prefix=$out/tile \
  > $out/workload.log
grep -q "^BENCH PASS" $out/workload.log
figure() {
  sed -n "s/^FIGURE $1 //p" $out/workload.log | grep -x '[0-9]\+'
}
declare -A start end
start[load]=$(figure load_start_ns)
end[load]=$(figure load_end_ns)
start[idle]=$(figure idle_start_ns)
end[idle]=$(figure idle_end_ns)
grep "^FIGURE" $out/workload.log

# final netlists; the kit has simulation models of the RVT cells only, so the other
# threshold voltages take the RVT models, every scan flop size the SDFHx1 model and
# every clock gate size the ICGx4 model of the testbench
for block in dmma_core dmma_tile; do
  $openroad -log $out/netlist_$block.log > /dev/null <<TCL
read_db build/$block/6_final.odb
write_verilog $out/${block}_cells.v
TCL
  sed -E 's/^( +)SDFHx[0-9]+_ASAP7_75t_[A-Z]+ /\1SDFHx1_ASAP7_75t_R /; s/^( +)ICGx[0-9a-zA-Z]+_ASAP7_75t_[A-Z]+ /\1ICGx4_ASAP7_75t_R /;
    s/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $out/${block}_cells.v > $out/${block}_replay.v
done

# In the core's run the tiles play back their recorded outputs, because eight tile netlists slow Icarus
# down too far; the outputs of the tiles are registers, and their inputs are checked against the RTL.
# Each tile netlist then runs on its own with the same recorded ports.
{
  sed -n '1,/^);/p' rtl/tile/dmma_tile.v | sed 's/output reg /output wire/'
  cat <<'VERILOG'

  reg [138:0] playback = 139'd0;
  wire [208:0] observed = {rst_n, a_in_valid, a_in_row, a_in_init, a_in_drain, a_in_pop, a_in_data,
    dr_in_valid, dr_in_open, dr_in_tag, dr_in_data, fd_valid, fd_kind, fd_row, fd_data, scan_en};

  assign {a_out_valid, a_out_row, a_out_init, a_out_drain, a_out_pop, a_out_data,
    dr_out_valid, dr_out_open, dr_out_tag, dr_out_data} = playback;
  assign scan_out = 4'b0;

endmodule
VERILOG
} > $out/dmma_tile_playback.v

echo "+timescale+1ns/1ps" > $out/replay.cmd
cell_models="tb/models/ICGx2_ASAP7_75t_R.v tb/models/ICGx4_ASAP7_75t_R.v flow/power/models/SDFHx1_ASAP7_75t_R.v
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/empty.v"
iverilog -c $out/replay.cmd -g2012 -s dmma_core_replay -o $out/core_replay.vvp flow/power/dmma_core_replay.sv \
  $out/dmma_core_replay.v $out/dmma_tile_playback.v tb/models/fakeram_256x64.v $cell_models > $out/iverilog_core.log 2>&1
iverilog -c $out/replay.cmd -g2012 -s dmma_tile_replay -o $out/tile_replay.vvp flow/power/dmma_tile_replay.sv \
  $out/dmma_tile_replay.v $cell_models > $out/iverilog_tile.log 2>&1

# replay and power of one window of one block; a tile also hands on how many of the window's
# cycles gave its clock an edge
measure() {
  local name=$1 window=$2 block=$3 vvp=$4
  shift 4
  vvp -n $vvp "$@" +vcd=$out/$name.$window.vcd +dump_start_ns=${start[$window]} +dump_end_ns=${end[$window]} \
    > $out/$name.replay_$window.log
  grep -q "^REPLAY PASS" $out/$name.replay_$window.log
  local clock_window=""
  if [ $block = dmma_tile ]; then
    clock_window=$(sed -n 's/^replay: window of \([0-9]\+\) cycles, \([0-9]\+\) clock edges$/\1 \2/p' \
      $out/$name.replay_$window.log)
    [ -n "$clock_window" ]
  fi
  CLOCK_WINDOW=$clock_window BLOCK=$block THREADS=1 WINDOW=$window POWER_NAME=$name POWER_SCOPE=${block}_replay/dut \
    $openroad -log $out/$name.$window.log flow/power/idle_power_core.tcl > /dev/null
}

# at most four jobs at a time
wait_for_slot() {
  while [ "$(jobs -pr | wc -l)" -ge 4 ]; do
    wait -n || true
  done
}

# The core's replays check its outputs and the edges at the tiles' clock pins at every falling edge
# of clk, and the tiles' inputs from the load window on, because the SRAM model holds unknown read
# data in Icarus until the first read of its bank, where Verilator starts at zero. The tiles'
# replays take their clock edges from the record and check their outputs at every falling edge.
for window in load idle; do
  wait_for_slot
  measure core $window dmma_core $out/core_replay.vvp +ports=$out/core_ports.txt +tiles=$out/tile_ports.txt \
    +tile_check_from_ns=${start[load]} &
done
for window in load idle; do
  for tile in 0 1 2 3 4 5 6 7; do
    wait_for_slot
    measure tile_$tile $window dmma_tile $out/tile_replay.vvp +ports=$out/tile_${tile}_ports.txt &
  done
done
wait

# every pin must carry an activity from its window
for name in core tile_0 tile_1 tile_2 tile_3 tile_4 tile_5 tile_6 tile_7; do
  for window in load idle; do
    grep "^replay\|mismatch" $out/$name.replay_$window.log | sed "s/^/$name $window /"
    grep -q "^REPLAY PASS" $out/$name.replay_$window.log
    if ! grep -q "^unannotated *0$" $out/$name.$window.annotation.rpt; then
      echo "$name $window: pins without activity" >&2
      head -20 $out/$name.$window.unannotated.rpt >&2
      exit 1
    fi
    sed -n "s/^vcd */$name $window annotated pins /p" $out/$name.$window.annotation.rpt
    sed "s/^/$name $window /" $out/$name.$window.clock.rpt
  done
done
python3 flow/power/idle_share_core.py $out ${IDLE_LIMIT:-15} ${IDLE_POWER_LIMIT_MW:-4.4} | tee $out/idle_power.txt
