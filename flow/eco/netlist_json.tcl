# a synthesized netlist of the core as JSON, its cells' pin directions from Liberty
yosys -import
source flow/lib/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
foreach file [liberty_files SS $vt_list] {
  read_liberty -lib $file
}
foreach macro $macros {
  read_liberty -lib $platform_dir/lib/NLDM/$macro.lib
}
read_liberty -lib [dict get $partition_liberty SS]
read_verilog $::env(NETLIST)
hierarchy -top $design
write_json $::env(OUT)
