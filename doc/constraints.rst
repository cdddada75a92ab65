============================
Greiz-CDP timing constraints
============================

The design is constrained in three sign-off modes, ``fast``, ``standard`` and
``shift``, at both levels, and in a ``capture`` mode that is not signed off.
The top ``greiz_cdp`` and the channel partition
``cdp_channel`` share one set of clock, mode, derate and crossing files, and
each level has its own port budgets. All figures are in ps and fF, as the SDC
writes them.

1 Clocks
========

Every mode defines the four clocks on their ports, because the enable
synchronizers of the clock mux keep running on clk_fast and clk_std in every
mode. The clocks and their uncertainties are listed below.

============ ======== ================= ================
Clock        Period   Setup uncertainty Hold uncertainty
============ ======== ================= ================
clk_fast     1000     30                8
clk_std      1250     37.5              8
ring_clk     10000    300               8
scan_clk     10000    300               8
============ ======== ================= ================

Clocks are ideal until the tree is built. A session that sets
``::clock_tree_built`` to 1 before reading the SDC gets every clock
propagated, and the port budgets then count from the mean arrival at the port
registers through ``at_mean_arrival``.

On-chip variation is 5% early and late on every cell and net. The SRAM macros
(fakeram7_256x32 in the partition, fakeram_256x128 at the top) have a typical
view only and carry 10% on their delays and a late 10% on their checks. An
early check derate is left out, because it would shorten their hold
requirement.

2 Modes
=======

Each level has one ``cdp_clock_mux``. A mode closes the clock gates of the two
inputs that the mux does not pass by case analysis on their ENA pins, and
holds the test controls. The enable of the selected input is never held,
because an ICG whose ENA is held at 1 passes no rising edge in OpenSTA. The
settings of each mode are listed below.

=========== =========================================== ========= =======
Mode        ENA held at 0 (u_clock_mux/...)             scan_mode scan_en
=========== =========================================== ========= =======
fast        u_gate_std/u_cell, u_gate_scan/u_cell       0         0
standard    u_gate_fast/u_cell, u_gate_scan/u_cell      0         0
shift       u_gate_fast/u_cell, u_gate_std/u_cell       1         1
capture     u_gate_fast/u_cell, u_gate_std/u_cell       1         0
flow        u_gate_std/u_cell, u_gate_scan/u_cell       0         free
views       none                                        free      free
=========== =========================================== ========= =======

The ``flow`` mode is read by placement, the clock tree and timing repair. It
is the fast mode with scan_en free, so that the shift paths get hold repair on
the one tree. The fast and standard modes are read for the placement reports.
The ``views`` mode writes the partition's timing model and holds nothing, so
the model has arcs from all four clock pins. It leaves out the uncertainty,
which the top applies itself, and must be read with ``::clock_tree_built``
set on the routed partition, so that the arcs carry the partition's own
tree. One view is written for each corner, each in a session of its own.

The ``capture`` mode times stuck-at capture, in which scan_clk clocks the core
and the ring side of a level and scan_en is 0. The paths between the ring
side and the core, which are crossings in the functional modes, are then
ordinary timed paths and carry no exception. Its port budgets are those of
shift. It is read by the project's own timing script and is not a mode of the
sign-off configurations.

At the top, the partitions' own muxes run in the top's mode, but their views
cover every mode. The top therefore holds, by case analysis, the clock pins of
``u_channel*`` whose clocks the partitions' muxes do not pass in that mode
(clk_std and scan_clk in fast, clk_fast and scan_clk in standard, clk_fast,
clk_std and ring_clk in shift and capture). Without them, a trial timing run
of the top (OpenSTA at SS with ideal clocks, a Yosys netlist of the top and a
partition view written from these constraints) timed the column bus from
clk_fast into the partition's clk_std arcs and reported a false setup miss of
303 ps on u_channel0/col_code[0] in fast mode. With them the path is timed on
clk_fast alone.

