.. ============================================================================
.. lanes6_place.rst : both levels placed at six lanes
.. ============================================================================

P3 and T2 to T7: both levels at LANES = 6
=========================================

1. Runs
-------

LANES was set to 6 in the package after run S1, and the flow no longer
overrides it. Both levels were rebuilt from synthesis with::

    make LEVEL=cdp_channel NUM_CORES=8 place reports views ci-place check-floorplan
    make LEVEL=greiz_cdp   NUM_CORES=8 place reports check-floorplan

The floorplan stages printed:

::

    cdp_channel: synthesized cells 12541, flops 1586, SLVT 37.8%
    cdp_channel: die 96.120 x 63.720 um, core 93.960 x 61.560 um, aspect 1.51
    greiz_cdp:   synthesized cells 7731, flops 704, SLVT 35.6%
    greiz_cdp:   top region 174.53 um wide, partitions 96.12 x 63.72 um
    greiz_cdp:   die 601.182 x 73.980 um, core 599.022 x 71.820 um, aspect 8.13

2. Partition (P3)
-----------------

The partition met timing in both modes with the flow as it stood after run
P2. Its worst path is again a neighbour-chain port budget:

::

    setup_wns_ps     0.0
    functional_ps    16.4 at tap_out_data[7]
    hold_slack_ps    6.7
    cells            12528
    slvt_pct         28.0

The SLVT recovery moved 639 of 1,154 candidates to LVT in its first pass.
Its 1,576 scan flops lie on eight chains of 197 flops with 12 lockup
latches. The placement gate and the floorplan check both passed.

3. Top: ports wired straight to a partition (T2)
------------------------------------------------

The first top run missed in fast mode on a functional path:

::

    functional_ps    -39.8 at u_channel3/rst_n
       1    0.7   13.7    1.6    1.6 ^ rst_n (in)
       7   30.9  199.5   72.3   73.9 ^ input1512/Y (BUFx2_ASAP7_75t_L)

Its detailed placement also moved port buffers by up to 69 um. buffer_ports
had put a buffer on every top port, also on the column and ISP ports that
join a partition pin directly. No row lies between a partition and the die
edge, so the legalizer carried those buffers into the north band and back.
The flow now leaves ports that reach only partition pins unbuffered (580
ports), since the partition buffers its own pins.

4. Top: weak drivers on long nets (T3)
--------------------------------------

The reset port's BUFx2 drove 31 fF with a 200 ps slew, inside the library's
limit, so repair_design let it stand. With ``-slew_margin 30 -cap_margin
20`` it found 16 slew and 9 capacitance violations and inserted 94 buffers.
The functional slack in fast mode rose from -39.8 to +11.4 ps.

5. Top: ring output register at the far end (T4)
------------------------------------------------

The ring outputs leave a top register that can only stand in the north band
beside P3, while their pins sat at the heights of P3's pins, next to no row.
Their output buffers moved up to 69 um. The ring output pins now lie on the
east edge within the band, which cut the largest move to 21 um and raised
the functional slack to +38.9 ps.

6. Top: clock order along the chains (T5, T6)
---------------------------------------------

After T4 every remaining miss was a shift path timed in the functional modes
between a clk_fast lockup latch and a ring_clk register, for example:

::

    Startpoint: scan_lockup_7_0 (negative level-sensitive latch clocked by clk_fast)
    Endpoint: ring_out_data[28]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by ring_clk)
    -349.6   slack (VIOLATED)        (T3)

A core-side lockup latch opens on the falling edge of clk_fast, and the
timer gives a ring_clk register after it only half a core period. A
ring-side latch ahead of a core register leaves a whole core period. The
chains now take their clock roots in a set order. T5 put the ring side
first at both levels, which fixed the top's own hops but moved the crossing
to the hop from the top into P0 (-83.8 ps at ``u_channel0/scan_in[1]``).
T6 keeps the ring side first at the top and puts the core first in the
partition, so every hop between levels runs core to core or ring to core.

The table compares the top runs at SS. WNS counts every endpoint, the
functional column leaves the shift endpoints out.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS fast
     - WNS standard
     - functional fast
     - largest move in legalization
   * - T2
     - none
     - -242.5 ps
     - -117.5 ps
     - -39.8 ps
     - 69 um
   * - T3
     - repair margins
     - -349.6 ps
     - -224.6 ps
     - +11.4 ps
     - 69 um
   * - T4
     - ring outputs in the band
     - -314.5 ps
     - -189.5 ps
     - +38.9 ps
     - 21 um
   * - T5
     - ring side first at both levels
     - -83.8 ps
     - 0.0 ps
     - +33.3 ps
     - 21 um
   * - T6
     - core first in the partition
     - -35.7 ps
     - 0.0 ps
     - +42.5 ps
     - 21 um

T6 left one shift path at -35.7 ps in fast mode, from the port
``scan_in[7]`` (input delay 200 ps on clk_fast) through five repeaters to the
scan input of ``ring_out_data[29]`` at the east end, timed against ring_clk.

7. Constraints for idle scan inputs (T7)
----------------------------------------

The constraints of the functional modes were then changed to stop timing the
scan inputs of flops whose SE the case analysis holds at 0. Run T7 rebuilt
both levels with that version and with the flow's helper procedures moved
into ``common.tcl``. The partition's figures were unchanged, and both levels
now meet the placement targets in both modes. The top's fast report read:

::

    setup_wns_ps     0.0
    setup_tns_ps     0.0
    functional_ps    42.5 at u_channel3/rst_n
    hold_slack_ps    18.7
    cells            7876
    slvt_pct         28.0

and the checks printed:

::

    CI PASS placement gate on 8_chains: 4 macros, constraints and supplies clean
    CHECK FLOORPLAN PASS: cdp_channel 9_place, 17 checks
    CHECK FLOORPLAN PASS: greiz_cdp 9_place, 17 checks

The chain order of T6 stays, since the shift mode still times these hops
and hold at the fast corner has not been looked at.

8. Open
-------

- The partition view that the top reads comes from the placed partition
  with ideal clocks.
- The 16 stacked vias over the turned SRAMs that pdngen left out, noted in
  ``top_place.rst``, were seen again.
- No clock tree, routing, IR analysis or sign-off run was made.
