source flow/lib/asap7.tcl

set level $::env(LEVEL)
set views $::env(PACKAGE)/$level
set vt_list {LVT RVT SLVT}

# kit
read_lef $tech_lef
foreach file [cell_lefs $vt_list] {
  read_lef $file
}
read_lef $platform_dir/lef/fakeram_256x64.lef
foreach file [liberty_files TT $vt_list] {
  read_liberty $file
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# the core links the packaged tile
if {$level eq "dmma_core"} {
  read_lef $::env(PACKAGE)/dmma_tile/dmma_tile.lef
  read_liberty $::env(PACKAGE)/dmma_tile/dmma_tile_TT.lib
}

read_lef $views/$level.lef
if {[[ord::get_db] findMaster $level] eq "NULL"} {
  error "$views/$level.lef has no macro $level"
}
foreach corner {SS TT FF} {
  read_liberty $views/${level}_$corner.lib
}
set models [llength [get_lib_cells -quiet */$level]]
if {$models != 3} {
  error "$models timing models of $level read"
}

read_verilog $views/$level.v
link_design $level
read_spef $views/$level.spef
set nets [llength [get_nets -hierarchical *]]
puts "$level: [llength [get_cells *]] instances, $nets nets, parasitics read"