2.1 Clocks stopped at the mux
-----------------------------

OpenSTA stops the closed gates' clocks for timing, because their GCLK pins are
constant under the case analysis. Its clock network, which check_setup reads,
ignores constants, however. Before the change below, check_setup on the placed
partition reported 1,596 register clock pins with multiple clocks in every
mode (715 at the top), because clk_std and scan_clk still reached every
register behind ``u_combine`` and scan_clk or ring_clk every register behind
``u_ring_mux``. Each sign-off mode and the capture mode therefore also disable
the inputs of these two cells that carry no clock in the mode. The inputs
disabled are listed below.

=========== ===================== =======================
Mode        u_clock_mux/u_combine u_clock_mux/u_ring_mux
=========== ===================== =======================
fast        B, C                  A1 (scan_clk)
standard    A, C                  A1 (scan_clk)
shift       A, B                  B1 (ring_clk)
capture     A, B                  B1 (ring_clk)
=========== ===================== =======================

The selected input keeps its path through its clock gate, and clk_fast and
clk_std stay defined for the mux synchronizers. The flow mode, from which the
tree is built, keeps the case analysis alone. check_setup now reports no
register with multiple clocks at either level in any of the four modes.

2.2 Scan inputs while scan_en is 0
----------------------------------

The kit's SDFH flops have setup and hold arcs on SI that are conditioned on SE
and, beside them, a default arc that is not. With scan_en held at 0 the
conditioned arcs drop out, but the default arc stays, so OpenSTA timed every
chain hop in the functional modes. Where a hop passes from one clock root to
the other (a lockup latch on the core clock into a ring flop, or scan_in into
a ring flop), it was timed between unrelated clocks. On the placed top, with
LANES at 6, this gave a setup miss of 35.7 ps in fast mode at
ring_out_data[29] from scan_in[7], and the placement before it missed by
83.8 ps at u_channel0/scan_in[1] from the lockup latch scan_lockup_1_end.

In fast, standard and capture, every arc into the SI pin of a scan flop is
therefore disabled (``set_disable_timing -to SI``). At the top, the arcs into
the partitions' scan_in pins are disabled as well, since the partition's view
knows nothing of scan_en. No scan flop selects SI while SE is 0, so no real
path is lost. The proof is made at every read of the constraints: the SDC
takes the scan flops as the registers that have an SI pin, checks that the
timer's constant propagation gives 0 on every one of their SE pins and on
every partition's scan_en pin, and stops with an error otherwise. Shift times
every SI pin and every partition scan_in pin as before, and the flow mode
leaves them timed, so that hold is repaired on the chain hops.

3 Port environment
==================

