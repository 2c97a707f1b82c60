yosys -import

set top thurso_crx

# kit cells and the history macro as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(RAM_LIB)] {
  read_liberty -lib $lib
}

# the slice is hardened on its own and placed from its abstract
# Registers keep the names of the RTL, which the equivalence check pairs by.
# The register arrays are mapped to flops a word at a time before synthesis,
# whose memory passes had merged the words of an array into wide ones, and
# the FSM pass is kept from recoding the configuration state one-hot.
read_slang --top $top --ignore-assertions --blackboxed-module crx_slice {*}$::env(RTL_FILES)
hierarchy -check -top $top
yosys proc
memory_collect
memory_map
opt_clean
setattr -set fsm_encoding "\"none\"" w:*

source [file dirname [info script]]/synth_map.tcl
