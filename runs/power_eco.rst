.. ============================================================================
.. power_eco.rst : SRAM clock gate ECO of both levels (R6, T17)
.. ============================================================================

R6 and T17: SRAM clock gate ECO
===============================

Release 1.1 spends 53.8 mW of its 138.78 mW on the bench's workload in the
20 SRAM macros' internal power. Their typical views charge it on every clock
edge that reaches the macro, whatever ce_in is. Release 1.2 puts a clock
gate in front of each macro, enabled by its access, as a second ECO on the
release 1.1 databases: R6 is the partition's ECO on R5, and T17 the top's on
T16, timed with R6's views. The RTL patch is ``eco/power/rtl.patch``, which
``make power-src`` applies after the ring mux ECO's patches to a copy. The
stages are the rules of ``eco/power/eco.mk`` (``make power-partition``,
``make power-top``).

Every power figure here comes from the typical-only SRAM views, which charge
a full access on every clock edge. A compiled macro spends far less on an
edge with its enable low, so the real saving is smaller, and every power
figure of this record is an estimate.

1. Release 1.1, measured before the patch
-----------------------------------------

1.1 Frame window and accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/power/measure_window.sh`` runs the workload (test=workload) on the RTL
in Verilator with the platform's SRAM models and a probe bound into the
bench. The probe prints each pixel beat (a rising clk_fast edge with a
col_valid bit high) and each SRAM clock edge with its ce_in. The run passes
(BENCH PASS) and lasts 6,035 ns; its beats are::

    beats: 111.250 to 112.250 ns, 2 beat edges        (the probe line that finds LANES)
    beats: 2486.250 to 3853.250 ns, 1368 beat edges   (the 4-line frame)

The frame's window is therefore 2486.25 to 3853.25 ns (1,367 ns, 1,368
beats back to back). The accesses per macro, on release 1.1's RTL (the ring
mux ECO's copy), are:

=================================  =======================  =====================
Macros                             Accesses in the run      Accesses in the window
=================================  =======================  =====================
u_channel0/u_correct/u_bank0..3    1026, 1026, 1025, 1025   1024 each
u_channel1..3/u_correct/u_bank*    1024 each                1024 each
u_cal_histogram/u_bank0            205 (all before 237 ns)  0
u_cal_histogram/u_bank1..3         0                        0
=================================  =======================  =====================

Each macro takes 6,034 clock edges in the run and 1,368 in the window. A
coefficient bank is thus accessed in 17% of the run's edges and in 75% of
the window's (1.5 reads per two-cycle step at LANES = 6), and the histogram
banks in none of the window's, since the workload's frame runs no
calibration.

1.2 Power by group
~~~~~~~~~~~~~~~~~~

The sign-off command's power check, on the release 1.1 databases, gives the
following figures in mW. The whole run is the release 1.1 sign-off run
itself (R5, T16, ``signoff run signoff/cdp_channel_ring_mux.toml`` and
``greiz_cdp_ring_mux.toml``). The window is the power configurations of this
release pointed at release 1.1's copy and databases, power check only::

    signoff run signoff/cdp_channel_power.toml --only power -D src=build/eco_ring_mux/src \
      -D partition_build=build/eco_ring_mux/cdp_channel --out build/signoff/r11_frame_cdp_channel
    signoff run signoff/greiz_cdp_power.toml --only power -D src=build/eco_ring_mux/src \
      -D partition_build=build/eco_ring_mux/cdp_channel -D partition_views=build/eco_ring_mux/cdp_channel/views \
      -D partition_name=r11_frame_cdp_channel -D top_build=build/eco_ring_mux/greiz_cdp \
      --out build/signoff/r11_frame_greiz_cdp

The same partition run with ``-D window=run`` gives 26.481 mW, release
1.1's figure, so the window's bounds and the whole run agree. The groups are
those of ``eco/power/power_groups.py``, from report.json and
power/instances.tsv:

===============================  ==============  ==============  ==============  ==============
Group (mW)                       R5, run         R5, window      T16 own, run    T16 own, window
===============================  ==============  ==============  ==============  ==============
SRAM clock edges (internal)      10.762          10.786          10.756          10.760
SRAM switching and leakage       0.531           0.583           0.516           0.516
SRAM allowance (power.macro_mw)  12.000          12.000          20.000          20.000
clock tree                       1.311           1.579           0.972           0.971
sequential                       1.349           1.921           0.493           0.493
combinational                    0.528           2.130           0.117           0.383
standard-cell leakage            0.068           0.065           0.041           0.041
total                            26.481          29.000          32.855          33.123
===============================  ==============  ==============  ==============  ==============