Every input, clocks included, is driven by BUFx4_ASAP7_75t_R. Every output
drives 5 fF at the partition (the channel wire and the neighbour's input) and
10 fF at the top. Timing views are written without a driving cell, either in
the views mode or with SDC_NO_DRIVER set to 1, because write_timing_model
would add the driver's delay to every arc.

4 Top-level port budgets
========================

The top's budgets are the specification's and are listed below. Each counts
from the mean clock arrival at the top's port registers. Minimum delays are 0.

======================= ============ ========== ========== ==========
Ports                   Clock        fast       standard   shift
======================= ============ ========== ========== ==========
col_* in                core clock   500        600        500
isp_* out               core clock   450        560        450
ring_in_* in            ring side    4000       4000       4000
ring_out_* out          ring side    4000       4000       4000
scan_in* in             core clock   200        250        4000
scan_out* out           core clock   200 or     250 or     4000
                                     bounded    bounded
scan_en, scan_mode in   core clock   200        250        2000
======================= ============ ========== ========== ==========

The core clock is clk_fast in fast, clk_std in standard and scan_clk in
shift. The ring side runs on ring_clk, and on scan_clk in shift. In shift the
column, ISP and ring ports carry no data and keep the fast figures on
scan_clk. In the functional modes scan_in takes a fifth of the core period. So does
scan_out while the chains are not stitched and the RTL ties it low. Once the
netlist has lockup latches (``scan_lockup_*``), scan_out is bounded by one
core period like an asynchronous output, because the chain ends toggle with
core and ring data while nobody samples them.

5 Partition port budgets
========================

5.1 Column bus and ISP
----------------------

The column and ISP ports of the top wire straight to the partition's pins, so
the partition's budget is the top's budget plus an allowance for the top's
wiring between its port and the partition's pin. The allowance is 60 ps,
which covers the port buffer and the wire across the top's margin and the
north band at SS. The column bus therefore arrives at 560 ps in fast and
660 ps in standard, and the ISP outputs must leave 510 ps and 620 ps before
the next edge. Minimum delays stay at 0, which is the safe side of the wire's
own delay.

The budgets count from each level's own mean clock arrival. The trunks give
every level the same insertion, and the top is timed by the partition's
view, which carries the partition's own latency, so a difference in mean
arrival between the levels shows at the top and not here.

5.2 Neighbour chains
--------------------

The load, tap, ring and scan chains hop from a register of one partition to a
register of its neighbour across a channel of at most 12 um. The hop's period
is shared between the two partitions as follows:

* The sender must reach its pin 300 ps after its mean clock arrival. That
  covers clock-to-output, the port buffer and the route to the edge.
* The receiver takes the word 400 ps after its own mean arrival. That adds
  20 ps for the channel wire and 80 ps for the difference between the two
  partitions' mean arrivals to the sender's 300 ps.
* The sender holds the word for 80 ps after its mean arrival, so the receiver
  can take a minimum input delay of 0 with the same 80 ps of skew.

The sender's output delay is the period less the setup uncertainty less
300 ps. In shift each chain ends on a lockup latch that opens at the falling
edge of scan_clk, so the scan ports count the same shares from half a
period: scan_out leaves 5000 - 300 - 300 = 4400 ps before the edge and scan_in
arrives at 5000 + 400 = 5400 ps. The resulting budgets are listed below.

======================= ============ ============= ============= =============
Ports                   Clock        fast          standard      shift
======================= ============ ============= ============= =============
col_* in                core clock   560 / 0       660 / 0       560 / 0
isp_* out               core clock   510 / 0       620 / 0       510 / 0
load_in_*, tap_in_*     core clock   400 / 0       400 / 0       400 / 0
load_out_*, tap_out_*   core clock   670 / -80     912.5 / -80   9400 / -80
ring_in_*               ring side    400 / 0       400 / 0       400 / 0
ring_out_*              ring side    9400 / -80    9400 / -80    9400 / -80
scan_in*                core clock   200 / 0       250 / 0       5400 / 0
scan_out*               core clock   200 / 0 or    250 / 0 or    4400 / -80
                                     bounded       bounded
scan_en, scan_mode      core clock   200 / 0       250 / 0       2000 / 0
======================= ============ ============= ============= =============

Each entry gives the maximum and minimum delay. The partition's sign-off
configuration holds the same figures under ``[[timing.port]]``.

6 Exceptions
============

Every crossing between clocks and every asynchronous input is bounded by
``set_max_delay -ignore_clock_latency`` of one core period (1000, 1250 or
10000 ps by mode), with its hold check removed by ``set_false_path -hold``.
No exception covers a path within one clock, and none names a whole clock
pair. The disabled scan input checks of section 2.2 are not path exceptions,
and those inside one clock rest on the proof given there. The exceptions are
listed below.

================ ====================================== ============== ==========================================
Crossing         Paths                                  Modes          Reason
================ ====================================== ============== ==========================================
mux enables      foreign clocks to                      all            each first stage samples the other inputs'
                 u_clock_mux/u_sync_*/u_stage1/D                       enables, the scan gate's copy latch and
                                                                       the select, all from foreign clocks
ring request     ring clock to u_ring_node/u_sync_req   fast, standard the request and the ring side's reset
                 and u_sync_ring_reset first stages                    enter core synchronizers
ring acknowledge core clock to u_ring_node/u_sync_ack   fast, standard the acknowledge and the core reset enter
                 and u_sync_core_reset first stages                    ring synchronizers
request fields   ring clock to u_ring_node/reg_write,   fast, standard held by the ring side and loaded by the
                 reg_addr, reg_wdata                                   core only after the synchronized request
read data        core clock to u_ring_node/hold_data    fast, standard held by the core and taken by the ring side
                                                                       only after the synchronized acknowledge
resets           from rst_n and ring_rst_n              all            asserted without a clock, released through
                                                                       the reset synchronizers, and passed
                                                                       straight to the registers in shift and
                                                                       capture
scan output      to scan_out*, once the chains are      fast, standard the chain ends are not sampled
                 stitched
================ ====================================== ============== ==========================================

In shift and capture the ring side and the core both run on scan_clk, so the
ring node's paths are timed as ordinary ones and carry no exception there.

7 Files
=======

The constraint files are listed below. Each mode file sets the mode and
sources its level's file, which sources the rest in order.

============================== =================================================
File                           Contents
============================== =================================================
<level>_<mode>.sdc             mode name, for fast, standard, shift, capture
                               and flow
cdp_channel_views.sdc          partition timing views
cdp_channel.tcl, greiz_cdp.tcl level's macro list and load, source order
cdp_helpers.tcl                mode clocks, pin lookup, scan flop check,
                               budget procedures
cdp_clocks.tcl                 clocks, uncertainty, propagation
cdp_modes.tcl                  clock mux case analysis, stopped mux inputs,
                               test controls, idle scan inputs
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
gives it, and a path that matches neither stops the read. The crossing
exceptions rely on these names: u_clock_mux/u_sync_*/u_stage1,
u_gate_*/u_cell, u_ring_node/u_sync_*/g_bit[0].u_stage1 and the ring node's
registers reg_write, reg_addr, reg_wdata and hold_data. The mode settings
also name u_clock_mux/u_combine, u_clock_mux/u_ring_mux and, at the top, the
partitions' scan_en and scan_in pins. Scan flops are found as the registers
that have an SI pin, whatever their cell.

8 Checks of the constraints
===========================

The early sign-off run (``signoff run signoff/LEVEL.toml --early``) reads
every sign-off mode's SDC and judges the budgets, derates, drivers, loads,
exception reasons and unconstrained endpoints. Slack, clock latencies and the
reference pins of the budgets are judged only by a whole run on the routed
layout, which has not been made yet. The top's configuration names the
partition's views through ``partition_views``, which defaults to the flow's
folder. The flow writes the SS view only, so an early run of the top judges
the partition's paths only when ``-D partition_views=DIR`` points to a folder
that also holds TT and FF views of the placed partition.

The runs on the placed databases at LANES = 6 are listed below, before and
after the changes of sections 2.1 and 2.2. The top's runs used TT and FF views
written from the placed partition in sessions of one corner each.

=============================== ================== ==================
Run                             cdp_channel        greiz_cdp
=============================== ================== ==================
early run, before               PARTIAL, no fail   PARTIAL, no fail
early run, after                PARTIAL, no fail   PARTIAL, no fail
exceptions, before / after      28 / 37            35 / 45
timed endpoints, before / after 10,598 / 7,446     9,191 / 7,739
=============================== ================== ==================

The figures of the project's own OpenSTA sessions on the same databases (SS,
placement parasitics, ideal clocks) are listed below in ps. Each worst slack
is over every endpoint of the mode, and the hold slack is the same before and
after.

