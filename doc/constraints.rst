============================
Greiz-CDP timing constraints
============================

Both levels, the top ``greiz_cdp`` and the channel partition ``cdp_channel``,
are constrained in the three sign-off modes ``fast``, ``standard`` and
``shift``, and in the mode ``capture``, which the project's own capture check
reads. The levels share one set of clock, mode, derate and crossing files,
and each has its own port budgets. Every figure is in ps and fF, as the SDC
writes them.

1 Clocks
========

Every mode defines the four clocks on their ports, because the enable
synchronizers of the clock mux keep running on clk_fast and clk_std in every
mode. The clocks are listed below.

============ ======== ================= ================
Clock        Period   Setup uncertainty Hold uncertainty
============ ======== ================= ================
clk_fast     1000     30                8
clk_std      1250     37.5              8
ring_clk     10000    300               8
scan_clk     10000    300               8
============ ======== ================= ================

The mode decides which clock leaves each level's mux, as the next table
shows. The core clock is the one behind ``u_clock_mux/u_combine``, and the
ring side is clocked behind ``u_clock_mux/u_ring_mux``.

=========== ========== ========== ==========================================
Mode        Core clock Ring side  Other clocks
=========== ========== ========== ==========================================
fast        clk_fast   ring_clk   clk_std, scan_clk at the mux synchronizers
standard    clk_std    ring_clk   clk_fast, scan_clk at the mux synchronizers
shift       scan_clk   scan_clk   clk_fast, clk_std at the mux synchronizers
capture     scan_clk   scan_clk   clk_fast, clk_std at the mux synchronizers
=========== ========== ========== ==========================================

Clocks are ideal until the tree is built. A session that sets
``::clock_tree_built`` to 1 before reading the SDC gets every clock
propagated, and the port budgets then count from the mean arrival at the
port registers (``at_mean_arrival``).

On-chip variation is 5% early and late on every cell and net. The SRAM
macros (fakeram7_256x32 in the partition, fakeram_256x128 at the top) have a
typical view only and carry 10% on their delays and a late 10% on their
checks. An early check derate is left out, because it would shorten their
hold requirement.

2 Modes and case analysis
=========================

Each level has one ``cdp_clock_mux``. A mode closes the clock gates of the
two inputs that the mux does not pass, holds the test controls, and disables
the inputs of ``u_combine`` and ``u_ring_mux`` that carry no clock in the
mode. The timer's clock network ignores constants, so without the disabled
inputs the closed gates' clocks would still reach every register for
check_setup. The enable of the selected input is never held, because an ICG
whose ENA is held at 1 passes no rising edge in OpenSTA. The settings of
each mode are listed below (pins under ``u_clock_mux/``).

=========== =============================== ========= ======= ============== ============ =========
Mode        ENA held at 0                   scan_mode scan_en u_combine      u_ring_mux   SI arcs
                                                              disabled       disabled     disabled
=========== =============================== ========= ======= ============== ============ =========
fast        u_gate_std, u_gate_scan         0         0       B, C           A1           yes
standard    u_gate_fast, u_gate_scan        0         0       A, C           A1           yes
shift       u_gate_fast, u_gate_std         1         1       A, B           B1           no
capture     u_gate_fast, u_gate_std         1         0       A, B           B1           yes
=========== =============================== ========= ======= ============== ============ =========

The table gives release 1.0's constraints. In release 1.1 the patched copy
(``eco/ring_mux/constraints.patch``) sets the glitch-free ring scan mux,
``u_clock_mux/u_ring_mux``, as it sets the core mux: the unused gate's enable
is held at 0 and the matching input of its OR2 ``u_ring_mux/u_combine`` is
disabled, as the following table gives.

=========== ====================== ================
Mode        ENA held at 0          u_combine input
                                   disabled
=========== ====================== ================
fast        u_gate_scan            B
standard    u_gate_scan            B
shift       u_gate_ring            A
capture     u_gate_ring            A
flow        u_gate_scan            none
=========== ====================== ================

