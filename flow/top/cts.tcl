source [file dirname [info script]]/kit.tcl
read_db $::env(CTS_DB_IN)
apply_kit_settings
source [file dirname [info script]]/layers.tcl
read_sdc [lindex $::env(TOP_SDC) 0]
source [file dirname [info script]]/names.tcl
rename_clashing_nets

# generator outputs
# the muxes drive the slices' clock pins and cfg_clk before the trees exist
set block [ord::get_db_block]
set slice [$block findInst u_slice_0]
set generator_outputs {}
set roots {}
set root_buffers {}
foreach clock {clk_core clk_div2 clk_div4} net [list [[$slice findITerm clk_core] getNet] \
    [[$slice findITerm clk_div2] getNet] [[$block findBTerm cfg_clk] getNet]] {
  set output [$net getFirstOutput]
  if {$clock eq "clk_div4"} {
    # cfg_clk has a port buffer after the mux
    set output [[[$output getInst] findITerm A] getNet]
    set net $output
    set output [$net getFirstOutput]
  }
  lappend generator_outputs [[$output getInst] getName]/[[$output getMTerm] getName]

  # Each mux drives one buffer beside it, so that the three see the same load
  # whatever their trees are. The trees hang from these buffers. The tool
  # numbers the buffer's name and keeps the old net on its output. The cell is
  # kept out of the tree's buffer list, because the tree builder skips a net
  # that such a buffer drives (CTS-0105) and would leave it unbuffered.
  set box [[$output getInst] getBBox]
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[ord::dbu_to_microns [$box yMin]] - 0.27}]] \
    -buffer_name ${clock}_root -net_name ${clock}_root_net]
  lappend roots $clock [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
  lappend root_buffers [get_full_name $buffer] [$output getInst]
}

# the history macros' gate
# its output net is renamed, because the tree builder does not find a listed
# net by a name with escaped brackets
set tree_nets [dict values $roots]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && ![string match u_clock_gen.* [$inst getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    $net rename history_ram_clk
    lappend tree_nets history_ram_clk
  }
}

# port registers of clk_core
# The sign-off holds the registers at the ADC and decision ports within 5% of
# the period of their mean arrival. In one tree with the rest they sat in the
# narrow strips along the die's edges, where the tree's last wires made them
# up to 245 ps apart, and on one net of their own, whose tree spans the die,
# 122 ps. Each group of port registers (the ADC inputs of the northern slices
# along the notch, those of the other slices along its horizontal edge, and
# the decisions) gets a net of its own, driven by a buffer in the middle of
# the group, and the groups are balanced against each other after the tree.
set port_groups {}
set port_seen {}
set adc_north {}
set adc_east {}
for {set bit 0} {$bit < 384} {incr bit} {
  if {$bit < 144} {
    lappend adc_north "adc_data\[$bit\]"
  } else {
    lappend adc_east "adc_data\[$bit\]"
  }
}
lappend adc_east adc_valid
source [file dirname [info script]]/ports.tcl
# The core reset's synchronizer gates dec_valid, so its second stage is a port
# register too, but it sits among the logic that its output resets, 160 um
# from the decision registers in the west strip. In their group it hung from
# a leaf of theirs and came 122 ps after the port registers' mean (sign-off
# run 5). It is left out of the groups and matched after the tree.
set reset_pins {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend reset_pins [get_pins [$inst getName]/CLK]
    dict set port_seen [$inst getName]/CLK 1
  }
}
if {[llength $reset_pins] != 2} {
  error "expected the core reset synchronizer's two registers, found [llength $reset_pins]"
}
foreach {side inputs outputs} [list north $adc_north {} east $adc_east {} decision {} {dec_data[*] dec_valid}] {
  set pins {}
  set xs {}
  set ys {}
  set group_pins [clk_core_port_clock_pins $inputs $outputs]
  foreach clock_pin $group_pins {
    if {[dict exists $port_seen [get_full_name $clock_pin]]} continue
    dict set port_seen [get_full_name $clock_pin] 1
    lappend pins $clock_pin
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $pins] == 0} {
    error "no clk_core register at the $side ports"
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name clk_core_ports_$side -net_name clk_core_ports_${side}_net]
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
  lappend port_groups $side [get_full_name $buffer] $pins
  puts "port registers: [llength $pins] at the $side ports on [lindex $tree_nets end]"
}

