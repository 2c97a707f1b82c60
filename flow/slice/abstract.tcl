# the views leave out the input driver, see the constraints
set ::abstract_view 1

source [file dirname [info script]]/kit.tcl
read_db $::env(ABSTRACT_DB)
apply_kit_settings
# before the tree the clocks are ideal, after it the views carry its latency
set ::clock_tree_built [expr {$::env(ABSTRACT_CLOCKS) eq "propagated"}]
read_sdc constraints/crx_slice_func.sdc
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# one corner a session, because a view written with several loaded takes the
# slow clock-to-output for every corner
if {$corner eq "SS"} {
  set lef $::env(ABSTRACT_DIR)/crx_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef.tmp

  # the slice is placed mirrored as well as upright, which the LEF must allow
  set file [open $lef.tmp]
  set text [read $file]
  close $file
  if {![regsub {(\n\s*CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "no CLASS BLOCK line in the abstract"
  }

  # The obstructions stop at the highest row, which leaves the margin above it
  # open to the top's router, although the slice's straps cross it. Each
  # obstruction is made as large as the outline.
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "no SIZE line in the abstract"
  }
  set obstructions [regsub -all {RECT\s+0 0 [0-9.]+ [0-9.]+ ;} \
    [string range $text [string first "  OBS" $text] end] "RECT  0 0 $width $height ;"]
  set pins_text [string range $text 0 [expr {[string first "  OBS" $text] - 1}]]

  # Each signal pin lies on the outline, inside an obstruction of its own
  # layer, and the top's router reached 47 of them by via stacks through the
  # obstructions above and below it, which it then reported as shorts. On its
  # own layer the obstruction leaves an opening round the pin, from the edge
  # to a track beyond the pin's inner end and two tracks to either side, so
  # that a wire reaches the pin in its plane. With one track to either side
  # the top's router found no access point for some pins (DRT-0073). The
  # slice's rows begin 1.08 um in, so its only wires in the openings are the
  # pins' own.
  set tech [[ord::get_db] getTech]
  set openings {}
  set pin ""
  set use ""
  set layer ""
  foreach line [split $pins_text \n] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set use ""
      continue
    }
    regexp {^\s+USE (\S+) ;} $line -> use
    regexp {^\s+LAYER (\S+) ;} $line -> layer
    if {$use ne "SIGNAL" || ![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} continue
    set pitch [expr {[[$tech findLayer $layer] getPitch] / 1000.0}]
    if {$x0 <= 0.0005} {
      set edge west
    } elseif {$x1 >= $width - 0.0005} {
      set edge east
    } elseif {$y0 <= 0.0005} {
      set edge south
    } elseif {$y1 >= $height - 0.0005} {
      set edge north
    } else {
      error "signal pin $pin at $x0 $y0 is not on the outline"
    }
    if {$edge in {west east}} {
      set centre [expr {($y0 + $y1) / 2}]
      set depth [expr {$x1 - $x0 + $pitch}]
    } else {
      set centre [expr {($x0 + $x1) / 2}]
      set depth [expr {$y1 - $y0 + $pitch}]
    }
    dict lappend openings $layer [list $edge [expr {$centre - 2 * $pitch}] [expr {$centre + 2 * $pitch}] $depth]
  }
  # the obstruction of an opened layer, as rectangles: the middle, and the
  # four edge strips as deep as the deepest opening with the openings cut out
  proc strip_pieces {low high cuts} {
    set pieces {}
    set start $low
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut from to
      if {$from > $start} {
        lappend pieces [list $start $from]
      }
      set start [expr {max($start, $to)}]
    }
    if {$high > $start} {
      lappend pieces [list $start $high]
    }
    return $pieces
  }
  set opened 0
  dict for {layer list} $openings {
    set depth 0.0
    foreach opening $list {
      set depth [expr {max($depth, [lindex $opening 3])}]
    }
    set depth [expr {ceil($depth * 1000.0) / 1000.0}]
    set rects [list [list $depth $depth [expr {$width - $depth}] [expr {$height - $depth}]]]
    foreach edge {west east south north} {
      set cuts {}
      foreach opening $list {
        if {[lindex $opening 0] eq $edge} {
          lappend cuts [lrange $opening 1 2]
          incr opened
        }
      }
      if {$edge in {west east}} {
        set x0 [expr {$edge eq "west" ? 0.0 : $width - $depth}]
        foreach piece [strip_pieces 0.0 $height $cuts] {
          lappend rects [list $x0 [lindex $piece 0] [expr {$x0 + $depth}] [lindex $piece 1]]
        }
      } else {
        set y0 [expr {$edge eq "south" ? 0.0 : $height - $depth}]
        foreach piece [strip_pieces $depth [expr {$width - $depth}] $cuts] {
          lappend rects [list [lindex $piece 0] $y0 [lindex $piece 1] [expr {$y0 + $depth}]]
        }
      }
    }
    set lines {}
    foreach rect $rects {
      lappend lines [format "     RECT  %.4f %.4f %.4f %.4f ;" {*}$rect]
    }
    set pattern "(LAYER $layer ;\n)\\s*RECT  0 0 $width $height ;"
    if {![regsub $pattern $obstructions "\\1[join $lines \n]" obstructions]} {
      error "no obstruction on $layer to open"
    }
  }
  puts "abstract: $opened pin openings in the obstructions"
  set text $pins_text$obstructions
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  file delete $lef.tmp
}
write_timing_model -library_name crx_slice_$corner -cell_name crx_slice $::env(ABSTRACT_DIR)/crx_slice_$corner.lib