The first stages of ``u_ring_mux/u_sync_ring`` and ``u_sync_scan`` sample the
other side's enable and latch copy, so they are bounded to one core clock
period from the other clock with their hold checks removed, as the core
mux's first stages are. The flow SDC keeps repair off ``u_ring_mux/u_combine``
in place of the AO22.

Where scan_en is held at 0, every arc into the SI pin of a scan flop is
disabled (``set_disable_timing -to SI``), because the kit's SDFH flops keep
a default SI check that is not conditioned on SE. The proof is made at every
read of the SDC: the scan flops are taken as the registers that have an SI
pin, the timer's constant propagation must give 0 on every one of their SE
pins, and the read stops with an error otherwise.

At the top, each partition is timed by its view, which is written with its
mux free and has arcs from all four clock pins. The top therefore holds at 0
the clock pins of ``u_channel*`` whose clocks the partitions' muxes do not
pass in the mode, as listed below. Without them the column bus was timed
from clk_fast into the view's clk_std arcs. Where scan_en is 0, the arcs into
the partitions' scan_in pins are disabled too, after the same check on every
partition's scan_en pin.

=========== ================================
Mode        u_channel* pins held at 0
=========== ================================
fast        clk_std, scan_clk
standard    clk_fast, scan_clk
shift       clk_fast, clk_std, ring_clk
capture     clk_fast, clk_std, ring_clk
=========== ================================

Two further modes serve the flow. ``flow`` is read by placement, the clock
tree and repair. It is the fast mode with scan_en free and no disabled
inputs, so that the shift paths get hold repair on the one tree. Because
scan_en is free there, the flow's own report of the final stage times the
scan_en paths at clk_fast and ring_clk: at T15 it reads a setup slack of
-809.8 ps, and the worst paths of clk_fast and ring_clk in its report start at
scan_en. No sign-off mode times those paths at those clocks, so that figure
is no sign-off figure; each mode's own run is. ``views``
writes the partition's timing views. It holds nothing and leaves out the
uncertainty, the budgets, the crossings and the port driver, so the views
cover every mode and carry the partition's own tree.

3 Port environment
==================