# The scan chains' end registers of clk_core, at scan_in and scan_out, are
# port registers too. Those outside the groups stay on the general tree and
# are matched after it, in sets within 30 um of each other.
set chain_ends {}
foreach clock_pin [clk_core_port_clock_pins {scan_in[*]} {scan_out[*]}] {
  if {[dict exists $port_seen [get_full_name $clock_pin]]} continue
  dict set port_seen [get_full_name $clock_pin] 1
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] getLocation] x y
  lappend chain_ends [list $clock_pin [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
set chain_end_sets {}
while {[llength $chain_ends]} {
  lassign [lindex $chain_ends 0] pin x0 y0
  set near {}
  set rest {}
  foreach end $chain_ends {
    lassign $end pin x y
    if {abs($x - $x0) <= 30.0 && abs($y - $y0) <= 30.0} {
      lappend near $pin
    } else {
      lappend rest $end
    }
  }
  set chain_ends $rest
  lappend chain_end_sets $near
  puts "scan chain ends: [join [lmap pin $near {get_full_name $pin}] {, }]"
}


# slice clock pins
# Most of the slices' clock pins face the channels between stacked slices,
# which the tree builder does not see: it joined pins 88 um apart on one net
# whose wire went round the slices, with slews up to 743 ps at a pin. Each
# clock pin gets a buffer of its own at the mouth of its channel on the
# central channel's side, which drives the wire along the slice's edge to
# the pin, so that every slice pin is reached the same way. A second buffer
# beside each pin, as built up to run 9, cost about 40 ps of insertion.
set dbu [$block getDbUnitsPerMicron]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0}]
set slice_mouths {}
foreach inst [lsort -dictionary [lmap i [$block getInsts] {expr {[[$i getMaster] getName] eq "crx_slice" ? [$i getName] : [continue]}}]] {
  set slice [$block findInst $inst]
  set sbox [$slice getBBox]
  foreach clock {clk_core clk_div2} {
    set pbox [[$slice findITerm $clock] getBBox]
    if {abs([$pbox yMin] - [$sbox yMin]) < abs([$pbox yMax] - [$sbox yMax])} {
      set y [expr {[$sbox yMin] / double($dbu) - 1.6}]
    } else {
      set y [expr {[$sbox yMax] / double($dbu) + 1.6}]
    }
    if {([$sbox xMin] + [$sbox xMax]) / 2.0 < $die_centre} {
      set mouth [expr {[$sbox xMax] / double($dbu) + 1.6}]
    } else {
      set mouth [expr {[$sbox xMin] / double($dbu) - 1.6}]
    }
    set name ${clock}_[string map {u_ {}} $inst]
    set mouth_buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $inst/$clock] \
      -location [list $mouth $y] -buffer_name ${name}_mouth -net_name ${name}_mouth_net]
    dict lappend slice_mouths $clock [get_full_name $mouth_buffer]
  }
}
puts "slice clock pins: [llength [concat {*}[dict values $slice_mouths]]] pins with a mouth buffer each"

