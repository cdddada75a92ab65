.. ============================================================================
.. trial_trunk.rst : clk_fast trunk to P3 and one partition tree
.. ============================================================================

K1 and K2: clk_fast trunk to P3 and one partition tree
======================================================

The clock plan gives clk_fast 600 ps of insertion at SS from the clock port
through a level's mux to its registers: trunk 200 ps, mux 110 ps, leaf tree
260 ps and 30 ps in reserve, with 80 ps of skew inside a partition. These two
runs build the trunk to every level's tap in the top (K1) and the tree below
one partition's mux (K2), and add them for P3, the farthest partition. Both
ran on copies of the placed databases of runs T7 and P3 (LANES = 6), in mode
fast at SS (0.63 V, 100 C), with placement parasitics and the constraints'
5% derates.

1. Runs
-------

``flow/scripts/trial_trunk.tcl`` was run once per level, first the top and
then the partition, which reads the trunk's P3 tap from the top's report::

    LEVEL=greiz_cdp   BUILD=<copy of build/greiz_cdp>   TRUNK_TAPS=trunk_taps.rpt \
      openroad -threads 8 -exit flow/scripts/trial_trunk.tcl
    LEVEL=cdp_channel BUILD=<copy of build/cdp_channel> TRUNK_TAPS=trunk_taps.rpt \
      openroad -threads 8 -exit flow/scripts/trial_trunk.tcl

SDC_DIR and PARTITION_VIEWS pointed at copies of ``constraints/`` and of the
partition views taken with the databases.

2. Trunk in the top (K1)
------------------------

``flow/scripts/trunk.tcl`` finds the clock port, the partitions' pins of the
same name and the top's own mux pins by query. The trunk leaves the west port
at its own height, runs east through the top's region to the west end of
the band rows (x = 174.15 um, east of the north histogram banks), turns north
into the band at y = 68.04 um and runs east to P3's pin. Three BUFx12f SLVT
repeaters stand 159 um apart along the path from the port to P2's tap, and
a fourth stands just past that tap and drives P3's pin alone, 105 um away.
Every other tap has a tap buffer on the trunk net, followed by padding
buffers that bring its rising arrival within 2 ps of P3's. The top's tap,
at its mux about 122 um east of the port, took six padding buffers, P0
three and P1 and P2 one each, so the trunk has 19 cells. The wire is
estimated with the M6 resistance and capacitance, and the trunk nets carry a
double-width, double-spacing rule on M6. The run printed::

    trunk clk_fast: 4 repeaters, 583.9 um to the last tap, 5 taps, band height 68.04 um, turn at 174.15 um
    tap top of clk_fast: 6 padding buffers, 218.2 ps against 216.9 ps
    tap u_channel0 of clk_fast: 3 padding buffers, 217.0 ps against 216.9 ps
    tap u_channel3 of clk_fast: 0 padding buffers, 217.1 ps against 216.9 ps
    trunk cells 19

and, after the second legalization, ``report_arrival`` at the taps (early and
late rising arrival)::

    arrival at u_clock_mux/u_gate_fast/u_cell/CLK
    (clk_fast ^) r 194.47:220.27 f ---:---
    arrival at u_channel0/clk_fast
    (clk_fast ^) r 192.44:217.09 f ---:---
    arrival at u_channel3/clk_fast
    (clk_fast ^) r 191.79:217.11 f ---:---

The table gives the late rising arrival at each tap. The nominal column
leaves out the 5% derates, and the wide column keeps the same cells with the
M6 resistance halved for the double-width rule.

.. list-table::
   :header-rows: 1

   * - tap
     - pin
     - derated (ps)
     - slew (ps)
     - nominal (ps)
     - wide (ps)
   * - top
     - u_clock_mux/u_gate_fast/u_cell/CLK
     - 220.3
     - 11.2
     - 209.8
     - 205.7
   * - P0
     - u_channel0/clk_fast
     - 217.1
     - 17.5
     - 206.8
     - 190.5
   * - P1
     - u_channel1/clk_fast
     - 217.0
     - 22.5
     - 206.7
     - 183.4
   * - P2
     - u_channel2/clk_fast
     - 216.3
     - 11.3
     - 206.0
     - 176.1
   * - P3
     - u_channel3/clk_fast
     - 217.1
     - 53.5
     - 206.8
     - 172.2

The taps agree within 4 ps. The padding was chosen for the single-width
wire, so in the wide column the taps spread from 172 to 206 ps, and a trunk
balanced for the wide wire was not built.

Two arrangements were tried first on the earlier LANES = 4 databases and
dropped. A repeater under every tap, each tap with its own buffer, gave
274 ps to P3. Taps hung straight on the trunk were faster, but each padding
buffer took a partition pin off the trunk net and sped up every tap behind
it, and after four passes the taps were still 10 ps apart.

The estimator gives the clock RC only to clock nets that drive clock cells.
A net that reaches a clock pin, such as a trunk net with a partition pin on
it or a leaf net of a tree, takes the signal RC. On the LANES = 4 top, with a
repeater under every tap and the tap's pin on its net, ``set_wire_rc -clock
-layer M6`` alone gave 316 ps
at P3 and the same with the signal RC at M6 gave 257 ps, so both runs set
the layer for signal and clock nets (``set_wire_rc -layer``).

