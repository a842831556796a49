# OpenSTA passes no rising clock edge through a clock gate whose SE pin is held high, so with scan_en
# held at 1 by the shift constraints the registers behind the gates have no clock. In shift, the
# constraints' value of scan_en is therefore held at the scan flops' selects and at the scan_en pins
# of hardened tiles instead, and the clock gates' test enables stay free, open to the tree. Sign-off
# times those registers unaided; the project's own timing in shift does it this way. Returns the
# number of pins held; a design without a scan flop stops the run.
proc hold_scan_selects {} {
  unset_case_analysis [get_ports scan_en]
  set selects [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
  if {![llength $selects]} {
    puts stderr "hold_scan_selects: no scan flop's SE pin found"
    exit 1
  }
  set_case_analysis 1 $selects
  set held [llength $selects]

  # a tile's view selects its shift arcs by a when condition on its scan_en pin
  foreach tile [get_cells -quiet -hierarchical -filter "ref_name == dmma_tile"] {
    if {![get_property $tile is_hierarchical]} {
      set_case_analysis 1 [get_pins -of_objects $tile -filter "name == scan_en"]
      incr held
    }
  }
  return $held
}
