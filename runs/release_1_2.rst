.. ============================================================================
.. release_1_2.rst : release 1.2, make signoff from a clean checkout (RL3)
.. ============================================================================

RL3: release 1.2
================

Release 1.2 is ``make signoff`` from a clean checkout of commit 19944fc.
The target (``eco/power/release.sh``) builds release 1.0 at both levels
from synthesis to GDS with the partition's views, the ring scan mux ECO of
release 1.1 and the SRAM clock gate ECO of both levels, runs the sign-off
command on both power configurations in the frame's window and over the
whole run, and the project's scripts on the power layouts, with steps that
do not depend on each other side by side. The checkout was made with
``git clone`` into a folder beside the working copy, its build folder a
link to an empty folder, and the target ran in an empty environment at 8
threads for the release 1.0 stages and 6 for the ECO stages (``NUM_CORES``
and ``ECO_CORES`` of the Makefiles)::

    git clone <repository> release && cd release
    env -i PATH=$PATH HOME=/root TERM=dumb make signoff

1. Build
--------

The run started at 12:22 and ended at 16:35 with exit status 0 (4 h 13
min); the last line of its log reads ``RELEASE 1.2 PASS: every step
passed``. Each step's times, as ``build/release/steps.txt`` gives them
(start, end, minutes, verdict)::

    partition_1_0                12:22  13:19    57.3 min  ok
    power_switch_sim             13:19  13:20     0.6 min  ok
    power_xcheck                 13:20  13:20     0.1 min  ok
    ring_partition               13:19  13:53    33.7 min  ok
    power_partition              13:53  14:30    36.9 min  ok
    top_1_0                      13:19  14:34    75.0 min  ok
    signoff_partition            14:30  14:49    19.8 min  ok
    ring_top                     14:34  15:06    31.9 min  ok
    power_switch_sim_layout      14:49  15:23    33.3 min  ok
    power_top                    15:06  15:35    29.1 min  ok
    signoff_top                  15:35  15:51    16.2 min  ok
    power_xcheck_final           15:51  15:53     1.7 min  ok
    power_scan_shift_final       15:53  15:54     0.7 min  ok
    power_slvt_share             15:54  15:54     0.1 min  ok
    power_flat_timing            15:51  15:54     2.5 min  ok
    power_check_floorplan        15:54  15:54     0.5 min  ok
    power_macro_insertion        15:54  15:55     1.0 min  ok
    power_ir_total               15:55  15:55     0.0 min  ok
    power_capture_timing         15:54  15:56     1.7 min  ok
    signoff_partition_run        15:51  16:07    15.9 min  ok
    power_switch_sim_top         15:51  16:21    29.5 min  ok
    signoff_top_run              16:07  16:35    28.2 min  ok

2. Releases 1.0 and 1.1 rebuild unchanged
-----------------------------------------

The run's release 1.0 and ring mux ECO databases were compared with those
of release 1.1's run RL2 (commit 33a8e25), file by file, with ``md5sum``,
the SPEF without its date line, and the GDS with the date fields of its
library and structure records set to zero (a short Python reader of the
GDS records; none of these is a project check):

* Release 1.0: the partition's synthesized netlist, final netlist, DEF and
  database, LEF and Liberty views and scan chain list, and the top's
  routed, timing-ECO and final databases, final netlist, DEF and scan
  chain list are byte for byte RL2's; both SPEF files differ in the date
  line only, and both GDS files in their date fields only (176 and 199
  dated records).
* Ring mux ECO: the partition's ECO and final databases, final netlist,
  DEF, LEF and Liberty views, and the top's ECO and final databases, final
  netlist and DEF are byte for byte RL2's (R5 and T16); the SPEF files
  differ in the date line and the GDS files in their date fields only.
  The partition's resynthesized netlist differs only in the source paths
  of its ``src`` attributes, since this checkout's build folder is a link.

3. The power ECO rebuilds R6 and T17
------------------------------------