The top's own figure leaves out the partitions. In the whole run the
sign-off command adds each partition's 26.48 mW from the partition's own
report (138.777 mW in all). A run with ``--only`` writes no report that the
top may take a partition's power from, so the top's window run counted its
own cells and banks only, and the block's window figure is the sum::

    block, release 1.1, frame window = 33.123 + 4 x 29.000 = 149.12 mW

Release 1.2's window goals follow: a partition at most 27.55 mW (5% below
29.00) and the block at most 134.2 mW (10% below 149.12).

1.3 Enable slack
~~~~~~~~~~~~~~~~

``eco/power/sram_enables.tcl`` reads each level's final database with its
SPEF at one corner alone, in fast mode, and gives for every macro the ce_in
setup slack, the clock arrival at its pin, the setup slack from its read
data and the hold slack at its inputs (ps):

=================================  ======  ========  =======  ==========  ========  ============
Macro (run, corner)                ce_in   clk_arr   rd out   inputs      clk_arr   inputs hold
                                   SS      SS        SS       hold SS     FF        FF
=================================  ======  ========  =======  ==========  ========  ============
u_correct/u_bank0 (R5)             +268.8  247.1     +176.1   +112.7      150.8     +24.6
u_correct/u_bank1 (R5)             +277.9  243.2     +168.9   +114.2      147.6     +22.5
u_correct/u_bank2 (R5)             +257.7  246.4     +174.3   +112.2      151.6     +19.2
u_correct/u_bank3 (R5)             +254.3  252.2     +170.2   +109.1      157.2     +18.9
u_cal_histogram/u_bank0 (T16)      +442.3  525.5     +294.6   +98.5       354.7     +16.5
u_cal_histogram/u_bank1 (T16)      +441.6  525.0     +356.9   +102.7      354.2     +15.2
u_cal_histogram/u_bank2 (T16)      +473.1  516.9     +350.1   +92.2       346.6     +14.6
u_cal_histogram/u_bank3 (T16)      +465.5  517.2     +351.0   +91.4       347.0     +14.9
=================================  ======  ========  =======  ==========  ========  ============

Every ce_in slack is far above the 55 ps that a gate of the ICGx5 class
needs (about 29 ps lost to the gate's delay and its 40 to 44 ps enable
setup), so each gate takes ce_in's own net as its enable and no shallower
enable is used. The partition's worst ce_in path starts at
u_lane_rx/code_line_start on the south edge. The partition is one master,
so its four figures stand for the 16 coefficient banks of P0 to P3.

2. RTL patch
------------

``eco/power/rtl.patch`` changes four files of the ring mux ECO's copy:

* ``cdp_sram_256x32`` and ``cdp_sram_256x128`` put a cdp_icg clock gate,
  ``u_gate``, in front of the macro's clock pin. Its enable is the
  wrapper's ``enable``, the net that also drives ce_in, and its test enable
  the new ``test_enable`` port.
* ``chan_correct`` and ``cal_histogram`` take scan_en and wire it to the
  test enable of their four banks; ``cdp_channel`` and ``greiz_cdp`` connect
  their scan_en ports to them, so each gate's test enable is scan_en, as
  at every clock gate that synthesis infers.

Each level is synthesized again from the patched copy. ``eco/power/netlist.tcl``
checks in the synthesized netlist that each macro's clock pin is driven by
its own wrapper's gate only, whose ENA is on the macro's ce_in net and
whose SE is on scan_en, and lists the 4 gates of each level for the swap.

The sign-off command's function checks on the patched RTL (``signoff run
signoff/cdp_channel_power.toml --only lock,design,bench,coverage,mutants``,
and the same for the top), run while the machine also ran the partition's
ECO stages:

===========  ======================  ================  =========================  ==========================
Level        bench                   coverage          mutants (all)              mutants (control)
===========  ======================  ================  =========================  ==========================
partition    18 of 18 runs pass      lines, branches   28 of 30 caught            20 of 20 caught
top          18 of 18 runs pass      pass              27 of 30 caught, 1 set     17 of 20 caught
                                                       aside by rule
===========  ======================  ================  =========================  ==========================

