# route guides of an incremental route

# signal nets with two pins or more and no guide
proc unguided_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getGuides]] > 0} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# An incremental global route takes up only nets that it knew at its start,
# so each net with no guide is made again under its own name.
proc remake_unguided_nets {block} {
  set made 0
  foreach net [unguided_nets $block] {
    set terms [concat [$net getITerms] [$net getBTerms]]
    set name [$net getName]
    set type [$net getSigType]
    $net rename ${name}_unguided
    set again [odb::dbNet_create $block $name]
    $again setSigType $type
    foreach term $terms {
      $term disconnect
      $term connect $again
    }
    odb::dbNet_destroy $net
    incr made
  }
  return $made
}

# Nets with a pin outside their guides lose the guides. The ECO moves clock
# pins between nets without moving a cell, and the router took such branches
# without a guide, once through the notch's obstruction (run 7).
proc clear_stale_guides {block} {
  set stale 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    set boxes {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set covered 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        $net clearGuides
        incr stale
        break
      }
    }
  }
  return $stale
}
