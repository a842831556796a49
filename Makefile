BLOCK ?= dmma_tile
THREADS ?= 4
# the detailed router's result follows its thread count, which is pinned
ROUTE_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
VIEW_STAGE ?= 6_final
export BLOCK THREADS FLOW_HOME PLACED_DB VIEW_STAGE

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

build := build/$(BLOCK)
setup := flow/$(BLOCK)/setup.tcl
constraints := $(wildcard constraints/$(BLOCK).*.sdc)
library := $(wildcard flow/lib/*.tcl)
yosys_version := $(shell yosys -V)
openroad_version := $(shell openroad -version)
openroad := openroad -no_init -no_splash -exit -threads $(THREADS)

# a stage reruns when the content of its inputs changes, not their dates
define hash
	@mkdir -p $(@D)/logs
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: synth floorplan global_place place cts route eco final views check_floorplan ci-tile clean FORCE

platform := $(FLOW_HOME)/platforms/asap7
cell_gds := $(foreach vt,L R SL,$(platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Stream out by KLayout with the platform's layer map. The reader takes the macros' LEFs from the
# folder of the DEF, where they are copied, and the technology file finds the others from there.
# Wires are read as joined paths, since a route whose end segment is shorter than half its width is
# otherwise split wrongly, and such end stubs are dropped first (see the script). The arguments are
# the build folder, the top cell, the macros' LEFs and the GDS of the hardened macros.
define stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) \
	  --lef-files $(platform)/lef/asap7_tech_1x_201209.lef $(wildcard $(platform)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
	cp $(3) $(1)
	sed -i 's|<lefdef>|<lefdef>\n   <joined-paths>true</joined-paths>|' $(1)/klayout.lyt
	$(PYTHON_EXE) flow/gds/trim_short_ends.py $(1)/6_final.def $(platform)/lef/asap7_tech_1x_201209.lef \
	  $(1)/6_final_stream.def
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final_stream.def \
	  -rd in_files="$(cell_gds) $(4)" -rd seal_file= -rd out_file=$(1)/6_final_new.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(1)/logs/6_gds.log
	mv $(1)/6_final_new.gds $(1)/6_final.gds
endef

sources := $(shell printf 'source %s\nputs [concat $$verilog_files $$include_files [expr {[info exists partition_files] ? $$partition_files : ""}]]\n' $(setup) | tclsh)
partition_views := $(shell printf 'source %s\nputs [expr {[info exists partition_lef] ? [concat $$partition_lef [dict values $$partition_liberty]] : ""}]\n' $(setup) | tclsh)

synth: $(build)/1_synth.v
floorplan: $(build)/2_floorplan.odb
global_place: $(build)/3_1_global_place.odb
place: $(build)/3_place.odb
cts: $(build)/4_cts.odb
route: $(build)/5_route.odb
eco: $(build)/5_eco.odb
final: $(build)/6_final.gds $(build)/6_final.png $(build)/views/$(BLOCK).lef
views: $(build)/views/$(BLOCK).lef

$(build)/synth.hash: $(sources) $(setup) flow/lib/asap7.tcl $(wildcard flow/yosys/*) FORCE
	$(call hash,$(yosys_version))
$(build)/1_synth.v: $(build)/synth.hash
	yosys -c flow/yosys/synth.tcl -l $(build)/logs/1_synth.log > /dev/null
	cat $(build)/reports/synth_summary.txt

$(build)/floorplan.hash: $(build)/1_synth.v $(partition_views) flow/$(BLOCK)/floorplan.tcl $(setup) $(library) $(constraints) FORCE
	$(call hash,$(openroad_version))
$(build)/2_floorplan.odb: $(build)/floorplan.hash
	$(openroad) -log $(build)/logs/2_floorplan.log flow/$(BLOCK)/floorplan.tcl > /dev/null
	cat $(build)/reports/floorplan.txt

$(build)/global_place.hash: $(build)/2_floorplan.odb $(partition_views) flow/$(BLOCK)/global_place.tcl $(setup) $(library) $(constraints) FORCE
	$(call hash,$(openroad_version))
$(build)/3_1_global_place.odb: $(build)/global_place.hash
	$(openroad) -log $(build)/logs/3_1_global_place.log flow/$(BLOCK)/global_place.tcl > /dev/null
	head -12 $(build)/reports/3_1_global_place.rpt

$(build)/place.hash: $(build)/3_1_global_place.odb $(partition_views) flow/$(BLOCK)/place.tcl $(setup) $(library) $(constraints) FORCE
	$(call hash,$(openroad_version))
$(build)/3_place.odb: $(build)/place.hash
	$(openroad) -log $(build)/logs/3_place.log flow/$(BLOCK)/place.tcl > /dev/null
	$(PYTHON_EXE) flow/layout_image.py $(build)/3_place.def $(build)/3_place.png $(macro_lefs)
	head -16 $(build)/reports/3_place.rpt

$(build)/cts.hash: $(build)/3_place.odb flow/$(BLOCK)/clock.tcl $(setup) $(library) $(constraints) FORCE
	$(call hash,$(openroad_version))
$(build)/4_cts.odb: $(build)/cts.hash
	$(openroad) -log $(build)/logs/4_cts.log flow/$(BLOCK)/clock.tcl > /dev/null
	head -12 $(build)/reports/4_cts.rpt

$(build)/route.hash: $(build)/4_cts.odb $(partition_views) flow/$(BLOCK)/route.tcl $(setup) $(library) $(constraints) FORCE
	$(call hash,$(openroad_version) $(ROUTE_THREADS))
$(build)/5_route.odb: $(build)/route.hash
	THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(build)/logs/5_route.log \
	  flow/$(BLOCK)/route.tcl > /dev/null
	head -12 $(build)/reports/5_1_global_route.rpt

# a block with an ECO script takes it on the routed database before the final stage
routed := $(if $(wildcard flow/$(BLOCK)/eco.tcl),5_eco,5_route)

$(build)/eco.hash: $(build)/5_route.odb $(partition_views) flow/$(BLOCK)/eco.tcl $(wildcard flow/$(BLOCK)/extract.tcl) $(setup) $(library) $(constraints) FORCE
	$(call hash,$(openroad_version) $(ROUTE_THREADS))
$(build)/5_eco.odb: $(build)/eco.hash
	THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(build)/logs/5_eco.log \
	  flow/$(BLOCK)/eco.tcl > /dev/null
	head -12 $(build)/reports/5_eco_before.rpt

$(build)/final.hash: $(build)/$(routed).odb $(partition_views) flow/$(BLOCK)/final.tcl $(setup) $(library) $(constraints) FORCE
	$(call hash,$(openroad_version))
$(build)/6_final.odb: $(build)/final.hash
	$(openroad) -log $(build)/logs/6_final.log flow/$(BLOCK)/final.tcl > /dev/null
	head -16 $(build)/reports/6_final.rpt

partition_gds := $(shell printf 'source %s\nputs [expr {[info exists partition_gds] ? $$partition_gds : ""}]\n' $(setup) | tclsh)
partition_lef_file := $(shell printf 'source %s\nputs [expr {[info exists partition_lef] ? $$partition_lef : ""}]\n' $(setup) | tclsh)
macro_lefs := $(platform)/lef/fakeram_256x64.lef $(partition_lef_file)

$(build)/6_final.gds: $(build)/6_final.odb $(partition_gds) flow/gds/trim_short_ends.py
	$(call stream,$(build),$(BLOCK),$(macro_lefs),$(partition_gds))

# layout picture: cells by kind, macros, clock wires and pins
$(build)/6_final.png: $(build)/6_final.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(build)/6_final.def $@ $(macro_lefs)

# Abstract and one timing model a corner, each mode of a corner in a session of its own, shift first,
# the three corners side by side.
# A block with hardened tiles has its final timing models written from flat timing, with the tiles'
# netlists and parasitics (flow/sta/views_flat.tcl).
flat_views := $(if $(and $(partition_views),$(filter 6_final,$(VIEW_STAGE))),yes)
view_inputs := flow/views.tcl flow/views_model.tcl flow/sta/shift_case.tcl \
  $(if $(flat_views),flow/sta/views_flat.tcl flow/sta/load.tcl $(build)/6_final.v $(build)/6_final.spef \
    $(partition_gds:.gds=.v) $(partition_gds:.gds=.spef))
view_session = $(if $(flat_views),sta -no_init -no_splash -exit -threads $(THREADS) flow/sta/views_flat.tcl \
  > $(build)/logs/views_$${view}_$$mode.log 2>&1,$(openroad) -log $(build)/logs/views_$${view}_$$mode.log flow/views.tcl > /dev/null)
$(build)/views.hash: $(build)/$(VIEW_STAGE).odb $(view_inputs) $(partition_views) $(setup) $(library) $(constraints) FORCE
	$(call hash,$(openroad_version) $(VIEW_STAGE) $(if $(flat_views),$(shell sta -version)))
$(build)/6_final.v $(build)/6_final.spef: $(build)/6_final.odb ;
$(build)/views/$(BLOCK).lef: $(build)/views.hash
	for view in SS TT FF; do \
	  for mode in shift func; do \
	    VIEW=$$view MODE=$$mode $(view_session) || { echo "view $$view $$mode failed, see $(build)/logs/views_$${view}_$$mode.log"; exit 1; }; \
	  done & \
	done; \
	for job in $$(jobs -p); do wait $$job || exit 1; done
	VIEW=lef $(openroad) -log $(build)/logs/views_lef.log flow/views.tcl > /dev/null
	ls -l $(build)/views

# views and layout of a hardened block that the top reads, made when missing
$(partition_gds) $(partition_gds:.gds=.v) $(partition_gds:.gds=.spef):
	$(MAKE) BLOCK=$(word 2,$(subst /, ,$@)) final

$(partition_views):
	$(MAKE) BLOCK=$(word 2,$(subst /, ,$@)) views

# Release 1.2 is the 1.1 core with eco/results_count.patch, which adds the RESULTS register and
# widens BUSY. The patch is applied to a copy of the sources in build/dmma_core_results/src, and
# the copy's own make runs the core's flow there with the 1.1 tile, so that the 1.1 levels stay
# buildable from the repository as they are. The copy's build folder links the tile's build and
# build/dmma_core_results/core, which outlives a new copy.
results := build/dmma_core_results
results_patch := eco/results_count.patch
results_tree := $(shell find Makefile rtl tb tests model flow constraints design.json -type f -not -path '*/__pycache__/*' \
  -not -path '*/.pytest_cache/*' -not -name '*.pyc' | LC_ALL=C sort)

.PHONY: results results_copy

# a patch that does not apply in full stops the build
$(results)/copy.hash: $(results_tree) $(results_patch) FORCE
	$(call hash,patch -p1 --fuzz=0)
$(results)/src/design.json: $(results)/copy.hash
	rm -rf $(results)/src
	mkdir -p $(results)/src/build $(results)/core
	@echo "copying $(words $(results_tree)) files of $(sort $(foreach file,$(results_tree),$(firstword $(subst /, ,$(file))))) to $(results)/src"
	@tar -cf - $(results_tree) | tar -xmf - -C $(results)/src
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(results)/src < $(results_patch) > $(results)/logs/patch.log \
	  || { cat $(results)/logs/patch.log; echo "$(results_patch) does not apply"; exit 1; }
	cat $(results)/logs/patch.log
	ln -sfn ../../../dmma_tile $(results)/src/build/dmma_tile
	ln -sfn ../../core $(results)/src/build/dmma_core
	touch $@

# the sign-off's design file, with the sources and cases of the copy
$(results)/design.json: $(results)/src/design.json flow/patched/design_json.py
	$(PYTHON_EXE) flow/patched/design_json.py $< $(results)/src $@

results_copy: $(results)/design.json

# the tile, then the patched core to GDS and views
results: results_copy
	$(MAKE) BLOCK=dmma_tile final
	$(MAKE) -C $(results)/src BLOCK=dmma_core final

# floorplan and scan targets on the latest placed database
check_floorplan:
	$(openroad) -log $(build)/logs/check_floorplan.log flow/check_floorplan.tcl

# every chain shifted through the final netlist at 10 ns
.PHONY: scan_sim
scan_sim:
	bash flow/scan/shift_sim.sh

# the flow of the tile through global placement, with its constraint, supply and macro checks
ci-tile:
	$(MAKE) BLOCK=dmma_tile global_place
	$(MAKE) BLOCK=dmma_tile check_floorplan PLACED_DB=build/dmma_tile/3_1_global_place.odb

clean:
	rm -rf $(build)

FORCE:

# every landing's checks: model, tile unit test, four-state reset, bench and mutants of both levels,
# the tile flow through global placement and the early sign-off runs
.PHONY: ci
ci:
	bash tests/ci.sh

# the views of the tile and of the release 1.2 core, with a manifest, in build/handoff; the 1.1
# core's abstract is built too, since the core's pins are compared with it
.PHONY: handoff
handoff:
	$(MAKE) results
	$(MAKE) BLOCK=dmma_core views
	bash flow/handoff.sh

# idle and full-load power of the routed tile, from a gate-level replay of the workload
.PHONY: idle_power
idle_power:
	$(MAKE) BLOCK=dmma_tile final
	bash flow/power/idle_power.sh

# the tile, the 1.1 core and the release 1.2 core to GDS and views, the sign-off command on each and
# the project's own checks
.PHONY: signoff
signoff:
	bash flow/signoff.sh

# the release run of the tile and of the release 1.2 core on the layouts that make signoff judged:
# nothing may be open, and each figure lies within 2% of the one that make signoff recorded in
# runs/signoff.csv
.PHONY: release
release:
	mkdir -p build/release
	signoff run signoff/dmma_tile.toml --release -j 6 --out build/signoff/release_dmma_tile > build/release/dmma_tile.log 2>&1 & \
	signoff run signoff/dmma_core_results.toml --release -j 6 --out build/signoff/release_dmma_core_results \
	  > build/release/dmma_core_results.log 2>&1 & \
	wait; \
	status=0; \
	for level in dmma_tile dmma_core_results; do \
	  tail -n 1 build/release/$$level.log; \
	  grep -q "^SIGNOFF PASS" build/release/$$level.log || status=1; \
	done; \
	exit $$status

# feed points for the core's static IR analysis, from its power grid
signoff/dmma_core.ir_sources.toml: build/dmma_core/2_floorplan.odb flow/power/ir_sources.tcl
	DB=$< openroad -no_init -no_splash -exit -log build/dmma_core/logs/ir_sources.log flow/power/ir_sources.tcl > /dev/null
