set top_dir $::env(TOP_DIR)

# a kit warning about timing groups on output pins
suppress_message STA 1212

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(RAM_LEF)
read_lef $::env(SLICE_VIEWS)/crx_slice.lef
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(RAM_LIB)
read_liberty $::env(SLICE_VIEWS)/crx_slice_SS.lib
read_verilog $::env(TOP_NETLIST)
link_design thurso_crx

set db [ord::get_db]
set block [ord::get_db_block]

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# outline from the slice abstract
# The strip and channel sizes are derived in Top floorplan and routing demand, Outline.
set slice_master [$db findMaster crx_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set channel 8.1
set west_strip 10.8
set input_strip 13.5
set southeast_strip 45.9
set edge_margin 2.7

set quarter_width [snap [expr {$west_strip + $slice_width + $input_strip}] 0.432]
set quarter_height [snap [expr {$southeast_strip + 3 * ($slice_height + $channel) - $channel + $edge_margin}] 0.54]
set die_width [expr {2 * $quarter_width}]
set die_height [expr {2 * $quarter_height}]

set core_margin 1.08
set inner_x [expr {$quarter_width - $core_margin}]
set inner_y [expr {$quarter_height - $core_margin}]
set die_polygon [list 0 0  $die_width 0  $die_width $quarter_height \
  $quarter_width $quarter_height  $quarter_width $die_height  0 $die_height]
set core_polygon [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] $core_margin \
  [expr {$die_width - $core_margin}] $inner_y \
  $inner_x $inner_y \
  $inner_x [expr {$die_height - $core_margin}] \
  $core_margin [expr {$die_height - $core_margin}]]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# slices
# Columns N in the northwest and FS elsewhere, so the engine-facing edge of the
# one abstract points at the elbow or at the southeast strip.
set pitch [expr {$slice_height + $channel}]
set west_column_x $west_strip
set east_column_x [expr {$quarter_width + $west_strip}]

# The southwest column stands as close to the southeast column as the 12 um
# channel limit and the 0.432 um grid allow, so the strip between them is a
# channel. Its wider west strip takes the decision registers.
set southwest_column_x [snap [expr {$east_column_x - $slice_width - 12.0}] 0.432]
set north_column_top [expr {$die_height - $edge_margin}]

set slice_places [dict create \
  0 [list $west_column_x [expr {$north_column_top - $slice_height}] R0] \
  1 [list $west_column_x [expr {$north_column_top - $slice_height - $pitch}] R0] \
  2 [list $west_column_x [expr {$north_column_top - $slice_height - 2 * $pitch}] R0] \
  3 [list $southwest_column_x [expr {$edge_margin + $pitch}] MX] \
  4 [list $southwest_column_x $edge_margin MX] \
  5 [list $east_column_x [expr {$edge_margin + 2 * $pitch}] MX] \
  6 [list $east_column_x [expr {$edge_margin + $pitch}] MX] \
  7 [list $east_column_x $edge_margin MX]]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend found [list $index [$inst getName]]
    }
  }
  return [lsort -integer -index 0 $found]
}

set slices [instances_of crx_slice]
if {[llength $slices] != 8} {
  error "expected 8 crx_slice instances, found [llength $slices]"
}
foreach entry $slices {
  lassign $entry index name
  lassign [dict get $slice_places $index] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# history macros
# Two facing pairs in the elbow, pin edges toward the history controller
# between them. The gap holds the controller and the hold buffers that every
# macro input needs.
set ram_master [$db findMaster fakeram_256x64]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set ram_gap 10.8
set ram_abut 2.16

set elbow_bottom [expr {$edge_margin + 2 * $slice_height + $channel}]
set ram_y [snap [expr {$elbow_bottom + ($quarter_height - $elbow_bottom - $ram_height) / 2}] 0.27]
set ram_x0 $west_strip
set ram_x1 [expr {$ram_x0 + $ram_width + $ram_gap}]
set ram_x2 [expr {$ram_x1 + $ram_width + $ram_abut}]
set ram_x3 [expr {$ram_x2 + $ram_width + $ram_gap}]
set ram_places [dict create 0 [list $ram_x0 MY] 1 [list $ram_x1 R0] 2 [list $ram_x2 MY] 3 [list $ram_x3 R0]]

set rams [instances_of fakeram_256x64]
if {[llength $rams] != 4} {
  error "expected 4 fakeram_256x64 instances, found [llength $rams]"
}
foreach entry $rams {
  lassign $entry index name
  lassign [dict get $ram_places $index] x orientation
  place_macro -macro_name $name -location [list [snap $x 0.054] $ram_y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# rows and taps
# Rows within a micron of a macro are cut, so no cell abuts a slice edge or
# blocks the macro pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# channels
# Soft blockages keep the placer out of the channels between stacked slices,
# which carry the escape of the slice edge pins. Repair buffers may still go there.
foreach lower {1 2 4 6 7} {
  lassign [dict get $slice_places $lower] x y
  set bottom [expr {$y + $slice_height}]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu [expr {$x + $slice_width}]] [ord::microns_to_dbu [expr {$bottom + $channel}]]]
  $blockage setSoft
}

# scan flops
# scan_replace crashes on this kit, so every DFFHQN becomes the SDFH of the same
# drive and flavour by hand. Until the chains are stitched, SI is held on
# scan_en, which is low in functional mode and needs no tie cell per flop.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_replaced
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
  incr swapped
}
puts "scan flops swapped: $swapped"

# clock generator
# The three clock gates and the three clock muxes after them are placed by hand
# in one row at the notch corner, beside the clk_core pin, so that the roots of
# the three trees start together.
set generator {}
foreach inst [$block getInsts] {
  if {[string match u_clock_gen.*_gate.u_icg [$inst getName]]} {
    lappend generator $inst
  }
}
foreach net [list [[$block findInst [lindex $slices 0 1]] findITerm clk_core] \
    [[$block findInst [lindex $slices 0 1]] findITerm clk_div2]] {
  lappend generator [[[$net getNet] getFirstOutput] getInst]
}
lappend generator [[[[$block findBTerm cfg_clk] getNet] getFirstOutput] getInst]
if {[llength [lsort -unique $generator]] != 6} {
  error "expected three clock gates and three clock muxes, found [llength [lsort -unique $generator]] cells"
}

set corner_y [ord::microns_to_dbu [expr {$quarter_height - 4.0}]]
set corner_x [ord::microns_to_dbu $quarter_width]
set nearest 1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set distance [expr {abs([$box yMin] - $corner_y) + abs([$box xMax] - $corner_x)}]
  if {[$box xMax] <= $corner_x && $distance < $nearest} {
    set generator_row $row
    set nearest $distance
  }
}
set site [ord::microns_to_dbu 0.054]
set box [$generator_row getBBox]
set x [expr {[$box xMax] - 20 * $site}]
foreach inst $generator {
  set x [expr {$x - [[$inst getMaster] getWidth] - 2 * $site}]
  $inst setOrient [$generator_row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}

write_db $top_dir/2_1_floorplan.odb
