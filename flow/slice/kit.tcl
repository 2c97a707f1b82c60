# corners
# STA_CORNERS loads several corners for repair after the tree, VIEW_CORNER one
# for a view, and SS alone is the default.
set corner SS
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
set corners [list $corner]
if {[info exists ::env(STA_CORNERS)] && ![info exists ::env(VIEW_CORNER)]} {
  set corners $::env(STA_CORNERS)
}

# a kit warning about timing groups on output pins
suppress_message STA 1212

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib $::env(${name}_LIBS) {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib $::env(${corner}_LIBS) {
    read_liberty $lib
  }
}

# settings that need the design loaded
proc apply_kit_settings {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}
  if {"SLVT" ni $::env(SLICE_VT)} {
    set_dont_use *_ASAP7_75t_SL
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  # clock nets will be routed on M5, whose resistance is far below the platform estimate
  set_wire_rc -clock -layer M5
}
