.. ============================================================================
.. release_1_1.rst : release 1.1, make signoff from a clean checkout (RL2)
.. ============================================================================

RL2: release 1.1
================

Release 1.1 is ``make signoff`` from a clean checkout of commit 33a8e25.
The target builds every level of release 1.0 from synthesis to GDS with the
partition's views, then the ring scan mux ECO of both levels (the patched
copy, resynthesis, the ECO stages, GDS and the partition's new views), runs
the sign-off command on both ECO configurations and the project's scripts on
the ECO layouts. The checkout was made with ``git clone`` into a folder
outside the working copy, with no build folder, and the target ran with an
empty environment at 8 threads for the release 1.0 stages and 6 for the ECO
stages (``NUM_CORES`` and ``ECO_CORES`` of the Makefiles)::

    git clone <repository> release && cd release
    env -i PATH=$PATH HOME=/root TERM=dumb make signoff

1. Build
--------

The run started at 23:02 and reached each step at the following times
(file times of the checkout's build folder):

==============================================  ========  ==========
Step                                            ended     minutes
==============================================  ========  ==========
release 1.0 partition to GDS and its views      23:59     57
release 1.0 top to GDS                          01:20     81
ECO of the partition, GDS and views             01:55     35
sign-off command, partition ECO configuration   02:11     16
ECO of the top and GDS                          02:52     41
sign-off command, top ECO configuration         03:11     19
project scripts on the ECO layouts              05:27     136
==============================================  ========  ==========

2. Release 1.0 rebuilds unchanged
---------------------------------

The release 1.0 databases of this run were compared with those of the
release 1.0 checkout (RL1, commit 99c17d9), file by file. The partition's and
the top's final netlists, DEF and final databases, the top's routed and
timing-ECO databases, the partition's LEF and its three Liberty views are
byte for byte the same. The SPEF files differ only in their date line. The
GDS files have the same size and differ only in the date fields of their
library and structure records: with those fields set to zero, both hash
alike (176 records at the partition, 199 at the top). The commands were
``md5sum``, ``diff`` with the date line left out, and a short Python reader
of the GDS records; none of them is a project check.

3. The ECO rebuilds R5 and T16
------------------------------

The ECO stages of this run were compared with R5 and T16, which were built
stage by stage in the working copy. The partition's final netlist, DEF,
final database, ECO database, LEF and Liberty views, and the top's final
netlist and DEF, are byte for byte R5's and T16's; both levels' SPEF differ
in the date line only, and both GDS files in their date fields only. The
top's database files differ in bytes, while the netlist, DEF, SPEF and GDS
written from them do not. T16 had been repaired against partition views
written before the core mux resize reached the partition; this run repaired
against the final views and added the same two hold buffers, so the
difference named in the ECO record does not appear in the layout.

Every figure of the sign-off command is therefore that of R5 and T16
(``runs/ring_mux_eco.rst``), and the rows that ``--record`` wrote into
``runs/signoff.csv`` from R5 and T16 stand.

4. Sign-off
-----------

``make signoff`` ran the sign-off command on both ECO configurations::

    SIGNOFF PASS cdp_channel_ring_mux: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS greiz_cdp_ring_mux: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check is not applicable in the checkout, because the
specification's locked limits are kept outside the repository. The release
runs compare them: ``signoff run --release`` ran on this run's databases
from a second clone of the same commit, placed beside the working copy with
its build folder linked to the release checkout's, with its own output
folders::

    signoff run signoff/cdp_channel_ring_mux.toml --release -j 8 --out build/signoff_release/cdp_channel_ring_mux
    SIGNOFF PASS cdp_channel_ring_mux: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/greiz_cdp_ring_mux.toml --release -j 8 --out build/signoff_release/greiz_cdp_ring_mux
    SIGNOFF PASS greiz_cdp_ring_mux: 31 passed; not applicable: antenna, rebuilt, faults

The release run of the top ran while ``make signoff`` ran the project's
scripts beside it. Its mutant check counted one more control survivor than
the plain run: mutant 99 (``'phase_a | phase_b'`` stuck at 1 in
u_channel1's CDS clamp), which the plain run's proof showed equivalent in
1.8 s, as both runs showed for mutant 98, the same change in u_channel3.
Under the load the proof did not end within the tool's limit, and the tool
counted the mutant as surviving: 18 of 20 control mutants caught (90%),
against 19 of 20 in the plain run and the specification's 14 of 20.

The figures of the sign-off runs, setup at SS and hold at FF over every
mode, equal R5's and T16's:

=====================  ==========================  ==========================
figure                 cdp_channel_ring_mux        greiz_cdp_ring_mux
=====================  ==========================  ==========================
setup slack            +4.164 ps (fast, std),      +152.508 ps (fast),
                       +1.105 ps (shift)           +267.833 ps (standard),
                                                   +397.216 ps (shift)
hold slack             +7.231 ps (shift)           +8.688 ps (shift)
clock-pin slew, TT     40.8 ps                     44.6 ps
IR drop, VDD           0.587%                      1.067%
power                  26.48 mW                    138.78 mW
wire                   85,893 um                   137,586 um
die                    6,124.8 um2                 61,222.0 um2
cells changed          19 added, 2 removed,        21 added, 2 removed,
                       5 resized                   5 resized
nets rerouted          11,576                      7,391
mutants                93.3%, 100% control         93.3%, 95.0% control
                                                   (90.0% in --release)
=====================  ==========================  ==========================

The mutant survivors are those of R5 and T16: u_open_ring's clock inverted
at both levels, '~scan_mode' stuck at 1 in request_std in the partition, and
at the top the product-tree bit and the engine gain load of release 1.0.

5. Project scripts on the ECO layouts
-------------------------------------

After the two sign-off runs, ``make signoff`` ran the project's scripts on
the patched copy and the ECO layouts, each of which printed its verdict::

    XCHECK PASS                  (patched RTL, legal lines and one long line)
    XCHECK PASS                  (both ECO netlists)
    SWITCH SIMULATION PASS       (patched RTL: mux, cdp and channel benches, 2 listed each)
    SWITCH SIMULATION PASS       (R5 at SS and FF: channel bench 2 listed, cdp bench 4 listed)
    SWITCH TOP PASS              (whole routed hierarchy at SS and FF)
    SCAN SHIFT PASS              (both ECO levels, every chain)
    FLAT TIMING PASS greiz_cdp
    FLAT TIMING PASS cdp_channel (capture)
    FLAT TIMING PASS greiz_cdp   (capture)
    IR TOTAL PASS
    SLVT SHARE PASS: every figure at most 32.0%
    CHECK FLOORPLAN PASS: cdp_channel 12_final, 17 checks
    CHECK FLOORPLAN PASS: greiz_cdp 12_final, 20 checks

``make signoff`` ended with exit status 0 at 05:27, 6 h 25 min after it
started. The listed scenarios are the ECO's three pending rows
(switch_sim_stopped_high, switch_sim_scan_stopped_high and
switch_sim_ring_mux), each outside the specification's conditions.

The figures are those of R5 and T16:

* Whole routed hierarchy, SS and FF: the table of
  ``build/eco_ring_mux/switchtop/switch_top_table.rst`` is T16's line for
  line. In scan_exit_ring_high, ring_core_clk's shortest phase is 4965 ps
  at the top, 4967, 4968, 4970 and 4974 ps at P0 to P3 at SS, and at least
  4981 ps at FF, against 450 ps; release 1.0 gave 63 ps at P2 at SS.
* Flat timing: setup +97.06 ps (fast), +258.78 ps (standard), +367.72 ps
  (shift) at SS, hold +6.06 ps at FF; insertion at most 530.2 ps (fast,
  u_channel3), skew 45.1 ps in a partition and 39.6 ps at the top.
* Capture timing: partition +1.21 ps setup at SS and +7.23 ps hold at FF;
  flat top +367.72 ps and +6.06 ps.
* Summed IR drop: 1.617% on VDD and 1.604% on VSS, against 2.5%.
* SLVT share: 23.5% in the partition, 25.4% of the top's own cells, 23.8%
  of the whole design.
* Scan shift: 8 chains of 197 flops in the partition and 8 chains through
  the whole top, no flop or output error.

6. Hand-off
-----------

``make handoff``, run in the release checkout after ``make signoff`` with
the same empty environment, ended with exit status 0 in 4 min 33 s. It wrote
under ``build/handoff`` a folder per level: the GDS, the abstract LEF, the
Liberty views at SS, TT and FF, the netlist, the SPEF and the SDC of each
mode. The partition's LEF and SS Liberty view and both netlists are byte for
byte those that ``make handoff`` wrote from R5 and T16 in the working
copy.

7. Open
-------

The items that stay open in release 1.1 are listed in the README, under
what is closed and what is open.
