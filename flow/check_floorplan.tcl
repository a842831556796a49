source flow/lib/flow.tcl
source flow/lib/scan.tcl

# targets of the plan, against which the flow's settings and databases are held
set targets {
  dmma_tile {
    utilization 0.58 aspect 3.0 top_layer M6 supply_layer M6 edge_layers {M4 M6} tap_reach 30.0
    sides {west {a_in_* dr_in_*} east {a_out_* dr_out_*} south {fd_* clk rst_n scan_*}}
    lower {a_in_* a_out_*} upper {dr_in_* dr_out_*} pairs {a_in_ a_out_ dr_in_ dr_out_}
    macro_orientations {}
    chains {clk {0 1 2 3}}
  }
  dmma_core {
    top_layer M7 supply_layer M9 tap_reach 30.0
    sides {west {cmd_* ld_*} east {res_*} south {clk hclk rst_n hresetn ahb_* scan_*}}
    pairs {} macro_orientations {dmma_tile R0 fakeram_256x64 {R0 MY}}
    row {master dmma_tile max_channel 10.0 east {a_out_* dr_out_*}}
    chains {clk {32 33 34 35 36 37 38} hclk {39}}
  }
}
set target [dict get $targets $design]
set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}
proc pin_layer {mterm} {
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  [$box getTechLayer] getName
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# settings
if {$max_routing_layer ne [dict get $target top_layer]} {
  fault "routing layers end at $max_routing_layer, the target is [dict get $target top_layer]"
}
if {[dict exists $target utilization] && abs($utilization - [dict get $target utilization]) > 1e-6} {
  fault "utilization is set to $utilization, the target is [dict get $target utilization]"
}
if {[dict exists $target aspect] && abs($aspect_ratio - [dict get $target aspect]) > 1e-6} {
  fault "aspect ratio is set to $aspect_ratio, the target is [dict get $target aspect]"
}

# utilization at floorplan
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : ""}]
if {$placed_db eq ""} {
  foreach stage {3_place 3_1_global_place} {
    if {[file exists $build/$stage.odb]} {
      set placed_db $build/$stage.odb
      break
    }
  }
}
if {![file exists $floorplan_db] || ![file exists $placed_db]} {
  utl::error FLW 950 "no floorplan or placed database in $build"
}
set database [odb::dbDatabase_create]
odb::read_db $database $floorplan_db
set block [[$database getChip] getBlock]
set dbu [[$database getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[dict exists $target utilization]} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP" && ![string match TIE* [$master getName]]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set measured [expr {$area / ([$core dx] * double([$core dy]))}]
  puts [format "utilization at floorplan %.2f%%" [expr {100 * $measured}]]
  if {abs($measured - [dict get $target utilization]) > 0.005} {
    fault [format "utilization at floorplan is %.2f%%" [expr {100 * $measured}]]
  }
}
if {[dict exists $target aspect]} {
  set measured [expr {double([$die dy]) / [$die dx]}]
  puts [format "die %.3f x %.3f um, aspect %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $measured]
  if {abs($measured - [dict get $target aspect]) > 0.1} {
    fault [format "die aspect is %.3f" $measured]
  }
}

# placed database
puts "placed database $placed_db"
set database [odb::dbDatabase_create]
odb::read_db $database $placed_db
set block [[$database getChip] getBlock]
set die [$block getDieArea]
set layer_order {}
foreach layer [[$database getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
set top_index [lsearch $layer_order [dict get $target top_layer]]

# pins: side, half, layer and partner
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    fault "$name has no pin"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
        fault "$name has a pin on [[$box getTechLayer] getName]"
        break
      }
    }
    continue
  }
  if {[lsearch $layer_order $layer] > $top_index} {
    fault "$name is on $layer, above [dict get $target top_layer]"
  }
  set side ""
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  }
  dict set pins $name [list $side $layer [expr {([$box yMin] + [$box yMax]) / 2}]]
  set expected ""
  dict for {edge patterns} [dict get $target sides] {
    if {[matches $name $patterns]} {
      set expected $edge
      break
    }
  }
  if {$expected ne "" && $side ne $expected} {
    fault "$name is on the [expr {$side eq "" ? "inside" : $side}] edge, expected $expected"
  }
  if {$side in {west east} && [dict exists $target edge_layers] && $layer ni [dict get $target edge_layers]} {
    fault "$name is on $layer, expected one of [dict get $target edge_layers]"
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[dict exists $target lower] && [matches $name [dict get $target lower]] && $centre >= $middle} {
    fault "$name lies on the upper half"
  }
  if {[dict exists $target upper] && [matches $name [dict get $target upper]] && $centre <= $middle} {
    fault "$name lies on the lower half"
  }
}
set paired 0
foreach {west east} [dict get $target pairs] {
  dict for {name pin} $pins {
    if {![string match ${west}* $name]} {
      continue
    }
    set partner $east[string range $name [string length $west] end]
    if {![dict exists $pins $partner]} {
      fault "$name has no partner $partner"
      continue
    }
    lassign $pin side layer offset
    lassign [dict get $pins $partner] partner_side partner_layer partner_offset
    if {$layer ne $partner_layer || $offset != $partner_offset} {
      fault [format "%s is at %.3f um on %s, its partner %s at %.3f um on %s" $name [expr {$offset / double($dbu)}] $layer $partner [expr {$partner_offset / double($dbu)}] $partner_layer]
    }
    incr paired
  }
}
puts "[dict size $pins] signal pins, $paired west and east pairs"

# macros: orientation and halo
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    set allowed [dict get $target macro_orientations]
    set master [[$inst getMaster] getName]
    if {![dict exists $allowed $master] || [$inst getOrient] ni [dict get $allowed $master]} {
      fault "[$inst getName] is in [$inst getOrient]"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      fault "[$inst getName] has no halo"
    }
  }
}
puts "$macros macros"