The power ECO's stages of this run were compared with R6 and T17, built
stage by stage in the working copy at commit 1f1b326 (section 3 of
``runs/power_eco.rst``). At both levels the swap, routed, ECO and final
databases, the final netlist and the DEF are byte for byte R6's and T17's;
the SPEF files differ in the date line and the GDS files in their date
fields only. The partition's LEF is the same. Its three Liberty views hold
the same pins and the same timing groups with the same values, but a pin's
timing groups come in another order than in R6's views: the view writer
does not keep one order from run to run. The top's stages, repaired
against these views, gave T17's databases byte for byte.

Every figure of the sign-off command and of the project's scripts is
therefore that of R6 and T17 (``runs/power_eco.rst``), and the rows that
``--record`` wrote into ``runs/signoff.csv`` from R6 and T17 stand.

4. Sign-off
-----------

``make signoff`` ran the sign-off command on both power configurations,
in the frame's window and with the window open::

    SIGNOFF PASS cdp_channel_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS greiz_cdp_power: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS cdp_channel_power_run: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS greiz_cdp_power_run: 31 passed; not applicable: antenna, rebuilt, faults

The figures equal those recorded from R6 and T17:

==========================  ========================  ========================
figure                      cdp_channel_power         greiz_cdp_power
==========================  ========================  ========================
setup slack, SS             +1.888 ps (shift)         +154.54 ps (fast)
hold slack, FF              +5.711 ps                 +6.470 ps
power, frame window, TT     26.161 mW                 126.94 mW (block)
power, whole run, TT        17.473 mW                 92.017 mW (block)
wire                        85,987 um                 137,660 um
cell area                   2,038.0 um2               1,184.9 um2
==========================  ========================  ========================

The checkout stands beside the working copy, so the lock check compared
the specification's locked limits in this run. ``signoff run --release``
ran on this run's databases after ``make signoff`` had ended::

    signoff run signoff/cdp_channel_power.toml --release -j 4 --out build/signoff_release/cdp_channel_power
    SIGNOFF PASS cdp_channel_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/greiz_cdp_power.toml --release -j 8 --out build/signoff_release/greiz_cdp_power
    SIGNOFF PASS greiz_cdp_power: 31 passed; not applicable: antenna, rebuilt, faults

The partition's release run started as ``make signoff`` ended and ran
beside ``make handoff``; the top's ran after both, alone on the machine. Both
give the figures of the plain runs above.

The mutants check runs each equivalence proof under a CPU limit of 20 s
(``prlimit --cpu=20`` in its proof command). A proof stopped by the limit
leaves an empty log, one that reaches the proof's frame limit ends
undecided, and the check counts both as survivors. Its figures in this
release's runs:

=====================================  ================  ================  ==================
run                                    all               control           proved equivalent
=====================================  ================  ================  ==================
partition, frame and whole run         28 / 30 (93.3%)   20 / 20 (100%)    0, 16, 91, 105
partition, --release                   28 / 30 (93.3%)   20 / 20 (100%)    0, 16, 91, 105
top, frame and whole run               28 / 30 (93.3%)   19 / 20 (95%)     5, 28, 96, 98, 99
top, --release                         28 / 30 (93.3%)   18 / 20 (90%)     5, 28, 96, 99
=====================================  ================  ================  ==================

The bars are 26 of 30 and 14 of 20. The partition's survivors are
u_open_ring's clock inverted and request_std's '~scan_mode' stuck at 1,
and the top's u_open_ring's clock (11), a product-tree bit (29) and an
engine gain load (110), each with its argument in the README's open list.
Control mutant 98, the CDS clamp's accumulate condition stuck at 1 in
u_channel3, was proved equivalent in the plain runs and in release 1.1's,
and reached the frame limit undecided in the release run. In the sign-off
of T17 and in a release run of T17 made beside this build's first stages,
the proofs of 5, 29, 98 and 99 ended by the CPU limit, and in the
latter 110's too (27 of 30, 17 of 20 each): the outcome of these proofs
varies with the machine's load.

5. The project's scripts on the power layouts
---------------------------------------------

