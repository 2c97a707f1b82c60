source $::env(LEVEL_KIT)
read_db $::env(LEVEL_DIR)/5_3_eco.odb
apply_kit_settings
source [file dirname $::env(LEVEL_KIT)]/layers.tcl

# fill
# every threshold flavour in use needs fillers of its own implant
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# names
# insert_buffer numbers a buffer and its net with one counter, so the tree's
# root buffers and their nets share names, which a netlist reader refuses
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "net ${name}_net exists already"
    }
    $net rename ${name}_net
    puts "renamed net $name to ${name}_net"
  }
}

write_db $::env(LEVEL_DIR)/6_final.odb
write_def $::env(LEVEL_DIR)/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL] $::env(LEVEL_DIR)/6_final.v

# parasitics for the hand-off and the reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/6_final.spef
read_spef $::env(LEVEL_DIR)/6_final.spef

# after the parasitics, since the port budgets pick their reference register
# by its clock arrival
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

set reports $::env(LEVEL_DIR)/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_final_hold_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
