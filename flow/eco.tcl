# A level that repairs a corner at a time runs this script once a corner.
# With ECO_REPAIR_ONLY a session writes its repairs unrouted (ECO_DB_OUT) and
# the cells as they were before the first session (ECO_BEFORE_OUT), which the
# next session reads (ECO_DB_IN, ECO_BEFORE_IN).
source $::env(LEVEL_KIT)
set db_in $::env(LEVEL_DIR)/5_2_route.odb
if {[info exists ::env(ECO_DB_IN)]} {
  set db_in $::env(ECO_DB_IN)
}
read_db $db_in
apply_kit_settings
source [file dirname $::env(LEVEL_KIT)]/layers.tcl
set reports $::env(LEVEL_DIR)/reports

# insert_buffer gives a buffer and its net one name, and the SPEF reader takes
# such a net's nodes (NAME:12) for pins of the instance, so those nets kept
# no extracted parasitics (STA-1652): at the top, the clock roots, the port
# register groups' trunks and cfg_clk's delay. With ECO_RENAME_CLASHES such
# instances get a suffix before the extraction is read.
if {[info exists ::env(ECO_RENAME_CLASHES)]} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      if {[$block findInst ${name}_cell] ne "NULL"} {
        error "instance ${name}_cell exists already"
      }
      $inst rename ${name}_cell
      puts "eco: renamed instance $name to ${name}_cell"
    }
  }
}

# Parasitics: placement estimates first, so that the nets which the repairs
# create or change are estimated again as they change, then the routed
# wires' extraction over every net that the route made. With the extraction
# alone, new nets had no wire load, and the repairs' buffers cost 85 ps of
# setup that they did not see. One file serves both corners.
estimate_parasitics -placement
if {[llength $corners] > 1} {
  foreach name $corners {
    read_spef -corner $name $::env(LEVEL_DIR)/5_3_eco_in.spef
  }
} else {
  read_spef $::env(LEVEL_DIR)/5_3_eco_in.spef
}

# The constraints come after the parasitics, because their port budgets take
# the register whose clock arrives nearest the mean as a reference pin. Read
# first, the choice was made on unloaded wires and fell on a register 62 ps
# from the mean, so every shift input at the top looked 60 ps later for hold
# than at sign-off.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

report_worst_slack -max
report_worst_slack -min

# repairs
# Only cells are added or resized. Unchanged cells are locked around the
# legalisation, so that nothing else moves, and only the nets whose pins moved
# lose their wires before the incremental route. The incremental global
# route starts ahead of the repairs, so that every net they make or change
# gets a guide: started after them, it left the new nets without guides, and
# the detailed route left 167 of them open on M1. A session that only
# repairs starts no route: at the top, rebuffering then read a net's global
# route from the guides of the routed database, which miss some slice pins
# (GRT-0703).
set block [ord::get_db_block]
remove_fillers
if {[info procs global_routing_layers] ne ""} {
  global_routing_layers
}
if {![info exists ::env(ECO_REPAIR_ONLY)]} {
  global_route -start_incremental
}
if {[info exists ::env(ECO_BEFORE_IN)]} {
  source $::env(ECO_BEFORE_IN)
  if {![info exists before] || [dict size $before] == 0} {
    error "no cells read from $::env(ECO_BEFORE_IN)"
  }
} else {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# a level's own changes ahead of the repairs (ECO_PRE_REPAIR), counted as
# changed cells like the repairs' own
if {[info exists ::env(ECO_PRE_REPAIR)]} {
  source $::env(ECO_PRE_REPAIR)
}

# input ports that meet logic get a buffer of their own beside the pin
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
      -location [list $x $y] -buffer_name port_buffer -net_name port_net
  }
}

# The incremental route after the first ECO took up to 12 ps of hold
# margin, so hold is repaired to 15 ps. A level whose ECO is routed afresh
# sets larger margins (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN in ps, and
# ECO_SLEW_MARGIN in percent of the limits), since the new route moves the
# parasitics that the repairs were judged on.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 15}]
set design_args {}
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  lappend design_args -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}
repair_design {*}$design_args
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Scan enable is held by case analysis in the functional mode, so its hold
# paths and the chains' are repaired with the case lifted and the shift
# mode's input budget on the port. Reading the shift constraints over the
# functional ones here crashed the timer (ORD-2018). A level whose shift mode
# has constraints of its own repairs it in sessions of its own (ECO_MODE
# shift, LEVEL_SDC its shift constraints), where this step does not apply.
if {![info exists ::env(ECO_MODE)] || $::env(ECO_MODE) ne "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
}

puts "eco: after the repairs, estimated on the changed nets"
report_worst_slack -max
report_worst_slack -min

if {[info exists ::env(ECO_REPAIR_ONLY)]} {
  set file [open $::env(ECO_BEFORE_OUT) w]
  puts $file "# cells before the ECO, written by flow/eco.tcl"
  puts $file [list set before $before]
  close $file
  write_db $::env(ECO_DB_OUT)
  puts "eco: repairs written to $::env(ECO_DB_OUT), not routed"
  exit
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"

if {[llength $changed]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # wires of every net that touches a changed cell are routed again
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
  source [file dirname $::env(LEVEL_KIT)]/layers.tcl
  global_connect
  set route_args {}
  if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
  }
  detailed_route \
    -output_drc $reports/5_3_eco_drc.rpt \
    -verbose 1 \
    {*}$route_args
}

write_db $::env(LEVEL_DIR)/5_3_eco.odb
