yosys -import

set top crx_slice

# kit cells as black boxes
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib $lib
}

read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

source [file dirname [info script]]/synth_map.tcl