No mutant of the new logic survives. The draws hold four mutants of it:
the gate's output stuck at 0 at a coefficient bank's clock pin (caught by
test=modes), a histogram bank's address and a coefficient bank's write
data stuck (caught), and at the top a gate's test enable stuck at 0, which
the command sets aside by its rule for mutants that change only scan mode.
The partition's two survivors are those of release 1.1 (u_open_ring's clock
inverted, and request_std's '~scan_mode' stuck at 1; the README gives the
argument for each). At the top, control mutants 98 and 99 (the CDS clamp's
accumulate condition) were proved equivalent in release 1.1's sign-off run
and count as survivors here: the mutants check runs each proof under a CPU
limit of 20 s (``prlimit --cpu=20`` in its proof command), and both proofs
now end by that limit with an empty log, which the check counts as a
survivor, as it does not say whether a proof ended or ran out of time.

3. Stages
---------

The stages of each level (``make power-partition``, ``make power-top``)
are, in order: synthesis of the patched copy, the gate list
(``netlist.tcl``), the swap (``swap.tcl``), hold and slew repair of the
touched nets in fast, standard, shift and capture (the ring mux ECO's
``repair.tcl``), global routing with every signal wire taken off (its
``guides.tcl``), pin access, detailed routing, a stage on the routed
database (``vt.tcl`` in the partition, ``keep.tcl`` at the top), the finish
(fill, DEF, netlist, extraction), the GDS and, in the partition, the views
of each corner in a session of its own with the LEF compared with release
1.1's.

3.1 Swap
~~~~~~~~

The swap clears the ring mux ECO's marks from the release 1.1 database,
takes the fillers out, and for each macro removes its leaf buffer (a BUFx8
on a leaf net of the core tree) and puts the gate from the synthesized
netlist in its place, in the macro's wrapper module: CLK on the buffer's
input net, GCLK on the macro's clock net, ENA on its ce_in net, SE on the
net of the scan_en tree that passes nearest. The gate's size is the one of
ICGx3, ICGx4 and ICGx5 that keeps the macro's arrival nearest to release
1.1's on the placement estimate; each time that is the ICGx5. The cells
within 3 um of each gate are left free for the legalizer, which moves 24 of
them by 0.16 to 4.6 um, named in the frozen table; the gates stay within
0.3 um of their buffers' places (1.6 um for bank 2). R6's swap log::

    u_correct/u_bank0/u_gate/u_cell ICGx5_ASAP7_75t_SL in place of sram_clock_0: u_correct/u_bank0/u_macro/clk 265.8 ps (+6.5), other loads of clknet_3_2__leaf_core_clk_regs +0.8 ps
    u_correct/u_bank1/u_gate/u_cell ICGx5_ASAP7_75t_SL in place of sram_clock_1: u_correct/u_bank1/u_macro/clk 259.1 ps (+7.7), other loads of clknet_3_2__leaf_core_clk_regs +0.8 ps
    u_correct/u_bank2/u_gate/u_cell ICGx5_ASAP7_75t_SL in place of sram_clock_2: u_correct/u_bank2/u_macro/clk 262.0 ps (+6.6), other loads of clknet_3_7__leaf_core_clk_regs +1.3 ps
    u_correct/u_bank3/u_gate/u_cell ICGx5_ASAP7_75t_SL in place of sram_clock_3: u_correct/u_bank3/u_macro/clk 271.7 ps (+8.4), other loads of clknet_3_7__leaf_core_clk_regs +1.2 ps
    largest macro clock shift on the placement estimate: 9.0 ps (over the 5 ps target)

The repair added no cell in any mode at either level. Global routing took
every signal wire off (16,674 in the partition) and routed 57 touched nets
with the rest; detailed routing ended with no violation.

3.2 The ways tried to keep each macro's insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release's goal is each macro's clock within 5 ps of release 1.1's. It
was tried four ways, in this order:

1. ICGx5 at the buffer's place, legalized with every start cell locked.
   The rows beside the macros are packed, and the legalizer moved the gates
   8 to 14 um away, +10 to +12 ps on the placement estimate. Not routed.
2. ICGx5 with the cells within 3 um of each gate free (the stages above).
   Routed and extracted, the partition's macros are 9.0 to 10.5 ps later
   than in release 1.1 at SS (section 5), the top's trial 10.8 to 13.2 ps.
   The ICG's clock-to-output into the macro's 25 fF clock pin is slower
   than the BUFx8's.
