.. ============================================================================
.. top_route.rst : top trunks, tree and routing
.. ============================================================================

T9 to T12: top from placement to GDS
====================================

This run takes the top from ``build/greiz_cdp/9_place.odb`` through its tree
stage, which first builds the four clock trunks in the north band with
``flow/scripts/trunk.tcl``, then its own trees below its mux, and on to
routing::

    make LEVEL=greiz_cdp NUM_CORES=8 route

It stopped in the tree stage's timing repair. It read the partition views of run R3 (LEF, and the SS, TT and FF Liberty
written one corner per session from the routed block with its SPEF) and the
top floorplan with the histogram SRAMs' pins on the tracks.

1. Trunks
---------

The trunks are balanced against the clocks alone (the synthesis clock
file), because each mode's constraints hold the partitions' idle clock pins
by case analysis, which leaves those taps without an arrival. The figures
are therefore at SS without the constraints' 5% derates, with the M6 wire
at single width. Every tap of a clock came within 1 ps of the farthest
one::

    trunk clk_fast: 4 repeaters, 583.9 um to the last tap, 5 taps, band height 68.04 um, turn at 174.15 um
    tap top of clk_fast: 6 padding buffers, 196.8 ps against 197.0 ps
    tap u_channel0 of clk_fast: 3 padding buffers, 196.3 ps against 197.0 ps
    tap u_channel1 of clk_fast: 1 padding buffers, 196.2 ps against 197.0 ps
    tap u_channel2 of clk_fast: 1 padding buffers, 197.4 ps against 197.0 ps
    tap u_channel3 of clk_fast: 0 padding buffers, 197.2 ps against 197.0 ps
    trunk clk_std: 4 repeaters, 584.9 um to the last tap, 5 taps, band height 69.25 um, turn at 174.15 um
    tap top of clk_std: 6 padding buffers, 196.3 ps against 197.3 ps
    tap u_channel0 of clk_std: 3 padding buffers, 196.6 ps against 197.3 ps
    tap u_channel1 of clk_std: 1 padding buffers, 196.7 ps against 197.3 ps
    tap u_channel2 of clk_std: 1 padding buffers, 197.9 ps against 197.3 ps
    tap u_channel3 of clk_std: 0 padding buffers, 197.4 ps against 197.3 ps
    trunk scan_clk: 4 repeaters, 585.7 um to the last tap, 5 taps, band height 70.47 um, turn at 174.15 um
    tap top of scan_clk: 6 padding buffers, 197.5 ps against 197.9 ps
    tap u_channel0 of scan_clk: 3 padding buffers, 197.4 ps against 197.9 ps
    tap u_channel1 of scan_clk: 1 padding buffers, 197.5 ps against 197.9 ps
    tap u_channel2 of scan_clk: 1 padding buffers, 198.8 ps against 197.9 ps
    tap u_channel3 of scan_clk: 0 padding buffers, 198.1 ps against 197.9 ps
    trunk ring_clk: 5 repeaters, 587.1 um to the last tap, 5 taps, band height 71.68 um, turn at 174.15 um
    tap top of ring_clk: 5 padding buffers, 195.0 ps against 195.5 ps
    tap u_channel0 of ring_clk: 3 padding buffers, 196.0 ps against 195.5 ps
    tap u_channel1 of ring_clk: 1 padding buffers, 195.1 ps against 195.5 ps
    tap u_channel2 of ring_clk: 1 padding buffers, 196.5 ps against 195.5 ps
    tap u_channel3 of ring_clk: 0 padding buffers, 195.7 ps against 195.5 ps

The first attempt, on the earlier top floorplan and the views of run R2,
gave the same shape: every tap of clk_fast, clk_std and ring_clk at 200 to
201 ps and of scan_clk at 207 ps. It then stopped::

    [ERROR STA-0341] incomplete command at end of file.

because ``cts.tcl`` was edited for run R3 while that run was reading it.

2. Tree and routing
-------------------

