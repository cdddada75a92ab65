.. ============================================================================
.. README.rst : table of implementation runs
.. ============================================================================

Implementation runs
===================

1. Table of runs
----------------

Each row is one run of the flow in ``Makefile`` at the slow corner (SS,
0.63 V, 100 C) with placement parasitics and ideal clocks. WNS counts every
endpoint of the mode's constraints, and the functional column leaves out the
shift paths (scan inputs, lockup latches and the partitions' scan pins).
Overflow and DRC need global and detailed routing, which these runs do not
reach, so those columns read "not run". Area is the die. The record named in
the last column holds the tool lines and the diagnosis. LANES was set to 6
after run S1, so the rows at LANES = 4 are kept for their findings only.
Rows R1 to R4 are routed runs of the partition, and T10 to T15 runs of
the top past its tree. RL1 is release 1.0, both levels rebuilt from a clean
checkout to the layouts of R4 and T15. R5 and T16 are the ring scan mux ECO
of release 1.1 on R4 and T15, and RL2 is release 1.1, both levels and the
ECO rebuilt from a clean checkout to the layouts of R5 and T16. R6 and T17
are the SRAM clock gate ECO of release 1.2 on R5 and T16, and RL3 is
release 1.2, releases 1.0 and 1.1 and the power ECO rebuilt from a clean
checkout to the layouts of R6 and T17. R7 is the handshake ECO of release
1.3 on R6, and T18 its top on T17. R8 is a second handshake ECO on R6 with
the new scan flops spread over the chains, which failed sign-off and is not
part of a release. R9 and T19 are release 1.3's handshake ECO with the
reset mend and the new scan flops spread over the chains, and R10 the same
partition with the flops in one chain, built beside R9 as a fallback and
not signed off. T13 to T15 are the top with upright histogram banks. The figures of the
routed runs come from the sign-off run of each, with extracted parasitics and propagated clocks, setup at SS and hold
at FF, the worst of the three modes in the hold column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - LANES
     - stage
     - WNS fast (ps)
     - WNS standard (ps)
     - functional fast / standard (ps)
     - TNS fast (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - cdp_channel
     - 3, 4, 5, 6
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - see record
     - first_synthesis.rst
   * - P1
     - cdp_channel
     - 4
     - detailed placement
     - 0.0
     - 0.0
     - +10.8 / +10.8
     - 0.0
     - +11.8
     - not run
     - not run
     - 5276
     - partition_place.rst
   * - P2
     - cdp_channel
     - 4
     - detailed placement
     - 0.0
     - 0.0
     - +34.0 / +34.0
     - 0.0
     - +11.0
     - not run
     - not run
     - 5280
     - partition_place.rst
   * - T1
     - greiz_cdp
     - 4
     - detailed placement
     - -222.0
     - -97.0
     - +123.1 / +373.1
     - -267.0
     - +18.7
     - not run
     - not run
     - 40614
     - top_place.rst
   * - P3
     - cdp_channel
     - 6
     - detailed placement
     - 0.0
     - 0.0
     - +16.4 / +16.4
     - 0.0
     - +6.7
     - not run
     - not run
     - 6125
     - lanes6_place.rst
   * - T2
     - greiz_cdp
     - 6
     - detailed placement
     - -242.5
     - -117.5
     - -39.8 / +210.2
     - -520.8
     - +18.7
     - not run
     - not run
     - 44475
     - lanes6_place.rst
   * - T3
     - greiz_cdp
     - 6
     - detailed placement
     - -349.6
     - -224.6
     - +11.4 / +261.4
     - -664.5
     - +18.8
     - not run
     - not run
     - 44475
     - lanes6_place.rst
   * - T4
     - greiz_cdp
     - 6
     - detailed placement
     - -314.5
     - -189.5
     - +38.9 / +288.9
     - -397.1
     - +18.8
     - not run
     - not run
     - 44475
     - lanes6_place.rst
   * - T5
     - greiz_cdp
     - 6
     - detailed placement
     - -83.8
     - 0.0
     - +33.3 / +283.3
     - -202.8
     - +18.7
     - not run
     - not run
     - 44475
     - lanes6_place.rst
   * - T6
     - greiz_cdp
     - 6
     - detailed placement
     - -35.7
     - 0.0
     - +42.5 / +292.5
     - -35.7
     - +18.7
     - not run
     - not run
     - 44475
     - lanes6_place.rst
   * - T7
     - greiz_cdp
     - 6
     - detailed placement
     - 0.0
     - 0.0
     - +42.5 / +292.5
     - 0.0
     - +18.7
     - not run
     - not run
     - 44475
     - lanes6_place.rst
   * - K1
     - greiz_cdp
     - 6
     - clk_fast trunk (trial, no routing)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - 44475
     - trial_trunk.rst
   * - K2
     - cdp_channel
     - 6
     - clock tree below the mux (trial)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - 6125
     - trial_trunk.rst
   * - M1
     - greiz_cdp
     - 6
     - global route, detailed route stopped in pin access
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18
     - not reached
     - 44475
     - trial_macro.rst
   * - M2
     - greiz_cdp
     - 6
     - as M1, banks moved and grid halo changed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30
     - not reached
     - 44475
     - trial_macro.rst
   * - M3
     - greiz_cdp
     - 6
     - detailed route, bank signal pins cut off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21
     - 4
     - 44475
     - trial_macro.rst
   * - T8
     - greiz_cdp
     - 6
     - detailed placement, banks on the tracks, grid halo 2 um, east margin
     - 0.0
     - 0.0
     - +250.2 / +479.7
     - 0.0
     - +18.6
     - not run
     - not run
     - 44765
     - top_macro_access.rst
   * - M4
     - greiz_cdp
     - 6
     - global route, detailed route stopped in pin access
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - not reached
     - 44765
     - top_macro_access.rst
   * - M5
     - greiz_cdp
     - 6
     - detailed route, bank signal pins cut off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 44765
     - top_macro_access.rst
   * - M6
     - greiz_cdp
     - 6
     - pin access with the router's via-access options
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - not reached
     - 44765
     - top_macro_access.rst
   * - M7
     - greiz_cdp
     - 6
     - pin access with a via turned across the pin edge
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - not reached
     - 44765
     - top_macro_access.rst
   * - R1
     - cdp_channel
     - 6
     - detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 6125
     - partition_route.rst
   * - R2
     - cdp_channel
     - 6
     - GDS, sign-off
     - +1.2
     - +1.2
     - +1.2 / +1.2
     - 0.0
     - -3.5
     - 0
     - 0
     - 6125
     - partition_route.rst
   * - R3
     - cdp_channel
     - 6
     - GDS, sign-off
     - -21.6
     - -21.6
     - -21.6 / -21.6
     - -21.6
     - -2.5
     - 0
     - 0
     - 6125
     - partition_route.rst
   * - R4
     - cdp_channel
     - 6
     - ECO, GDS, sign-off
     - +4.3
     - +4.3
     - +4.3 / +4.3
     - 0.0
     - +5.6
     - 0
     - 0
     - 6125
     - partition_eco.rst
   * - T9
     - greiz_cdp
     - 6
     - tree, stopped in hold repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - not reached
     - 44475
     - top_route.rst
   * - T10
     - greiz_cdp
     - 6
     - global route, overflow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25105
     - not reached
     - 44765
     - top_route.rst
   * - T10b
     - greiz_cdp
     - 6
     - global route, overflow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16059
     - not reached
     - 44765
     - top_route.rst
   * - T11
     - greiz_cdp
     - 6
     - ECO, GDS, sign-off
     - +166.9
     - see record
     - see record
     - 0.0
     - -23.7
     - 0
     - 518
     - 44765
     - top_route.rst
   * - T12
     - greiz_cdp
     - 6
     - ECO, GDS, sign-off
     - +174.8
     - see record
     - +174.8 / see record
     - 0.0
     - +5.3
     - 0
     - 582
     - 44765
     - top_route.rst
   * - T13
     - greiz_cdp
     - 6
     - ECO, GDS, sign-off
     - +189.6
     - +317.6
     - see record
     - 0.0
     - -2.7
     - 0
     - 0
     - 61222
     - top_upright.rst
   * - T14
     - greiz_cdp
     - 6
     - ECO, GDS, sign-off
     - +165.6
     - see record
     - see record
     - 0.0
     - -3.5
     - 0
     - 0
     - 61222
     - top_upright.rst
   * - T15
     - greiz_cdp
     - 6
     - ECO, GDS, sign-off
     - +159.8
     - +288.9
     - see record
     - 0.0
     - +11.5
     - 0
     - 0
     - 61222
     - top_upright.rst
   * - RL1
     - both
     - 6
     - release: make signoff from a clean checkout
     - +4.5 / +159.8 (partition / top)
     - +4.5 / +288.9 (partition / top)
     - see record
     - 0.0
     - +5.6 / +11.5 (partition / top)
     - 0
     - 0
     - 6125 / 61222
     - release_1_0.rst
   * - R5
     - cdp_channel
     - 6
     - ring scan mux ECO on R4, GDS, views, sign-off
     - +4.2
     - +4.2
     - see record
     - 0.0
     - +7.2
     - 0
     - 0
     - 6125
     - ring_mux_eco.rst
   * - T16
     - greiz_cdp
     - 6
     - ring scan mux ECO on T15, GDS, sign-off
     - +152.5
     - +267.8
     - see record
     - 0.0
     - +8.7
     - 0
     - 0
     - 61222
     - ring_mux_eco.rst
   * - RL2
     - both
     - 6
     - release 1.1: make signoff from a clean checkout
     - +4.2 / +152.5 (partition / top)
     - +4.2 / +267.8 (partition / top)
     - see record
     - 0.0
     - +7.2 / +8.7 (partition / top)
     - 0
     - 0
     - 6125 / 61222
     - release_1_1.rst
   * - R6
     - cdp_channel
     - 6
     - SRAM clock gate ECO on R5, threshold swaps after routing, GDS, views, sign-off
     - +4.4
     - +4.4
     - see record
     - 0.0
     - +5.7
     - 0
     - 0
     - 6125
     - power_eco.rst
   * - T17
     - greiz_cdp
     - 6
     - SRAM clock gate ECO on T16, GDS, sign-off
     - +154.5
     - +267.3
     - see record
     - 0.0
     - +6.5
     - 0
     - 0
     - 61222
     - power_eco.rst
   * - RL3
     - both
     - 6
     - release 1.2: make signoff from a clean checkout
     - +4.4 / +154.5 (partition / top)
     - +4.4 / +267.3 (partition / top)
     - see record
     - 0.0
     - +5.7 / +6.5 (partition / top)
     - 0
     - 0
     - 6125 / 61222
     - release_1_2.rst
   * - R7
     - cdp_channel
     - 6
     - handshake ECO on R6 (rebuilt from the committed files), GDS, views, sign-off
     - +5.5
     - +5.5
     - see record
     - 0.0
     - +8.1
     - 0
     - 0
     - 6125
     - handshake_eco.rst
   * - T18
     - greiz_cdp
     - 6
     - handshake ECO on T17 (rebuilt from the committed files), GDS, sign-off
     - +150.5 (worst mode)
     - see record
     - see record
     - 0.0
     - +8.1
     - 0
     - 0
     - 61222
     - handshake_eco.rst
   * - R8
     - cdp_channel
     - 6
     - handshake ECO on R6 with the new scan flops in three chains, GDS, sign-off (FAIL: output setup at ring_out_data[16])
     - -0.3
     - -0.3
     - see record
     - -0.3
     - +8.4
     - 0
     - 0
     - 6125
     - handshake_eco.rst
   * - R9
     - cdp_channel
     - 6
     - handshake ECO with the reset mend on R6, chains 197 / 198, GDS, views, sign-off
     - +5.7
     - +5.8
     - see record
     - 0.0
     - +8.3
     - 0
     - 0
     - 6125
     - handshake_eco.rst
   * - R10
     - cdp_channel
     - 6
     - as R9 with the new scan flops in one chain, GDS, views (not signed off)
     - not timed
     - not timed
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 6125
     - handshake_eco.rst
   * - T19
     - greiz_cdp
     - 6
     - handshake ECO with the reset mend on T17 with R9's views, chains 87 / 88, GDS, sign-off
     - +151.1 (worst mode)
     - +266.8
     - see record
     - 0.0
     - +8.5
     - 0
     - 0
     - 61222
     - handshake_eco.rst

2. Other records
----------------

``flow_checks.rst`` (C1) shows the floorplan check and the placement gate
failing on deliberately broken copies of the placed partition.