3. Tree in the partition (K2)
-----------------------------

The partition's clk_fast pin got no driving cell, because the trunk's tap
already counts that delay, and took the trunk's P3 slew (53.5 ps) as its
input transition. The fifteen register clock gates, which synthesis maps to
ICGx1 RVT, were swapped to SLVT. The four SRAM clock pins were taken off the
core clock before the tree was built and then joined to the ungated leaf net
whose driver stood nearest. The tree was built below both mux outputs with::

    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
      -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
      -clk_nets <core_clk, ring_core_clk and the 15 gated nets> \
      -sink_clustering_enable -repair_clock_nets

with the leaf wire at M5. It reported::

    [INFO CTS-0098] Clock net "core_clk_regs"
    [INFO CTS-0099]  Sinks 1025
    [INFO CTS-0100]  Leaf buffers 110
    [INFO CTS-0102]  Path depth 3 - 4
    [INFO CTS-0207]  Dummy loads inserted 92
    u_correct/u_bank0/u_macro/clk on clknet_leaf_17_core_clk_regs, driver 24.0 um away
    u_correct/u_bank3/u_macro/clk on clknet_leaf_29_core_clk_regs, driver 23.0 um away

In all, the tree took 226 clock buffers and 144 dummy loads. The timer's own
report at SS, where the minimum is the mux synchronizer at the pin::

    Clock clk_fast
    rise -> rise
        min     max
       0.00    0.00 source latency
       0.10         network latency u_clock_mux/u_sync_fast/u_stage1/CLK
             262.98 network latency u_correct/u_bank3/u_macro/clk
    ---------------
       0.10  262.98 latency

and the script's figures over the 1,485 register and SRAM clock pins below
``u_clock_mux/u_combine``::

    pin to mux output       72.5 ps
    earliest sink          200.1 ps  u_tap/load_out_data\[12\]$_DFFE_PP_/CLK
    latest sink            263.0 ps  u_correct/u_bank3/u_macro/clk
    sink spread             62.9 ps  over 1485 clock pins
    worst sink slew         95.8 ps
    P3 insertion           480.1 ps  = trunk 217.1 + partition 263.0
    P3 insertion, wide     435.2 ps  = trunk 172.2 + partition 263.0
    slvt share 30.0% (3868 of 12900 cells)

4. Against the budget
---------------------

The table sets the figures of K1 and K2 against the clock plan's shares at
SS, with the 5% derates.

.. list-table::
   :header-rows: 1

   * - share
     - budget (ps)
     - K1 and K2 (ps)
     - nominal (ps)
   * - trunk, port to P3 pin
     - 200
     - 217.1 (172.2 wide)
     - 206.8
   * - mux, pin to u_combine/Y
     - 110
     - 72.5
     - 69.1
   * - leaf tree, to the latest sink
     - 260
     - 190.5
     - 181.4
   * - reserve
     - 30
     - 
     - 
   * - insertion to P3's registers
     - 600
     - 480.1 (435.2 wide)
     - 457.3
   * - skew inside the partition
     - 80
     - 62.9
     - 59.9

The insertion to P3 meets 600 ps with 120 ps to spare. The trunk alone is
17 ps over its share with the single-width M6 estimate and 28 ps under it
with the wire at double width, while the mux and the leaf tree stay 38 and
70 ps under theirs. The partition's spread meets 80 ps, and its latest sink
is an SRAM clock pin hung on a leaf 23 um from its driver.

5. Open and unchecked
---------------------

- Only clk_fast in mode fast at SS was run. clk_std, scan_clk and ring_clk,
  the other modes, the FF corner and hold were not.
- The top's own tree below its mux was not built, so the 100 ps between a
  partition and the top was not measured. The top's tap is balanced at its
  mux input, and its leaf tree will not match the partition's 263 ps, so
  the trunk will need a different target for that tap.
- All figures use placement parasitics. The trunk was not routed, and the
  trunk nets carry the M6 rule but no layer range.
- The K2 database was read once more with the TT libraries and the same
  estimate. 24 clock pins were over the 60 ps clock slew that sign-off
  allows on this kit at typical (worst 68.4 ps, at the packer's
  ``isp_pixel`` registers), so the leaf clusters must shrink.
- The mux select register sits below the mux and its synchronizer above it.
  ``report_clock_skew -setup`` read 213.5 ps of clock skew from
  ``u_regs/mode_std`` to ``u_clock_mux/u_sync_fast/u_stage1``, which that
  path loses in setup. Its slack was not checked.
- The clock gates were swapped to SLVT in this run only. Synthesis still
  maps them to RVT.
- The tree's 226 buffers and 144 dummy loads raise the partition's SLVT
  share to 30.0% of cells, against the specification's 32%.
- ``report_clock_skew -clocks clk_fast`` stops in this OpenROAD with a Tcl
  error (``can't read "clks"``), so it was run without ``-clocks``.
