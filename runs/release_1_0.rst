.. ============================================================================
.. release_1_0.rst : release 1.0, make signoff from a clean checkout (RL1)
.. ============================================================================

RL1: release 1.0
================

Release 1.0 is ``make signoff`` from a clean checkout, with every level
built from synthesis through its ECO stages to GDS, the sign-off command run
on each level, and the project's own scripts run on the routed databases.
The checkout was made with ``git clone`` into a folder outside the working
copy, with no build folder, and the target ran with an empty environment at
8 threads (``NUM_CORES`` of the Makefile)::

    git clone <repository> release && cd release
    env -i PATH=$PATH HOME=/root TERM=dumb make signoff

1. First pass, commit 223372c
-----------------------------

The run took 3 h 8 min on this machine. The partition reached GDS in
40 minutes and its views were written one corner per session; its sign-off
run took 7 minutes. The top reached GDS in 55 minutes, the tree stage with
its trunk balancing in 15 of them, and its sign-off run took 17 minutes.
Both sign-off runs passed::

    SIGNOFF PASS cdp_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS greiz_cdp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable there, because the specification's
locked limits are kept outside the repository; the release runs of
section 3 compare them.

The layouts are those of R4 and T15. The top's final database, netlist and
DEF are byte for byte those of T15, as are its routed and ECO databases. The
partition's netlist and extracted parasitics equal R4's (apart from the
date line of the SPEF), and its DEF differs from R4's only in two via
definitions that no wire uses. The partition's three Liberty views hold the
same lines as R4's in another order of timing groups. Every figure of the
sign-off command is therefore that of R4 and T15.

Every project script passed except one. ``make switch-sim`` stopped at
once::

    scripts/run_switch_sim.sh: line 26: FLOW_HOME: FLOW_HOME is not set
    make[1]: *** [Makefile:259: switch-sim] Error 1
    make: *** [Makefile:309: signoff] Error 1

The rule called the script without FLOW_HOME, which the other rules pass
themselves and which the working shell had always set. The script failed as
a check that cannot run should. Commit 99c17d9 exports FLOW_HOME from the
Makefile to every rule. The same rule, run from the fixed Makefile on this
checkout, then passed with its four listed scenarios::

    PASS channel rtl: 16 scenarios, 0 missed, 4 listed
    SWITCH SIMULATION PASS

2. Second pass, commit 99c17d9
------------------------------

The same checkout was brought to commit 99c17d9 with ``git pull``, which
changes only the Makefile and a document, and ``make signoff`` was run again
in the same empty environment. Every stage's inputs hash to the same
content stamps, so no stage was rebuilt, and the target ran the sign-off
command on both levels and every project script again.

The second pass took 1 h 53 min, most of it in the switch simulations, and
``make signoff`` ended with exit status 0::

    SIGNOFF PASS cdp_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS greiz_cdp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    XCHECK PASS                  (RTL, and both routed netlists)
    SWITCH SIMULATION PASS       (RTL: mux, cdp and channel benches, 4 listed each)
    SWITCH SIMULATION PASS       (routed partition, channel and cdp benches, SS and FF)
    SWITCH TOP PASS              (whole routed hierarchy, SS and FF)
    SCAN SHIFT PASS              (both routed levels, every chain)
    FLAT TIMING PASS greiz_cdp
    FLAT TIMING PASS cdp_channel (capture)
    FLAT TIMING PASS greiz_cdp   (capture)
    IR TOTAL PASS
    SLVT SHARE PASS: every figure at most 32.0%
    CHECK FLOORPLAN PASS: cdp_channel 12_final, 17 checks
    CHECK FLOORPLAN PASS: greiz_cdp 12_final, 20 checks

The listed scenarios of the switch simulations are the three rows of the
pending list (switch_sim_ring_mux_reset, switch_sim_ring_mux and
switch_sim_stopped_high), with the figures of section 4.

3. Release runs
---------------

``signoff run --release`` ran on the databases of the first pass, from the
working copy at commit 223372c with its build folder linked to the
release checkout's, so that the locked limits were compared too. The
release bars compare each figure with ``runs/signoff.csv``; that record
was written from T15 and R4 and was not rewritten::

    signoff run signoff/cdp_channel.toml --release -j 8 --out build/signoff_release/cdp_channel
    SIGNOFF PASS cdp_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/greiz_cdp.toml --release -j 8 --out build/signoff_release/greiz_cdp
    SIGNOFF PASS greiz_cdp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff``, run in the release checkout with the same empty
environment, wrote every view of both levels under ``build/handoff`` in
5 minutes.

4. Figures
----------

The sign-off figures of the release runs, with setup at SS and hold at FF
over every mode:

=====================  ==================  ==================
figure                 cdp_channel         greiz_cdp
=====================  ==================  ==================
setup slack            +4.327 ps           +159.781 ps (fast), +288.890 ps (standard), +370.834 ps (shift)
hold slack             +5.594 ps           +11.468 ps
clock-pin slew, TT     54.7 ps             45.4 ps
IR drop, VDD           0.587%              1.067%
power                  26.48 mW            138.78 mW
wire                   85,730 um           137,367 um
die                    6,124.8 um2         61,222.0 um2
exceptions             37, 714 endpoints   45, 800 endpoints
mutants                100%, 100% control  96.7%, 95.0% control
=====================  ==================  ==================

The project's scripts on the release databases:

* Flat timing of the top with its partitions: setup +97.62 ps (fast, SS),
  hold +5.60 ps (shift, FF); insertion at most 545.5 ps (fast, u_channel3),
  skew 45.5 ps in a partition and 39.7 ps at the top, mean arrivals of a
  partition at most 20.5 ps from the top's.
* Capture timing: partition +4.33 ps setup at SS, +5.59 ps hold at FF; flat
  top +343.47 ps and +5.60 ps.
* Summed IR drop: 1.617% on VDD and 1.604% on VSS, against 2.5%.
* SLVT share: 23.5% in the partition, 25.3% of the top's own cells, 23.7% of
  the whole design.
* Floorplan check on both routed levels: 17 and 20 checks pass.
* Scan shift: 8 chains of 197 flops in the partition and 8 chains of 874 or
  875 flops through the whole top, no flop or output error.
* Four-state simulation on RTL and on both routed netlists: pass.
* Switch simulation on the routed partition and on the whole routed
  hierarchy at SS and FF: pass with the listed scenarios only, and the table
  of ``build/switchtop/switch_top_table.rst`` equal to T15's line for line.
