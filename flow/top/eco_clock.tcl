# Clock changes of the top's ECO, ahead of its repairs, on the routed wires.
#
# Functional sessions at SS: the port register groups of clk_core balanced
# again, then each slice's two clock pins and the single port registers.
# The tree stage balanced the three groups (see flow/top/cts.tcl) on
# placement estimates. On the routed wires their trunks differ, so the ECO's
# first session puts buffers after the earlier groups' buffers until every
# group's mean arrival is within 15 ps of the latest group's first mean (the
# tree stage's reason); the ECO's route then
# routes them with the repairs. A buffer adds about 25 ps, so a group less
# than 15 ps behind gets none: with 12 ps, the groups overtook each other in
# turn. Each goes on the short net from the group's buffer to its tree, which
# then loses its extracted parasitics: put ahead of the group's buffer, the
# buffer took the trunk's, and the session timed the trunk on placement
# estimates (the route then made that group later than the session read).
#
# Shift sessions (ECO_MODE shift): cfg_clk, which shift mode times as a data
# output against scan_clk's mean arrival at the registers, gets buffers ahead
# of its port buffer until its hold slack there is 10 ps. The tree stage set
# it on placement estimates, and routed it missed by 99 ps at SS; hold repair
# leaves a clock path alone.
set block [ord::get_db_block]

# The extraction was read with every net under a name of its own, see
# flow/top/names.tcl.
source [file dirname [info script]]/names.tcl
check_name_clashes
source [file dirname [info script]]/groups.tcl
source [file dirname [info script]]/parasitics.tcl

# A feed left without a load goes: while a net's only pin is the output of a
# buffer, that buffer and the net go, and then the net of its input. A net
# with a driver and no load kept its old guides and stopped the ECO's route
# on DRT-0222 (the scan chains' end registers moved to leaf nets, below).
proc drop_unloaded_feed {net label} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    puts "$label: [$driver getName] drives nothing and goes"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

