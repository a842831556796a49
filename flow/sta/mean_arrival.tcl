# The mean clock arrival at the registers, which the SDC files take as the reference of the port
# budgets (at_mean_arrival), at one corner of a level's final database, for the integration notes.
#   BLOCK=dmma_core CORNER=SS THREADS=2 openroad -exit flow/sta/mean_arrival.tcl
source flow/lib/flow.tcl
set corner $::env(CORNER)
foreach file [liberty_files $corner $vt_list] {
  read_liberty $file
}
if {[info exists macros]} {
  foreach macro $macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}
if {[info exists partition_liberty]} {
  read_liberty [dict get $partition_liberty $corner]
}
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints $sdc_func
foreach clock [all_clocks] {
  puts [format "mean_arrival %s %s %s %.1f ps" $design [get_name $clock] $corner [mean_clock_arrival [get_name $clock]]]
}
