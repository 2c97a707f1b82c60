set out_dir $::env(OUT_DIR)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Booth multipliers and no adder cells, because the FAx1 map gave the
# fewest cells but missed the clock by 300 ps at the multiplier stage
synth -top $top -flatten -booth -noabc
opt -purge

# registers keep their rtl names for equivalence
splitnets
yosys rename -wire t:*DFF*

set dff_args {}
foreach cell $dont_use {
  lappend dff_args -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dff_args
opt

# delay-driven mapping against the clk_core period
set constr $out_dir/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

set abc_args [list -D $::env(SYNTH_DELAY) -constr $constr]
foreach lib $::env(SYNTH_LIBS) {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args -script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"

setundef -zero
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
check -assert -mapped

# reports
set stat_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/reports/1_synth_cells.rpt stat {*}$stat_args

proc count_cells {pattern} {
  set listed [string trim [tee -q -s result.string select -list $pattern]]
  if {$listed eq ""} {
    return 0
  }
  return [llength [split $listed "\n"]]
}

set stat_text [tee -q -s result.string stat {*}$stat_args]
regexp {Chip area for (?:top )?module[^:]*:\s+([0-9.]+)} $stat_text -> area
set cells [count_cells t:*]
set buffers [count_cells t:BUFx*]
set ties [count_cells t:TIE*]
set flops [count_cells t:DFF*]
set gates [count_cells t:ICG*]
set file [open $out_dir/reports/1_synth_summary.rpt w]
puts $file "cells $cells"
puts $file "logic_cells [expr {$cells - $buffers - $ties}]"
puts $file "buffers $buffers"
puts $file "ties $ties"
puts $file "flops $flops"
puts $file "clock_gates $gates"
puts $file "area_um2 $area"
close $file

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
