# The timing view of one corner and mode of a block with hardened tiles, from flat timing: the
# block's netlist with every tile's netlist and parasitics, as flow/sta/flat.tcl times it. A view
# written over the tiles' own views could follow neither the transitions at the tiles' pins nor the
# paths through them more closely than those views do, and differed from flat timing by up to 14.3 ps
# at SS on the scan ports (runs/views-01.rst). Run with sta; BLOCK, VIEW (SS, TT or FF) and MODE
# (func or shift) name the view.
source flow/sta/load.tcl
source flow/sta/shift_case.tcl

foreach name {BLOCK VIEW MODE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set design $::env(BLOCK)
set view $::env(VIEW)
set mode $::env(MODE)
if {$design ni {dmma_tile dmma_core} || $view ni {SS TT FF} || $mode ni {func shift}} {
  fail "BLOCK is dmma_tile or dmma_core, VIEW SS, TT or FF, MODE func or shift"
}
set build [setting VIEW_BUILD build/$design]
file mkdir $build/views $build/reports

# the messages of the model's script, as the flow's sessions give them
namespace eval ::utl {
  proc info {tool id message} {
    puts [format "\[INFO %s-%04d\] %s" $tool $id $message]
  }
  proc error {tool id message} {
    puts stderr [format "\[ERROR %s-%04d\] %s" $tool $id $message]
    exit 1
  }
}

read_kit $view
set tiles [read_netlists $design]
puts [join [read_parasitics $design $tiles] \n]

# as the flow's view sessions: no port driver, propagated clocks from the SPEF, no source latency
set ::port_driver none
set ::clock_tree_built 1
read_checked_sdc constraints/$design.$mode.sdc
if {$mode eq "shift"} {
  utl::info FLW 964 "[hold_scan_selects] scan selects held at 1 in place of scan_en"
}
set placed 0
set flat 1
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

if {[catch {source flow/views_model.tcl} message]} {
  puts stderr "views_flat: $message"
  exit 1
}
