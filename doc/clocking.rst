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
fast        0          0        u_gate_std, u_gate_scan,             clk_fast    ring_clk
                                u_ring_mux/u_gate_scan
standard    0          0        u_gate_fast, u_gate_scan,            clk_std     ring_clk
                                u_ring_mux/u_gate_scan
shift       1          1        u_gate_fast, u_gate_std,             scan_clk    scan_clk
                                u_ring_mux/u_gate_ring
==========  =========  =======  ===================================  ==========  =============

The ring scan mux's gates are those of release 1.1, and capture holds the
same enables as shift. In release 1.0 the ring scan mux is a plain cell that
follows scan_mode, and each mode disables its unused input instead.

Each mode defines all four clocks, because the mux synchronizers of the
closed inputs still clock registers. Stuck-at capture runs on scan_clk with
scan_mode at 1 and scan_en at 0. It is not one of the three sign-off modes.
In capture the ring flops and the core flops of a level are clocked by the same
scan_clk, and the paths between them, which are crossings in function, become
timed paths. They are timed at the SS and FF corners by a capture constraint
set in the project's own timing script. The Greiz-CDP design review gives
the status of that check.

3 Glitch-free muxes
===================

3.1 Core clock mux
------------------

Each level has one ``u_clock_mux``. Each of its three inputs (clk_fast,
clk_std and scan_clk) has an enable synchronizer of two flops in that clock
(``u_sync_fast``, ``u_sync_std``, ``u_sync_scan``) and a clock gate
(``u_gate_fast``, ``u_gate_std``, ``u_gate_scan``). The three gated clocks are
combined by one OR3 kit cell, ``u_combine``, whose output pin ``u_combine/Y``
is the root of the level's core tree. The same module holds the ring scan mux
``u_ring_mux`` of section 3.2.

An input is requested as the following table gives. Its synchronizer samples
the request together with the condition that the other two enables are low,
so an input opens only after the other two gates have closed. A latch,
``u_open_scan``, copies the scan gate's latch. A scan_clk high phase of 5 ns
outlasts the two-flop wait of the PLL inputs, so these are admitted only once
the scan gate has taken its low enable while scan_clk was low.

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
input. The exceptions are the clears without a clock of section 3.4.

3.2 Ring scan mux
-----------------

In release 1.1 the ring clock passes a glitch-free mux of ring_clk and
scan_clk, ``u_clock_mux/u_ring_mux`` (module ``cdp_ring_mux``), built as the
core mux with one input fewer. Each input has an enable synchronizer of two
flops in its own clock (``u_sync_ring``, ``u_sync_scan``), a clock gate
(``u_gate_ring``, ``u_gate_scan``) and a DLLx1 latch that copies the gate's
latch (``u_open_ring``, ``u_open_scan``). An input is requested only while the
other input's enable and latch copy are both low, so it opens only after the
other gate has taken its low enable while its clock was low. The two gated
clocks are combined by an OR2 kit cell, ``u_ring_mux/u_combine``, which drives
ring_core_clk, the root of the level's ring tree. The select is scan_mode,
and the gates' test inputs are tied low. The request and the clear are given
in the following table.

=========  ==========  ===============  ==============================
scan_mode  ring_rst_n  Input requested  Enable cleared at once
=========  ==========  ===============  ==============================
0          1           ring_clk         none
0          0           ring_clk         scan_clk
1          any         scan_clk         none
=========  ==========  ===============  ==============================

The ring side has no clear and is switched only through its synchronizer, in
both directions. ring_clk runs while ring_rst_n is asserted, so a clear
without a clock could land near a ring_clk edge and cut a pulse. The scan
side is cleared by ring_rst_n while scan_mode is 0, so a stopped scan_clk
cannot hold the ring clock after test. That clear acts only at test exit,
when scan_clk is held low (section 5), and then lands while the scan gate's
latch is open and its output low.

At test entry, with both resets asserted, the mux switches from ring_clk to
scan_clk in the following steps, counted from the rise of scan_mode:

1. u_sync_ring carries the dropped request in two ring_clk edges, and the
   ring gate suppresses the next ring_clk edge.
2. u_open_ring falls with the next falling edge of ring_clk.
3. u_sync_scan samples the request within one scan_clk period and carries it
   in two scan_clk edges.
4. The scan gate passes the next scan_clk edge.

That is at most 2.5 ring_clk and 3 scan_clk periods, about 55 ns or 5.5 cycles
of the 10 ns clocks. At test exit, with both resets asserted and scan_clk
held low, ring_rst_n clears the scan enable as scan_mode falls, and
u_open_scan follows at once because scan_clk is low. u_sync_ring then samples
the request within one ring_clk period and carries it in two ring_clk edges,
and the ring gate passes the next ring_clk edge. That is at most 3 ring_clk
periods, about 30 ns. Both are design estimates against the limit of 12
cycles of the slower clock. ring_clk must run through the entry and the exit,
and scan_clk through the entry. The switch simulation times each
ring_core_clk switch as it times core_clk (section 4.4).

The new flops are synchronizers and stay off the scan chains, as the core
mux's do.

3.3 Release 1.0 ring scan mux
-----------------------------

Release 1.0 keeps a plain AO22 kit cell as ``u_ring_mux``, with an inverter on
scan_mode. It passes scan_clk in scan_mode and ring_clk otherwise, at once and
without a synchronizer, and its output ``u_ring_mux/Y`` is the root of the
ring tree. A scan_mode change that meets ring_clk high can therefore cut a
phase of ring_core_clk short, as section 4.5 shows. The release 1.0 databases
and their sign-off are unchanged.

3.4 Clears without a clock
--------------------------

Four enables are cleared asynchronously, as the following table gives.

=======================  ========================================  ==========================
Enable cleared           Event                                     Input clock at the clear
=======================  ========================================  ==========================
core mux, clk_fast       scan_mode rises with rst_n asserted       may run
core mux, clk_std        rst_n asserts with clk_std selected       may run
core mux, scan_clk       scan_mode falls with rst_n asserted       held low
ring mux, scan_clk       scan_mode falls with ring_rst_n asserted  held low
=======================  ========================================  ==========================

