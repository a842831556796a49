#!/bin/bash
# gating testbench on the RTL, on the final netlists (NETLIST=1), or on the RTL with each fault of
# tests/gating/faults applied (FAULTS=1)
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
netlist=${NETLIST:-0}
faults=${FAULTS:-0}
jobs=${JOBS:-2}
if [ "$netlist" = 1 ]; then
  out=${GATING_OUT:-build/gating_netlist}
elif [ "$faults" = 1 ]; then
  out=${GATING_OUT:-build/gating_faults}
else
  out=${GATING_OUT:-build/gating}
fi
cases=${CASES:-"r13_resets r14_crossings r15_drain mixed"}
limit=${CASE_SECONDS:-1800}
rm -rf "$out"
mkdir -p "$out"

stop() {
  echo "$1" >&2
  echo "gating FAIL: $1"
  exit 1
}

python3 tests/gating/gen_gating.py "$out/cases" > "$out/gen.log" 2>&1 || { cat "$out/gen.log"; stop "generator failed"; }
cat "$out/gen.log"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || stop "no file list"

# Icarus takes more than two seconds a clk cycle while the tiles' bit-level arithmetic runs, which is
# far too slow for one step, so the testbench runs in Verilator. Random initial state stands in for X:
# every case starts from its own seed, and an output that no reset reaches can show up as a stray value.
build() {
  local name=$1
  shift
  mkdir -p "$out/$name"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique --top-module gating_tb --Mdir "$out/$name/obj" -o gating -j "$jobs" \
    "$@" tests/gating/gating_tb.sv > "$out/$name/build.log" 2>&1
}

