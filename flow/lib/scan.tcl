# DFFHQNx<n> and SDFHx<n> share drive, output polarity and clock edge
proc scan_twin {master} {
  set name [$master getName]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_)} $name {SDFH\1} twin]} {
    return $master
  }
  return [[ord::get_db] findMaster $twin]
}

# The kit has no scan_replace, so each flop is rebuilt on its scan twin with its name and nets.
# Scan inputs share one tie-low net until the chains are stitched; repair_tie_fanout then splits it.
proc swap_scan_flops {enable_port tie_cell} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] scan_tie_low]
  set low [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm L] connect $low
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq $master} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $low
    incr count
  }
  utl::info FLW 910 "$count flops moved to their scan twins"
  return $count
}
