#!/bin/bash
# the checks of every landing, run side by side; each writes its own log under build/ci
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

names=()
pids=()
start() {
  local name=$1
  shift
  ( "$@" ) > "$logs/$name.log" 2>&1 &
  names+=("$name")
  pids+=($!)
}

# signoff reports PARTIAL or OPEN with exit 0 and FAIL with 1; a missing verdict line is a failure too
verdict() {
  local log=$1
  shift
  signoff "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log.out" && [ "$status" -eq 0 ]
}

tile_flow() {
  make ci-tile BLOCK=dmma_tile THREADS=4 &&
    verdict "$logs/tile_early" run signoff/dmma_tile.toml --early build/dmma_tile/3_1_global_place.odb -j 2 --out build/signoff/ci_tile_early
}

core_early() {
  make synth BLOCK=dmma_core &&
    verdict "$logs/core_early" run signoff/dmma_core.toml --early build/dmma_core/1_synth.v -j 2 --out build/signoff/ci_core_early
}

# Release 1.2: its configuration repeats the 1.1 core's modes, ports, macros and exceptions,
# and the patched copy gets its model tests, four-state reset check, function checks and the early
# sign-off run on its synthesized netlist.
results_early() {
  make -C build/dmma_core_results/src synth BLOCK=dmma_core &&
    verdict "$logs/results_early" run signoff/dmma_core_results.toml --early build/dmma_core_results/core/1_synth.v -j 2 \
      --out build/signoff/ci_results_early
}

results_function() {
  verdict "$logs/results_function" run signoff/dmma_core_results.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci_results
}

start model python3 -m pytest -q model
start tile_unit env TILE_BUILD=build/ci/tile_unit bash tests/tile/run.sh
start xcheck env BUILD=build/ci/xcheck bash tests/xcheck/run.sh
start gating env GATING_OUT=build/ci/gating JOBS=2 bash tests/gating/run.sh
start core_function verdict "$logs/core_function" run signoff/dmma_core.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_core
start tile_function verdict "$logs/tile_function" run signoff/dmma_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_tile
start tile_flow tile_flow
start core_early core_early
start results_config python3 flow/patched/same_tables.py signoff/dmma_core.toml signoff/dmma_core_results.toml
make results_copy > "$logs/results_copy.make" 2>&1
copy_status=$?
start results_copy eval "cat $logs/results_copy.make; exit $copy_status"
if [ $copy_status -eq 0 ]; then
  start results_model python3 -m pytest -q -p no:cacheprovider build/dmma_core_results/src/model
  start results_xcheck env BUILD=$PWD/build/ci/results_xcheck bash build/dmma_core_results/src/tests/xcheck/run.sh
  start results_function results_function
  start results_early results_early
fi

passed=0
failed=0
for index in "${!pids[@]}"; do
  if wait "${pids[$index]}"; then
    passed=$((passed + 1))
    echo "pass  ${names[$index]}"
  else
    failed=$((failed + 1))
    echo "FAIL  ${names[$index]} (log: $logs/${names[$index]}.log)"
    tail -25 "$logs/${names[$index]}.log"
  fi
done

for name in "${names[@]}"; do
  grep -h "^\(PASS\|FAIL\|ERROR\|N/A\) \|^SIGNOFF\|^figures\|passed, .* failed" "$logs/$name.log" | sed "s/^/$name: /"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
