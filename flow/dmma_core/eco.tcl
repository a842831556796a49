source flow/lib/flow.tcl
source flow/lib/checks.tcl

# parasitics of the routed wires
set spef $build/5_route.spef
exec env DB=$build/5_route.odb SPEF=$spef openroad -no_init -no_splash -exit flow/extract.tcl >& $build/logs/5_extract.log

load_design 5_route
set ::clock_tree_built 1
read_constraints $sdc_func
set_dont_use $dont_use_placed
read_spef $spef
report_stage 5_eco_before

# Hold and slew repair on the extracted wires, where the A stream into tile 0 lost about 20 ps of
# hold against the global-route estimate. Only new and resized cells move.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# a port buffer on each scan input that meets its first flop directly
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  regsub -all {\W} [$bterm getName] _ name
  set buffer [odb::dbInst_create $block $port_buffer ${name}port_buffer]
  set buffered [odb::dbNet_create $block ${name}buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] + 2 * [$port_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement
read_spef $spef

unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -hold -hold_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose

# nets of new or resized cells are routed again
set touched {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 971 "[dict size $touched] nets routed again"
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
global_connect
# The router can stop on a pin of an untouched net that has lost its access point (DRT-1231). That
# net's wires are removed too and the route is run again.
for {set attempt 0} {[catch {detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {incr attempt} {
  if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    error $message
  }
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL" || [[$inst findITerm [file tail $pin]] getNet] eq "NULL"} {
    error $message
  }
  set iterm [$inst findITerm [file tail $pin]]
  set net [$iterm getNet]
  utl::info FLW 973 "[$net getName] routed again for $pin"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {![design_is_routed]} {
  utl::error FLW 972 "unrouted nets remain"
}
global_connect
save_design 5_eco