The last two land while the gate's latch is open and its output is low, so
they cut no pulse. The first two must not wait for a PLL clock, because test
is entered without one and rst_n must bring a level with a stopped clk_std
back to clk_fast. They therefore stay asynchronous. If such a clear lands
inside the clock gate's enable window around a rising edge of the running
clock, the latch output falls while the clock rises, and that one pulse
leaves the mux shortened or as a runt. The window is the enable setup and
hold of ICGx1_ASAP7_75t_SL for a falling ENA, read from the kit's SLVT
Liberty by OpenSTA at the slews of the routed top T15 and partitions R4
(``u_gate_fast`` and ``u_gate_std`` of the top, P0 and P3). The slews are
those of the clocked change of the same pins, since the clear drives the same
output stage. The following table gives the figures in ps.

======  ===========  ========  ========  ============  ==============  ============
Corner  Gate         ENA slew  CLK slew  Setup         Hold            Window
======  ===========  ========  ========  ============  ==============  ============
SS      u_gate_fast  10 to 29  9 to 23   29.3 to 34.2  -13.2 to -19.3  14.9 to 16.1
SS      u_gate_std   28 to 31  15 to 22  33.9 to 34.3  -19.3 to -19.4  14.6 to 15.0
FF      u_gate_fast  5 to 16   6 to 15   19.3 to 21.7  -9.5 to -9.9    9.8 to 11.8
FF      u_gate_std   14 to 16  9 to 14   21.8 to 22.1  -9.0 to -9.9    11.9 to 13.1
======  ===========  ========  ========  ============  ==============  ============

Release 1.1 resizes the three gates to ICGx2_ASAP7_75t_SL (section 6.3),
whose tables give a window of 12 to 15 ps at SS and 7 to 12 ps at FF for ENA
slews of 10 to 40 ps and clock slews of 10 to 40 ps, read from the Liberty
tables and not at the routed slews.

The hold is negative, so the window lies wholly before the rising edge. At
SS it opens 29 to 34 ps before the edge and closes 13 to 19 ps before it. A
clear earlier than the window removes the pulse, and a later one leaves it
whole. Against the periods of clk_fast and clk_std, a clear at a random phase
meets the window in about 1.6% of scan entries at each level and 1.2% of
rst_n assertions in standard mode. Both
happen with rst_n asserted, while the core flops are in synchronous reset and
are reset again by the following edges. A shortened pulse can still corrupt an
SRAM write in progress, so the calibration must be idle and no coefficients
may be loading when rst_n asserts. The window is listed as a weakness of both
releases. The switch simulation sweeps scan entry over the clk_fast phase
(scenario scan_entry_fast_phase) and rst_n over the clk_std phase
(reset_std_phase), and on the ECO layouts these sweeps give no core_clk
phase under 456 ps at SS and 471 ps at FF. Icarus models the latch without its
setup and hold, so these sweeps show the pulse that the cell delays give and
not a latch that resolves late.

3.5 SRAM clock gates
--------------------

Release 1.2 puts a clock gate in front of each of the 20 SRAM macros, inside
its wrapper (``u_correct/u_bank0..3/u_gate`` in each partition,
``u_cal_histogram/u_bank0..3/u_gate`` at the top). The gate is the design's
cdp_icg wrapper, an ICG cell whose latch is open while the clock is low:

========  ===========================================================
Pin       Net
========  ===========================================================
CLK       the level's core clock, on the leaf net that fed the macro's
          own leaf buffer in release 1.1
ENA       the macro's enable, the net that also drives ce_in
SE        scan_en, as at every clock gate that synthesis infers
GCLK      the macro's clock pin
========  ===========================================================

The enable is made by registers on the same core clock and changes just
after a rising edge, while the latch is closed, so every gated pulse is
whole. The macro sees a rising edge only in a cycle in which its enable is
high, and ce_in still carries the same enable, so a read or a write behaves
as in release 1.1.

In the functional modes and in stuck-at capture scan_en is 0 and the gate
follows the access. The enable is timed at the gate's ENA pin against the
gate's own setup, at the gate's clock pin, in place of ce_in at the macro
pin against the macro's 55 ps (50 ps with the 10% derate). In release 1.1
the ce_in slack in fast mode at SS was at least +254 ps in the partition
(R5) and +441 ps at the top (T16), far above the 55 ps that the review of
the plan asked for before a gate could take ce_in itself, so no shallower
enable is used. In shift, scan_en is 1 and holds every gate open, so each
macro takes every scan_clk edge, as in release 1.1. OpenSTA passes no
rising edge through an ICG cell whose SE is held at 1, so the project's own
timing (the ECO repair, the flat timing script) releases scan_en in shift,
as it does for the inferred gates; the sign-off command times the gates
with SE held.

Each gate stands at the place of the macro's own leaf buffer, which it
replaces, and is of the ICGx5 class. Its clock-to-output delay into the
macro's 25 fF clock pin is a few ps longer than that of the BUFx8 it
replaces; the arrival at each macro clock pin is compared with release
1.1's by ``make power-macro-insertion``, and the figures stand in the
power ECO's record under runs/.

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
takes at most 2 clk_std and 3 clk_fast periods. Each pulse at the mux output
comes from a whole pulse of one input, and the gap between the last pulse of
the old input and the first of the new one is longer than either clock's low
phase. On the layout, though, the trunk and the mux pass the rising edge of
clk_fast faster than the falling one (section 6.3), so the low phase at a mux
output is shorter than at the pin. On release 1.2's layouts a 500 ps low
phase at the pin gives 456 ps at SS, about 44 ps less (switch simulation of
T17 with R6, ``make power-switch-sim-top``), against the 450 ps limit at
every mux output. The low phase that clk_fast needs at the pins is given in
the Greiz-CDP integration notes, section 4.1. The ring scan mux of
release 1.1 switches at test entry and exit only, within the times of
section 3.2. These figures are design estimates. The measured switch times
and phases come from the switch simulation of sections 4.4 to 4.7.