==================== ============ =========== ====== ================
Level and mode       Setup before Setup after Hold   Registers with
                                                     several clocks,
                                                     before / after
==================== ============ =========== ====== ================
cdp_channel fast     +16.4        +16.4       +6.7   1,596 / 0
cdp_channel standard +16.4        +16.4       +6.7   1,596 / 0
cdp_channel shift    +16.4        +16.4       +6.7   1,596 / 0
greiz_cdp fast       -35.7        +42.5       +18.7  715 / 0
greiz_cdp standard   +164.3       +292.5      +18.7  715 / 0
greiz_cdp shift      +901.0       +901.0      +18.7  715 / 0
==================== ============ =========== ====== ================

The partition's worst setup in every mode is tap_out_data[7] against its
300 ps share, and the worst SI setup in fast mode, +17.1 ps at
u_ring_node/in_frame[15], is no longer timed there. In shift every SI pin is
still timed, with the same slack as before (worst hold +25.0 ps in the
partition and +28.7 ps at the top). check_setup still lists rst_n and
ring_rst_n without an input delay, the stitched scan_out ports without an
output delay in the functional modes, and the partitions' rst_n and
ring_rst_n pins at the top as unconstrained, because they are bounded by
set_max_delay alone. The sign-off run accepts these.

The capture mode was read on both placed databases without a warning beyond
those above. Its figures are listed below in ps, with ideal clocks. The
registers of scan_clk are timed against each other, ring side and core
together.

