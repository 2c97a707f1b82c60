#!/usr/bin/env tclsh

set usage "usage: run.tcl level=slice|top work=DIR slice_netlist=FILE slice_report=FILE ?top_netlist=FILE top_report=FILE?"
set options {}
foreach argument $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $argument -> key value]} {
    puts stderr $usage
    exit 2
  }
  dict set options $key $value
}
foreach key {level work slice_netlist slice_report} {
  if {![dict exists $options $key]} {
    puts stderr $usage
    exit 2
  }
}
set level [dict get $options level]
set work [dict get $options work]
if {$level eq "top"} {
  foreach key {top_netlist top_report} {
    if {![dict exists $options $key]} {
      puts stderr "the top needs $key"
      exit 2
    }
  }
} elseif {$level ne "slice"} {
  puts stderr $usage
  exit 2
}
file mkdir $work

proc read_text {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {name text} {
  set channel [open $name w]
  puts -nonewline $channel $text
  close $channel
}

# chain lengths
# Only the header, chain lines, blank lines and flops left off the chains are
# expected, so any other line stops the run.
proc chain_lengths {report} {
  set lengths {}
  foreach line [split [read_text $report] \n] {
    if {[regexp {^([0-9]+)\s+(\S+)\s+([0-9]+)\s+([0-9]+)\s+[0-9.]+\s+\S+ \S+$} $line -> chain domain length inversions]} {
      if {$inversions != $length} {
        error "chain $chain in $report has $inversions inversions for $length flops"
      }
      dict set lengths $chain $length
    } elseif {![regexp {^(chain\s+domain\s|off\s|\s*$)} $line]} {
      error "unexpected line in $report: $line"
    }
  }
  if {![dict size $lengths]} {
    error "no chains in $report"
  }
  return $lengths
}

set slice_lengths [chain_lengths [dict get $options slice_report]]
if {[lsort -integer [dict keys $slice_lengths]] ne {0 1 2 3}} {
  error "the slice report gives chains [dict keys $slice_lengths], not 0 to 3"
}
if {$level eq "slice"} {
  set lengths $slice_lengths
} else {
  # The eight slices carry chains 0 to 31 in blocks of four.
  set lengths {}
  for {set slice 0} {$slice < 8} {incr slice} {
    dict for {chain length} $slice_lengths {
      dict set lengths [expr {4 * $slice + $chain}] $length
    }
  }
  set top_lengths [chain_lengths [dict get $options top_report]]
  if {[lsort -integer [dict keys $top_lengths]] ne {32 33 34 35 36 37 38 39}} {
    error "the top report gives chains [dict keys $top_lengths], not 32 to 39"
  }
  set lengths [dict merge $lengths $top_lengths]
}
set chains [dict size $lengths]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set lengths_file [file join $work lengths.hex]
write_text $lengths_file [join [lmap chain [lsort -integer [dict keys $lengths]] {format %x [dict get $lengths $chain]}] \n]\n

# cell models
# The kit models are RVT only. The LVT and SLVT cells have the same
# functions, so each module is copied under their names.
set cell_dir $::env(PLATFORM_DIR)/verilog/stdcell
set models "`timescale 1ns/10ps\n"
foreach source [lsort [glob $cell_dir/asap7sc7p5t_*_RVT_TT_*.v]] {
  set text [read_text $source]
  append models $text\n
  set blocks {}
  set block ""
  foreach line [split $text \n] {
    if {[regexp {^module [A-Za-z0-9_]+_ASAP7_75t_R\M} $line]} {
      set block $line\n
    } elseif {$block ne ""} {
      append block $line\n
      if {[string match endmodule* $line]} {
        lappend blocks $block
        set block ""
      }
    }
  }
  if {![llength $blocks]} {
    error "no cell modules in $source"
  }
  foreach flavour {L SL} {
    foreach block $blocks {
      append models [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $block]
    }
  }
}

# Tap, filler and decap cells have no function, and the final netlist can
# still hold some of them.
set text [read_text $cell_dir/empty.v]
append models $text\n
foreach flavour {L SL} {
  append models [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $text]\n
}
set models_file [file join $work cells.v]
write_text $models_file $models

# compile
set sources [list $models_file [dict get $options slice_netlist]]
set defines {}
if {$level eq "top"} {
  # Icarus rejects the timing placeholders of the kit SRAM model, which the
  # shift never needs, so a copy without its specify block is compiled.
  set ram_text [read_text $::env(PLATFORM_DIR)/verilog/fakeram_256x64.v]
  if {![regsub {\n\s*specify\M.*\mendspecify\M} $ram_text "" ram_text]} {
    error "no specify block in the SRAM model"
  }
  set ram_file [file join $work fakeram_256x64.v]
  write_text $ram_file $ram_text
  lappend sources $ram_file [dict get $options top_netlist]
  lappend defines -DSCAN_TOP
}
lappend sources [file join [file dirname [info script]] scan_tb.sv]

# Each chain shifts 64 bits past its own length.
set cycles [expr {$longest + 64}]
set binary [file join $work scan_tb.vvp]
if {[catch {exec iverilog -g2012 -o $binary -s scan_tb {*}$defines \
    -Pscan_tb.CHAINS=$chains -Pscan_tb.CYCLES=$cycles {*}$sources 2>@1} message]} {
  puts $message
  puts "scan shift: the bench did not compile"
  exit 1
}

# simulate
# The SRAM model warns on every shift edge, so only the results are shown
# and the whole output is kept in the log.
set status [catch {exec vvp -n $binary +lengths=$lengths_file 2>@1} output]
write_text [file join $work scan_tb.log] $output\n
foreach line [split $output \n] {
  if {[regexp {^SCAN |error|ERROR|FATAL} $line]} {
    puts $line
  }
}
set passes [regexp -all -line {^SCAN PASS } $output]
set failures [regexp -all -line {^SCAN FAIL } $output]
puts "scan shift of the $level: $chains chains, $passes passed, $failures failed"
if {$status || $failures || $passes != $chains} {
  exit 1
}
