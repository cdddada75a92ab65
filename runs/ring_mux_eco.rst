.. ============================================================================
.. ring_mux_eco.rst : glitch-free ring scan mux ECO of both levels (R5, T16)
.. ============================================================================

R5 and T16: ring scan mux ECO
=============================

Release 1.0 missed one target inside the specification's conditions. With
both resets asserted, scan_mode falling while ring_clk was high gave the plain
AO22 ring scan mux a ring_core_clk low phase of 63 ps at SS and 79 ps at FF at
P2 (run T15 with R4). Release 1.1 replaces that cell at all five levels by a
functional ECO on the release 1.0 databases: R5 is the partition's ECO on R4,
and T16 the top's ECO on T15, timed with R5's views. The RTL, constraint,
bench and switch changes are the patches under ``eco/ring_mux/``, which
``make eco-src`` applies to a copy. The stages are the rules of
``eco/ring_mux/eco.mk`` (``make eco-partition``, ``make eco-top``).

1. Stages
---------

Each level is synthesized again from the patched RTL, which gives the
equivalence reference and the new mux's cells. The swap stage then works on
the release database::

    u_clock_mux/_06_ kept for 3 other loads
    removed: u_clock_mux/u_ring_mux
    added: 19 cells below u_clock_mux/u_ring_mux
    fillers removed under new cells: 119
    clock drivers resized: scan_clk_port_buffer BUFx4_ASAP7_75t_SL to BUFx5_ASAP7_75t_SL
    u_clock_mux/u_combine OR3x2_ASAP7_75t_SL to OR3x1_ASAP7_75t_SL
    u_clock_mux/u_gate_fast/u_cell ICGx1_ASAP7_75t_SL to ICGx2_ASAP7_75t_SL
    u_clock_mux/u_gate_std/u_cell ICGx1_ASAP7_75t_SL to ICGx2_ASAP7_75t_SL
    u_clock_mux/u_gate_scan/u_cell ICGx1_ASAP7_75t_SL to ICGx2_ASAP7_75t_SL
    shift, after the swap: core tree mean 253.3 ps, ring tree mean 269.9 ps, difference +16.6 ps
    ring_delay_2 removed: core tree mean 253.3 ps, ring tree mean 254.4 ps, difference +1.1 ps

The scan_mode inverter of the AO22 drives three more loads and stays. Every
start cell is locked while the new cells are legalized beside the old mux.
The new mux hangs four scan_clk pins where the AO22 had one, so the scan_clk
driver is sized up until the core mux's scan gate sees its release arrival
(partition 66.6 ps before, 71.2 ps after the swap, 64.9 ps after sizing; at
the top trunk_scan_clk_pad_top_5 goes from BUFx6f to BUFx12f, 308.5 ps
before, 310.5 ps after). The core mux's OR3 and three clock gates are resized
to widen the core clock's low phase (section 4). The hold and slew repair of
the touched nets in each mode added no cell in the partition and two hold
buffers between the new synchronizer stages at the top.

2. Tree latency (G1)
--------------------

The new clock gate and OR2 add about 17 ps to every ring sink in shift. The
ECO's own report, on placement parasitics before routing, gives the core and
ring tree means in shift at SS in the following table, with the partition's
ring_out setup and the hold between the core and ring sides.

=====================================  ================  ================  ================  ================
Figure (ps)                            R4 (release)      R5 (ECO)          T15 (release)     T16 (ECO)
=====================================  ================  ================  ================  ================
core tree mean                         257.6             253.3             527.4             521.4
ring tree mean                         255.6             254.4             522.3             522.6
difference                             -2.0              +1.1              -5.1              +1.2
ring delay buffer removed              none              ring_delay_2      none              ring_delay_3
ring_out setup, SS                     +17.2             +7.2              +4867.5           +4861.2
core to ring hold, FF                  +17.5             +15.0             +25.6             +23.5
ring to core hold, FF                  +4.7              +6.2              +16.9             +18.7
=====================================  ================  ================  ================  ================

3. Routing
----------

The router did not keep the untouched wires, so every signal wire was taken
off and routed again from new guides, as the release's own timing ECO does.
Three attempts to route only the touched nets failed. With the release's
guides kept on every net, the router worked through all of them. With those
guides cleared, its checker read 201 markers at its tile edges on the
unchanged release layout, ripped up kept nets there and stopped::

    [ERROR DRT-1231] Pin u_cds_clamp/g_lane\[5\].level_q\[1\]$_DFF_PP_/SE does not have access point

With two passes only, kept M2 wires shorted the new cells' pins, and ripping
up the 410 nets that cross the new cells gave 1,281 markers, because global
routing counts no kept wire as usage. The full reroute ended with no
violation at either level (the partition from 4,089 markers, the top from
2,540 in 34.5 minutes). The sign-off command counts 11,576 nets rerouted in
the partition and 7,391 at the top. Incremental routing of the ECO stays
open.

4. Core clock low phase
-----------------------

At SS the OR3's rise is slower than its fall, so it narrows clk_fast's low
phase by 19 to 22 ps, and release 1.0 gave 452 to 458 ps at the mux outputs
in the switch simulation. The rise and fall delay of each stage from the
clk_fast port to the five muxes is in the clocking document, section 6.3
(``make clock-stages``). OR3x1 with ICGx2 gates widens the low phase by 5 to
6 ps in STA, with insertion down by 1 to 2 ps and skew and hold within their
limits. The ECO makes that change at both levels.

5. Results
----------

The following table gives the figures before and after the ECO. The release
figures are those of R4 and T15. The partition's ECO figures come from its
whole sign-off run, the top's from the sign-off command on T16, and the flat
ones from ``make eco-flat-timing`` and ``make eco-capture-timing``.

