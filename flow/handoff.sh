#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/handoff
run=${RUN:-not named}
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-2}"

commit=$(git rev-parse HEAD) || exit 1
state=clean
if [ -n "$(git status --porcelain)" ]; then
  state=dirty
fi

# Release 1.2 ships the tile of release 1.1 and the core built from the sources with
# eco/results_count.patch applied, in build/dmma_core_results/core under the cell name dmma_core.
release=1.2
patch=eco/results_count.patch
[ -s $patch ] || { echo "missing: $patch"; exit 1; }
patch_sum=$(sha256sum $patch | cut -d' ' -f1)

# views of each level: source, packaged name, comment style, how the source was made
views=()
view() {
  views+=("$1|$2|$3|$4")
}
for level in dmma_tile dmma_core; do
  build=build/$level
  flow=flow/$level
  if [ $level = dmma_core ]; then
    build=build/dmma_core_results/core
  fi
  view $build/6_final.gds $level/$level.gds none "layout streamed out by KLayout from 6_final.def (Makefile)"
  view $build/views/$level.lef $level/$level.lef hash "abstract written by flow/views.tcl"
  writer=flow/views.tcl
  [ $level = dmma_core ] && writer="flow/sta/views_flat.tcl from flat timing"
  for corner in SS TT FF; do
    view $build/views/${level}_$corner.lib $level/${level}_$corner.lib block "timing model at $corner written by $writer with flow/views_model.tcl"
  done
  view $build/6_final.v $level/$level.v slash "netlist without power pins, fill and taps, written by $flow/final.tcl"
  view $build/6_final_pg.v $level/${level}_pg.v slash "netlist with power pins and taps, without fill, written by $flow/final.tcl"
  view $build/6_final.spef $level/$level.spef slash \
    "parasitics of the kit's only extraction corner (rcx_patterns.rules), written by $flow/final.tcl"
  for mode in func shift; do
    view constraints/$level.$mode.sdc $level/$level.$mode.sdc hash "constraints of the $mode mode, kept in the repository"
  done
done

# the kit's SRAM views are named in the manifest, not copied
kit_files=($FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib)

# every file must be there before anything is written
missing=0
for entry in "${views[@]}"; do
  IFS='|' read -r source name style made <<< "$entry"
  if [ ! -s "$source" ]; then
    echo "missing: $source (for $name)"
    missing=$((missing + 1))
  fi
done
for file in "${kit_files[@]}"; do
  if [ ! -s "$file" ]; then
    echo "missing: $file"
    missing=$((missing + 1))
  fi
done
if [ "$missing" -gt 0 ]; then
  echo "hand-off not written: $missing files missing"
  exit 1
fi

# release 1.2 must leave every pin of the core where release 1.1 has it
if ! python3 flow/patched/lef_pins.py dmma_core build/dmma_core/views/dmma_core.lef build/dmma_core_results/core/views/dmma_core.lef \
     > build/handoff_lef_pins.log; then
  cat build/handoff_lef_pins.log
  echo "hand-off not written: the core's pins differ from release 1.1"
  exit 1
fi
tail -n 1 build/handoff_lef_pins.log

# the package replaces the last one only once it has been read back
new=$out.new
rm -rf "$new"
mkdir -p "$new/dmma_tile" "$new/dmma_core"

# header line in each format's comment syntax
for entry in "${views[@]}"; do
  IFS='|' read -r source name style made <<< "$entry"
  header="$(basename "$name"): $made; packaged by flow/handoff.sh from $source, commit $commit ($state), run $run"
  case $style in
    none) cp "$source" "$new/$name" ;;
    hash) { echo "# $header"; cat "$source"; } > "$new/$name" ;;
    slash) { echo "// $header"; cat "$source"; } > "$new/$name" ;;
    block) { echo "/* $header */"; cat "$source"; } > "$new/$name" ;;
  esac || exit 1
done

# manifest and checksums
{
  echo "Bisoke-DMMA hand-off views, release $release"
  echo "commit    $commit ($state)"
  echo "run       $run"
  echo "core      release 1.1 sources with $patch (sha256 $patch_sum), placed and routed by the core's flow"
  echo "packaged  $(date -u '+%Y-%m-%d %H:%M UTC') by flow/handoff.sh"
  echo "openroad  $(openroad -version)"
  echo "yosys     $(yosys -V)"
  echo "klayout   $(klayout -v)"
  echo
  printf '%-30s %12s  %-64s  %s\n' file bytes sha256 source
  for entry in "${views[@]}"; do
    IFS='|' read -r source name style made <<< "$entry"
    printf '%-30s %12s  %-64s  %s\n' "$name" "$(stat -c %s "$new/$name")" \
      "$(sha256sum "$new/$name" | cut -d' ' -f1)" "$source"
  done
  echo
  echo "kit files that the views need and that are not copied:"
  for file in "${kit_files[@]}"; do
    echo "  $(sha256sum "$file" | cut -d' ' -f1)  $file"
  done
} > "$new/MANIFEST.txt" || exit 1
(cd "$new" && sha256sum dmma_tile/* dmma_core/* > SHA256SUMS) || exit 1

# the packaged text views are read back as an integrator reads them
for level in dmma_tile dmma_core; do
  log=build/handoff_read_$level.log
  if ! LEVEL=$level PACKAGE=$new $openroad -log $log flow/handoff_read.tcl > /dev/null; then
    echo "read-back of $level failed, see $log; the package is left in $new"
    exit 1
  fi
done
rm -rf "$out"
mv "$new" "$out"

echo "hand-off of release $release, commit $commit ($state), run $run, in $out:"
ls -l "$out" "$out/dmma_tile" "$out/dmma_core"
