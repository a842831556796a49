BLOCK ?= dmma_tile
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
VIEW_STAGE ?= 3_place
export BLOCK THREADS FLOW_HOME PLACED_DB VIEW_STAGE

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

build := build/$(BLOCK)
setup := flow/$(BLOCK)/setup.tcl
sources := $(shell printf 'source %s\nputs [concat $$verilog_files $$include_files [expr {[info exists partition_files] ? $$partition_files : ""}]]\n' $(setup) | tclsh)
partition_views := $(shell printf 'source %s\nputs [expr {[info exists partition_lef] ? [concat $$partition_lef [dict values $$partition_liberty]] : ""}]\n' $(setup) | tclsh)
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

.PHONY: synth floorplan global_place place cts_trial views check_floorplan ci-tile clean FORCE

synth: $(build)/1_synth.v
floorplan: $(build)/2_floorplan.odb
global_place: $(build)/3_1_global_place.odb
place: $(build)/3_place.odb
cts_trial: $(build)/4_cts.odb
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
	$(PYTHON_EXE) flow/layout_image.py $(build)/3_place.def $(build)/3_place.png
	head -16 $(build)/reports/3_place.rpt

$(build)/cts_trial.hash: $(build)/3_place.odb flow/$(BLOCK)/clock.tcl $(setup) $(library) $(constraints) FORCE
	$(call hash,$(openroad_version))
$(build)/4_cts.odb: $(build)/cts_trial.hash
	$(openroad) -log $(build)/logs/4_cts.log flow/$(BLOCK)/clock.tcl > /dev/null
	head -12 $(build)/reports/4_cts.rpt

# abstract and one timing model a corner, each in a session of its own, from the block's database as
# it stands; the views never rerun the block's own flow
$(build)/views.hash: flow/$(BLOCK)/views.tcl $(setup) $(library) $(constraints) FORCE
	$(call hash,$(openroad_version) $(VIEW_STAGE) $(shell sha256sum $(build)/$(VIEW_STAGE).odb))
$(build)/views/$(BLOCK).lef: $(build)/views.hash
	for view in SS TT FF lef; do \
	  VIEW=$$view $(openroad) -log $(build)/logs/views_$$view.log flow/$(BLOCK)/views.tcl > /dev/null; \
	done
	ls -l $(build)/views

# views of a hardened block that the top reads, written when missing
$(partition_views):
	$(MAKE) BLOCK=$(word 2,$(subst /, ,$@)) views

# floorplan and scan targets on the latest placed database
check_floorplan:
	$(openroad) -log $(build)/logs/check_floorplan.log flow/check_floorplan.tcl

# every chain shifted through the placed netlist at 10 ns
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

# idle and full-load power of the tile on its trial tree, from a gate-level replay of the workload
.PHONY: idle_power
idle_power:
	$(MAKE) BLOCK=dmma_tile cts_trial
	bash flow/power/idle_power.sh