4.3 Switch during traffic
-------------------------

A switch outside vertical blanking, or with a chain busy, is not allowed. If it
happens, pixels, status bits and chain words near the switch are undefined,
but no clock glitches and nothing hangs. Ring frames still return, if need be
through the ring node's timeout.

4.4 Switch simulation
---------------------

The switch simulation runs the bench clocks of section 1 into the muxes and
watches every mux output (``u_combine/Y`` and the ring scan mux output,
``u_ring_mux/u_combine/Y`` in release 1.1 and ``u_ring_mux/Y`` in release
1.0) with a period and pulse-width monitor after the one in the PlTbUtils
Components library. A switch is timed from the change of the level's select
(MODE bit 0, rst_n or scan_mode) to the first output edge that lines up with an edge of the new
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
                                                               clk_std stopped low, clk_std stopped
                                                               while selected and while requested,
                                                               scan entry and exit from fast and
                                                               standard mode with scan_en leading
                                                               and lagging, scan exit with ring_clk
                                                               high
channel    one cdp_channel, MODE written over its ring node    as the mux bench
cdp        greiz_cdp with its five muxes, MODE written over    column traffic with a switch to
           the ring at each level                              standard and back in blanking, three
                                                               phase offsets, clk_std stopped while
                                                               selected, rst_n with clk_std stopped
                                                               low, scan entry and exit as the mux
                                                               bench, scan exit with ring_clk high
                                                               swept over 1 ns
=========  ==================================================  ======================================

The scan scenarios follow the sequence of section 5, with both resets
asserted around each scan_mode change. Each bench also runs three scenarios
outside the specification's conditions, so that their figures stay known:
reset_std_stopped_high (rst_n with clk_std stopped high while selected), and
scan_from_standard and scan_exit_after_edge, in which scan_mode changes with
rst_n asserted and ring_rst_n released.

The benches of release 1.1 time each ring_core_clk switch as they time
core_clk's, against the same limits, and add the scenarios of the following
table to the cdp bench. Each places a change at a set phase of the running
clocks.

=========================  ===============================================================
Scenario                   Change and phases
=========================  ===============================================================
scan_sweep_ring_phase      entry and exit at ten phases of ring_clk, from just after its
                           rise to just before the next, scan_clk held low at exit
scan_sweep_scan_phase      entry at ten phases of a running scan_clk, exit at ten points
                           from just after the fall of a scan_clk held low, ring_clk high
scan_entry_fast_phase      scan entry at ten phases of clk_fast, from 1 ps to 995 ps
                           after its rising edge (section 3.4)
reset_std_phase            rst_n asserted at ten phases of clk_std in standard mode, from
                           1 ps to 1,245 ps after its rising edge (section 3.4)
scan_exit_scan_high        scan_clk stopped high while scan_mode falls, outside the
                           specification's conditions
=========================  ===============================================================

The switch simulation of the ECO layouts reads its own pending list, which
keeps only the scenarios outside the specification's conditions with a known
miss: reset_std_stopped_high (key switch_sim_stopped_high) and
scan_exit_scan_high (key switch_sim_scan_stopped_high). scan_exit_ring_high
must therefore pass there.

In the traffic scenario each partition receives three frames of two lines,
in fast mode, in standard mode and in fast mode again, and the switches are
made in the blanking between the frames as section 4.1 gives. The 16
correction banks and the four histogram banks are written with a known image
before the first frame and compared with it after the last one, and the ISP
valids of every frame are counted (1,024 pixels per line and partition). The
column words change on the falling edge of each partition's core clock, so the
traffic follows the insertion delay of each corner and mode.

The layout runs use SDF written from the extracted parasitics of each routed
netlist by ``scripts/write_sdf.tcl``, once at SS (0.63 V, 100 C) and once at
FF, without OCV derates. The SDF is rewritten for Icarus by
``tests/switch/sdf_for_icarus.py`` with the following approximations:

* The conditional delay arcs of a cell are merged into one arc with the
  largest delay of each edge.
* Timing checks are left out, since Icarus does not model them, so a setup or
  hold violation at a synchronizer gives no X.
* The wires from a partition's input pins to their first cells are left out,
  because Icarus cannot annotate them there. They are 1.5 ps at most on the
  clock and reset pins, and up to 32.8 ps on the scan_mode net at SS. The
  top's wires from its input ports are kept, since its scan_mode net crosses
  the strip to the partitions.
* In the routed hierarchy the top's SDF leaves out its view of the partitions,
  which are annotated from their own SDF.

4.5 Results of the single-level benches
---------------------------------------

Sections 4.5 and 4.6 give the results of release 1.0, with the AO22 ring scan
mux of section 3.3. The RTL runs are ``scripts/run_switch_sim.sh --bench
all``. The partition runs take the routed partition of run R4 with its SDF at SS and FF, as
``make switch-sim-layout`` makes them. In the cdp bench of that target the
top is RTL around the four routed partitions, and it was run at SS only. The
following table gives the results. Switch times are the longest of each run,
in ps and in cycles of the slower clock of the switch (clk_std, or scan_clk
for scan entry and exit). The phases are the shortest high or low phase seen
at the mux outputs in any scenario.

=======  ==============  ======  ===============  ===============  ========  =============  ==========================
Bench    Netlist         Corner  PLL switch       Scan switch      core_clk  ring_core_clk  Failing scenarios
                                                                   phase     phase
=======  ==============  ======  ===============  ===============  ========  =============  ==========================
mux      RTL             none    5750 ps, 4.60    28700 ps, 2.87   500 ps    0 ps           reset_std_stopped_high,
                                                                                            scan_exit_ring_high,
                                                                                            scan_from_standard,
                                                                                            scan_exit_after_edge