=========== ============================== ================================
Level       SS setup / hold                FF hold
=========== ============================== ================================
cdp_channel +16.4 (tap_out_data[7]) /      -39.2 (ring_out_data[11]),
            +6.7 (ring_out_data[11])       +6.3 between registers
greiz_cdp   +901.0 (u_sync_fast) /         +0.1 (u_bank3 ce_in)
            +18.7 (u_sync_scan)
=========== ============================== ================================

The partition's misses at FF are its ring, tap and load outputs against the
-80 ps hold share and the column inputs into u_lane_rx, which miss alike in
fast and shift. They wait for hold repair at FF and are not a matter of the
capture mode.

9 Flat timing across the levels
===============================

The sign-off run times the top through the partitions' Liberty views, so it
leaves out the paths inside the partitions and the difference between a view
and the netlist behind it. ``scripts/run_flat_timing.sh`` times the top with
the four partition copies as netlists in OpenSTA (``sta``), in one session for
each mode and corner. Setup is timed at SS, and hold at SS and FF, in fast,
standard and shift, and in capture when asked for. Each session reads the
kit's SS or FF NLDM Liberty of the L, R and SL cells, as the flow's own
stages read them, and the typical SRAM views at both corners.

9.1 Inputs
----------

The session reads the following files. Each default can be replaced on the
command line.

=================== ================================ ==================================
Input               Default                          Option
=================== ================================ ==================================
top netlist         build/greiz_cdp/12_final.v       ``--top-netlist``
top parasitics      build/greiz_cdp/12_final.spef    ``--top-spef``
partition netlist   build/cdp_channel/12_final.v     ``--partition-netlist``
partition SPEF      build/cdp_channel/12_final.spef  ``--partition-spef``
constraints         constraints/                     ``--sdc-dir``
=================== ================================ ==================================

The partition's SPEF is read once for each copy, with ``read_spef -path
u_channelN``. With ``--top-spef none`` the run is a trial on a top netlist
whose own nets carry no parasitics, and it reports no pass. With ``--level
cdp_channel`` the partition is timed alone, with its own mode file, which
serves the capture mode and work on the partition before the top is routed.

9.2 Constraints in a flat session
---------------------------------

The top's mode file is read as it stands, with ``::clock_tree_built`` set.
The four clocks are then defined on the top's ports and propagated. The one
exception is ``greiz_cdp_partitions.tcl``, which the session skips. That file
fits the partitions' views to the mode, and in a flat design it would stop
clk_std at the partitions' mux synchronizers in fast mode. Its check of the
partitions' scan_en pins also fails there, because a hierarchical pin has no
logic value in OpenSTA.