# insert_buffer legalises the cell that it adds, which needs the legaliser's
# grid: without it the session stopped on SIGFPE in pointOffMacro. A
# legalisation with every cell locked makes the grid and moves nothing.
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "shift"} {
  # cfg_clk in shift
  set port_buffer [[[[[$block findBTerm cfg_clk] getNet] getFirstOutput] getInst] getName]
  for {set round 0} {$round <= 10} {incr round} {
    set path [find_timing_paths -to [get_ports cfg_clk] -path_delay min]
    if {[llength $path] == 0} {
      error "no hold path to cfg_clk"
    }
    set slack [expr {[get_property [lindex $path 0] slack]}]
    puts [format "eco cfg_clk: hold slack %.1f ps" $slack]
    if {$slack >= 10.0 || $round == 10} {
      break
    }
    lassign [[$block findInst $port_buffer] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $port_buffer/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name cfg_clk_eco_delay_$round -net_name cfg_clk_eco_delay_${round}_net
  }
} elseif {$corners eq "SS"} {
  # late branches of the register tree
  # On the route stage's extraction of the layout of 83a7983, 100 of the
  # top's 1,156 clk_core registers came after the 595 ps insertion limit at
  # SS (up to 660.5 ps), and the ECO left them to the last repair stage,
  # whose feeds were then routed with the other wires held. Here each late
  # branch is fed from an earlier level of its own path, with repeaters
  # along a long feed (flow/top/late_branches.tcl), ahead of the port group
  # steps, which then see the new register mean, and the ECO's route routes
  # the new nets with the rest. The global route stage does the same on its
  # wires (flow/top/grt_clock.tcl), so here it repairs only what the
  # detailed route made late.
  source [file dirname [info script]]/feeds.tcl
  source [file dirname [info script]]/ports.tcl
  source [file dirname [info script]]/late_branches.tcl
  late_branch_repair_routed $block "eco late branches" eco_late_branch [expr {595.0 - 30.0}] 180.0 0.25 \
    70.0 BUFx12f_ASAP7_75t_L

  set groups [port_groups $block]

  # port register groups against the register mean
  # Sign-off takes each register's clock arrival midway between early and
  # late, and holds the port registers within 47 ps of the mean over every
  # clk_core register. On the routed wires the groups came about 40 ps after
  # that mean (midway 478 to 512 ps against 463 ps, the north group latest),
  # and the groups are two fifths of the registers. Each group's buffer is
  # fed again from the clk_core tree net within 150 um whose driver leaves
  # closest to the other registers' mean, less the group's own stage, and not
  # after it, or else from the earliest such net where that gains 10 ps. A
  # new buffer beside that net's driver takes the feed, so that the long wire
  # to the group is a net of its own, timed on placement estimates: hung on
  # the net itself, the session kept the net's extraction without the new
  # branch and read the north group 64 ps early (run 7).
  # Buffers left without a load go, and a group still more than 15 ps early
  # gets buffers after its own buffer.
  source [file dirname [info script]]/ports.tcl
  set ports [clk_core_port_clock_pins {adc_data[*] adc_valid scan_in[*]} {dec_data[*] dec_valid scan_out[*]}]
  set port_names {}
  foreach pin $ports {
    dict set port_names [get_full_name $pin] 1
  }
  lassign [::clock_arrival::measure clk_core] name measured means
  set total 0.0
  set count 0
  dict for {pin corners} $measured {
    if {[dict exists $port_names [sta::get_full_name $pin]]} continue
    set total [expr {$total + [sta::time_sta_ui [lindex [dict values $corners] 0]]}]
    incr count
  }
  set target [expr {$total / $count}]
  puts [format "eco port groups: register mean %.1f ps, %d other registers at %.1f ps" \
    [clk_core_register_mean] $count $target]

  # buffers below the groups, which no group may hang from
  set below {}
  foreach {side name pins} $groups {
    set queue [list $name]
    while {[llength $queue]} {
      set queue [lassign $queue inst]
      dict set below $inst 1
      foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $inst/Y]] -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[string match BUF* [get_property $cell ref_name]]} {
          lappend queue [get_full_name $cell]
        }
      }
    }
  }

  # nor from the slices' feeds
  source [file dirname [info script]]/feeds.tcl
  set below [dict merge $below [slice_feed_buffers $block]]

  set dbu [$block getDbUnitsPerMicron]
  foreach {side name pins} $groups {
    set stage [expr {[mid_mean $pins] - [mid_arrival [get_pins $name/A]]}]
    lassign [[$block findInst $name] getLocation] gx gy
    set own [[[$block findInst $name] findITerm A] getNet]
    set own_name [get_full_name [get_nets -of_objects [get_pins $name/A]]]
    set best ""
    set fallback ""
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $below [$inst getName]]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $gx) + abs($y - $gy) > 150 * $dbu} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/Y]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} continue
      set macro 0
      foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro 1
        }
      }
      if {$macro} continue
      set predicted [expr {[mid_arrival $pin] + $stage + 25.0}]
      set net [get_full_name [get_nets -of_objects $pin]]
      if {$predicted <= $target + 5.0 && ($best eq "" || $predicted > $best_predicted)} {
        set best $net
        set best_predicted $predicted
        set best_driver $inst
      }
      if {$fallback eq "" || $predicted < $fallback_predicted} {
        set fallback $net
        set fallback_predicted $predicted
        set fallback_driver $inst
      }
    }
    set current [mid_mean $pins]
    if {$best eq "" && $fallback ne "" && $fallback_predicted < $current - 10.0} {
      set best $fallback
      set best_predicted $fallback_predicted
      set best_driver $fallback_driver
    }
    if {$best eq "" || $best eq $own_name} {
      puts [format "eco port groups: %s stays on %s (%.1f ps)" $side $own_name [mid_mean $pins]]
      continue
    }
    puts [format "eco port groups: %s from %s (%.1f ps) to %s (%.1f ps expected)" \
      $side $own_name [mid_mean $pins] $best $best_predicted]
    lassign [$best_driver getLocation] x y
    set tap [get_full_name [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_core_ports_${side}_tap -net_name clk_core_ports_${side}_tap_net]]
    disconnect_pin $own_name [get_pins $tap/A]
    connect_pin $best [get_pins $tap/A]

    drop_unloaded_feed $own "eco port groups"
  }
  reset_parasitics

  # A group that no net nearby brings to the target sets it instead, less
  # 5 ps: the decision registers along the west edge hang 160 um from the
  # trunk and stayed 67 ps after the other registers' mean, and the mean then
  # rises with the groups that are raised to meet them.
  set latest [tcl::mathfunc::max {*}[lmap {side name pins} $groups {mid_mean $pins}]]
  if {$latest - 5.0 > $target} {
    set target [expr {$latest - 5.0}]
  }
  for {set round 0} {$round <= 6} {incr round} {
    set early {}
    foreach {side name pins} $groups {
      set mean [mid_mean $pins]
      puts [format "eco port groups: %s %.1f ps, target %.1f ps" $side $mean $target]
      if {$target - $mean > 15.0} {
        lappend early $side $name
      }
    }
    if {[llength $early] == 0 || $round == 6} {
      break
    }
    foreach {side name} $early {
      lassign [[$block findInst $name] getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects [get_pins $name/Y]]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_core_ports_${side}_eco_delay_$round -net_name clk_core_ports_${side}_eco_delay_${round}_net
    }
  }

  # slice clock pins against each other
  # The tree stage matched each slice's clk_core and clk_div2 pins within
  # 15 ps on placement wires, and the route moved such pairs by up to 32 ps
  # (run 6). The earlier pin gets a buffer ahead of its mouth buffer, which
  # drives the wire to the pin, until the two are within 15 ps again.
  set slice_names [lsort -dictionary [lmap i [$block getInsts] {expr {[[$i getMaster] getName] eq "crx_slice" ? [$i getName] : [continue]}}]]
  for {set round 0} {$round <= 4} {incr round} {
    set early {}
    foreach inst $slice_names {
      set core [get_property [get_pins $inst/clk_core] arrival_max_rise]
      set div2 [get_property [get_pins $inst/clk_div2] arrival_max_rise]
      puts [format "eco slice pins: %s clk_core %.1f ps, clk_div2 %.1f ps" $inst $core $div2]
      if {abs($div2 - $core) > 15.0} {
        lappend early $inst [expr {$div2 > $core ? "clk_core" : "clk_div2"}]
      }
    }
    if {[llength $early] == 0 || $round == 4} {
      break
    }
    foreach {inst clock} $early {
      set net [get_nets -of_objects [get_pins $inst/$clock]]
      set mouth [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
      lassign [[$block findInst $mouth] getLocation] x y
      set name ${clock}_[string map {u_ {}} $inst]_eco_match_$round
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $mouth/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
    }
  }

  # port registers one by one
  # The groups' means agree on the routed wires, but single registers stand
  # apart from them: the core reset's synchronizer, far from its group, 94 ps
  # after the port registers' mean at SS; the decision registers in the west
  # strip, behind the tree stage's buffers for slow clock pins, 50 to 59 ps
  # after; one input register 55 ps before. Sign-off holds each within 47 ps
  # of the mean over every clk_core register, at every corner, and counts the
  # scan chains' end registers at scan_in and scan_out as port registers. A
  # register more than 35 ps off that mean is moved to the clock leaf net
  # within 40 um whose registers are clocked closest to the mean, where that
  # is 10 ps nearer. A register still late whose clock comes from a buffer for
  # slow clock pins has that buffer fed from the net ahead of its leaf buffer
  # instead, which drops one buffer of delay; one still early gets a buffer
  # ahead of its clock pin. The groups' registers stay with their groups:
  # 53 of them moved to other leaf nets in run 7 came out with clock slews up
  # to 87 ps at TT.
  proc pin_location {pin} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  proc pin_arrival {pin} {
    return [mid_arrival $pin]
  }
  set port_names [lmap pin $ports {get_full_name $pin}]
  set group_members {}
  foreach {side name pins} $groups {
    foreach pin $pins {
      dict set group_members [get_full_name $pin] 1
    }
  }
  for {set round 0} {$round < 3} {incr round} {
    set mean [clk_core_register_mean]
    set off {}
    foreach pin $ports {
      if {[dict exists $group_members [get_full_name $pin]]} continue
      set arrival [pin_arrival $pin]
      if {abs($arrival - $mean) > 35.0} {
        lappend off [list $pin $arrival]
      }
    }
    puts [format "eco port registers: %d, register mean %.1f ps, %d more than 35 ps off%s" [llength $ports] $mean [llength $off] \
      [join [lmap item $off {format ", %s %.1f ps" [get_full_name [lindex $item 0]] [lindex $item 1]}] {}]]
    if {[llength $off] == 0} break

    # leaf nets of clk_core: their registers' mean arrival and locations
    set sinks {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} continue
      if {[get_full_name $pin] in $port_names} continue
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend sinks $net [concat [pin_arrival $pin] [pin_location $pin]]
    }
    set leaves {}
    dict for {net list} $sinks {
      set sum 0.0
      foreach sink $list {
        set sum [expr {$sum + [lindex $sink 0]}]
      }
      dict set leaves $net [list [expr {$sum / [llength $list]}] [lmap sink $list {lrange $sink 1 2}]]
    }

    set moved 0
    set fed {}
    foreach item $off {
      lassign $item pin arrival
      lassign [pin_location $pin] x y
      set own [get_full_name [get_nets -of_objects $pin]]
      set own_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set best ""
      set best_arrival $arrival
      dict for {net leaf} $leaves {
        if {$net eq $own} continue
        lassign $leaf leaf_arrival locations
        set near 0
        foreach location $locations {
          lassign $location sx sy
          if {abs($sx - $x) + abs($sy - $y) <= 40.0} {
            set near 1
            break
          }
        }
        if {!$near} continue
        if {abs($leaf_arrival - $mean) < abs($best_arrival - $mean) - 10.0} {
          set best $net
          set best_arrival $leaf_arrival
        }
      }
      if {$best ne ""} {
        disconnect_pin $own $pin
        connect_pin $best $pin
        drop_unloaded_feed $own_net "eco port register"
        puts [format "eco port register: %s from %s (%.1f ps) to %s (%.1f ps)" \
          [get_full_name $pin] $own $arrival $best $best_arrival]
        incr moved
        continue
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set buffer [get_full_name [get_cells -of_objects $driver]]
      if {$arrival > $mean && [string match slow_clock_* $buffer] && ![dict exists $fed $buffer]} {
        set leaf_net [get_nets -of_objects [get_pins $buffer/A]]
        set leaf [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction==output"]]
        set upper [get_nets -of_objects [get_pins [get_full_name $leaf]/A]]
        disconnect_pin [get_full_name $leaf_net] [get_pins $buffer/A]
        connect_pin [get_full_name $upper] [get_pins $buffer/A]
        drop_unloaded_feed [sta::sta_to_db_net $leaf_net] "eco port register"
        dict set fed $buffer 1
        puts [format "eco port register: %s late (%.1f ps), %s fed from %s" \
          [get_full_name $pin] $arrival $buffer [get_full_name $upper]]
        incr moved
      } elseif {$arrival < $mean} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
          -buffer_name port_clock_delay_$round -net_name port_clock_delay_${round}_net
        puts [format "eco port register: %s early (%.1f ps), a buffer ahead of it" [get_full_name $pin] $arrival]
        incr moved
      }
    }
    if {$moved == 0} break
    # Pins moved between nets outside the resizer leave its parasitics
    # inconsistent (EST-0104 at the next buffer): they are set up again as
    # at the start of the session, and the moved nets keep their estimates.
    reset_parasitics
  }
}