# slice trees
# Built by the tree builder with the rest, the path from a clock mux to a
# slice's mouth buffer passed three buffers beside the mux, then 110 um west
# and back, and wires of 165 um in the central channel with up to 173 ps of
# slew at their ends: the slices' pins came 384 to 484 ps after the clk_core
# pin on placement wires, and routed, the latest slice register 678.6 ps
# after it, against 595 (run 9). Each clock's mouth buffers hang instead
# from a tree of their own, built by hand along the central channel after
# the tree builder has run, see below. Until then they hang from a holding
# buffer on a net that the tree builder is not given.
set slice_tree_roots {}
foreach clock {clk_core clk_div2} {
  set root_net [dict get $roots $clock]
  set root_buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $root_net] -filter "direction==output"]]]
  lassign [[$block findInst $root_buffer] getLocation] x y
  set buffer [get_full_name [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
    -load_pins [lmap mouth [dict get $slice_mouths $clock] {get_pins $mouth/A}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slice_tree_${clock} -net_name slice_tree_${clock}_net]]
  set feed slice_tree_${clock}_feed
  odb::dbNet_create $block $feed
  disconnect_pin $root_net [get_pins $buffer/A]
  connect_pin $feed [get_pins $buffer/A]
  dict set slice_tree_roots $clock $buffer
}
detailed_placement

# clock trees
# Each tree starts at its clock mux in the generator at the notch, and the net
# from the clk_core pin to the three gates is left as placed, beside the pin.
# Built together, the tree builder would delay the gates' inputs to balance the
# trees below them, which parts the generator's outputs by hundreds of ps. The
# slices are sinks whose own trees the views give as insertion delay.
# The buffers at the slices' clock pins and those of the port groups are the
# tree's macro sinks. Clustered by the tool's default, up to four within
# 300 um, one leaf drove the east group's buffer and three slices over
# 220 um of wire (474 ps of slew at TT); they are clustered by two within 20 um.
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 2 \
  -macro_clustering_max_diameter 20 \
  -repair_clock_nets

# history macros
# Their clock pins take 25 fF each, and the tree gave one buffer to two of
# them (92 ps of slew at TT against 60). Each gets a buffer beside its pin.
foreach ram [get_cells -quiet -hierarchical -filter "ref_name == [file rootname [file tail $::env(RAM_LIB)]]"] {
  set name [string map {. _ \[ _ \] _} [get_full_name $ram]]_clock
  set box [[sta::sta_to_db_inst $ram] getBBox]
  lassign [[[sta::sta_to_db_inst $ram] findITerm clk] getAvgXY] ok x y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [get_full_name $ram]/clk] \
    -location [list [expr {[$box xMin] / double($dbu) - 2.0}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
}

# slow clock pins
# Where the tree builder hangs registers far from their leaf buffer, their
# clock pins see slow edges: the decision registers in the strip along the
# die's west edge were driven from the channel between two slices, 50 um away
# (72 ps of slew at TT against 60), and the core reset's synchronizer from a
# leaf among them 164 um away (137 ps). Registers whose slew exceeds 60 ps
# here (SS, placement wires) get a buffer, one for each group of them within
# 30 um that share a leaf, at the group's centre. Hung from the leaf, the
# buffer made the decision registers 47 to 61 ps later than the port
# registers' mean (sign-off run 5), so it is fed from the net ahead of the
# leaf buffer and takes that buffer's place in the path.
detailed_placement
estimate_parasitics -placement
set slow {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 60.0 || [get_property [get_cells -of_objects $pin] is_macro]} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  dict lappend slow [get_full_name $driver] [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set far 0
set fed {}
dict for {driver sinks} $slow {
  while {[llength $sinks] > 0} {
    lassign [lindex $sinks 0] pin x0 y0
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink pin x y
      if {abs($x - $x0) <= 30.0 && abs($y - $y0) <= 30.0} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [lmap sink $group {lindex $sink 0}] \
      -location [list $x $y] -buffer_name slow_clock_$far -net_name slow_clock_${far}_net]
    lappend fed [get_full_name $buffer] $driver
    puts [format "slow clock pins: %d from %s get a buffer at (%.1f, %.1f)" [llength $group] $driver $x $y]
    incr far
  }
}

# Each is fed from the net ahead of its leaf buffer, once all are in, since
# pins moved outside the resizer upset its parasitics for the next insertion
# (EST-0104). A leaf left with no load goes.
foreach {buffer driver} $fed {
  set leaf [get_full_name [get_cells -of_objects [get_pins $driver]]]
  if {![string match BUF* [get_property [get_cells $leaf] ref_name]]} {
    puts "slow clock pins: $buffer stays on $driver, which is no buffer"
    continue
  }
  set upper [get_nets -of_objects [get_pins $leaf/A]]
  set upper_driver [get_pins -of_objects $upper -filter "direction==output"]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $upper_driver]] getLocation] ux uy
  disconnect_pin [get_full_name [get_nets -of_objects [get_pins $buffer/A]]] [get_pins $buffer/A]
  connect_pin [get_full_name $upper] [get_pins $buffer/A]
  set leaf_output [[$block findInst $leaf] findITerm Y]
  set loads [expr {[llength [[$leaf_output getNet] getITerms]] - 1}]
  puts [format "slow clock pins: %s fed from %s at (%.1f, %.1f), ahead of %s (%d loads left)" \
    $buffer [get_full_name $upper_driver] [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}] $leaf $loads]
  if {$loads == 0} {
    set net [$leaf_output getNet]
    odb::dbInst_destroy [$block findInst $leaf]
    odb::dbNet_destroy $net
  }
}