Every input, clocks included, is driven by BUFx4_ASAP7_75t_R. Every output
drives 5 fF at the partition (the channel wire and the neighbour's input)
and 10 fF at the top. Timing views are written without a driving cell,
because write_timing_model would add the driver's delay to every arc.

4 Port budgets
==============

Every budget counts from the mean clock arrival at the level's own port
registers. Each entry below gives the maximum and the minimum delay. The
column, ISP and ring ports carry no data in shift and capture and keep the
fast figures on scan_clk there.

4.1 Top
-------

The column, ISP and ring figures of the top are the specification's, and
the tester gets the ring's 4000 ps each way on the scan ports in shift and
capture. The top's budgets are listed below.

======================= =========== ========== ========== ================
Ports                   Clock       fast       standard   shift, capture
======================= =========== ========== ========== ================
col_* in                core        500 / 0    600 / 0    500 / 0
isp_* out               core        450 / 0    560 / 0    450 / 0
ring_in_* in            ring side   4000 / 0   4000 / 0   4000 / 0
ring_out_* out          ring side   4000 / 0   4000 / 0   4000 / 0
scan_in* in             core        200 / 0    250 / 0    4000 / 0
scan_out* out           core        bounded    bounded    4000 / 0
scan_en, scan_mode in   core        200 / 0    250 / 0    2000 / 0
======================= =========== ========== ========== ================

In the functional modes scan_in and the test controls take a fifth of the
core period. scan_out is bounded by one core period without a hold check
(section 5), because the chain ends toggle with core and ring data while
nothing samples them. Before the chains are stitched, scan_out is tied low
and takes a fifth of the period like scan_in.

4.2 Partition
-------------

The partition's column and ISP pins are wired straight to the top's ports,
so its budget is the top's plus 60 ps for the top's port buffer and the wire
across the margin and the north band at SS. The column bus therefore
arrives at 560 ps in fast and 660 ps in standard, and the ISP outputs leave
510 ps and 620 ps before the next edge.

The load, tap, ring and scan chains hop from a register of one partition to
a register of its neighbour across a channel of at most 12 um. The hop's
period is shared as follows:

* The sender reaches its pin 300 ps after its mean clock arrival, which
  covers clock-to-output, the port buffer and the route to the edge.
* The receiver takes the word 400 ps after its own mean arrival, which adds
  20 ps of channel wire and 80 ps of skew between the two partitions.
* The sender holds the word for 80 ps after its mean arrival, so the
  receiver can take a minimum input delay of 0.

The sender's output delay is the period less the setup uncertainty less
300 ps. In shift and capture each chain ends on a lockup latch that opens at
the falling edge of scan_clk, so the scan ports count the same shares from
half a period. The budgets that result are listed below.

======================= =========== ============= ============= ================
Ports                   Clock       fast          standard      shift, capture
======================= =========== ============= ============= ================
col_* in                core        560 / 0       660 / 0       560 / 0
isp_* out               core        510 / 0       620 / 0       510 / 0
load_in_*, tap_in_*     core        400 / 0       400 / 0       400 / 0
load_out_*, tap_out_*   core        670 / -80     912.5 / -80   9400 / -80
ring_in_*               ring side   400 / 0       400 / 0       400 / 0
ring_out_*              ring side   9400 / -80    9400 / -80    9400 / -80
scan_in*                core        200 / 0       250 / 0       5400 / 0
scan_out*               core        bounded       bounded       4400 / -80
scan_en, scan_mode      core        200 / 0       250 / 0       2000 / 0
======================= =========== ============= ============= ================

The partition's sign-off configuration holds the same figures.

5 Exceptions
============

Sign-off counts as an exception every case analysis, disabled arc and path
exception at its line of the SDC, over the three sign-off modes. The whole
sign-off run of R4 counts 37 exceptions in the partition, and that of T15
counts 45 at the top, which are the partition's 37 and the 8 lines of the
top's partition settings. Every crossing between clocks and every
asynchronous input is bounded by ``set_max_delay -ignore_clock_latency`` of
one core period (1000, 1250 or 10000 ps), with its hold check removed by
``set_false_path -hold``. No exception is a multicycle path or names a whole
clock pair. The exceptions are listed below with the lines each group
holds.

=========================== ========= ===== =================== ==================================================
Group                       Partition Top   Modes               Reason
=========================== ========= ===== =================== ==================================================
mux gates closed            6         6     all                 the mode's unselected inputs (section 2)
u_combine inputs disabled   6         6     all                 the closed gates' clocks stay off the registers
test controls held          4         4     all                 scan_mode and scan_en set the mode
u_ring_mux input disabled   2         2     all                 the ring side's unselected clock
idle SI arcs                1         1     fast, standard      SE is held at 0, proven at each read
mux enable crossings        6         6     all                 each first stage of u_sync_fast, u_sync_std and
                                                                u_sync_scan samples the other inputs' enables,
                                                                the scan gate's copy latch and the select, all
                                                                from foreign clocks
ring node crossings         8         8     fast, standard      the request and the ring side's reset enter core
                                                                synchronizers, the acknowledge and the core reset
                                                                enter ring synchronizers, the request fields are
                                                                loaded by the core only after the synchronized
                                                                request, and the read data is taken by the ring
                                                                side only after the synchronized acknowledge
resets                      2         2     all                 rst_n and ring_rst_n assert without a clock and
                                                                release through the reset synchronizers, and in
                                                                shift the bypass passes them straight to the
                                                                registers, where they stay released
scan_out bound              2         2     fast, standard      the chain ends are not sampled
partition clock pins held   0         7     all                 the views cover every mode (section 2)
partition scan_in disabled  0         1     fast, standard      each partition's scan_en is at 0, proven at each
                                                                read
total                       37        45
=========================== ========= ===== =================== ==================================================

Two groups remove paths inside one clock. The idle SI arcs and the
partitions' scan_in arcs drop the chain hops between registers of the core
clock. Both rest on the constant check of section 2, which stops the read if
any SE pin or partition scan_en pin is not 0. The mode settings rest on the
switch simulation (``make switch-sim``), whose monitor at every mux output
checks that each switch settles on the selected input's period with no
phase under 450 ps. The scan_out bound has no capture clock, since no
register samples scan_out in the functional modes.

Sign-off also counts the endpoints that each path exception covers, in each
mode, so a bound and its hold removal count twice. The endpoints covered by
each pair are listed below. Doubled and summed over the modes they give the
714 excepted endpoints of R4 and the 800 of T15.

=========================== ========= ========= ========= ========= ========= =========
Pair                        Partition Partition Partition Top       Top       Top
\                           fast      standard  shift     fast      standard  shift
=========================== ========= ========= ========= ========= ========= =========
enables into u_sync_fast    1         1         0         1         1         0
enables into u_sync_std     1         1         0         1         1         0
enables into u_sync_scan    0         0         1         0         0         1
request and ring reset      2         2         \-        2         2         \-
acknowledge and core reset  2         2         \-        2         2         \-
request fields              25        25        \-        25        25        \-
read data                   16        16        \-        16        16        \-
resets                      13        13        220       21        21        247
scan_out bound              8         8         \-        8         8         \-
sum                         68        68        221       76        76        248
=========================== ========= ========= ========= ========= ========= =========

6 Capture
=========

The capture mode times stuck-at capture, in which scan_clk clocks the core
and the ring side of a level and scan_en is 0. Its case analysis is given in
section 2 and its budgets are those of shift. The paths between the ring
side and the core, which are crossings in the functional modes, are ordinary
timed paths, so the ring node carries no exception. The SDC of this mode
holds the groups of section 5 except the ring node crossings and the scan_out
bound, with the capture lines of the test controls and the ring mux.

``make capture-timing`` times the mode at SS for setup and at SS and FF for
hold, on the partition alone and flat for the top. On R4 the partition reads
+4.33 ps of setup at tap_out_data[8] and +5.59 ps of hold at FF, and on T15
the top reads +343.5 ps and +5.6 ps.

7 Hand-off constraints
======================

``make handoff`` writes each sign-off mode of each level as one flat SDC,
``LEVEL_MODE.sdc``, beside the level's other views. Each is the timer's own
copy (write_sdc), taken in a session of its own after the mode's file is read
on the final database with its extracted parasitics at SS and the tree
propagated. Every clock, case value, budget and exception is expanded to
ports and leaf pins, and every budget carries the reference pin chosen at SS.
A first line ``set_units -time ps -capacitance fF`` is added, since write_sdc
gives no units. Read back on R4 and T12, each of the six files gave the same
worst setup and hold slack at SS as the mode's own file. The shift file
differs from its mode file in one respect: scan_en is left free and the SE
pin of every clock gate outside the muxes is held at 0, because OpenSTA
passes no rising edge through a gate whose SE is held at 1 and would leave
the gated registers untimed. The pins are held before the mode file is
read, so that the budgets' reference pin is chosen with the gated
registers clocked. ``make handoff-shift-check`` compares both shift files
with flat timing (Greiz-CDP integration notes, section 8). The top's Liberty
views are written in the views mode, which the top has no file for. Its
session reads the top's clock, mode, partition, environment and derate files
with the mode set to ``views``, and leaves out the budgets and crossings as
the partition's views mode does.

8 Files
=======

Each mode file sets the mode and sources its level's file, which sources the
rest. The files are listed below.

============================== =================================================
File                           Contents
============================== =================================================
LEVEL_MODE.sdc                 mode name, for fast, standard, shift, capture
                               and flow
cdp_channel_views.sdc          partition timing views
cdp_channel.tcl, greiz_cdp.tcl level's macro list and load, source order
cdp_helpers.tcl                mode clocks, pin lookup, scan flop check,
                               budget procedures
cdp_clocks.tcl                 clocks, uncertainty, propagation
cdp_modes.tcl                  mux case analysis, disabled mux inputs, test
                               controls, idle scan inputs
greiz_cdp_partitions.tcl       partition clock pins and scan inputs held at
                               the top
cdp_environment.tcl            drivers and loads
cdp_derates.tcl                on-chip variation
cdp_channel_ports.tcl          partition port budgets
greiz_cdp_ports.tcl            top port budgets
cdp_crossings.tcl              crossings and asynchronous resets
============================== =================================================

The SDC names ports and leaf pins only. A module path is accepted with
slashes, as a hierarchical netlist gives it, or with dots, as a flattened one
gives it, and a path that matches neither stops the read.

9 Flat timing and summed drop
=============================

Sign-off times the top through the partitions' views, so it leaves out the
paths inside them and any difference between a view and its netlist.
``make flat-timing`` times the top with the four partition copies as
netlists in OpenSTA, one session for each mode and corner, setup at SS and
hold at SS and FF, and measures insertion delay and skew in each sign-off
mode. It reads the top's mode file with ``greiz_cdp_partitions.tcl`` left
out, since in a flat design that file would stop clk_std at the partitions'
mux synchronizers. Each copy then gets ``cdp_modes.tcl``,
``cdp_crossings.tcl`` and ``cdp_derates.tcl`` with ``current_instance`` set
to it. The partition's own clocks, drivers, loads and budgets are not read,
because its ports are wires of the top. The top's budgets count from the
mean arrival over every register of the flat design, and in shift every
clock gate outside the muxes has SE held at 0, so that its registers are
timed. The run fails on a negative slack, an insertion or skew over its
limit, a missing input, a constraint error, a cell without Liberty or a
driver without parasitics.

Insertion delay is the latest late arrival at a register or SRAM clock pin
of a level. Skew within a partition is the spread of its sinks' arrivals,
each taken midway between early and late, and skew from a partition to the
top is the difference of their mean arrivals. The constraints set no
maximum transition on clock paths, so no script of the project measures
clock-pin slew.

``scripts/ir_total.tcl`` adds the worst static drop of each rail at the
partition and at the top, each from its own sign-off report, and compares
the sum with the total of the Greiz-CDP specification, section 10.

10 Open
=======

- The crossing entries for the scan hops between partitions and for the
  partitions' reset pins are of the scheme that sign-off accepts on its
  reason alone, and it notes them as not verified. Their reasons rest on the
  modes' constraints (scan_en at 0 in fast and standard) and on the
  partition's own reset check.
- The capture mode bounds rst_n and ring_rst_n like asynchronous inputs, so
  it assumes that they stay released during capture. No simulation of the
  project pulses them there.
- The reference pins of the hand-off SDC are chosen at SS. At TT and FF
  they may lie a little off the mean arrival that sign-off finds at those
  corners.
- On the release 1.2 partition database (R6), the hand-off session reads
  the hand-off SPEF with 20 drivers unannotated and 18 partly annotated,
  among them the ring scan mux cells and the clock and test enable pins of
  the SRAM clock gates. OpenSTA on the hand-off netlist annotates every
  loaded driver of the same SPEF, and so does the session on release 1.0's
  database. The release 1.2 budgets therefore count from a reference pin
  chosen on partly estimated arrivals, 1.12 ps at SS from the one that
  flat timing chooses, and the partition's shift port paths read that much
  off flat timing (``make handoff-shift-check``).
- In shift, check_setup names rst_n and ring_rst_n as inputs without an
  input delay and the D pins of the ring node's two reset synchronizers'
  first stages as unconstrained, at each level and in flat timing alike.
  Those pins have the setup check of the reset bound, and the ports carry
  no budget by design (Greiz-CDP integration notes, section 6).
