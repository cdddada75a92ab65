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

# The taps are balanced under the estimate that the tree stage's repair
# uses afterwards. Balanced with M6 for every net, P3's tap read 50 ps
# (SS) and 60 ps (FF) after the top's under that estimate, and the repair
# put 917 hold buffers on the column inputs of P2 and P3, which stand in the
# channels and overflowed global routing (run T10).
read_parasitics_model
set_wire_rc -clock -layer $clock_wire_layer

# The flow constraints keep repair off the ring scan mux, and the database
# holds that from placement on. The trunks reconnect its inputs, so it is
# released while they are built.
set ring_mux [get_cells u_clock_mux/u_ring_mux]
unset_dont_touch $ring_mux

foreach clock $trunk_clocks {
  set tap_pins [build_trunk $clock]
  detailed_placement
  balance_trunk $clock $tap_pins
}
detailed_placement
set_dont_touch $ring_mux