channel  RTL             none    5750 ps, 4.60    28700 ps, 2.87   500 ps    0 ps           as the mux bench
channel  routed, R4      SS      5544 ps, 4.44    28792 ps, 2.88   481 ps    90 ps          reset_std_stopped_high,
                                                                                            scan_exit_ring_high,
                                                                                            scan_exit_after_edge
channel  routed, R4      FF      5649 ps, 4.52    28751 ps, 2.88   489 ps    94 ps          as at SS
cdp      RTL             none    5750 ps, 4.60    22900 ps, 2.29   500 ps    0 ps           as the mux bench
cdp      partitions R4,  SS      5750 ps, 4.60    22992 ps, 2.30   481 ps    90 ps          as the mux bench
         top RTL
=======  ==============  ======  ===============  ===============  ========  =============  ==========================

Every switch that ends does so within 4.6 cycles of the slower clock, against
the limit of 12. On the partition's layout the core_clk phases are 481 ps low
and 519 ps high at SS (489 ps and 511 ps at FF), because the port buffer,
clock gate and OR3 pass the rising edge faster than the falling one. The
failing scenarios are the following:

* reset_std_stopped_high. With clk_std stopped high while selected, core_clk
  stays high and rst_n cannot bring clk_fast back, because the clock gate's
  latch is closed while its clock is high.
* scan_exit_ring_high, inside the specification's conditions. scan_mode falls
  on the plain AO22 ring scan mux 5.1 ns after a scan_clk rising edge, while
  ring_clk is high and scan_clk has just fallen. ring_core_clk gets a low phase
  of 90 ps at SS and 94 ps at FF on the layout (100 ps in RTL), although both
  resets are asserted.
* scan_exit_after_edge, the same change with ring_rst_n released, gives the
  same phases.
* scan_from_standard. Both ring_clk and scan_clk are high as scan_mode falls
  with ring_rst_n released. RTL shows a zero-width low phase there and the
  layout none (4,327 ps at SS), because the simulator drops a pulse shorter
  than the delay of the cell it enters, so the layout run does not clear that
  case.

In the cdp bench in RTL, the swept exits before 5.0 ns meet both clocks high
and show the same zero-width phase, in scan_exit_ring_high as in
scan_exit_after_edge.

4.6 Results on the routed hierarchy
-----------------------------------

The whole hierarchy is simulated in the cdp bench from the routed netlist of
the top with its four routed partitions, each level with SDF from its own
extracted parasitics at SS and at FF. The period and pulse-width monitor
watches every mux output, the OR3 and the ring scan mux of each level. The
run is made by ``make switch-sim-top``, which calls
``scripts/run_switch_top.sh``. The script copies both databases, writes the
four SDF files, runs both corners at once and judges the results. It fails
on a phase under 450 ps, a switch over 12 cycles of the slower clock, a
switch that does not end or any other failure of the bench, unless the
scenario's key stands in the pending list of the sign-off configuration.

The following table gives the results of the top of run T15 with the
partitions of run R4 at the SS and FF corners. For each scenario and mux
output it lists the shortest high and low phase in ps, and each switch time
in the order of the run, in cycles of the slower clock of the switch (scan_clk
for scan entry and exit, clk_std otherwise). It is written by the script
into ``build/switchtop/switch_top_table.rst``. "none" marks a switch that did
not end. The release run RL1, on the same layouts rebuilt from a clean
checkout, wrote the same table line for line.

