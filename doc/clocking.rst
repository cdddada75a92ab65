==================
Greiz-CDP clocking
==================

1 Clocks
========

Greiz-CDP has two PLL clocks for the pixel stream, an asynchronous clock for
the register ring and a tester clock for scan shift. Each level selects its
core clock with its own glitch-free mux. The top and each partition run on
one of the two PLL clocks, or on scan_clk in test. The clocks are named as
their ports and are listed in the following table.

==========  =========  ===================================  ==============  ===============
Clock       Period     Source                               Setup uncert.   Hold uncert.
==========  =========  ===================================  ==============  ===============
clk_fast    1.000 ns   sensor PLL                           30 ps (3%)      8 ps
clk_std     1.250 ns   second PLL output, unrelated         37.5 ps (3%)    8 ps
ring_clk    10.0 ns    sensor controller, asynchronous      300 ps (3%)     8 ps
scan_clk    10.0 ns    tester, shift only                   300 ps (3%)     8 ps
==========  =========  ===================================  ==============  ===============

clk_fast is timed at the SS corner, 0.63 V and 100 C. No two of the four
clocks are phase-related, and each transfer between them passes a two-flop
synchronizer or the ring node's request and acknowledge handshake.

2 Modes
=======

Three modes are signed off on the one layout: ``fast``, ``standard`` and
``shift``. Each is set by case analysis on the mux gate enables and the test
inputs, as the following table shows. The enable of the selected input is
never held, because a clock gate whose enable is held at 1 passes no edge in
OpenSTA.

==========  =========  =======  ===================================  ==========  =============
Mode        scan_mode  scan_en  Gate enables held at 0               core_clk    ring_core_clk
==========  =========  =======  ===================================  ==========  =============
fast        0          0        u_gate_std, u_gate_scan              clk_fast    ring_clk
standard    0          0        u_gate_fast, u_gate_scan             clk_std     ring_clk
shift       1          1        u_gate_fast, u_gate_std              scan_clk    scan_clk
==========  =========  =======  ===================================  ==========  =============

Each mode defines all four clocks, because the mux synchronizers of the
closed inputs still clock registers. Stuck-at capture runs on scan_clk with
scan_mode at 1 and scan_en at 0. It is not one of the three sign-off modes.
In capture the ring flops and the core flops of a level are clocked by the same
scan_clk, and the paths between them, which are crossings in function, become
timed paths. They are timed at the SS and FF corners by a capture constraint
set in the project's own timing script. The Greiz-CDP design review gives
the status of that check.

3 Glitch-free mux
=================

Each level has one ``u_clock_mux``. Each of its three inputs (clk_fast,
clk_std and scan_clk) has an enable synchronizer of two flops in that clock
(``u_sync_fast``, ``u_sync_std``, ``u_sync_scan``) and a clock gate
(``u_gate_fast``, ``u_gate_std``, ``u_gate_scan``). The three gated clocks are
combined by one OR3 kit cell, ``u_combine``, whose output pin ``u_combine/Y``
is the root of the level's core tree. The ring clock passes a plain two-input
mux, ``u_ring_mux``, which selects scan_clk in scan_mode. A plain mux is safe
there because scan_mode is static.

An input is requested as the following table gives. Its synchronizer samples
the request together with the condition that the other two enables are low,
so an input opens only after the other two gates have closed.

=========  =========  ==========  =====================  ==============================
scan_mode  rst_n      select_std  Input requested        Enables cleared at once
=========  =========  ==========  =====================  ==============================
0          1          0           clk_fast               none
0          1          1           clk_std                none
0          0          any         clk_fast               clk_std, scan_clk
1          1          any         scan_clk               none
1          0          any         scan_clk               clk_fast, clk_std
=========  =========  ==========  =====================  ==============================

``select_std`` is MODE bit 0 of the level's register file. While rst_n is
low, the select is forced and the enables of the two other inputs are cleared
asynchronously. The selected input keeps running, and the synchronous resets of
the core can act, and a stopped clk_std cannot leave a level without a clock.
The test inputs of the gates inside the mux are tied low.