``make signoff`` ran each of the project's scripts on the patched copy and
the power layouts (the step of section 1 named in brackets), each of which
printed its verdict::

    SWITCH SIMULATION PASS       (power_switch_sim: patched RTL, mux, cdp and channel benches, 2 listed each)
    XCHECK PASS                  (power_xcheck: patched RTL, legal lines and one long line)
    SWITCH SIMULATION PASS       (power_switch_sim_layout: R6 at SS and FF, channel bench 2 listed, cdp bench 4 listed)
    SWITCH TOP PASS              (power_switch_sim_top: whole routed hierarchy at SS and FF)
    XCHECK PASS                  (power_xcheck_final: both routed netlists)
    SCAN SHIFT PASS              (power_scan_shift_final: both levels, every chain)
    FLAT TIMING PASS greiz_cdp   (power_flat_timing)
    FLAT TIMING PASS cdp_channel (power_capture_timing, capture)
    FLAT TIMING PASS greiz_cdp   (power_capture_timing, capture)
    IR TOTAL PASS                (power_ir_total)
    SLVT SHARE PASS: every figure at most 32.0%
    CHECK FLOORPLAN PASS: cdp_channel 12_final, 17 checks
    CHECK FLOORPLAN PASS: greiz_cdp 12_final, 20 checks
    MACRO INSERTION LISTED: 13 macro clocks over 5 ps from release 1.1 (pending macro_clock_insertion)

The listed switch scenarios are the three pending rows outside the
specification's conditions (switch_sim_stopped_high,
switch_sim_scan_stopped_high and switch_sim_ring_mux). The figures are
R6's and T17's (``runs/power_eco.rst``, section 5):

* Flat timing: setup +109.39 ps (fast), +261.98 ps (standard), +369.01 ps
  (shift) at SS, hold +6.47 ps in every mode at FF (the histogram bank 1
  input wd_in[112]).
* Summed IR drop: 0.486 + 1.054 = 1.540% on VDD, 0.519 + 1.005 = 1.524%
  on VSS, against 2.5%.
* SLVT share: 23.6% in the partition, 25.4% of the top's own cells, 23.8%
  of the whole design, against 32%.
* Macro insertion: each SRAM clock 9.0 to 10.5 ps later than release
  1.1's at SS in the partition and 10.8 to 13.2 ps later at the top, the
  release goal of 5 ps missed and listed (``macro_clock_insertion``).

6. Release 1.1 from its own target
----------------------------------

In the same checkout, once the ring mux ECO's top had been built,
``make -j4 signoff-1.1`` ran release 1.1's sign-off beside the later steps
of ``make signoff`` (at a lower priority), on the release 1.0 and ring mux
ECO databases that section 2 compares with RL2. Its make calls for the
levels and the ECO found every stage up to date, and it gave::

    SIGNOFF PASS cdp_channel_ring_mux: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS greiz_cdp_ring_mux: 31 passed; not applicable: antenna, rebuilt, faults
    XCHECK PASS, XCHECK PASS                 (patched RTL; both ECO netlists)
    SWITCH SIMULATION PASS                   (patched RTL; R5 at SS and FF, channel and cdp benches)
    SWITCH TOP PASS                          (whole routed hierarchy at SS and FF)
    SCAN SHIFT PASS                          (both ECO levels, every chain)
    FLAT TIMING PASS                         (greiz_cdp; cdp_channel and greiz_cdp in capture)
    IR TOTAL PASS
    SLVT SHARE PASS: every figure at most 32.0%
    CHECK FLOORPLAN PASS                     (cdp_channel 17 checks, greiz_cdp 20)

It ran from 15:12 to 16:06 and ended with exit status 0. Both sign-off
runs compared the locked limits (the lock check passed), where RL2's ran
without them. The switch scenarios listed are the ring mux ECO's three
pending rows.

7. Hand-off
-----------

``make handoff``, run in the release checkout after ``make signoff`` in
the same empty environment, ended with exit status 0 in 3 min 9 s. It
wrote release 1.2's views under ``build/handoff``, a folder per level: the
GDS, the abstract LEF, the Liberty views at SS, TT and FF (the partition's
from its views folder, the top's one corner a session), the netlist, the
SPEF and the SDC of each mode, from the power ECO's final databases and
constraints.

8. Open
-------

The items that stay open in release 1.2 are listed in the README, under
what is closed and what is open, and in ``signoff/pending``.
