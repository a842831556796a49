# Clock arrival at SS of every clock leaf that the ECO added, beside the leaves that share its input
# net, and the spread of arrivals at the new registers. DB, SPEF and REPORT name the files.
source flow/lib/flow.tcl

foreach file [liberty_files SS $vt_list] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_liberty [dict get $partition_liberty SS]
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $sdc_func
set_layers

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF"} {
    utl::error FLW 1050 "no clock arrival at $pin"
  }
  return $value
}

set block [ord::get_db_block]
set out [open $::env(REPORT) w]
set leaves 0
foreach inst [$block getInsts] {
  if {![string match ${eco_prefix}_leaf_* [$inst getName]]} {
    continue
  }
  incr leaves
  set input [[$inst findITerm A] getNet]
  set siblings {}
  foreach iterm [$input getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && $other ne $inst && [[$other getMaster] getName] eq [[$inst getMaster] getName]} {
      lappend siblings [format "%s %.1f" [$other getName] [arrival [$other getName]/Y]]
    }
  }
  puts $out [format "%-20s %s sinks %2d  arrival %.1f ps  beside %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}] [arrival [$inst getName]/Y] [join $siblings {, }]]
}
set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {results|snapshot\\\[(7[0-9]|[89][0-9]|10[01])\\\]|shadow\\\[(7[0-9]|[89][0-9]|10[01])\\\]|result_beat} [$inst getName]]} {
    dict lappend arrivals [expr {[string match u_host.* [$inst getName]] ? "hclk" : "clk"}] [arrival [$inst getName]/CLK]
  }
}
dict for {clock values} $arrivals {
  puts $out [format "%d new registers of %s: clock arrival %.1f to %.1f ps at SS" [llength $values] $clock \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $out
set registers [llength [concat {*}[dict values $arrivals]]]
if {!$leaves || $registers != 98} {
  utl::error FLW 1051 "found $leaves added leaves and $registers new registers"
}
puts [exec cat $::env(REPORT)]