3. Smaller gates (ICGx4, ICGx3) where a routed trial read the macros'
   clocks early. Those figures came from ``sram_enables.tcl`` before it
   moved the ECO's cells into their module instances: read_spef had found
   neither the gates nor their nets, so the gates' nets had no parasitics.
   With them, that trial's macros were 8.9 to 20.5 ps late; the attempt
   was withdrawn and the report fixed.
4. A DC-class gate (ICGx5p33DC), which on the placement estimate keeps a
   lone macro's arrival within 2 ps (-1.7 to -0.1 ps). The flow's
   legalizer does not place it (DPL-0036 with a lone ICGx5p33DC in the
   partition), and placed by hand at the buffer's place and locked, with
   its neighbours free, it fails the legalizer's padding check (DPL-0011,
   DPL-0033). Each also loads the leaf net with 5.9 fF against the BUFx8's
   0.85 fF, four of them on one leaf net at the top. Not routed.

The goal is therefore missed, by 4.0 to 5.5 ps in the partition, and
stays open in signoff/pending (``macro_clock_insertion``). The shift moves
the hold at the macro inputs and the setup from the read data by the same
few ps, against at least +96.7 ps of input hold and +163.9 ps of read setup
at SS in R6 (section 5).

3.3 The routed partition's output path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off of R6 missed setup on one output at SS::

    fail output_setup/fast/SS: -0.001961 ns (at least 0), u_ring_node/ring_out_data[17]$_SDFF_PN0_/QN to ring_out_data[17]; 1 of 166 endpoints miss
    fail output_setup/shift/SS: -0.004519 ns (at least 0), u_ring_node/ring_out_data[17]$_SDFF_PN0_/QN to ring_out_data[17]; 1 of 166 endpoints miss

Release 1.1 had this path at +4.2 and +1.1 ps; the full reroute moved it.
It runs through two RVT hold buffers and an RVT inverter (hold1674, 61 ps
at SS; _336_, 38 ps; hold1675, 39 ps), while its hold at FF was at least
+30 ps. ``vt.tcl`` swaps the three for their SLVT twins on the routed
database, on the same footprint, so the wires stand, and the finish stage
extracts again. The sign-off figures of section 4 are after the swap.

4. Sign-off
-----------

``signoff run signoff/cdp_channel_power.toml --record`` on R6 and
``signoff run signoff/greiz_cdp_power.toml --record`` on T17 (frame window),
the top's beside the partition's switch simulations and its whole-run
sign-off only::

    SIGNOFF PASS cdp_channel_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greiz_cdp_power: 30 passed; not applicable: antenna, rebuilt, faults, record

With the window open (``-D window=run -D name_suffix=_run``, each in its
own folder and with its own record), the same configurations give::

    SIGNOFF PASS cdp_channel_power_run: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greiz_cdp_power_run: 30 passed; not applicable: antenna, rebuilt, faults, record

The configurations include each level's locked limits unchanged, take
equivalence against the synthesized patched RTL, and hold a frozen table
against the release 1.1 database (ports, pins, pin order, outline,
placement, logic and clock tree) with the four buffers removed, the four
gates added, the partition's 24 moved cells and each macro's changed logic
named. The partition's three threshold swaps count as resized cells in the
figures and are no change for the frozen check.

==========================  ================  ==============  =================  ===============
Figure                      R5 (release 1.1)  R6              T16 (release 1.1)  T17
==========================  ================  ==============  =================  ===============
setup, fast / standard, SS  +4.2 / +4.2 ps    +4.4 / +4.4 ps  +152.5 / +267.8    +154.5 / +267.3
setup, shift, SS            +1.1 ps           +1.9 ps         +397.2 ps          +395.7 ps
hold, worst mode, FF        +7.2 ps           +5.7 ps         +8.7 ps            +6.5 ps
cells added / removed       19 / 2            4 / 4           21 / 2             4 / 4
cells resized / moved       5 / 2             3 / 24          5 / 1              0 / 0
nets rerouted               11,576            9,393           7,391              5,331
IR drop (worst rail)        0.59%             0.52%           1.07%              1.05%
mutants, all / control      28/30, 20/20      28/30, 20/20    28/30, 19/20       27/30, 17/20
==========================  ================  ==============  =================  ===============

The worst slacks below release 1.1's, traced:

* Partition hold, +5.7 ps (standard, FF): the output load_out_data[34]
  from u_tap/load_out_data[34], against its -80 ps budget. Every signal
  net is routed again, and this output's wire changed; release 1.1's worst
  hold (+7.2 ps) was elsewhere. The partition's worst setup is
  ring_out_data[28] (+4.4 ps functional, +1.9 ps shift) after the swaps of
  section 3.3.
* Top hold, +6.5 ps in every mode at FF: u_cal_histogram/increment_one[15]
  to u_cal_histogram/u_bank1/u_macro/wd_in[112]. The gate makes the bank's
  clock later (section 5), which takes the same from the hold of its
  inputs; release 1.1's path of this kind had +14.6 ps at bank 2.
* Top setup in standard (-0.5 ps) and shift (-1.5 ps): col_code[288] into
  u_channel3, and the shift figure of the same kind, through the
  partition's views, which moved with R6's routing.

At the top, the survivors are mutant 5 (a constant in chan_correct's
lane_low, new in this draw and equivalent by the argument in the README's
open list), control mutants 98 and 99 (the CDS clamp's accumulate
condition, proved equivalent in release 1.1's sign-off run), and mutants
11 (u_open_ring's clock inverted), 29 (a product-tree bit) and 110 (an
engine gain load), which the README's open list gives. The proofs of 5,
29, 98 and 99 left empty logs: each ran into the check's CPU limit of 20 s
(``prlimit --cpu=20``), which the check counts as a survivor; 110's
reached the proof's frame limit undecided. The bars (26 of 30, 14 of 20)
are met either way. In release 1.2's run (``runs/release_1_2.rst``, section 4)
the top's sign-off, beside single-thread simulations only, proved mutants
5, 98 and 99 equivalent (28 of 30, 19 of 20), and its ``--release`` run,
on an otherwise idle machine, proved 5 and 99 (28 of 30, 18 of 20).

5. The project's scripts on the power layouts
----------------------------------------------

Each ran on R6 and T17 as ``make`` builds them (``make power-...``):

====================================  ==============================================================
Script                                Verdict and figures
====================================  ==============================================================
power-switch-sim (patched RTL)        SWITCH SIMULATION PASS: mux 23 scenarios, cdp 20, channel 23,
                                      none missed, 2 listed in each
power-switch-sim-layout (R6, SS, FF)  SWITCH SIMULATION PASS at SS and FF: channel 23 scenarios
                                      (2 listed), cdp 20 (4 listed), none missed
power-switch-sim-top (T17 with R6)    SWITCH TOP PASS at SS and FF: no core_clk phase under 456 ps
                                      (SS) or 470 ps (FF), no ring_core_clk phase under 4965 ps
                                      (SS) or 4981 ps (FF), scan_exit_ring_high included; 47 lines
                                      listed, all under the three rows outside the specification's
                                      conditions (release 1.1: 456 / 471 and 4965 / 4981 ps)
power-xcheck, power-xcheck-final      XCHECK PASS on the patched RTL and on both routed netlists
power-scan-shift-final                SCAN SHIFT PASS through every chain of both levels
power-flat-timing (T17 with 4 x R6)   FLAT TIMING PASS: setup +109.4 / +262.0 / +369.0 ps (fast /
                                      standard / shift, SS), hold +6.47 ps (every mode, FF),
                                      insertion at most 542.6 ps (top clk_std), skew 46.0 ps in a
                                      partition and 51.1 ps in the top
power-capture-timing                  FLAT TIMING PASS: partition +1.9 ps setup (SS), +5.9 ps hold
                                      (FF); flat top +369.0 / +6.47 ps
power-ir-total                        IR TOTAL PASS: VDD 0.486 + 1.054 = 1.540%, VSS 0.519 +
                                      1.005 = 1.524% (limit 2.5%)
power-slvt-share                      SLVT SHARE PASS: 23.6% partition, 25.4% top's own cells,
                                      23.8% whole design (limit 32%)
power-check-floorplan                 CHECK FLOORPLAN PASS: cdp_channel 17 checks, greiz_cdp 20
power-macro-insertion                 MACRO INSERTION LISTED: 13 macro clocks over 5 ps from
                                      release 1.1 (pending macro_clock_insertion)
====================================  ==============================================================

Flat hold is +6.47 ps against release 1.1's +6.06 ps; its worst path is
the histogram bank input of section 4 (H1 asks that it not fall below
release 1.1's). Flat insertion rose from 530.2 ps to 542.6 ps and the top's
skew from 39.6 to 51.1 ps, both within the limits (600 ps, 100 ps), since
the histogram banks are the top's latest sinks.

The macro insertion figures (``make power-macro-insertion``, fast mode,
each level's final database with its SPEF, ps):

==================================  =============  =============  =============  =============
Macro                               1.1, SS        1.2, SS        1.1, FF        1.2, FF
==================================  =============  =============  =============  =============
u_correct/u_bank0                   247.1          256.3 (+9.2)   150.8          154.6 (+3.8)
u_correct/u_bank1                   243.2          252.2 (+9.0)   147.6          151.8 (+4.2)
u_correct/u_bank2                   246.4          256.9 (+10.5)  151.6          157.4 (+5.8)
u_correct/u_bank3                   252.2          262.0 (+9.8)   157.2          161.7 (+4.5)
u_cal_histogram/u_bank0             525.5          538.7 (+13.2)  354.7          365.0 (+10.3)
u_cal_histogram/u_bank1             525.0          537.3 (+12.3)  354.2          363.6 (+9.4)
u_cal_histogram/u_bank2             516.9          527.7 (+10.8)  346.6          353.9 (+7.3)
u_cal_histogram/u_bank3             517.2          528.1 (+10.9)  347.0          354.4 (+7.4)
==================================  =============  =============  =============  =============

6. Power, before and after
--------------------------

The sign-off power check at TT, by the groups of ``power_groups.py`` (mW).
The top's column counts its own cells and banks; the block total adds each
partition's own run.

=================================  =========  =========  =========  =========  =========  =========  =========  =========
Group (mW)                         R5 frame   R6 frame   R5 run     R6 run     T16 frame  T17 frame  T16 run    T17 run
=================================  =========  =========  =========  =========  =========  =========  =========  =========
SRAM clock edges (internal)        10.786     8.082      10.762     1.834      10.760     0.000      10.756     0.091
SRAM switching and leakage         0.583      0.516      0.531      0.516      0.516      0.516      0.516      0.516
SRAM allowance                     12.000     12.000     12.000     12.000     20.000     20.000     20.000     20.000
clock tree                         1.579      1.560      1.311      1.257      0.971      0.908      0.972      0.909
sequential                         1.921      1.922      1.349      1.349      0.493      0.493      0.493      0.493
combinational                      2.130      2.082      0.528      0.517      0.383      0.383      0.117      0.116
standard-cell leakage              0.065      0.066      0.068      0.068      0.041      0.041      0.041      0.041
level total                        29.000     26.161     26.481     17.473     33.123     22.299     32.855     22.125
block total (top + 4 partitions)   -          -          -          -          149.12     126.94     138.78     92.02
=================================  =========  =========  =========  =========  =========  =========  =========  =========

The frame's partition saves 2.70 mW of SRAM clock edges, the 25% of edges
without an access, and the idle histogram banks save all of theirs. Over
the whole run a coefficient bank takes 1,024 to 1,026 of 6,034 edges. The
gates' own clock power is within the clock tree group, which fell slightly
with the four BUFx8 leaf buffers gone.

7. Targets
----------

========================================  =====================  ===================  =====================  ======
Figure                                    Release 1.1            Goal                 Release 1.2 (R6, T17)  Status
========================================  =====================  ===================  =====================  ======
block power, frame window (estimate)      149.12 mW              at least 10% lower   126.94 mW (-14.9%)     met
partition power, frame window (estimate)  29.00 mW               at least 5% lower    26.16 mW (-9.8%)       met
block power, whole run (estimate)         138.78 mW              at most 110 mW       92.02 mW               met
partition power, whole run (estimate)     26.48 mW               at most 20 mW        17.47 mW               met
setup, partition (functional / shift)     +4.2 / +1.1 ps         met, traced          +4.4 / +1.9 ps         met
hold, partition / top / flat              +7.2 / +8.7 / +6.1 ps  at least +5 ps each  +5.7 / +6.5 / +6.5 ps  met
each macro's clock insertion              per macro              within 5 ps of 1.1   +9.0 to +13.2 ps (SS)  missed
insertion, skew, IR, SLVT, clock switch   met                    met                  met                    met
========================================  =====================  ===================  =====================  ======

The top's setup in standard and shift is 0.5 and 1.5 ps below release
1.1's (section 4), traced there; every other setup figure is at or above
release 1.1's.