Below the top's own mux the tree stage found 15 clock nets, swapped 13
clock gates to SLVT, gave each histogram SRAM a leaf buffer of its own and
delayed the ring tree to the core tree's mean. Its figures at SS, with the
constraints' derates and the port driver, count from the clock port through
the trunk::

    u_cal_histogram/u_bank2/u_macro/clk on its own BUFx8_ASAP7_75t_SL from clknet_2_1__leaf_core_clk_regs, nearest leaf buffer 40.2 um away
    core tree mean 466.4 ps, ring tree mean 410.2 ps
    ring delay buffers 3, ring tree mean 460.6 ps against 466.4 ps
    tree built: setup slow -39.0 ps, tns -39.0 ps, hold slow -35.3 ps, hold fast -39.6 ps

Repair then found 1,226 hold endpoints and stopped::

    [INFO RSZ-0046] Found 1226 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1810 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

No database was saved, so which endpoints took the buffers was not found.
The repair bounds its buffers by a share of the design's instances
(``-max_buffer_percent``), and the top has about 8,000 cells of its own. The
partition took 1,390 hold buffers with a 15 ps margin (R2) and 2,635 with
30 ps (R3), so the 30 ps margin, set for both levels in run R3, is the
first suspect. A report of the hold endpoints ahead of repair, and a run
with the top's earlier margin of 10 ps, come next.
Global and detailed routing were not reached.

3. Open and unchecked
---------------------

- The tree stage's repair (section 2).
- Detailed routing of the top cannot pass pin access at the turned
  histogram SRAMs (see the pending row ``top_macro_pin_access``), so the
  top has no routed database, GDS, views or sign-off run.
- The partition-to-top skew and the insertion from the clock port through
  the trunk and a partition's mux to its registers were not measured on a
  routed top. From the figures above and run R3 the estimate at SS is
  about 197 ps of trunk, without derates, plus the partition's 228 ps mean
  latency from sign-off (R3), about 425 ps against 600 ps. The top's own
  registers read 466 ps at their mean with derates and the port driver.
- The trunk balancing takes about six minutes a clock, since each padding
  trial re-estimates the whole top.

4. T10 and T10b: hold buffers in the north band
-----------------------------------------------

T10 kept the tree stage as in T9 with the top's hold margin at 10 ps. The
repair finished with 917 hold buffers, but global routing overflowed::

    Total          2345773        350239           14.93%            10 /  6 / 25105
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put the overflow inside the partitions' outlines on
column-bus nets and buffer nets. The column inputs of P2 and P3 had taken
hold buffers, and the only rows near them at the top are in the north band,
so each such net ran from the south edge to the band and back. Under the
estimate that the repair uses (placement parasitics, clock wires on M5),
P3's clk_fast tap read 258.9 ps at SS and 201.3 ps at FF against the top's
208.7 and 141.5 ps, because the taps had been balanced with M6 for every
net. T10b balanced the taps under the repair's own estimate instead
(``cts_trunks.tcl``), which left 446 hold buffers and still 16,059 of
overflow, since column-bus nets kept buffers.

5. T11: first routed top
------------------------

T11 leaves the nets between the column and ISP ports and the partitions to
their own budgets (``set_dont_touch`` in the flow constraints), since the
specification gives the partition those budgets less 50 ps for the top's
wire. The tree stage then added 142 hold buffers and global routing had no
overflow::

    Total          2345757        221333            9.44%             0 /  0 /  0

The access step gave every pin of the four turned histogram SRAMs an access
point of its own (section 2 of the design review, finding S6)::

    turned fakeram_256x128 u_cal_histogram/u_bank0/u_macro R270 pins N: 267 access points, pattern 4
    turned fakeram_256x128 u_cal_histogram/u_bank2/u_macro R90 pins S: 267 access points, pattern 6

Detailed routing took 23 minutes and left two Metal Spacing markers that no
later pass cleared, between the access via on the first pin of banks 1 and 3
and the obstruction of the bank beside it, which it abutted. The ECO stages
then found 4 shift and 2 standard hold endpoints under their margins, and
the block went through the finish stage to GDS.

Its sign-off run ended SIGNOFF FAIL. It passed LVS, placement, the grid,
the macros, the constraints checks, bench, coverage and mutants, and showed
these faults:

- Every trunk buffer had an output net of its own name, so the SPEF
  reader took the nets' internal nodes for pins and dropped 97 nets'
  parasitics, and Yosys refused the final netlist::

      ERROR: Cannot add cell `\trunk_clk_fast_0' because a signal with the same name was already created

  which stopped rtl, structure, crossings, equiv, power, IR and gate
  simulation.
- Repair had cloned the ring scan mux (``clone_1_u_clock_mux/u_ring_mux``,
  2.7 ns input slew).
- Hold at FF missed by 23.7 ps at the top's ring_out_data[15] from P3, and
  shift hold by 4.0 ps inside the top's ring node, both timed on the
  incomplete parasitics.
- 516 markers of M4.W.5 at the turned SRAM pins (finding S6) and the two
  spacing markers above.

6. T12
------

T12 names each trunk net apart from its buffer, keeps repair off the ring
scan mux, and sets the histogram banks 0.5 um apart (``hist_gap``).

The first try of T12 stopped as the trunks were built::

    [ERROR ODB-0370] Attempt to disconnect term A1 of dont_touch instance u_clock_mux/u_ring_mux

since the database keeps the ring mux's dont_touch from placement on, so the
trunk stage now releases it while the trunks are built. T12 was built in a
separate checkout of the same scripts and its database moved into
``build/greiz_cdp``. The tree stage added 126 hold buffers, global routing
had no overflow, and detailed routing left 8167, 694, 612, 20, 2, 2 and 0
violations in 15.9 minutes. The ECO found 2 shift and 8 standard hold
endpoints under their margins and routed again to 0 violations.

Its sign-off run ends SIGNOFF FAIL, every miss under a pending row::

    PASS  parasitics, slack, lvs, routing, gatesim, power, structure, levels ...
    OPEN  crossings    8 of 11 items passed
    OPEN  electrical   6 of 19 items passed
    OPEN  clocks       12 of 15 items passed
    OPEN  equiv        5 of 6 items passed
    OPEN  rtl          5 of 6 items passed
    OPEN  ir           0 of 2 items passed
    OPEN  drc          3 of 4 items passed
    SIGNOFF FAIL greiz_cdp (not signed off): 16 passed; failed: gatesim, structure, routing, power, parasitics, slack; open: ...

The failed checks failed only on pending rows of T11 under which nothing
fails any more. With those rows replaced by the misses of T12, a second
whole run on the same database ends::

    SIGNOFF OPEN greiz_cdp (not signed off): 23 passed; open: equiv, rtl, crossings, ir, drc, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The table compares the two runs.

.. list-table::
   :header-rows: 1

   * - figure
     - T11
     - T12
   * - worst setup, every mode, SS (ps)
     - +166.9, 97 nets without parasitics
     - +174.8
   * - worst hold, every mode, FF (ps)
     - -23.7
     - +5.3
   * - nets without parasitics
     - 97
     - 0
   * - checks stopped by the final netlist
     - 7
     - 0
   * - routing markers (signoff)
     - 2
     - 0
   * - M4.W.5 markers
     - 516
     - 582
   * - static IR drop, VDD / VSS
     - not run
     - 1.62% / 1.77% (top share 1.5%)
   * - power (mW)
     - not run
     - 138.7

The project's scripts on T12 (``make flat-timing``, ``capture-timing`` and
``ir-total``) pass. Flat timing of the top with its four partitions reads,
at its worst, setup +97.6 ps (fast, SS), hold +4.9 ps (standard, FF) and
+5.3 ps (shift, FF); capture +449.8 ps setup and +5.3 ps hold at FF. The
longest insertion is 538.6 ps (shift, top's own registers), the skew inside a
partition 45.5 ps, and the largest difference of mean arrival between a
partition and the top 42.2 ps (fast, u_channel2 against the top). The static
drops of the two levels add to 2.17% on VDD and 2.36% on VSS against 2.5%.

7. Open and unchecked
---------------------

- M4.W.5 at every access via of the turned histogram SRAMs (finding S6).
- The crossing entries for the scan hops between partitions and the
  partitions' reset pins, and the declaration of u_channel0's scan inputs
  to equivalence.
- A clone of the ring scan mux with 3 ns input slew, and clock-pin slew of
  170 ps at TT at 34 pins.
- The top's own IR drop exceeds its share of 1.5%, although the sum over
  both levels is within 2.5%.
- The switch simulation on the top's routed netlist was not run.
