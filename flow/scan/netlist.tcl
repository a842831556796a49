source flow/lib/scan.tcl

set design $::env(BLOCK)
set out $::env(SCAN_OUT)
read_db $::env(SCAN_DB)
write_verilog $out/$design.v

# lengths the chains must have, from the flops of each clock
set chains [dict get {
  dmma_tile {clk {0 1 2 3}}
  dmma_core {clk {32 33 34 35 36 37 38} hclk {39}}
} $design]
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr counts [clock_root [$inst findITerm CLK]]
  }
}
set file [open $out/chains.txt w]
dict for {clock list} $chains {
  set total [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}]
  set index 0
  foreach chain $list {
    puts $file "$chain [expr {$total / [llength $list] + ($index < $total % [llength $list])}]"
    incr index
  }
}

# the tiles' chains pass straight through a tile in the core's simulation
if {$design eq "dmma_core"} {
  for {set chain 0} {$chain < 32} {incr chain} {
    puts $file "$chain 0"
  }
}
close $file
