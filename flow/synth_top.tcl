yosys -import

set top thurso_crx

# kit cells and the history macro as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(RAM_LIB)] {
  read_liberty -lib $lib
}

# the slice is hardened on its own and placed from its abstract
read_slang --top $top --ignore-assertions --blackboxed-module crx_slice {*}$::env(RTL_FILES)
hierarchy -check -top $top

source [file dirname [info script]]/synth_map.tcl
