# corners
# STA_CORNERS loads several corners for repair, SS alone is the default.
set corners SS
if {[info exists ::env(STA_CORNERS)]} {
  set corners $::env(STA_CORNERS)
}

# a kit warning about timing groups on output pins
suppress_message STA 1212

proc read_corner_libraries {name option} {
  foreach lib $::env(${name}_LIBS) {
    read_liberty {*}$option $lib
  }
  read_liberty {*}$option $::env(SLICE_VIEWS)/crx_slice_${name}.lib
  # the history macro has a typical view only, derated in the constraints
  read_liberty {*}$option $::env(RAM_LIB)
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    read_corner_libraries $name [list -corner $name]
  }
} else {
  read_corner_libraries $corners {}
}

# settings that need the design loaded
proc apply_kit_settings {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}
  if {"SLVT" ni $::env(TOP_VT)} {
    set_dont_use *_ASAP7_75t_SL
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  # clock nets will be routed on M5, whose resistance is far below the platform estimate
  set_wire_rc -clock -layer M5
}