==========================  ======================  =============  =============  ================================  ================================
Scenario                    Output                  SS high / low  FF high / low  SS switches                       FF switches
==========================  ======================  =============  =============  ================================  ================================
traffic_switch              top core_clk            548 / 452      527 / 473      4.5 4.0                           3.6 4.0
traffic_switch              p0 core_clk             548 / 452      528 / 472      3.7 3.7                           3.7 3.8
traffic_switch              p1 core_clk             545 / 455      532 / 468      4.1 4.2                           4.1 4.2
traffic_switch              p2 core_clk             546 / 454      536 / 464      3.6 3.8                           3.7 3.8
traffic_switch              p3 core_clk             543 / 457      535 / 465      4.4 4.0                           4.5 4.0
traffic_switch              top ring_core_clk       5038 / 4962    5015 / 4985    -                                 -
traffic_switch              p0 ring_core_clk        5040 / 4960    5018 / 4982    -                                 -
traffic_switch              p1 ring_core_clk        5036 / 4964    5022 / 4978    -                                 -
traffic_switch              p2 ring_core_clk        5034 / 4966    5022 / 4978    -                                 -
traffic_switch              p3 ring_core_clk        5030 / 4970    5022 / 4978    -                                 -
pll_switch_offset_0         top core_clk            548 / 452      527 / 473      3.6 3.8                           3.7 3.9
pll_switch_offset_0         p0 core_clk             548 / 452      528 / 472      3.8 3.6                           3.9 3.7
pll_switch_offset_0         p1 core_clk             545 / 455      532 / 468      4.2 4.0                           4.3 4.1
pll_switch_offset_0         p2 core_clk             546 / 454      536 / 464      3.8 3.6                           3.9 3.7
pll_switch_offset_0         p3 core_clk             543 / 457      535 / 465      3.6 3.8                           3.7 3.9
pll_switch_offset_0         top ring_core_clk       5038 / 4962    5015 / 4985    -                                 -
pll_switch_offset_0         p0 ring_core_clk        5040 / 4960    5018 / 4982    -                                 -
pll_switch_offset_0         p1 ring_core_clk        5036 / 4964    5022 / 4978    -                                 -
pll_switch_offset_0         p2 ring_core_clk        5034 / 4966    5022 / 4978    -                                 -
pll_switch_offset_0         p3 ring_core_clk        5030 / 4970    5022 / 4978    -                                 -
pll_switch_offset_83        top core_clk            548 / 452      527 / 473      3.9 3.6                           4.0 3.6
pll_switch_offset_83        p0 core_clk             548 / 452      528 / 472      4.1 4.1                           4.1 4.2
pll_switch_offset_83        p1 core_clk             545 / 455      532 / 468      4.5 4.0                           3.5 4.0
pll_switch_offset_83        p2 core_clk             546 / 454      536 / 464      4.0 4.2                           4.1 4.2
pll_switch_offset_83        p3 core_clk             543 / 457      535 / 465      3.8 3.6                           3.9 3.6
pll_switch_offset_83        top ring_core_clk       5038 / 4962    5015 / 4985    -                                 -
pll_switch_offset_83        p0 ring_core_clk        5040 / 4960    5018 / 4982    -                                 -
pll_switch_offset_83        p1 ring_core_clk        5036 / 4964    5022 / 4978    -                                 -
pll_switch_offset_83        p2 ring_core_clk        5034 / 4966    5022 / 4978    -                                 -
pll_switch_offset_83        p3 ring_core_clk        5030 / 4970    5022 / 4978    -                                 -
pll_switch_offset_191       top core_clk            548 / 452      527 / 473      4.0 4.3                           4.0 3.5
pll_switch_offset_191       p0 core_clk             548 / 452      528 / 472      4.2 4.1                           4.2 4.1
pll_switch_offset_191       p1 core_clk             545 / 455      532 / 468      3.5 3.9                           3.6 3.9
pll_switch_offset_191       p2 core_clk             546 / 454      536 / 464      4.1 4.1                           4.2 4.2
pll_switch_offset_191       p3 core_clk             543 / 457      535 / 465      3.9 4.3                           4.0 3.6
pll_switch_offset_191       top ring_core_clk       5038 / 4962    5015 / 4985    -                                 -
pll_switch_offset_191       p0 ring_core_clk        5040 / 4960    5018 / 4982    -                                 -
pll_switch_offset_191       p1 ring_core_clk        5036 / 4964    5022 / 4978    -                                 -
pll_switch_offset_191       p2 ring_core_clk        5034 / 4966    5022 / 4978    -                                 -
pll_switch_offset_191       p3 ring_core_clk        5030 / 4970    5022 / 4978    -                                 -
std_stop_start              top core_clk            548 / 452      527 / 473      4.0 3.7                           4.0 3.8
std_stop_start              p0 core_clk             548 / 452      528 / 472      4.2 3.5                           4.2 3.6
std_stop_start              p1 core_clk             545 / 455      532 / 468      3.5 4.1                           3.6 4.2
std_stop_start              p2 core_clk             546 / 454      536 / 464      4.1 3.5                           4.2 3.6
std_stop_start              p3 core_clk             543 / 457      535 / 465      3.9 3.7                           4.0 3.8
std_stop_start              top ring_core_clk       5038 / 4962    5015 / 4985    -                                 -
std_stop_start              p0 ring_core_clk        5040 / 4960    5018 / 4982    -                                 -
std_stop_start              p1 ring_core_clk        5036 / 4964    5022 / 4978    -                                 -
std_stop_start              p2 ring_core_clk        5034 / 4966    5022 / 4978    -                                 -
std_stop_start              p3 ring_core_clk        5030 / 4970    5022 / 4978    -                                 -
reset_std_stopped_low       top core_clk            548 / 452      527 / 473      3.7 2.1                           3.8 2.0
reset_std_stopped_low       p0 core_clk             548 / 452      528 / 472      3.9 2.1                           4.0 2.0
reset_std_stopped_low       p1 core_clk             545 / 455      532 / 468      4.3 2.1                           4.4 2.0
reset_std_stopped_low       p2 core_clk             546 / 454      536 / 464      3.9 2.1                           4.0 2.0
reset_std_stopped_low       p3 core_clk             543 / 457      535 / 465      3.7 2.1                           3.8 2.0
reset_std_stopped_low       top ring_core_clk       5038 / 4962    5015 / 4985    -                                 -
reset_std_stopped_low       p0 ring_core_clk        5040 / 4960    5018 / 4982    -                                 -
reset_std_stopped_low       p1 ring_core_clk        5036 / 4964    5022 / 4978    -                                 -
reset_std_stopped_low       p2 ring_core_clk        5034 / 4966    5022 / 4978    -                                 -
reset_std_stopped_low       p3 ring_core_clk        5030 / 4970    5022 / 4978    -                                 -
scan_enable_leads           top core_clk            548 / 452      527 / 473      2.3 0.3 4.2 4.0                   2.3 0.3 4.3 4.1
scan_enable_leads           p0 core_clk             548 / 452      528 / 472      2.3 0.3 4.4 4.0                   2.3 0.3 4.5 4.1
scan_enable_leads           p1 core_clk             545 / 455      532 / 468      2.3 0.3 3.8 3.6                   2.3 0.3 3.9 3.7
scan_enable_leads           p2 core_clk             546 / 454      536 / 464      2.3 0.3 4.4 4.0                   2.3 0.3 4.5 4.1
scan_enable_leads           p3 core_clk             543 / 457      535 / 465      2.3 0.3 4.2 4.0                   2.3 0.3 4.3 4.1
scan_enable_leads           top ring_core_clk       5034 / 3299    5014 / 3325    -                                 -
scan_enable_leads           p0 ring_core_clk        5032 / 3308    5018 / 3323    -                                 -
scan_enable_leads           p1 ring_core_clk        5029 / 3310    5022 / 3320    -                                 -
scan_enable_leads           p2 ring_core_clk        5028 / 3312    5021 / 3319    -                                 -
scan_enable_leads           p3 ring_core_clk        5024 / 3316    5022 / 3319    -                                 -
scan_enable_lags            top core_clk            548 / 452      527 / 473      2.3 0.3 4.2 4.0                   2.3 0.3 4.3 4.1
scan_enable_lags            p0 core_clk             548 / 452      528 / 472      2.3 0.3 4.4 4.0                   2.3 0.3 4.5 4.1
scan_enable_lags            p1 core_clk             545 / 455      532 / 468      2.3 0.3 3.8 3.6                   2.3 0.3 3.9 3.7
scan_enable_lags            p2 core_clk             546 / 454      536 / 464      2.3 0.3 4.4 4.0                   2.3 0.3 4.5 4.1
scan_enable_lags            p3 core_clk             543 / 457      535 / 465      2.3 0.3 4.2 4.0                   2.3 0.3 4.3 4.1
scan_enable_lags            top ring_core_clk       5034 / 3289    5014 / 3315    -                                 -
scan_enable_lags            p0 ring_core_clk        5032 / 3298    5018 / 3313    -                                 -
scan_enable_lags            p1 ring_core_clk        5029 / 3300    5022 / 3310    -                                 -
scan_enable_lags            p2 ring_core_clk        5028 / 3302    5021 / 3309    -                                 -
scan_enable_lags            p3 ring_core_clk        5024 / 3306    5022 / 3309    -                                 -
scan_standard_enable_leads  top core_clk            548 / 452      527 / 473      4.2 2.2 0.3                       4.3 2.2 0.3
scan_standard_enable_leads  p0 core_clk             548 / 452      528 / 472      4.4 2.2 0.3                       4.5 2.2 0.3
scan_standard_enable_leads  p1 core_clk             545 / 455      532 / 468      3.8 2.2 0.3                       3.9 2.2 0.3
scan_standard_enable_leads  p2 core_clk             546 / 454      536 / 464      4.4 2.2 0.3                       4.5 2.2 0.3
scan_standard_enable_leads  p3 core_clk             543 / 457      535 / 465      4.2 2.2 0.3                       4.3 2.2 0.3
scan_standard_enable_leads  top ring_core_clk       5034 / 3274    5014 / 3300    -                                 -
scan_standard_enable_leads  p0 ring_core_clk        5032 / 3283    5018 / 3298    -                                 -
scan_standard_enable_leads  p1 ring_core_clk        5029 / 3285    5022 / 3295    -                                 -
scan_standard_enable_leads  p2 ring_core_clk        5028 / 3287    5021 / 3294    -                                 -
scan_standard_enable_leads  p3 ring_core_clk        5024 / 3291    5022 / 3294    -                                 -
scan_exit_ring_high         top core_clk            548 / 452      527 / 473      2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4   2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4
scan_exit_ring_high         p0 core_clk             548 / 452      528 / 472      2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4   2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4
scan_exit_ring_high         p1 core_clk             545 / 455      532 / 468      2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4   2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4
scan_exit_ring_high         p2 core_clk             546 / 454      536 / 464      2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4   2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4
scan_exit_ring_high         p3 core_clk             543 / 457      535 / 465      2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4   2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4
scan_exit_ring_high         top ring_core_clk       5034 / 3274    5014 / 3300    -                                 -
scan_exit_ring_high         p0 ring_core_clk        1524 / 161     1494 / 188     -                                 -
scan_exit_ring_high         p1 ring_core_clk        1403 / 283     1381 / 302     -                                 -
scan_exit_ring_high         p2 ring_core_clk        1322 / 63      1306 / 79      -                                 -
scan_exit_ring_high         p3 ring_core_clk        1276 / 109     1272 / 112     -                                 -
reset_std_stopped_high      top core_clk            548 / 452      527 / 473      4.2 none                          4.3 none
reset_std_stopped_high      p0 core_clk             548 / 452      528 / 472      4.4 none                          4.5 none
reset_std_stopped_high      p1 core_clk             545 / 455      532 / 468      3.8 none                          3.9 none
reset_std_stopped_high      p2 core_clk             546 / 454      536 / 464      4.4 none                          4.5 none
reset_std_stopped_high      p3 core_clk             543 / 457      535 / 465      4.2 none                          4.3 none
reset_std_stopped_high      top ring_core_clk       5038 / 4962    5015 / 4985    -                                 -
reset_std_stopped_high      p0 ring_core_clk        5040 / 4960    5018 / 4982    -                                 -
reset_std_stopped_high      p1 ring_core_clk        5036 / 4964    5022 / 4978    -                                 -
reset_std_stopped_high      p2 ring_core_clk        5034 / 4966    5022 / 4978    -                                 -
reset_std_stopped_high      p3 ring_core_clk        5030 / 4970    5022 / 4978    -                                 -
scan_from_standard          top core_clk            548 / 452      527 / 473      3.8 2.2 0.5                       3.9 2.2 0.5
scan_from_standard          p0 core_clk             548 / 452      528 / 472      4.0 2.2 0.5                       4.1 2.2 0.5
scan_from_standard          p1 core_clk             545 / 455      532 / 468      4.4 2.2 0.5                       4.5 2.2 0.5
scan_from_standard          p2 core_clk             546 / 454      536 / 464      4.0 2.2 0.5                       4.1 2.2 0.5
scan_from_standard          p3 core_clk             543 / 457      535 / 465      3.8 2.2 0.5                       3.9 2.2 0.5
scan_from_standard          top ring_core_clk       5034 / 3264    5014 / 3290    -                                 -
scan_from_standard          p0 ring_core_clk        5032 / 3273    5018 / 3288    -                                 -
scan_from_standard          p1 ring_core_clk        5029 / 3275    5022 / 3285    -                                 -
scan_from_standard          p2 ring_core_clk        5028 / 3277    5021 / 3284    -                                 -
scan_from_standard          p3 ring_core_clk        5024 / 3281    5022 / 3284    -                                 -
scan_exit_after_edge        top core_clk            548 / 452      527 / 473      2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4   2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4
scan_exit_after_edge        p0 core_clk             548 / 452      528 / 472      2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4   2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4
scan_exit_after_edge        p1 core_clk             545 / 455      532 / 468      2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4   2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4
scan_exit_after_edge        p2 core_clk             546 / 454      536 / 464      2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4   2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4
scan_exit_after_edge        p3 core_clk             543 / 457      535 / 465      2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4   2.3 0.3 2.3 0.3 2.3 0.4 2.3 0.4
scan_exit_after_edge        top ring_core_clk       5034 / 3264    5014 / 3290    -                                 -
scan_exit_after_edge        p0 ring_core_clk        1534 / 161     1504 / 188     -                                 -
scan_exit_after_edge        p1 ring_core_clk        1413 / 283     1391 / 302     -                                 -
scan_exit_after_edge        p2 ring_core_clk        1332 / 63      1316 / 79      -                                 -
scan_exit_after_edge        p3 ring_core_clk        1286 / 109     1282 / 112     -                                 -
==========================  ======================  =============  =============  ================================  ================================