# The tree builder moves each root buffer to the middle of the tree below it,
# which put the clk_div4 buffer 130 um from its mux and gave that mux's output
# a slew of 500 ps. Each is put back beside its mux, where the three muxes
# see the same load, and the tree's first wire runs from there.
foreach {name mux} $root_buffers {
  set box [$mux getBBox]
  [$block findInst $name] setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [[$mux getMaster] getHeight]}]
}
detailed_placement

# slice trees, built
# The holding buffer goes, and each clock's mouth buffers move to the net of
# its root buffer, which the tree builder's tree hangs from. From there a
# chain runs each way along the central channel: one buffer at each row of
# mouth buffers, which drives that row's mouths and the next buffer of the
# chain. A chain buffer stands at the root buffer's x within the row's
# mouths, so that a row with mouths on both sides of the channel has it in
# the middle. A buffer between the root buffer and the chains, tried first,
# made the slices' pins about 50 ps later (trial tree runs).
foreach clock {clk_core clk_div2} {
  set holder [dict get $slice_tree_roots $clock]
  set root_net [dict get $roots $clock]
  foreach mouth [dict get $slice_mouths $clock] {
    disconnect_pin [get_full_name [get_nets -of_objects [get_pins $mouth/A]]] [get_pins $mouth/A]
    connect_pin $root_net [get_pins $mouth/A]
  }
  set held [[[$block findInst $holder] findITerm Y] getNet]
  set feed [[[$block findInst $holder] findITerm A] getNet]
  odb::dbInst_destroy [$block findInst $holder]
  odb::dbNet_destroy $held
  odb::dbNet_destroy $feed
}
# pins moved outside the resizer: its parasitics are set up again before the
# next insertion (EST-0104)
estimate_parasitics -placement
set slice_tree_heads {}
foreach clock {clk_core clk_div2} {
  set root_net [dict get $roots $clock]
  set root_buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $root_net] -filter "direction==output"]]]
  lassign [[$block findInst $root_buffer] getLocation] rx ry
  set rx [ord::dbu_to_microns $rx]
  set ry [ord::dbu_to_microns $ry]
  # rows of mouths north and south of the root, nearest first
  # Mouths within 2 um in y form one row. Legalization can put the two mouths
  # of one channel a row or two apart, and rows rounded apart gave clk_core
  # two more chain buffers on the south side (slice pins 52 ps later).
  set placed_mouths {}
  foreach mouth [dict get $slice_mouths $clock] {
    lassign [[$block findInst $mouth] getLocation] mx my
    lappend placed_mouths [list $mouth [ord::dbu_to_microns $mx] [ord::dbu_to_microns $my]]
  }
  set rows {}
  set row_start {}
  foreach entry [lsort -real -index 2 $placed_mouths] {
    lassign $entry mouth mx my
    if {$row_start eq {} || $my - $row_start > 2.0} {
      set row_start $my
    }
    dict lappend rows [expr {round($row_start)}] [list $mouth $mx]
  }
  foreach side {north south} {
    set side_rows [lsort -real [lmap row [dict keys $rows] {
      expr {($side eq "north") == ($row > $ry) ? abs($row - $ry) : [continue]}
    }]]
    set index 0
    foreach distance $side_rows {
      set row [expr {$side eq "north" ? round($ry + $distance) : round($ry - $distance)}]
      # this row's mouths and every farther row's
      set loads {}
      set xs {}
      foreach {other members} $rows {
        if {($side eq "north" && $other >= $row) || ($side eq "south" && $other <= $row)} {
          foreach member $members {
            lappend loads [get_pins [lindex $member 0]/A]
          }
        }
        if {$other == $row} {
          set xs [lmap member $members {lindex $member 1}]
        }
      }
      set cx [expr {min(max($rx, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
      set chain [get_full_name [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $loads \
        -location [list $cx $row] -buffer_name slice_tree_${clock}_${side}_$index \
        -net_name slice_tree_${clock}_${side}_${index}_net]]
      if {$index == 0} {
        dict lappend slice_tree_heads $clock $chain
      }
      puts [format "slice tree: %s at (%.1f, %d) drives %d mouths" $chain $cx $row [llength $loads]]
      incr index
    }
  }
}
detailed_placement
estimate_parasitics -placement

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc [lindex $::env(TOP_SDC) 0]
if {[info exists ::env(CTS_TREE_DB)]} {
  write_db $::env(CTS_TREE_DB)
}

# generator outputs
# The three mux outputs must leave within 15 ps of each other, see the
# specification. Each drives one root buffer.
set reports $::env(TOP_DIR)/reports
set file [open $reports/4_cts_generator.rpt w]
set arrivals {}
foreach pin $generator_outputs {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  lappend arrivals $arrival
  puts $file [format "%s %.1f ps" $pin $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts $file [format "spread %.1f ps" $spread]
close $file
set file [open $reports/4_cts_generator_pins.txt w]
puts $file $generator_outputs
close $file

# port register groups against each other
# The earlier groups get buffers ahead of their own buffer until every group's
# mean arrival is within 12 ps of the latest group's first mean. Against the
# latest of each round, groups less than a buffer apart overtook each other
# in turn and all of them grew later.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
for {set round 0} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach {side buffer pins} $port_groups {
    dict set means $side [mean_arrival $pins]
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "port groups: [join [lmap {side mean} $means {format "%s %.1f ps" $side $mean}] {, }]"
  set early {}
  foreach {side buffer pins} $port_groups {
    if {$target - [dict get $means $side] > 12.0} {
      lappend early $side $buffer
    }
  }
  if {[llength $early] == 0 || $round == 8} {
    break
  }
  foreach {side buffer} $early {
    lassign [[$block findInst $buffer] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $buffer/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_core_ports_${side}_delay_$round -net_name clk_core_ports_${side}_delay_${round}_net
  }
}
detailed_placement
estimate_parasitics -placement

# single registers against the register mean
# Sign-off holds the port registers within 47 ps of the mean arrival over
# every clk_core register of the top, which lay 36 ps before the port groups'
# mean (sign-off run 6). The core reset's synchronizer and the scan chains'
# end registers stand apart from the groups. Each set gets one buffer beside
# it, fed from the clk_core tree net nearby whose driver leaves closest to
# the register mean, less the buffer's own stage, and not after it, and then
# delay buffers ahead of it while it is more than 12 ps early. Nets that reach
# a macro's clock pin are left alone.
proc match_to_mean {block name pins target} {
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set buffer [get_full_name [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
    -location [list $cx $cy] -buffer_name $name -net_name ${name}_net]]
  estimate_parasitics -placement
  set stage [expr {[mean_arrival $pins] - [get_property [get_pins $buffer/A] arrival_max_rise]}]
  set own_net [get_full_name [get_nets -of_objects [get_pins $buffer/A]]]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getName] eq $buffer} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x / double($dbu) - $cx) + abs($y / double($dbu) - $cy)}]
    if {$distance > 100.0} continue
    set output [get_pins -quiet [$inst getName]/Y]
    if {$output eq "" || [[$inst findITerm Y] getNet] eq "NULL"} continue
    set clocks [get_property $output clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} continue
    set macro 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {$macro} continue
    lappend candidates [list $distance [get_full_name [get_nets -of_objects $output]] \
      [expr {[get_property $output arrival_max_rise] + $stage}]]
  }

  # the latest net that is not late, first within 50 um, then within 100 um;
  # where every net near the registers is late, the earliest of them
  set best ""
  foreach radius {50.0 100.0} {
    foreach candidate $candidates {
      lassign $candidate distance net predicted
      if {$distance > $radius || $predicted > $target + 5.0} continue
      if {$best eq "" || $predicted > $best_predicted} {
        set best $net
        set best_predicted $predicted
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    foreach candidate $candidates {
      lassign $candidate distance net predicted
      if {$best eq "" || $predicted < $best_predicted} {
        set best $net
        set best_predicted $predicted
      }
    }
  }
  if {$best eq ""} {
    error "no clk_core tree net within 100 um of $name"
  }
  if {$best ne $own_net} {
    disconnect_pin $own_net [get_pins $buffer/A]
    connect_pin $best [get_pins $buffer/A]
  }
  puts [format "%s: register mean %.1f ps, fed from %s (%.1f ps expected)" $name $target $best $best_predicted]
  for {set round 0} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
    puts [format "%s: %.1f ps" $name $arrival]
    if {$target - $arrival <= 12.0 || $round == 8} {
      break
    }
    lassign [[$block findInst $buffer] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $buffer/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_delay_$round -net_name ${name}_delay_${round}_net
  }
}

set register_mean [clk_core_register_mean]
puts [format "clk_core registers: mean %.1f ps, port groups %.1f ps" $register_mean \
  [mean_arrival [concat {*}[lmap {side buffer pins} $port_groups {set pins}]]]]
match_to_mean $block core_reset_clock $reset_pins $register_mean
set index 0
foreach pins $chain_end_sets {
  match_to_mean $block chain_end_clock_$index $pins $register_mean
  incr index
}
detailed_placement
estimate_parasitics -placement

# the three trees against each other at the top's registers
# The specification holds clk_core and the divided clocks within 60 ps at
# each partition's registers. With clk_div2 alone raised to clk_core here,
# clk_div4 came 122.8 ps before clk_core at the top's registers (run 9, flat
# timing at SS). The earlier trees get buffers at the start of their root
# net, beside the root buffer, ahead of every load but the slices' chains,
# until each mean at the top's registers is within 20 ps of the latest.
source [file dirname [info script]]/../clock_balance.tcl
for {set round 0} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach {clock net} $roots {
    dict set means $clock [mean_clock_arrival $clock]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "clock balance: [join [lmap {clock mean} $means {format {%s %.1f ps} $clock $mean}] {, }]"
  set early [dict keys [dict filter $means script {clock mean} {expr {$latest - $mean > 20.0}}]]
  if {[llength $early] == 0 || $round == 6} {
    break
  }
  foreach clock $early {
    set net [get_nets [dict get $roots $clock]]
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if {[dict exists $slice_tree_heads $clock] && [get_full_name [get_cells -of_objects $load]] in [dict get $slice_tree_heads $clock]} continue
      lappend loads $load
    }
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    lassign [[$block findInst [get_full_name $driver]] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${clock}_balance_$round -net_name ${clock}_balanced_$round
  }
}
detailed_placement

# slice clock pins against each other
# Each slice was closed with its clk_core and clk_div2 pins fed alike, and
# flat timing across the hierarchy holds every slice's registers to the
# others'. All sixteen pins are matched to the latest: an earlier pin's mouth
# buffer gets buffers ahead of it until the pin is within 12 ps of the
# latest pin's first arrival. The two chains are alike, so a slice's two
# pins come out alike at FF too.
set slice_names [lsort -dictionary [lmap i [$block getInsts] {expr {[[$i getMaster] getName] eq "crx_slice" ? [$i getName] : [continue]}}]]
set slice_pins {}
foreach inst $slice_names {
  foreach clock {clk_core clk_div2} {
    lappend slice_pins $inst/$clock
  }
}
for {set round 0} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $slice_pins {
    dict set arrivals $pin [get_property [get_pins $pin] arrival_max_rise]
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  puts "slice pins: [join [lmap {pin arrival} $arrivals {format {%s %.1f} $pin $arrival}] {, }] ps"
  set early {}
  dict for {pin arrival} $arrivals {
    if {$target - $arrival > 12.0} {
      lappend early $pin
    }
  }
  if {[llength $early] == 0 || $round == 8} {
    break
  }
  foreach pin $early {
    set mouth [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]]]
    lassign [[$block findInst $mouth] getLocation] x y
    set name [string map {u_ {} / _} $pin]_match_$round
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $mouth/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
  }
}
detailed_placement