# tile row: one height, channels within the limit, and each east pin facing its partner on the next
# tile across the channel, on the same layer and track
if {[dict exists $target row]} {
  set row [dict get $target row]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $row master]} {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
  set facing 0
  for {set index 1} {$index < [llength $tiles]} {incr index} {
    set west [lindex $tiles [expr {$index - 1}]]
    set east [lindex $tiles $index]
    set channel [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
    if {$channel <= 0 || $channel > [dict get $row max_channel]} {
      fault [format "channel between %s and %s is %.3f um" [$west getName] [$east getName] $channel]
    }
    if {[[$east getBBox] yMin] != [[$west getBBox] yMin]} {
      fault "[$east getName] is not level with [$west getName]"
    }
    set astray {}
    foreach iterm [$west getITerms] {
      if {![matches [[$iterm getMTerm] getName] [dict get $row east]]} {
        continue
      }
      set name "[$west getName]/[[$iterm getMTerm] getName]"
      set partner NULL
      if {[$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other getInst] eq $east} {
            set partner $other
          }
        }
      }
      if {$partner eq "NULL"} {
        fault "$name does not reach [$east getName]"
        continue
      }
      set out [$iterm getBBox]
      set in [$partner getBBox]
      set out_layer [pin_layer [$iterm getMTerm]]
      set in_layer [pin_layer [$partner getMTerm]]
      if {[$out xMax] != [[$west getBBox] xMax] || [$in xMin] != [[$east getBBox] xMin] ||
          [$out yMin] != [$in yMin] || [$out yMax] != [$in yMax] || $out_layer ne $in_layer} {
        lappend astray [format "%s on %s at %.3f um faces %s/%s on %s at %.3f um" $name $out_layer \
          [expr {[$out yMin] / double($dbu)}] [$east getName] [[$partner getMTerm] getName] $in_layer [expr {[$in yMin] / double($dbu)}]]
        continue
      }
      incr facing
    }
    if {[llength $astray]} {
      fault "[llength $astray] pins of [$west getName] do not face their partners, first [lindex [lsort -dictionary $astray] 0]"
    }
  }
  puts "[llength $tiles] tiles in the row, $facing pins facing their partners"
}

# scan flops and taps
set plain 0
set flops 0
set reach [expr {[dict get $target tap_reach] * $dbu}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core [$block getCoreArea]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps [expr {($y - [$core yMin]) / $row_height}] [expr {$x + [[$inst getMaster] getWidth] / 2}]
  }
}
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match DFFHQN* $name]} {
    incr plain
  }
  if {[string match SDFH* $name]} {
    incr flops
    set enable [[$inst findITerm SE] getNet]
    set source [[$inst findITerm SI] getNet]
    if {$enable eq "NULL" || $source eq "NULL"} {
      fault "[$inst getName] has an open scan pin"
    }
  }
  if {[$master getType] eq "CORE" && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    set centre [expr {$x + [$master getWidth] / 2}]
    set row [expr {($y + [$master getHeight] / 2 - [$core yMin]) / $row_height}]
    set nearest inf
    if {[dict exists $taps $row]} {
      foreach tap [dict get $taps $row] {
        set nearest [expr {min($nearest, abs($tap - $centre))}]
      }
    }
    if {$nearest > $reach} {
      incr far
    }
  }
}
if {$plain} {
  fault "$plain flops are not scan flops"
}
if {$far} {
  fault "$far cells lie beyond [dict get $target tap_reach] um of a tap in their row"
}
puts "$flops scan flops, $plain plain flops"

# scan enable reaches every scan flop from its port through buffers only
set enable_port [$block findBTerm scan_en]
if {$flops && $enable_port ne "NULL"} {
  set reached 0
  set nets [list [$enable_port getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $cell]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      }
    }
  }
  if {$reached != $flops} {
    fault "scan_en reaches $reached of $flops scan enables"
  }
}

# scan chains: each scan_in reaches its scan_out through flops of one clock, SI to QN with buffers
# between, and balanced within the clock
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $cell]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      }
    }
  }
  return $loads
}
set on_chain {}
dict for {clock chains} [dict get $target chains] {
  set lengths {}
  foreach chain $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      fault "scan_in\[$chain\] is missing"
      continue
    }
    set net [$port getNet]
    set length 0
    set last NULL
    set ended 0
    while {1} {
      set loads [scan_loads $net]
      if {"scan_out\[$chain\]" in $loads} {
        set ended [expr {[llength $loads] == 1}]
        break
      }
      if {[llength $loads] != 1 || [string match scan_out* [lindex $loads 0]]} {
        break
      }
      set last [lindex $loads 0]
      if {[dict exists $on_chain $last]} {
        break
      }
      dict set on_chain $last $chain
      if {[clock_root [$last findITerm CLK]] ne $clock} {
        fault "[$last getName] on chain $chain is not clocked by $clock"
      }
      incr length
      set net [[$last findITerm QN] getNet]
    }
    if {!$ended} {
      fault "chain $chain breaks after $length flops"
    } elseif {$last ne "NULL" && [regexp {\.stage1\\?\[} [$last getName]]} {
      fault "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "$clock chains are unbalanced, lengths [join $lengths {, }]"
  }
  puts "$clock chains [join $chains {, }], lengths [join [lsort -unique -integer $lengths] { and }]"
}
if {[dict size $on_chain] != $flops} {
  fault "[expr {$flops - [dict size $on_chain]}] of $flops scan flops are on no chain"
}

if {$faults} {
  utl::error FLW 951 "$faults floorplan and scan faults"
}
puts "floorplan and scan targets hold"
