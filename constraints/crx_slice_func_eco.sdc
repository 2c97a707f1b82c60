# Functional constraints of the slice for its ECO: the sign-off constraints
# and a margin on the crossings between clk_core and clk_div2.
#
# The slice receives clk_core and clk_div2 on two pins, and both are ideal
# there, while the top brings them from the clock generator on separate
# paths. The specification times every core-to-divided crossing with one core
# period less any insertion mismatch, and allows 60 ps of insertion mismatch
# between clk_core and the divided clocks at a partition's registers, at both
# corners. The two top paths part at the generator, about 400 ps ahead of
# the slice's pins at SS, so the 5% derates, early on one and late on the
# other, add about 40 ps to what a timing check sees. The ECO gives the
# crossing paths, in both directions, 100 ps on top of the uncertainty, for
# setup and for hold, so that the slice keeps them however the top's two
# clock paths differ within those bounds. Flat timing of the top found such
# crossings inside the slices 47 ps short of hold at FF; with 60 ps here they
# were still 9 ps short of hold at FF and 20 ps short of setup at SS, where
# the top's paths set the two clocks about 85 ps apart at slice 1's
# registers.
#
# Only the slice's ECO reads this file (flow/slice.mk); sign-off and the views
# read constraints/crx_slice_func.sdc alone. An uncertainty between two
# clocks replaces each clock's own for the paths between them.
source [file join [file dirname [info script]] crx_slice_func.sdc]

set crossing_mismatch 100
foreach {from to} {clk_core clk_div2 clk_div2 clk_core} {
  set_clock_uncertainty -setup [expr {28 + $crossing_mismatch}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + $crossing_mismatch}] -from [get_clocks $from] -to [get_clocks $to]
}