The two corners ran at once in 1,581 s (SS) and 1,557 s (FF) with Icarus.
The results are as follows:

* In the traffic scenario every partition delivered its pixels in each of
  the three frames at both corners, and the coefficient and histogram words
  were unchanged after the two switches.
* Every switch that ends takes at most 4.5 cycles of clk_std or 2.3 cycles
  of scan_clk, against the limit of 12.
* The core_clk phases are set by the duty cycle that the trunk and the mux
  give clk_fast. At SS the core clocks are 452 ps to 457 ps low, 2 ps to 7 ps
  above the limit, and at FF the shortest is 464 ps.
* scan_exit_ring_high follows the specification's sequence and still misses.
  Its exits with ring_clk high give ring_core_clk low phases of 63 ps (P2) to
  283 ps (P1) at SS and 79 ps to 302 ps at FF. The ring domain is in reset
  then, and the ring reads after test return the reset values.
* reset_std_stopped_high fails at every mux as on the partition alone.
* scan_exit_after_edge gives the same phases as scan_exit_ring_high, and
  scan_from_standard none under 3,264 ps. In both ring_rst_n is never
  asserted, so the ring flops keep the data shifted into them, and ring reads
  after test return wrong data until ring_rst_n is asserted.

The script accepts a miss only in the scenarios of the following table, and
only while the scenario's key stands in the pending list of the sign-off
configuration.