==========================================  ====================  ====================
Figure                                      Release 1.0           Release 1.1
==========================================  ====================  ====================
partition setup at SS, fast / std / shift   +4.3 (worst)          +4.2 / +4.2 / +1.1
partition hold at FF, fast / std / shift    +5.6 (worst)          +8.0 / +8.0 / +7.2
top setup at SS, fast / std / shift         +159.8 / +288.9 /     +152.5 / +267.8 /
                                            +370.8                +397.2
top hold at FF                              +11.5                 +8.7
static IR, sum of both levels VDD / VSS     1.62 / 1.60%          1.62 / 1.60%
mutants caught, top (all / control)         29 of 30 / 19 of 20   28 of 30 / 19 of 20
mutants caught, partition                   30 of 30 / 20 of 20   28 of 30 / 20 of 20
flat setup at SS, fast / std / shift        +97.6 / +281.8 /      +97.1 / +258.8 /
                                            +343.5                +367.7
flat hold at FF                             +5.6                  +6.1
capture, partition setup SS / hold FF       +4.3 / +5.6           +1.2 / +7.2
insertion, worst                            545.5 (fast, P3)      530.2 (fast, P3)
skew in a partition / in the top            45.5 / 39.7           45.1 / 39.6
SLVT partition / top's cells / whole        23.5 / 25.3 / 23.7%   23.5 / 25.4 / 23.8%
==========================================  ====================  ====================

Both ECO configurations were run whole with ``--record``, which added their
rows to ``runs/signoff.csv``::

    SIGNOFF PASS cdp_channel_ring_mux: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greiz_cdp_ring_mux: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run --release`` on both, with its own output folders, gave::

    SIGNOFF PASS cdp_channel_ring_mux: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS greiz_cdp_ring_mux: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check compares each with its release 1.0 database. It finds 19
cells added, 2 removed, 5 resized and 2 moved in the partition, and 21 added,
2 removed and 5 resized at the top, each named in the configuration's frozen
table with its reason. An earlier partition run failed crossings, frozen,
exceptions and goals: the crossing entry named synchronizer stages that
cross in no searched mode, the resized core mux cells were not yet in the
frozen table, and two disabled OR2 inputs had no reason. Each was fixed in
the configuration or the constraints, not in the layout.

The partition's worst setup is now ring_out_data[17] in shift and capture at
+1.1 and +1.2 ps, against +4.3 ps in R4: the ring tree's mean lies 1.1 ps
later than the core tree's, where R4 had it 2.0 ps earlier.

6. Switch simulation
--------------------

The whole routed hierarchy, T16 with four copies of R5, ran the cdp bench at
SS and FF (``make eco-switch-sim-top``, about 50 minutes a corner). The
release 1.0 run of the same scenario on T15 with R4 gave 63 ps; the ECO's
gives::

    ss  scan_exit_ring_high  p2 ring_core_clk  5026  4970
    ff  scan_exit_ring_high  p2 ring_core_clk  5017  4982

No ring_core_clk phase is under 4965 ps at SS and 4981 ps at FF, and no
core_clk phase under 456 ps at SS and 471 ps at FF, in any scenario. The
longest switch takes 4.5 cycles of the slower clock at the core muxes and
5.3 at the ring muxes. The first judgement failed on four lines of two
scenarios in which ring_rst_n is released as scan_mode falls::

    MISS ss scan_from_standard: bench ring frame 00010000 to top came back as c0080326 at 57090251 ps (no pending row switch_sim_ring_mux)
    MISS ss scan_exit_after_edge: bench ring frame 04010000 to p0 came back as e0d34af1 at 58940251 ps (no pending row switch_sim_ring_mux)

Every clock phase of these scenarios is whole, but the ring flops are live
while the ring mux changes source, so the first frame after the exit comes
back wrong. The sequences lie outside the specification's conditions, so the
row switch_sim_ring_mux went back into the ECO's pending list with this
figure, and the logs judged again gave ``SWITCH TOP PASS``. The same ECO
switch script, run on the release 1.0 partition R4, fails on the case that
the ECO exists to fix::

    MISS channel ss scan_exit_ring_high: 1 failure, first ring_core_clk low phase of 90 ps at 497249 ps (no pending row switch_sim_ring_mux_reset)

On R5 alone (``make eco-switch-sim-layout``) the channel bench passes at SS
and FF with its two listed scenarios, with 486 ps and 4994 ps as the shortest
core and ring phases at SS. The cdp bench with RTL around the R5 netlists
ran to its end at both corners, but its judging script was stopped by a kill
of its process group before it printed a verdict. Its logs were read
instead: every failure at SS and FF falls in reset_std_stopped_high,
scan_exit_scan_high, scan_from_standard or scan_exit_after_edge, the three
listed rows. The target was then run again on R5, alone, and printed its
verdict::

    PASS channel ss: 23 scenarios, 0 missed, 2 listed
    PASS cdp ss: 20 scenarios, 0 missed, 4 listed
    PASS channel ff: 23 scenarios, 0 missed, 2 listed
    PASS cdp ff: 20 scenarios, 0 missed, 4 listed
    SWITCH SIMULATION PASS

The cdp bench lists four scenarios, the channel bench two: the cdp bench
also runs scan_from_standard and scan_exit_after_edge, which release
ring_rst_n as scan_mode falls (switch_sim_ring_mux).

7. Not done or open
-------------------

* Incremental routing (section 3): every signal net was routed again.
* T16 was repaired against the partition views written before the core mux
  resize reached the partition, and signed off with the final ones. The
  release run RL2 (``runs/release_1_1.rst``) repaired against the final
  views from a clean build and wrote the same netlist, DEF, SPEF and GDS, so
  the two repairs agree.