An enable changes just after a rising edge of its input clock, while the gate
latch is closed, so each pulse that leaves the mux is a whole pulse of one
input. The one exception is the asynchronous clear: if rst_n asserts within
the latch setup window of a rising edge of the input being cleared, that one
pulse can be shortened. This happens only while a level runs on clk_std as
rst_n asserts, and the SRAMs of that level should then be idle, because a
shortened pulse can corrupt a write in progress.

4 Clock switch
==============

4.1 Sequence
------------

A functional switch is made in vertical blanking, with the pixel pipeline
empty and the tap and load chains idle, and without a reset. SRAM contents are
kept. Because the five levels switch at different times, no transfer between levels
is allowed during a switch. The sequence is as follows:

1. Wait until the col_valid of all partitions has been low for at least 10
   cycles, and CAL_STATUS.BUSY is 0.
2. Write MODE bit 0 at P0, P1, P2, P3 and the top, in any order, each write
   waiting for the previous frame's return.
3. After the last write has returned, wait two ring_clk cycles before the
   first column word of the next frame.

The MODE bit sets both the clock and the code format of its level. All five
levels must hold the same value before the next frame. A ring write of MODE is
acknowledged by the level's core side, whose clock pauses for the switch. The
pause is far shorter than the ring node's timeout, and the frame returns
without error.

4.2 Switch time and phases
--------------------------

A switch from clk_fast to clk_std takes the following steps, counted from the
cycle after the MODE write:

1. u_sync_fast carries the dropped request in two clk_fast edges, and the gate
   suppresses the next clk_fast edge.
2. u_sync_std samples the closed fast enable within one clk_std period and
   carries it in two clk_std edges.
3. The gate passes the next clk_std edge.

That is at most 2 clk_fast and 3 clk_std periods, about 5.75 ns or 4.6 clk_std
cycles, against the limit of 12 cycles of the slower clock. The switch back
takes at most 2 clk_std and 3 clk_fast periods. Each high phase at the mux
output is a whole high phase of an input, and the gap between the last pulse
of the old input and the first of the new one is longer than either clock's
low phase. The shortest phase at any mux output is therefore the shortest
phase of the inputs, which must be at least 450 ps. These figures are design
estimates. The measured switch times and phases come from the switch
simulation of section 4.4.

4.3 Switch during traffic
-------------------------

A switch outside vertical blanking, or with a chain busy, is not allowed. If it
happens, pixels, status bits and chain words near the switch are undefined,
but no clock glitches and nothing hangs. Ring frames still return, if need be
through the ring node's timeout.

4.4 Switch simulation
---------------------

The switch simulation runs the bench clocks of section 1 into the muxes and
watches every mux output (``u_combine/Y`` and ``u_ring_mux/Y``) with a period
and pulse-width monitor after the one in the PlTbUtils Components library. A
switch is timed from the change of the level's select (MODE bit 0, rst_n or
scan_mode) to the first output edge that lines up with an edge of the new
clock and is followed by two more such edges one period apart. On the layout
an output edge lines up when it comes within 400 ps after the input edge, which
covers the delay from the pin to the mux output. In the PLL
switch scenarios clk_std is restarted at a set offset after a clk_fast edge,
and the MODE writes are spread over the five clk_fast cycles of the common
5 ns period. The following table lists the three benches in
``tests/switch``.

=========  ==================================================  ======================================
Bench      Device and select                                   Scenarios
=========  ==================================================  ======================================
mux        one cdp_clock_mux, select from a bench register     six phase offsets on five cycles,
                                                               rst_n in standard mode, rst_n with
                                                               clk_std stopped low and high, clk_std
                                                               stopped while selected and while
                                                               requested, scan entry and exit from
                                                               fast and standard mode, scan exit with
                                                               ring_clk high
channel    one cdp_channel, MODE written over its ring node    as the mux bench
cdp        greiz_cdp with its five muxes, MODE written over    three phase offsets, clk_std stopped
           the ring at each level                              while selected, rst_n with clk_std
                                                               stopped low and high, scan entry and
                                                               exit with scan_en leading and lagging