==========================  ==========================  =====================================
Scenario                    Key                         Condition
==========================  ==========================  =====================================
reset_std_stopped_high      switch_sim_stopped_high     outside the specification's conditions
scan_from_standard          switch_sim_ring_mux         outside the specification's conditions
scan_exit_after_edge        switch_sim_ring_mux         outside the specification's conditions
scan_exit_ring_high         switch_sim_ring_mux_reset   inside the specification's conditions
==========================  ==========================  =====================================

4.7 Results of release 1.1
--------------------------

The switch simulation of release 1.1 runs the cdp bench on the ECO layouts of
the top (T16) and the partitions (R5), at SS and FF, as section 4.6 describes
(``make eco-switch-sim-top``), and the channel bench on R5 alone
(``make eco-switch-sim-layout``). The following table gives the figures over
all five levels of the routed hierarchy.

=============================================  ===============  ===============  ===================
Figure                                         SS               FF               Limit
=============================================  ===============  ===============  ===================
longest core_clk switch                        4.5 cycles       4.5 cycles       12 cycles
longest ring_core_clk switch                   5.3 cycles       5.3 cycles       12 cycles
shortest core_clk phase                        456 ps (P0)      471 ps (P2)      450 ps
shortest ring_core_clk phase                   4965 ps (top)    4981 ps (P3)     450 ps
scan_exit_ring_high, ring_core_clk             4965 ps          4981 ps          450 ps
=============================================  ===============  ===============  ===================

The switch times count cycles of the slower clock of each switch. The
channel bench on R5 alone gives 486 ps and 4994 ps as the shortest core and
ring phases at SS. Four scenarios fail, and each is listed in the ECO's
pending list as a sequence outside the specification's conditions:
reset_std_stopped_high (clk_std stopped high), scan_exit_scan_high (scan_clk
stopped high at exit) and, on the whole hierarchy only, scan_from_standard
and scan_exit_after_edge, in which ring_rst_n is released as scan_mode falls.
Those two keep every ring_core_clk phase whole on the ECO layouts, but the
first ring frame after the exit returns wrong data at the top and at P0,
because the ring flops are live while the ring mux changes source.

5 Test entry and exit
=====================

scan_mode is a static test-mode input. It changes only while rst_n and
ring_rst_n are both asserted, and it falls only while scan_clk is held low.
rst_n clears the enables of the core mux's inputs that are not selected, so
test is entered and left without depending on a PLL clock. ring_rst_n holds
the ring nodes in reset while ``u_ring_mux`` changes its input, and clears the
ring mux's scan_clk enable at exit. scan_en may change one scan_clk cycle
before or after scan_mode. Test is entered as follows:

1. Assert rst_n and ring_rst_n.
2. Raise scan_mode, with ring_clk and scan_clk running. The clk_fast and
   clk_std enables are cleared at once and the reset synchronizers are
   bypassed.
3. u_sync_scan of the core mux opens the scan_clk gate two scan_clk edges
   later, while rst_n is still low, so the synchronous resets act on
   scan_clk. The ring mux closes its ring_clk side and opens its scan_clk
   side within about 55 ns (section 3.2).
4. Release rst_n and ring_rst_n after at least 40 ns.
5. Shift with scan_en at 1 and capture with scan_en at 0, on scan_clk, from
   the sixth scan_clk cycle after scan_mode rose, when both muxes pass
   scan_clk.

Test is left as follows:

1. Assert rst_n and ring_rst_n.
2. Stop scan_clk low.
3. Lower scan_mode. The scan_clk enables of both muxes are cleared at once,
   the core mux returns to clk_fast within three clk_fast cycles and the ring
   mux to ring_clk within about 30 ns.
4. Release both resets after at least 40 ns, with clk_fast and ring_clk
   running. scan_clk may run again once scan_mode has fallen.

