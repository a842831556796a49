yosys -import

source flow/lib/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set build build/$::env(BLOCK)
file mkdir $build/reports

set liberty [liberty_files SS $vt_list]
set liberty_args {}
foreach file $liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $file
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# macros and hardened partitions stay black boxes
if {[info exists macros]} {
  foreach macro $macros {
    read_liberty -lib $platform_dir/lib/NLDM/$macro.lib
  }
}
if {[info exists partition_files]} {
  read_verilog -lib -sv -I[lindex $include_dirs 0] {*}$partition_files
}

# elaboration
foreach dir $include_dirs {
  verilog_defaults -add -I$dir
}
read_verilog -defer -sv {*}$verilog_files
hierarchy -check -top $design
setattr -set keep 1 t:ICG*

# generic synthesis
synth -top $design -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove

# registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# flops of the first threshold voltage, then logic at the slow corner
set flop_vt [lindex $vt_list 0]
dfflibmap -liberty [lindex [liberty_files SS $flop_vt] end] {*}$dont_use_args
opt
setundef -zero

# technology mapping; ABC sees each output loaded by four BUFx2 inputs, and the delay target
# replaces {D} in the script
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_[vt_tag $flop_vt]"
puts $constraints "set_load 3.898"
close $constraints
set script [open flow/yosys/abc.script]
set text [string map [list {{D}} $abc_delay_ps] [read $script]]
close $script
set script [open $build/abc.script w]
puts -nonewline $script $text
close $script
abc -script $build/abc.script {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr -D $abc_delay_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $min_buffer_cell A Y
check -assert -mapped

tee -q -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# cell counts
proc count {args} {
  return [lindex [tee -q -s result.string select -count {*}$args] 0]
}
set cells [count t:*_ASAP7_75t_*]
set buffers [count t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_* %u]
set ties [count t:TIE*_ASAP7_75t_*]
set flops [count t:DFF*_ASAP7_75t_*]
set gates [count t:ICG*_ASAP7_75t_*]
set summary [open $build/reports/synth_summary.txt w]
puts $summary [format "%-28s %d" cells $cells]
puts $summary [format "%-28s %d" buffers $buffers]
puts $summary [format "%-28s %d" ties $ties]
puts $summary [format "%-28s %d" "cells without buffers, ties" [expr {$cells - $buffers - $ties}]]
puts $summary [format "%-28s %d" flops $flops]
puts $summary [format "%-28s %d" "clock gates" $gates]
foreach vt $vt_list {
  set number [count t:*_ASAP7_75t_[vt_tag $vt]]
  puts $summary [format "%-28s %d (%.1f%%)" "$vt cells" $number [expr {100.0 * $number / $cells}]]
}
set stat [open $build/reports/synth_stat.txt]
set text [read $stat]
# with kept hierarchy the whole block's area is the top module's line
if {![regexp {Chip area for top module[^:]*:\s*([0-9.]+)} $text -> area]} {
  regexp {Chip area for module[^:]*:\s*([0-9.]+)} $text -> area
}
close $stat
puts $summary [format "%-28s %.1f um2" area $area]
close $summary
