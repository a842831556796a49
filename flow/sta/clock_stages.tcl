source flow/lib/flow.tcl

# the clock path from the clk port to each given sink pin at SS, stage by stage, without derates
set report $::env(REPORT)
foreach file [list $::env(DB) $::env(SPEF)] {
  if {![file exists $file]} {
    utl::error FLW 1111 "$file is missing"
  }
}
foreach file [liberty_files SS $vt_list] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {[info exists partition_liberty]} {
  read_liberty [dict get $partition_liberty SS]
}
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints $sdc_func
set_layers
read_spef $::env(SPEF)
unset_timing_derate

set block [ord::get_db_block]
set out [open $report w]
puts $out "clock path stages at SS from the clk port, $::env(DB), without derates"
foreach sink $::env(SINKS) {
  set pins [get_pins -quiet $sink]
  if {[llength $pins] != 1} {
    utl::error FLW 1112 "no pin $sink"
  }
  set iterm [sta::sta_to_db_pin $pins]

  # walk back through the drivers to the port
  set stages {}
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$iterm getNet]
    lappend stages [list [get_full_name [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]] [[[$iterm getInst] getMaster] getName]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      utl::error FLW 1113 "[$inst getName] has no clock input"
    }
    set iterm $input
  }
  if {$depth == 200} {
    utl::error FLW 1114 "no clock port behind $sink"
  }

  puts $out "\nsink $sink"
  puts $out [format "%-56s %-26s %9s %9s" pin cell arrival stage]
  set previous 0.0
  foreach stage [lreverse $stages] {
    lassign $stage pin master
    set arrival [get_property [get_pins -quiet $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 1115 "no arrival at $pin"
    }
    puts $out [format "%-56s %-26s %9.1f %9.1f" $pin $master $arrival [expr {$arrival - $previous}]]
    set previous $arrival
  }
}
close $out