=========  ==================================================  ======================================

The RTL run is ``scripts/run_switch_sim.sh --bench all``. The layout runs
take the routed partition netlist of run R3 (``12_final.v``, copied with its
``12_final.spef`` from ``build/cdp_channel`` into ``build/switchsdf``) with SDF
written from its extracted parasitics by ``scripts/write_sdf.tcl``, once at SS
(0.63 V, 100 C) and once at FF, without OCV derates. The SS runs are made as
follows:

::

   LEVEL=cdp_channel BUILD=build/switchsdf SDF_CORNER=slow \
     SDF_NETLIST=build/switchsdf/12_final.v SDF_SPEF=build/switchsdf/12_final.spef \
     SDF_FILE=build/switchsdf/cdp_channel_slow.sdf \
     openroad -no_init -no_splash -exit scripts/write_sdf.tcl
   scripts/run_switch_sim.sh --bench channel --channel-netlist build/switchsdf/12_final.v \
     --channel-sdf build/switchsdf/cdp_channel_slow.sdf --window 400 --tolerance 5 --corner ss \
     --build build/switchsdf
   scripts/run_switch_sim.sh --bench cdp --channel-netlist build/switchsdf/12_final.v \
     --channel-sdf build/switchsdf/cdp_channel_slow.sdf \
     --probes tests/switch/cdp_probes_channel_netlist.svh --window 400 --tolerance 5 --corner ss \
     --build build/switchsdf --time-limit 5400

The FF runs use ``SDF_CORNER=fast`` and ``--corner ff``. In the cdp bench the
four partitions are the routed netlist and the top is RTL. The top is not
routed yet, so the run of its own netlist is open. The following table gives
the results. Switch times are the longest of each run, in ps and in cycles of
the slower clock of the switch (clk_std, or scan_clk for scan entry and
exit). The phases are the shortest high or low phase seen at the mux outputs.

=======  ==============  ======  ===============  ===============  ========  =============  ========================
Bench    Netlist         Corner  PLL switch       Scan switch      core_clk  ring_core_clk  Failing scenarios
                                                                   phase     phase
=======  ==============  ======  ===============  ===============  ========  =============  ========================
mux      RTL             none    5750 ps, 4.60    28700 ps, 2.87   500 ps    0 ps           reset_std_stopped_high,
                                                                                            scan_from_standard,
                                                                                            scan_exit_after_edge
channel  RTL             none    5750 ps, 4.60    28700 ps, 2.87   500 ps    0 ps           as the mux bench
channel  routed, R3      SS      5546 ps, 4.44    28792 ps, 2.88   480 ps    89 ps          reset_std_stopped_high,
                                                                                            scan_exit_after_edge
channel  routed, R3      FF      5649 ps, 4.52    28751 ps, 2.88   488 ps    94 ps          reset_std_stopped_high,
                                                                                            scan_exit_after_edge
cdp      RTL             none    5750 ps, 4.60    22900 ps, 2.29   500 ps    3340 ps        reset_std_stopped_high
cdp      partitions R3,  SS      5592 ps, 4.47    22992 ps, 2.30   480 ps    3338 ps        reset_std_stopped_high
         top RTL
cdp      partitions R3,  FF      5612 ps, 4.49    22951 ps, 2.30   488 ps    3340 ps        reset_std_stopped_high
         top RTL
=======  ==============  ======  ===============  ===============  ========  =============  ========================

Every switch that ends does so within 4.6 cycles of the slower clock, against
the limit of 12. On the layout the core_clk phases are 480 ps low and 520 ps
high at SS (488 ps and 512 ps at FF), because the port buffer, clock gate and
OR3 pass the rising edge faster than the falling one. The shortest core_clk
phase is therefore 30 ps above the 450 ps limit at SS. The failing scenarios
are the two known misses of the mux, and no scenario fails on the layout that
passes in RTL:

* reset_std_stopped_high. With clk_std stopped high while selected, core_clk
  stays high and rst_n cannot bring clk_fast back, because the clock gate's
  latch is closed while its clock is high. Stopped PLL clocks must stop low.
* scan_exit_after_edge and scan_from_standard. scan_mode falls on the plain
  AO22 ring scan mux while ring_clk is high and ring_rst_n is released, and
  ring_core_clk gets a low phase of 89 ps at SS (100 ps in RTL). In
  scan_from_standard both ring_clk and scan_clk are high as scan_mode falls.
  RTL shows a zero-width low phase there and the layout none, because the
  simulator drops a pulse shorter than the delay of the cell it enters, so
  the layout run does not clear that case.

The same benches on the partition of run R4, after its timing ECO
(``make switch-sim-layout``), fail the same scenarios. The channel bench
gives a longest PLL switch of 5544 ps and a shortest core_clk phase of
481 ps at SS, and a ring_core_clk low phase of 90 ps at SS and 94 ps at FF.

The SDF is rewritten for Icarus by ``tests/switch/sdf_for_icarus.py`` with
three approximations. The conditional delay arcs of a cell are merged into one
arc with the largest delay of each edge. Timing checks are left out, since
Icarus does not model them, so a setup or hold violation at a synchronizer
gives no X. The wires from the partition's input pins to their first cells are
left out, because Icarus cannot annotate a wire that ends on a port of the
annotated module. They are 1.5 ps at most on the clock and reset pins, and up
to 32.1 ps on the unbuffered scan_mode net at SS.

5 Test entry and exit
=====================

scan_mode is static in test, and changes only while rst_n is asserted. Because
rst_n clears the enables of the inputs that are not selected, test is entered
and left without depending on a PLL clock. Test is entered as follows:

1. Assert rst_n.
2. Raise scan_mode. The clk_fast and clk_std enables are cleared at once, and
   the reset synchronizers are bypassed.
3. Run scan_clk. u_sync_scan opens the scan_clk gate two scan_clk edges later,
   while rst_n is still low, so the synchronous resets act on scan_clk.
4. Release rst_n after at least 40 ns.
5. Shift with scan_en at 1 and capture with scan_en at 0, on scan_clk.

Test is left by asserting rst_n, lowering scan_mode, which clears the scan_clk
enable, and releasing rst_n after at least 40 ns with clk_fast running. The
functional state after test is that of rst_n. The switch simulation covers
entry, capture and exit with scan_en and scan_mode offset by one cycle either
way.

6 Clock tree
============

6.1 Structure
-------------

The clocks enter at the west edge. A script of the project's own builds the
trunks of clk_fast, clk_std, scan_clk and ring_clk in the north band, each with
one tap for each level. All taps of a trunk are matched to the delay of the
farthest one, at P3. Each level pays the delay to P3, and the levels start
equal. Each tap drops from the band to the level's mux, which stands at the
centre of the level's registers. The tree builder then builds the leaf tree
below each ``u_combine/Y`` and below each ``u_ring_mux``. The SRAM clock pins
join the register tree of their level, not a separate macro tree.

Clock cells are SLVT. The trunks run on M6 in the band with a double-width,
double-spacing rule, and the leaf trees are estimated with the wire resistance
of M5. In shift, the ring flops and the core flops of a level both run on
scan_clk, and each level's ring tree is therefore built to the latency of its
core tree.

6.2 Insertion delay and skew
----------------------------

The insertion delay from the clock port to the registers, through the mux, is
limited to 600 ps at SS in each mode. The budget is split as the following
table gives.

===============================================  ======
Part                                             ps
===============================================  ======
trunk, port to mux input, matched to P3          200
mux, clock gate and OR3                          110
leaf tree                                        260
reserve                                          30
total                                            600
===============================================  ======

Skew is limited to 80 ps among the registers of a partition and to 100 ps
between any partition and the top, in each mode. Hold must close in all three
modes on the one tree, and across the levels. The trunk trial, the achieved
insertion delay and skew of each level and mode, and the flat skew across
levels are measured by the project's scripts and recorded in runs/.