# cfg_clk against the registers
# In shift the configuration master takes cfg_clk as a data output against
# the mean arrival of scan_clk at the registers, and a cfg_clk that left from
# the first level of its tree missed hold by 101 ps. The three generator
# outputs pass scan_clk alike, so each register's arrival is counted from its
# own generator output, and cfg_clk gets buffers ahead of its port buffer
# until it leaves at least 10 ps after the registers' mean. In the functional mode
# cfg_clk is a clock of its own, whose ports have budgets of 1.7 ns.
set generator_arrival {}
foreach clock {clk_core clk_div2 clk_div4} pin $generator_outputs {
  dict set generator_arrival $clock [get_property [get_pins $pin] arrival_max_rise]
}
set cfg_buffer [[[$block findBTerm cfg_clk] getNet] getFirstOutput]
set cfg_buffer [[$cfg_buffer getInst] getName]
for {set round 0} {$round <= 10} {incr round} {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach clock {clk_core clk_div2 clk_div4} {
    foreach pin [clock_sink_pins $clock] {
      set total [expr {$total + [get_property $pin arrival_max_rise] - [dict get $generator_arrival $clock]}]
      incr count
    }
  }
  set registers [expr {$total / $count}]
  set cfg [expr {[get_property [get_pins $cfg_buffer/Y] arrival_max_rise] - [dict get $generator_arrival clk_div4]}]
  puts [format "cfg_clk: leaves %.1f ps after its generator output, the registers' mean is %.1f ps" $cfg $registers]
  if {$cfg >= $registers + 10.0 || $round == 10} {
    break
  }
  lassign [[$block findInst $cfg_buffer] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $cfg_buffer/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name cfg_clk_delay_$round -net_name cfg_clk_delay_${round}_net
}
detailed_placement

# timing repair with the tree in place
# The constraints are read again, so that the port budgets follow the tree,
# after the parasitics, since the budgets pick their reference register by
# its clock arrival.
estimate_parasitics -placement
read_sdc [lindex $::env(TOP_SDC) 0]
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 15

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > $reports/4_cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_paths.rpt
report_worst_slack -max
report_tns

check_name_clashes
write_db $::env(CTS_DB_OUT)
