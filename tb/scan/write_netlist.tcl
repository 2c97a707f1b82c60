read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# shift view
# With SE at 1 an SDFH ignores D, so the shift view cuts every D pin and
# drops the cells that then drive nothing. What is left is every cell on the
# SI, SE and clock paths, the scan ports and the macros with their inputs.
# The whole netlist gives the same shift but runs several times slower,
# because nearly every cell toggles on every shift edge.
set view [expr {[info exists ::env(NETLIST_VIEW)] ? $::env(NETLIST_VIEW) : "full"}]
if {$view eq "shift"} {
  set kept [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      [$inst findITerm D] disconnect
      foreach pin {SI SE CLK} {
        lappend pending [[$inst findITerm $pin] getNet]
      }
      dict set kept $inst 1
    } elseif {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pending [$iterm getNet]
        }
      }
      dict set kept $inst 1
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend pending [$bterm getNet]
    }
  }

  set visited [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $kept $inst]} {
      continue
    }
    dict set kept $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }

  set dropped 0
  foreach inst [$block getInsts] {
    if {![dict exists $kept $inst]} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  puts "shift view: [dict size $kept] cells kept, $dropped dropped"
} elseif {$view ne "full"} {
  error "NETLIST_VIEW must be full or shift, not $view"
}

# well taps, fillers and decaps have no function and no model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