# every case under its own seed of the power-up state; prints one line per case
run_cases() {
  local name=$1 pids=() case status seed=1
  for case in $cases; do
    (
      start=$(date +%s.%N)
      timeout "$limit" "$out/$name/obj/gating" +case=$case +cases="$out/cases" +verilator+rand+reset+2 \
        +verilator+seed+$seed > "$out/$name/$case.log" 2>&1
      status=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      summary=$(grep "^case $case: .* result beats" "$out/$name/$case.log" | tail -n 1)
      if [ "$status" -eq 124 ]; then
        printf "TIMEOUT %s after %.0f s\n" "$case" "$seconds"
      elif [ "$status" -eq 0 ] && grep -q "^GATING PASS $case$" "$out/$name/$case.log"; then
        printf "PASS %s (%s, %.1f s)\n" "$case" "${summary#case $case: }" "$seconds"
      elif grep -q "^GATING FAIL" "$out/$name/$case.log"; then
        printf "FAIL %s: %s\n" "$case" "$(grep -m 1 "^GATING FAIL" "$out/$name/$case.log" | cut -d' ' -f4-)"
      else
        printf "ERROR %s: no verdict (status %d)\n" "$case" "$status"
        tail -n 5 "$out/$name/$case.log" | sed 's/^/  /'
      fi
    ) > "$out/$name/$case.verdict" &
    pids+=($!)
    seed=$((seed + 1))
    while [ "$(jobs -pr | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
  done
  wait "${pids[@]}"
  for case in $cases; do
    cat "$out/$name/$case.verdict"
  done
}

count_cases() {
  wc -w <<< "$cases"
}

if [ "$faults" = 1 ]; then
  patches=(tests/gating/faults/*.patch)
  [ -e "${patches[0]}" ] || stop "no fault patches in tests/gating/faults"
  missed=0
  for patch in "${patches[@]}"; do
    name=$(basename "$patch" .patch)
    mkdir -p "$out/$name"
    cp -a rtl "$out/$name/rtl"
    patch -s -p1 -d "$out/$name" < "$patch" > "$out/$name/patch.log" 2>&1 || stop "$name does not apply: $(head -n 3 "$out/$name/patch.log")"
    patched=$(for file in $rtl_files; do echo "$out/$name/$file"; done)
    build "$name" -I"$out/$name/rtl" $patched tb/models/*.v || stop "$name does not build, see $out/$name/build.log"
    run_cases "$name" > "$out/$name/verdicts.txt"
    sed "s/^/$name: /" "$out/$name/verdicts.txt"
    grep -q "^\(ERROR\|TIMEOUT\) " "$out/$name/verdicts.txt" && stop "$name: a case gave no verdict"
    if grep -q "^FAIL " "$out/$name/verdicts.txt"; then
      echo "fault $name seen ($(grep -c "^FAIL " "$out/$name/verdicts.txt") of $(count_cases) cases fail)"
    else
      echo "fault $name MISSED: every case passes"
      missed=$((missed + 1))
    fi
  done
  if [ "$missed" -ne 0 ]; then
    echo "gating faults FAIL: $missed of ${#patches[@]} faults missed"
    exit 1
  fi
  echo "gating faults PASS: ${#patches[@]} of ${#patches[@]} faults seen"
  exit 0
fi

if [ "$netlist" = 1 ]; then
  [ -d "$cells" ] || stop "no cell models under \$FLOW_HOME"
  for block in dmma_core dmma_tile; do
    [ -s "build/$block/6_final.v" ] || stop "no build/$block/6_final.v"
  done

  # The kit has simulation models of the RVT cells only, so the other threshold voltages take the RVT
  # models, and every scan flop size takes the project's SDFHx1 model.
  for block in dmma_core dmma_tile; do
    sed -E 's/^( +)SDFHx[0-9]+_ASAP7_75t_[A-Z]+ /\1SDFHx1_ASAP7_75t_R /; s/^( +)ICGx[0-9a-zA-Z]+_ASAP7_75t_[A-Z]+ /\1ICGx4_ASAP7_75t_R /; s/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' \
      "build/$block/6_final.v" > "$out/${block}_sim.v"
  done

  # only the combinational cells of the kit, whose models are gate primitives
  used=$(cat "$out"/dmma_*_sim.v | grep -oE "^ +[A-Za-z0-9]+_ASAP7_75t_R " | sort -u | tr -d ' ')
  python3 - "$out/cells.v" $used <<'PYTHON' || stop "cell models missing"
import os
import re
import sys

folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
own = {"SDFHx1_ASAP7_75t_R", "ICGx2_ASAP7_75t_R", "ICGx4_ASAP7_75t_R"}
wanted = set(sys.argv[2:]) - own
found = {}
for name in sorted(os.listdir(folder)):
    if not re.match(r"asap7sc7p5t_(SIMPLE|AO|OA|INVBUF)_RVT_TT_\d+\.v$", name):
        continue
    text = open(os.path.join(folder, name)).read()
    for match in re.finditer(r"^module (\S+) .*?^endmodule", text, re.M | re.S):
        if match.group(1) in wanted:
            found[match.group(1)] = re.sub(r"specify.*?endspecify", "", match.group(0), flags=re.S)
missing = wanted - set(found)
if missing:
    sys.exit("no model of " + " ".join(sorted(missing)))
with open(sys.argv[1], "w") as handle:
    for name in sorted(found):
        handle.write(found[name] + "\n\n")
PYTHON
  grep -q "^module TAPCELL\|^module FILLER\|^module DECAP" "$cells/empty.v" || stop "no empty cell models"
  build netlist +define+GATING_NETLIST "$out/dmma_core_sim.v" "$out/dmma_tile_sim.v" "$out/cells.v" "$cells/empty.v" \
    tests/gating/models/SDFHx1_ASAP7_75t_R.v tb/models/ICGx2_ASAP7_75t_R.v tb/models/ICGx4_ASAP7_75t_R.v \
    tb/models/fakeram_256x64.v || stop "netlist does not build, see $out/netlist/build.log"
  name=netlist
else
  build rtl -Irtl $rtl_files tb/models/*.v || stop "RTL does not build, see $out/rtl/build.log"
  name=rtl
fi

run_cases "$name" | tee "$out/$name/verdicts.txt"
passed=$(grep -c "^PASS " "$out/$name/verdicts.txt")
total=$(count_cases)
if [ "$passed" -eq "$total" ] && [ "$total" -gt 0 ]; then
  echo "gating PASS: $passed of $total cases on the $name"
  exit 0
fi
echo "gating FAIL: $passed of $total cases pass on the $name"
exit 1