Each copy then gets its own mode settings and crossing exceptions.
``cdp_modes.tcl`` and ``cdp_crossings.tcl`` are sourced once for each copy with
``current_instance`` set to it, so that their pin names resolve inside the
copy. Their port names (scan_mode, scan_en, rst_n and ring_rst_n) resolve to
the top's ports, which drive the same pins of every partition, and repeat the
top's own settings. ``cdp_derates.tcl`` is sourced again with the partition's
SRAM. The partition's clocks, drivers, loads and port budgets are not read,
because its ports are wires of the top and every path through them is timed
whole.

Two differences from the sign-off run of the top remain:

* The top's port budgets count from the mean clock arrival over every
  register of the flat design, the partitions' included. The sign-off run
  counts the top's own registers only.
* In shift, scan_en is held at 1, and a kit clock gate whose SE is held at 1
  passes no rising edge in OpenSTA. Before the constraints are read, the
  session holds SE at 0 at every clock gate outside the clock muxes, with ENA
  left free. The registers behind the gates are then timed on scan_clk and
  count in the mean arrival of the port budgets.

9.3 Clock insertion and skew
----------------------------

The SS session of each sign-off mode also measures the clock tree against the
limits of the Greiz-CDP clocking, section 6.2. The sinks are the register
clock pins and the SRAM clock pins of each level. The mux's own synchronizers
and latch are clocked ahead of the mux and are left out. Each clock that
leaves a mux in the mode is measured alone: the core clock behind
``u_combine`` and ring_clk behind ``u_ring_mux``, both scan_clk in shift. The
figures are taken as the following table gives, from the rising edge's
arrival with the mode's derates.

=============================== ==================================================
Figure                          Measured as
=============================== ==================================================
insertion delay                 latest late arrival at a sink of the level,
                                counted from the top's clock port
skew within a partition         latest less earliest arrival over the
                                partition's sinks, each arrival taken midway
                                between its early and late values
skew from a partition to the    difference between the mean arrival at the
top                             partition's sinks and at the top's own sinks
=============================== ==================================================

The skew between levels is the same difference of mean arrivals that the
partition's chain budgets of section 5.2 allow for. The spread of the top's
own sinks is printed without a limit. A sink with no clock, with several
clocks or without a rising edge fails the run. The constraints set no maximum
transition on clock paths, and no script of the project's own therefore
measures the slew at clock pins.

9.4 Failures
------------

The run prints a FAIL line and exits with an error for any of the following:

* a worst setup or hold slack below zero, or below ``--min-slack``
* an insertion delay or skew over its limit
* a missing input file, an unknown mode, level or corner
* a constraint command that stops with an error
* a cell without Liberty, other than taps, fillers and decaps
* a driver with loads and no parasitics, other than the top's own nets in a
  trial
* a session that ends with an error, or a figure that its summary does not
  give in the expected form

Each session's report in the output folder (``build/flat/LEVEL`` by default)
holds the ten worst endpoints of each path group, the worst path and the
output of check_setup.

9.5 Capture
-----------

The capture mode is timed by the same script with ``--modes capture``, on the
partition alone and flat for the top, with setup at SS and hold at SS and FF.
It has no clock figures, because it is not a sign-off mode.

9.6 Static IR drop over the levels
----------------------------------

``scripts/ir_total.tcl`` adds the worst static drop of each rail at the
partition and at the top, and compares the sum with the total of the Greiz-CDP
specification, section 10. Each level's drop is read from the IR result of its
own sign-off run, the items ``drop/VDD`` and ``drop/VSS`` in report.json of the
run's output folder (``build/signoff/LEVEL`` by default). The script judges
nothing else of that result. It fails when a report is missing, belongs to
another design, holds no IR result or gives a figure that cannot be read. The
four partition copies share one layout, and the partition's figure is
counted once.
