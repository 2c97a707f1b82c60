set corner SS
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}

# a kit warning about timing groups on output pins
suppress_message STA 1212

foreach lib $::env(${corner}_LIBS) {
  read_liberty $lib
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
