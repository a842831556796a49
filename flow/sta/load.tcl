source flow/lib/asap7.tcl

proc fail {message} {
  puts stderr "[file rootname [file tail [info script]]]: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing $file"
    }
  }
}

set tile_netlist [setting TILE_NETLIST build/dmma_tile/6_final.v]
set tile_spef [setting TILE_SPEF build/dmma_tile/6_final.spef]
set core_netlist [setting CORE_NETLIST build/dmma_core/6_final.v]
set core_spef [setting CORE_SPEF build/dmma_core/6_final.spef]

# kit cells of both levels and the SRAM at one corner
proc read_kit {corner} {
  global platform_dir

  # openroad links a netlist into its database, which needs the LEF of every cell and flattens the
  # tiles. sta reads the netlists and the SPEF of each tile as they are.
  if {[info commands ::ord::get_db] ne ""} {
    fail "run with sta, not openroad"
  }

  source flow/dmma_tile/setup.tcl
  set vts $vt_list
  source flow/dmma_core/setup.tcl
  foreach vt $vt_list {
    if {$vt ni $vts} {
      lappend vts $vt
    }
  }
  set libraries [liberty_files $corner $vts]
  foreach macro $macros {
    lappend libraries $platform_dir/lib/NLDM/$macro.lib
  }
  require $libraries

  # the kit's known library warnings, as in the flow
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1111
    suppress_message STA 1212
  } else {
    suppress_msg 1111 1212
  }
  foreach file $libraries {
    read_liberty $file
  }
}

# the block's netlist, the core's with every tile in full; returns the tile instances
proc read_netlists {block} {
  global tile_netlist core_netlist
  set netlists [expr {$block eq "dmma_core" ? [list $tile_netlist $core_netlist] : [list $tile_netlist]}]
  require $netlists
  foreach file $netlists {
    read_verilog $file
  }
  link_design $block

  # taps and fillers have no pins and no timing view; any other cell without one is a black box
  set examples {}
  foreach inst [get_cells -hierarchical *] {
    dict set examples [get_property $inst ref_name] $inst
  }
  dict for {ref inst} $examples {
    if {[get_property $inst is_hierarchical] || [llength [get_lib_cells -quiet */$ref]]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $inst]]} {
      fail "$ref has no timing view (black box [get_full_name $inst])"
    }
  }

  if {$block ne "dmma_core"} {
    return {}
  }
  set tiles [lsort -dictionary [lmap inst [get_cells -quiet -filter "ref_name == dmma_tile" *] {get_full_name $inst}]]
  if {![llength $tiles]} {
    fail "$core_netlist instantiates no dmma_tile"
  }
  return $tiles
}

# driver pins without parasitics, for the top level and each tile
proc unannotated {tiles} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counts [dict create top 0]
  foreach tile $tiles {
    dict set counts $tile 0
  }
  foreach line [split $text \n] {
    if {[regexp {^ (\S+)$} $line -> pin]} {
      set scope [lindex [split $pin /] 0]
      if {$scope eq $pin || ![dict exists $counts $scope]} {
        set scope top
      }
      dict incr counts $scope
    }
  }
  return $counts
}

# The block's SPEF, and the tile's once for each tile of the core. A full extraction covers nearly
# every driver, so a SPEF that leaves more than a tenth of its drivers bare stops the run. Returns a
# line for each scope.
proc read_parasitics {block tiles} {
  global tile_spef core_spef
  set spef [expr {$block eq "dmma_core" ? $core_spef : $tile_spef}]
  require [list $spef $tile_spef]
  set drivers [unannotated $tiles]
  read_spef $spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  set missing [unannotated $tiles]

  set lines {}
  dict for {scope total} $drivers {
    set share [expr {100.0 * (1.0 - [dict get $missing $scope] / double(max($total, 1)))}]
    lappend lines [format "%-10s %8d drivers %6.1f%% annotated" $scope $total $share]
    if {$share < 90} {
      set file [expr {$scope eq "top" ? $spef : "$tile_spef on $scope"}]
      fail [format "%s annotates only %.1f%% of the drivers" $file $share]
    }
  }
  return $lines
}

# an object that the constraints name and the netlist lacks stops the run
proc read_checked_sdc {file} {
  require [list $file]
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      ::fail "constraint names a missing object: $message"
    }
    ::sta::sta_warn_unchecked $id $message
  }
  read_sdc $file
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {![llength [all_clocks]]} {
    fail "$file defines no clock"
  }
}
