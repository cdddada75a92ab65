# ============================================================================
# cts_trunks.tcl : the top's clock trunks in the north band
# ============================================================================

# Sourced by the tree stage of the top before its own trees are built.
source [file join [file dirname [info script]] trunk.tcl]

# The taps are balanced against the clocks alone. Each mode's constraints
# hold the partitions' idle clock pins by case analysis, which would leave
# those taps without an arrival.
read_sdc [file join [file dirname [info script]] synth.sdc]
set_propagated_clock [all_clocks]

# The trunk runs on M6 in the band, and its nets reach partition pins, so
# signal and clock estimates both take M6 while it is balanced.
set_wire_rc -layer M6

foreach clock $trunk_clocks {
  set tap_pins [build_trunk $clock]
  detailed_placement
  balance_trunk $clock $tap_pins
}
detailed_placement

read_parasitics_model