The functional state after test is that of rst_n and ring_rst_n together.
The switch simulation of section 4.4 runs entry, shift, capture and exit in
this order, with scan_en leading and lagging scan_mode by one cycle.

scan_clk must be low or running whenever scan_mode is 0, from power-up on.
The latches of the scan inputs of both muxes (``u_gate_scan`` and
``u_open_scan`` of the core mux and of ``u_ring_mux``) open only while
scan_clk is low, and no reset reaches a closed latch. A scan_clk held high
from power-up can therefore leave any level without core_clk or
ring_core_clk, and no reset recovers it.

A scan_clk stopped high while scan_mode falls is outside the specification's
conditions. Both scan gates' latches are then closed with their enables high,
so core_clk and ring_core_clk stay high at every level until scan_clk falls,
and resets released meanwhile act on no clock edge (scenario
scan_exit_scan_high). A clk_std that stops high while it is selected is
outside them too, and the chip's PLL outputs must stop low (scenario
reset_std_stopped_high). Lowering scan_mode with ring_rst_n released is also
outside them, because the ring flops then keep the data shifted into them
(scenarios scan_exit_after_edge and scan_from_standard).

In release 1.0 the exit rule has no condition on scan_clk, and the plain
``u_ring_mux`` is not glitch-free. If scan_mode reaches it while ring_clk is
high and shortly after scan_clk has fallen, ring_core_clk gets a short low
phase, also with both resets asserted (scenario scan_exit_ring_high, down to
63 ps at P2 at SS on T15). The ring flops are then held in reset, so no ring
state is used, but the phase is below the 450 ps limit and is a listed miss
of release 1.0. With ring_rst_n released the ring flops are live on the short
phase.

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
below each ``u_combine/Y`` and below each ring scan mux output. The SRAM clock
pins join the register tree of their level, not a separate macro tree.

Clock cells are SLVT. The trunks run on M6 in the band with a double-width,
double-spacing rule, and the leaf trees are estimated with the wire resistance
of M5. In shift, the ring flops and the core flops of a level both run on
scan_clk, and each level's ring tree is therefore built to the latency of its
core tree.

The release 1.0 ring tree of each level was padded by the tree stage with
delay buffers to within 4 ps of the core tree's mean arrival in shift, with
the AO22 in its path. The clock gate of the release 1.1 ring mux adds about
20 ps at SS (10 ps at FF) to the ring path, by estimate. The ECO therefore
removes or resizes ring delay buffers at each level, each named in the ECO's
frozen-design table with its reason, until the ring tree's mean arrival is
again within 4 ps of the core tree's in shift. This is checked in the ECO's
timing report before routing, because the partition's ring_out setup in shift
(+4.3 ps in R4) and the core-to-ring hold paths have no margin for a 20 ps
shift.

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

6.3 Low phase at the mux outputs
--------------------------------

The muxes pass whole phases, but each cell from the clk_fast port to a mux
output passes the rising edge at a delay of its own and the falling edge at
another. The low phase at the output is therefore the half period less the
difference of the two path delays, and the high phase gains the same amount.
The following table gives the rise and fall delay of each group of stages at
SS, in ps, from the port's ideal edges to the OR3 output of each level. A
stage is a cell with the wire to the next cell. The figures come from
``scripts/clock_stages.tcl`` on the routed top T15 with the partitions of R4
in mode fast (OpenSTA, extracted parasitics, nominal delays without the OCV
derates). The script also lists each cell of every path with its slews.

=====================  ==============  ==============  ==============  ==============  ==============
Stages                 Top             P0              P1              P2              P3
=====================  ==============  ==============  ==============  ==============  ==============
trunk buffers          87.1 / 96.2     134.6 / 149.1   171.1 / 189.0   171.1 / 189.0   224.8 / 249.1
tap and pad buffers    178.2 / 201.7   118.9 / 134.1   73.8 / 83.0     80.9 / 90.0     none
partition port buffer  none            23.8 / 26.4     25.0 / 27.9     24.5 / 27.0     70.4 / 77.8
clock gate, ICGx1      37.7 / 31.8     32.3 / 28.8     32.3 / 28.8     32.3 / 28.8     32.8 / 29.9
OR3x2                  31.6 / 53.5     27.6 / 46.8     27.6 / 46.8     27.6 / 46.8     27.6 / 46.9
total                  334.5 / 383.2   337.2 / 385.3   329.7 / 375.5   336.3 / 381.5   355.6 / 403.7
low phase, STA         451.3           452.0           454.2           454.8           452.0
low phase, simulation  452             452             455             454             457
=====================  ==============  ==============  ==============  ==============  ==============

The last row is the switch simulation of section 4.6 at SS. The two agree
within 1 ps at four levels and within 5 ps at P3. The OR3 narrows the low
phase most, by 19 to 22 ps, because its output falls through the rise of its
internal NOR3 stage, with three transistors in series. The trunk, tap, pad
and port buffers narrow it by 1 to 8 ps each, 30 to 33 ps in all, and the
clock gate widens it by 3 to 6 ps. At FF the same run gives low phases of 459
to 474 ps, the shortest at P3, where the trunk buffers narrow it most.

Release 1.1 resizes the OR3 to OR3x1 and the three clock gates to ICGx2 at
every level, a change of sizes that the ECO's frozen-design table names. The
smaller OR3 passes the rise and the fall closer together, and the larger gate
drives it faster. The same script on the ECO layouts T16 and R5 gives the
following low phases at the OR3 outputs, in ps.

======  =====  =====  =====  =====  =====
Corner  Top    P0     P1     P2     P3
======  =====  =====  =====  =====  =====
SS      457.1  456.4  458.7  459.8  459.3
FF      477.9  476.4  474.1  469.5  465.3
======  =====  =====  =====  =====  =====

At SS that is 4.9 to 7.3 ps more than release 1.0, while the worst insertion
falls from 545.5 to 530.2 ps and the skew stays at 45.1 ps in a partition and
39.6 ps in the top (``make eco-flat-timing``).

