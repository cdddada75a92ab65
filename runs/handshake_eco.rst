.. ============================================================================
.. handshake_eco.rst : ring node and CAL_STATUS ECO of both levels (R7 to T19)
.. ============================================================================

R7 to R10, T18 and T19: ring node handshake and CAL_STATUS ECO
==============================================================

Release 1.3 mends three faults of the RTL that verification found on
release 1.2, and the hand-off constraints of mode shift. R7 is the
partition's first ECO on R6, and T18 the top's on T17, timed with R7's
views; both mend the first two faults (sections 1 to 9). R9 and T19 add
the third fault's mend and spread the new scan flops over the chains, and
they are release 1.3's layouts (section 10). R8 and R10 are partitions
built on the way, and no release uses them. The patches are
``eco/handshake/rtl.patch``, ``constraints.patch`` and ``bench.patch``,
which ``make handshake-src`` applies after the power ECO's patches to a
copy. The stages are the rules of ``eco/handshake/eco.mk`` (``make
handshake-partition``, ``make handshake-top``).

1. Faults
---------

1.1 CAL_STATUS reads BUSY 0 and DONE 0 as a command completes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine leaves CLEAR, ACCUMULATE or LANE_VALID for IDLE at the edge at
which its registered done pulse rises, and CAL_STATUS.BUSY is read live as
the engine's state. The register file takes the pulse into its sticky flags
one edge later. A ring read whose register access falls in the core cycle
between the two edges returns BUSY 0 with DONE 0, the pair that means an
ABORT (16'h0000, or 16'h0008 after a DERIVE_LOAD with a flat column), and
the next read returns DONE.

1.2 A timed-out access makes the next frame return done without being performed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring side of each node raised a new request as soon as its synchronized
acknowledge was 0. That covers an abandoned access whose acknowledge has
risen, but not one that the core side has started and not yet acknowledged.
With the core clock stopped in that window (reg_req or capture at 1), the
frame times out as specified, the next frame B raises the request again,
and once the clock runs the core side completes the abandoned access A and
raises its acknowledge on B's request. The ring side takes it as B's: a
read of ID returns A's read data, and a write returns done while A's write
lands and B's is never made. Release 1.0's ring node, at all five levels,
has the same logic.

1.3 The hand-off shift SDC leaves gated registers untimed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mode shift holds scan_en at 1 by case analysis. scan_en drives the SE pin
of every clock gate of both levels, and OpenSTA passes no rising edge
through an ICG whose SE is held at 1, so a register behind a gate has no
timing path in the SDC that the hand-off shipped, and check_setup does not
name it. The project's own shift timing releases scan_en for that reason.

1.4 An access made just before rst_n returns as not made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side makes a register access in the cycle in which reg_req is 1
and raises ack two core cycles later, and rst_n cleared reg_req, capture,
ack and busy. The ring side returns the frame with error as soon as its
synchronized core_ready falls. rst_n could therefore land after the access
was made and before ack_synced rose, a span of up to about one ring cycle
plus two core cycles, and the frame returned with error, which the
interface defines as no access made. A CLEAR written so had started and
cleared part of the histogram by the time the reset stopped it.

2. Patches
----------

``eco/handshake/rtl.patch`` changes the ring node and the top's register
file:

* ``cdp_ring_node`` gains ``busy``, a core-side flop that is 1 in every
  cycle in which reg_req, capture or ack is (its input is the OR of their
  inputs), and its two-flop synchronizer ``u_sync_busy`` into the ring
  side. The core reset clears reg_req and capture but no longer ack and
  busy: ack rises when capture was 1 out of reset, that is once the cycle
  after the access has ended out of reset, and then holds until the
  request falls or the ring reset is seen. The ring side aborts a frame
  for a core in reset only while busy_synced is 0 (``aborted = waiting &
  ~core_ready & ~busy_synced``), so an access made before rst_n returns
  done, and one dropped by it returns with error. The ring side raises its request only while busy_synced is 0, and
  holds it once raised: ``req <= waiting & ~finish & ~ack_synced & (req |
  ~busy_synced)``. An abandoned transfer that the core side has started is
  therefore finished, and its acknowledge has fallen, before the next
  request rises. The term is on the rise only, because busy_synced comes
  up during every transfer, a ring cycle before ack_synced in scan mode
  and with a slow core clock, and a request dropped then would repeat the
  access.
* ``cal_regs`` returns ``status_flags | status_events`` in a CAL_STATUS
  read, so a read in the cycle in which the engine leaves BUSY already sees
  DONE. The flags themselves are set as before, and a hardware set still
  wins over a clearing write in the same cycle.
* A comment of ``cal_engine`` on LANE_VALID is corrected; no logic changes.

``constraints.patch`` adds the first stage of ``u_sync_busy`` to the ring
side's crossings (``cdp_crossings.tcl``), bounded by one core period as the
other synchronizers are. The sign-off configurations list ``u_ring_node.busy``
with the handshake's synchronizer crossing.

``bench.patch`` adds three tests to the top's bench, and lets ``+test=`` take
a list of built-in tests, each started from both resets asserted:

* ``status_done`` runs CLEAR, a DERIVE_LOAD of 40 flat columns,
  ACCUMULATE and a DERIVE_LOAD of 10 valid columns, in fast and in standard
  mode. Each trial clears the flags, reads CAL_STATUS as 16'h0000, sends
  the command and polls until BUSY reads 0, and every read is checked: BUSY
  with the running flags, then exactly DONE (with FLAT after the flat
  derivation), never BUSY 0 with DONE 0. Lengthening one ring_clk low phase
  by j core cycles moves every poll by j cycles against the end of the
  command; a search finds the cycle in which BUSY falls and the trials
  cover five cycles either side of it. A sweep fails unless its earliest
  idle read is exactly one core cycle after its latest busy read, so the
  test cannot pass by missing the window.
* ``ring_restart`` runs at each of the five levels in both modes. Frame A
  writes SCRATCH, and the core clock (clk_fast, or clk_std in standard
  mode) is held low a set number of core cycles after A is sent. A times
  out; frame B, a read of ID or a write of SCRATCH, is sent after A has
  returned, and the clock restarts 2, 13 or 30 ring cycles after B. A
  search finds the first stop at which the core side had taken A, and the
  sweep covers three stops before it and zero to three after. B must
  return with done and error, or be performed: the ID read back, or
  SCRATCH holding B's value. A level and mode without a trial that stopped
  the clock inside the handshake fails the test.

* ``reset_access`` (R9 and T19 only) fills the histogram by an
  ACCUMULATE of one frame, reads the non-zero bins of columns 0 and 1,
  sends a CLEAR to the top and asserts rst_n 0 to 59.5 ns after the ring
  edge that samples the frame in 0.5 ns steps, then in 5 ns steps up to
  the frame's return, 141 trials a mode in fast and standard mode. rst_n
  is held 40 to 44 ns and released between core edges. A frame returned
  with error must leave every bin as it was, and a frame returned done
  must have cleared at least one of them; the histogram is filled again
  after each trial that cleared it. A mode fails without a trial of each
  outcome, and without a done trial whose reset came while the top still
  held the frame (counted from the return time of a frame that passes
  every node), so the test cannot pass by missing the window.

The design's bench list (``designs/*_handshake.json``) runs ring_mux,
abort_spacing, status_done and reset_access_standard in one line and
ring_restart with reset_access_fast in another, since the sign-off
command's design check allows at most 12 runs.

3. Function checks on the patched RTL
-------------------------------------

On release 1.2's copy (the power ECO's patches only) with the new bench,
status_done and ring_restart fail at LANES = 6 and 4 and the other 16 runs
pass. The first errors::

    ERROR 7869000 ps: CLEAR: CAL_STATUS reads 0000, BUSY 0 with DONE 0, 259 core cycles after the command
    ERROR 59266000 ps: level 0, fast mode, stop 28 core cycles after A, restart 30 ring cycles after B,
      B reads ID: B returned done without error and data 1009, expected c0d0
    ... B writes SCRATCH: SCRATCH reads 201f after B wrote 301f and returned without error, so A's write landed after B

The first version of the patch, with the request gated by ``~busy_synced``
alone, passed both new tests but failed test=modes, test=ring and
test=ring_mux: busy_synced rises during every transfer, a ring cycle before
ack_synced in scan mode and while the core clock is paused, and the dropped
request repeated the access (at level 0 in scan mode, req fell at 1592.5
ns and ack_synced rose at 1602.5 ns, the frame was not served and returned
with error). The patch as committed gates only the request's rise.

With the patch, the sign-off command's function checks (``signoff run
signoff/LEVEL_handshake.toml --only lock,design,bench,coverage,mutants``,
run beside the layout stages, the top's with one thread):

===========  ==================  ========  ==========================  ==========================
Level        bench               coverage  mutants (all)               mutants (control)
===========  ==================  ========  ==========================  ==========================
partition    18 of 18 runs pass  pass      28 of 30 caught             19 of 20 caught
top          18 of 18 runs pass  pass      27 of 30 caught, 1 set      19 of 20 caught
                                           aside by rule
===========  ==================  ========  ==========================  ==========================

The bench's figures are unchanged: 11.985 Gpixel/s at LANES = 6 and 8.004
at LANES = 4, latency_cycles 10, and ring_restart reads a read's round trip
of 16 ring cycles at every level in both modes, on release 1.2's copy and on
this one. ring_restart takes 6.9 to 8.9 s a run and the line with
status_done 2.8 to 5.6 s.

The partition's draw holds one new survivor, mutant 105 (control):
``ring_ready & req_synced`` stuck at 1 in busy's input, so that busy stays
1 for one core cycle after ack or capture ends with the request gone. It
only delays busy's fall, and the next request's rise with it, by one core
cycle, which moves a frame's return by at most one ring cycle in some clock
phases; the specification gives no bound on that latency, and the bench,
which checks the specification, does not judge it. The other survivors are
those of release 1.2 (the README gives the argument for each): at the
partition the clock of u_open_ring inverted (2) and request_std's
'~scan_mode' stuck at 1 (10); at the top mutant 5 (chan_correct's
lane_low constant, equivalent), u_open_ring at P0 (11), the product-tree
bit (29) and the engine's gain load after an ABORT (110).

RTL switch simulation (``make handshake-switch-sim``): SWITCH SIMULATION
PASS, with the two sequences outside the specification's conditions
listed as before. Four-state simulation of the patched RTL (``make
handshake-xcheck``): XCHECK PASS.

4. Stages of the partition (R7)
-------------------------------

The stages of ``make handshake-partition`` ran on R6 as rebuilt by this
machine from the committed files (``make LEVEL=cdp_channel gds views``,
``make eco-partition``, ``make power-partition``), at 6 threads
(``ECO_CORES``):

* ``netlist.tcl`` lists the flops of the resynthesized netlist, and the
  swap finds three that R6 lacks: ``u_ring_node/busy$_SDFF_PN0_`` and the
  two stages of ``u_ring_node/u_sync_busy``, and none of R6's missing from
  the netlist. busy holds its signal itself in the netlist (QN drives the
  net busy through an inverter), and so does the request flop of R6.
* ``swap.tcl`` builds busy and the synchronizer as SDFHx1 scan flops of
  the netlist's thresholds (L and SL), their SE on the nearest scan_en net,
  with an OR3 of the three handshake flops' inputs, an inverter to the
  synchronizer, and a NAND2 and an AND2 in front of the request flop. Each
  scan flop takes the scan input of a flop of its own clock (ack, and
  u_sync_ack's second stage), whose scan input becomes the new flop's
  output, and the chain order file gets the same entries; chain 4 now
  holds 200 flops. The seven cells are legalized with every start cell
  locked, within 10.2 um of their anchors.
* On the swap database, before any routing, the sign-off command's equiv,
  structure and crossings checks passed (equiv 6 of 6, compared with
  scan_en = 0). An earlier swap had named a new net after its cell, and
  the command's netlist read stopped on it; the names are now kept apart.
* Hold and slew repair in each mode added no cell. On the placement
  estimate the worst setup is -0.3 ps (fast, standard) and -3.4 ps
  (shift), as on R6's own estimate, and -2.0 ps in capture against R6's
  +4.1 ps: the budgets' reference pin, the register nearest the mean clock
  arrival, moved from u_ring_node/in_frame[12] to u_ring_node/hold_done,
  6.1 ps earlier, with the two new flops on the ring tree. Extracted, the
  capture figure is +3.8 ps (section 5).
* 18 nets were touched; every signal wire (16,674) was taken off and
  routed again, as in the earlier ECOs. Detailed routing ended with 0
  violations after 28 min 50 s. No threshold swap was needed after
  routing. The views' LEF matches release 1.2's pins and outline.

5. Sign-off and scripts of the partition
----------------------------------------

``signoff run signoff/cdp_channel_handshake.toml -j 4 --record``, with the
locked limits compared, gave::

    SIGNOFF PASS cdp_channel_handshake: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in this first run of the configuration,
which wrote its 15 figures to ``runs/signoff.csv``; a later run compares
with them. Against release 1.2's partition (R6, the power configuration):

===============================  =====================  =====================
Figure                           R6 (release 1.2)       R7
===============================  =====================  =====================
setup, SS, functional / shift    +4.4 / +1.9 ps         +5.5 / +3.8 ps
worst setup endpoint             ring_out_data[28]      ring_out_data[3]
hold, FF                         +5.7 ps                +8.1 ps
power, frame window, TT          26.16 mW               26.16 mW
static IR drop, worst rail       0.52 %                 0.52 % (VSS)
cells added / removed / moved    4 / 4 / 24             7 / 0 / 0
nets routed again                9,393                  9,276
mutants, all / control           28/30, 20/20           28/30, 19/20
===============================  =====================  =====================

The frozen check passes with the three new flops and the three cells whose
pins moved listed (logic 6, clock tree 3), and every ECO goal of the
configuration holds (hold at least +5 ps in every mode and corner, no cell
removed, resized or moved).

The project's scripts that need only the partition, run on R7:

* capture-mode timing (``scripts/run_flat_timing.sh --level cdp_channel
  --modes capture`` with R7's netlist and SPEF): FLAT TIMING PASS, setup
  +3.80 ps at SS (ring_out_data[3]), hold +20.80 / +8.09 ps at SS / FF.
* scan shift of the partition (``run_scan_shift.sh --level cdp_channel``
  with R7's database and its chain order): SCAN SHIFT PASS, every chain
  shifts, chain 4 with 200 flops.
* switch simulation of R7 with SDF (``make handshake-switch-sim-layout``):
  SWITCH SIMULATION PASS at SS and at FF, the channel bench with 23
  scenarios (2 listed) and the cdp bench, R7's netlist at each partition,
  with 20 (4 listed), the listed ones those of release 1.2
  (switch_sim_stopped_high, switch_sim_scan_stopped_high and
  switch_sim_ring_mux).

Two later runs of the partition's configuration on this R7
(commit 8d6c93c):

* ``signoff run signoff/cdp_channel_handshake.toml -j 4``, with the record
  compared: ``SIGNOFF PASS cdp_channel_handshake: 30 passed; not
  applicable: antenna, rebuilt, levels, faults`` (record 17 of 17 items).
* the whole workload run (``-D window=run -D name_suffix=_run --out
  build/signoff/cdp_channel_handshake_run --record``): ``SIGNOFF PASS
  cdp_channel_handshake_run: 29 passed``, the record not applicable in the
  run that wrote its figures; power 17.48 mW at TT over the run (R6 17.47
  mW), setup +3.8 ps, hold +8.1 ps.

``make handshake-top`` built R7 again from the committed scripts, since the
swap script's committed net names (busy_next, req_open, req_next) differ
from the stamp of the earlier build; its database, netlist, views and chain
order came out byte for byte equal to the R7 above, its SPEF equal but for
the date.

6. Stages of the top (T18)
--------------------------

``make handshake-top`` ran on T17 as rebuilt by this machine (``make
eco-top``, ``make power-top``), at 6 threads, with R7's views:

* The swap placed its eleven cells (three scan flops, the ring node's four
  logic cells, the four AND2 of the CAL_STATUS read), 18.8 um of
  displacement in all, and moved the read-mux loads of the four flags:
  ``u_cal_regs/_1225_/A``, ``_1210_/A1``, ``_1203_/A1`` and ``_1192_/A`` now
  take the flag's QN with its event's QN (u_cal_engine/done,
  u_cal_histogram/saturated, u_cal_engine/flat,
  u_cal_lane_select/order_error). The chain order gained the three new
  flops.
* The first run of the repair stopped in mode shift with RSZ-3009
  (insert_buffer failed on ``u_ring_node/u_sync_busy/g_bit[0].u_stage2/QN``,
  and on ``u_cal_regs/status_flags[4]$_SDFF_PN0_/QN`` once the first net was
  held). The top's hold margin is 15 ps, the scan inputs that those nets
  reach hold by 11 to 15 ps at FF on the placement estimate, and the only
  buffer the repair could add stands before a release 1.2 cell, which the
  repair keeps untouched. ``eco/handshake/repair_top.tcl`` holds each
  touched net with a release 1.2 load while repair_timing runs and then
  runs the earlier ECOs' repair unchanged; the partition keeps the earlier
  script. With it: no cell in fast, standard and capture, three BUFx2 hold
  buffers in shift (hold at SS 27.8 to 29.6 ps, FF 10.1 ps at the SRAM data
  inputs as before), 14 cells added in all.
* 32 nets were touched; every signal wire (11,283) was taken off and routed
  again. Detailed routing ended with 0 violations after 33 min 15 s, and no
  antenna violation. The finish stage's flow-mode report (port budgets of
  the flow SDC) reads setup -856.3 ps and hold +24.2 / +9.0 ps at SS / FF,
  against -873.1 ps and +32.6 / +10.9 ps on T17 by the same report; the
  sign-off command judges the modes.
* On the repaired database before routing, ``signoff run
  signoff/greiz_cdp_handshake.toml --only equiv,frozen,crossings,structure``
  (with top_build pointed at that database) passed structure, equiv (6 of
  6) and crossings (14 of 14). frozen failed: the configuration named the
  read mux gates, and the check names the register whose input logic
  changed (u_cal_regs.reg_rdata[1] to [4]); the configuration now lists
  those registers.

7. Sign-off of the top (T18)
----------------------------

``signoff run signoff/greiz_cdp_handshake.toml -j 8 --record`` on T18 with
R7's report (commit 8d6c93c, beside the project's CI run)::

    SIGNOFF PASS greiz_cdp_handshake: 30 passed; not applicable: antenna, rebuilt, faults, record

The record is not applicable in the run that wrote its 15 figures. Setup
+150.5 ps (worst of the modes, SS), hold +8.1 ps (shift, FF; +10.7 ps in
fast and standard), power 126.95 mW in the frame's window at TT (T17
126.94, goal at most 134.2), IR drop 1.05 % / 1.00 % (VDD / VSS), 14 cells
added, none removed, resized or moved, 5,090 nets rerouted, mutants 27 of
30 and 17 of 20 (one set aside and one proved equivalent in each draw as
the command reports), bench 18 of 18, frozen 8 of 8 with the corrected
list.

8. Scripts on T18 with R7, and the scan chains
-----------------------------------------------

The project's scripts ran on T18 with R7 (commit 9597fb0, this machine).
Five passed: the four-state simulation of both netlists (XCHECK PASS), the
scan shift of both levels through every chain (SCAN SHIFT PASS), the SLVT
share (23.6 % partition, 25.4 % top's own cells, 23.8 % whole design, SLVT
SHARE PASS), flat timing (FLAT TIMING PASS greiz_cdp: setup +104.50 /
+259.56 / +367.89 ps in fast / standard / shift at SS, hold +8.09 ps at FF
in fast and standard and +6.65 ps in shift; insertion at most 529.1 ps,
skew 45.4 ps in a partition and 40.5 ps in the top) and capture timing
(partition +3.80 / +8.09 ps, flat top +367.89 / +6.65 ps, setup at SS /
hold at FF). Two failed::

    FAIL scan: chain lengths 197 197 197 197 200 197 197 197 differ by 3
    CHECK FLOORPLAN FAIL: cdp_channel 12_final, 1 failures
    FAIL scan: chain lengths 86 90 87 87 86 87 87 87 differ by 4
    CHECK FLOORPLAN FAIL: greiz_cdp 12_final, 1 failures

    FAIL cdp_channel: build/signoff/cdp_channel_handshake/report.json is the report of another design
    FAIL greiz_cdp: build/signoff/greiz_cdp_handshake/report.json is the report of another design
    IR TOTAL FAIL: 3 failures

Every other item of the floorplan check passed at both levels. The summed
IR check accepted the reports of the level's own, ring mux and power
configurations only; it now accepts the handshake configurations' too
(commit 0ffd5c5).

The swap puts each level's three new scan flops into one chain, the one
that holds ack and u_sync_ack (chain 4 of the partition, chain 1 of the
top), and the floorplan check holds a level's chains within one flop of
each other. Two versions of a swap that spreads them were tried (commit
9295440); each puts a new flop into the shortest chain of its level that
holds a flop of its clock root, the synchronizer's stages first:

* Before the nearest flop of that root: R8's repair stopped in mode shift
  with RSZ-3009. busy stood before ``u_correct/g_lane[2].word_held[18]`` on
  another leaf of the core tree, its hold at FF read +4.2 ps on the
  placement estimate, and the only buffer the repair could add stood before
  that release 1.2 cell, which the repair keeps untouched.
* Before the flop of least clock skew in shift (from the release's
  propagated clocks), then the nearest: every splice came out at 0 ps of
  skew, the chains at 197 / 198 flops (partition) and 87 / 88 (top), and
  the repair added no cell at the partition. R8 routed with 0 violations
  (16,681 nets, 34 min 41 s) and its sign-off passed 28 checks, hold +8.35
  ps, but failed slack::

      fail output_setup/shift/SS: -0.002949 ns (at least 0), u_ring_node/ring_out_data[16]$_SDFF_PN0_/QN to ring_out_data[16]; 1 of 166 endpoints miss
      fail output_setup/fast/SS: -0.0003 ns (at least 0), u_ring_node/ring_out_data[16]$_SDFF_PN0_/QN to ring_out_data[16]; 1 of 166 endpoints miss
      SIGNOFF FAIL cdp_channel_handshake (not signed off): 28 passed; failed: slack

  ring_out_data[16]'s chain link did not change. The full reroute of every
  signal net moved its port path: the net after its hold buffer hold4043
  reads 7.83 fF against R7's 7.29 fF, and flat shift timing of R8 gives
  -2.83 ps there where R7's worst port is +3.80 ps (ring_out_data[3]).

A third build of both levels, about three hours of runs, was not made;
the swap was reverted (commit bdc0520) and R7 and T18 were kept, with the
chain lengths above listed as a miss of the project's floorplan check,
until the builds of section 10. The
chains still shift (SCAN SHIFT PASS); the longest full chain, chain 4,
runs through 86 + 4 x 200 = 886 flops where release 1.2's longest ran
through 875, and chain 1 through 90 + 4 x 197 = 878.

9. Sign-off and scripts of R7 and T18
-------------------------------------

With the balanced swap reverted (commit bdc0520), R7 and T18 as signed off
in sections 5 and 7 were put back in place, and the remaining runs made on
them, side by side on this machine:

* ``signoff run signoff/cdp_channel_handshake.toml -j 4``, with the record
  compared: ``SIGNOFF PASS cdp_channel_handshake: 30 passed; not
  applicable: antenna, rebuilt, levels, faults``, record 17 of 17 items,
  setup +3.75 ps, hold +8.09 ps, 26.16 mW.
* the partition's whole workload run (``-D window=run -D name_suffix=_run
  --out build/signoff/cdp_channel_handshake_run``), with the record
  compared: ``SIGNOFF PASS cdp_channel_handshake_run: 30 passed; not
  applicable: antenna, rebuilt, levels, faults``, record 17 of 17 items,
  17.48 mW over the run.
* the top's whole workload run (``signoff run
  signoff/greiz_cdp_handshake.toml -j 4 -D window=run -D name_suffix=_run
  -D partition_name=cdp_channel_handshake_run --out
  build/signoff/greiz_cdp_handshake_run --record``): ``SIGNOFF PASS
  greiz_cdp_handshake_run: 30 passed; not applicable: antenna, rebuilt,
  faults, record``, the record not applicable in the run that wrote its
  figures; block power 92.03 mW at TT over the whole run (T17 92.02 mW,
  release 1.2's goal at most 110 mW), setup +150.5 ps, hold +8.1 ps.
* T18's sign-off again, with the record compared: ``SIGNOFF PASS
  greiz_cdp_handshake: 31 passed; not applicable: antenna, rebuilt,
  faults`` (record 17 of 17 items, frozen 8 of 8, goals 18 of 18), the
  same figures as section 7. The two top runs took 61 minutes side by
  side, as long as their mutant checks.
* ``make handshake-ir-total`` on the reports of this run and R7's: IR
  TOTAL PASS, 0.486 + 1.054 = 1.541 % (VDD) and 0.519 + 1.005 = 1.524 %
  (VSS), limit 2.5 %.
* ``make handshake-check-floorplan``: CHECK FLOORPLAN FAIL at both levels
  on the chain lengths of section 8, every other item passing.
* ``make handshake-switch-sim-top`` (T18 with R7's netlist at each
  partition, SDF at SS and FF): SWITCH TOP PASS, with the rows of the
  three pending sequences outside the specification's conditions listed
  as before (switch_sim_stopped_high, switch_sim_scan_stopped_high,
  switch_sim_ring_mux). Every switch ends within 4.5 cycles (core) and 5.3
  cycles (ring) of the slower clock; no core_clk phase is under 456 ps at
  SS or 471 ps at FF, and no ring_core_clk phase under 4964 / 4979 ps
  (T17 with R6: 456 / 470 ps and 4965 / 4981 ps). Each corner ran about 61
  minutes beside the sign-off runs.
* ``make handoff`` wrote the hand-off views of both levels from R7 and T18,
  and ``make handoff-shift-check`` timed the delivered shift SDC on them
  against flat timing of the same netlists (HANDOFF SHIFT CHECK PASS at
  both levels and both corners):

===========  ===========  =================================  ======================================
Level        Check        Hand-off shift SDC                 Flat timing
===========  ===========  =================================  ======================================
partition    setup at SS  +2.80 ps (ring_out_data[3])        +3.80 ps (ring_out_data[3])
partition    hold at FF   +8.09 ps (u_clock_mux/u_ring_mux/  +8.09 ps (same pin)
                          u_sync_ring/u_stage2/D)
top, flat    setup at SS  +380.46 ps (scan_out[7])           +367.89 ps (scan_out[7])
top, flat    hold at FF   +8.09 ps (u_channel1/              +6.65 ps (u_ring_node/in_frame[25]/D)
                          u_clock_mux/u_ring_mux/
                          u_sync_ring/u_stage2/D)
===========  ===========  =================================  ======================================

Every register has a setup check in both files (check_setup names 4
objects at the partition and 12 in the flat top, each also named by flat
timing). The differences are those of the port budgets' reference pins,
which the check allows: 1.01 ps apart at the partition and 15.71 ps at the
top at SS, 0.75 ps and 2.43 ps at FF. The top's file counts its budgets
from the mean arrival at the top's own registers, flat timing from every
register of the flat design.

``runs/greiz_cdp_units_1_3.png`` is T18 with R7 as routed, cells coloured
by unit, drawn by ``scripts/unit_picture.py`` (the generator of ``make
unit-picture``) from the two final DEFs of ``build/eco_handshake``, with
``--out runs/greiz_cdp_units_1_3.png --width 1600``. The eleven cells of
the swap stand in the ring node and register file west of P0.

10. The reset mend and the balanced chains (R9, R10, T19)
---------------------------------------------------------

10.1 Patch
~~~~~~~~~~

The fault of section 1.4 is mended in ``rtl.patch`` (section 2). A first
mend made the access count as made in the cycle of reg_req: the core reset
left ack and busy alone and ack rose from capture whatever the reset did.
``reset_access`` failed on it in a window of one core cycle::

    ERROR 952355000 ps: reset_access, fast mode, rst_n 23.5 ns after the CLEAR frame is sampled:
      frame returned done without error, yet no bin was cleared

The CAL_CTRL write lands at the edge E that ends reg_req's cycle, the
command pulse is registered at E, the engine starts the clear at E + 1
and writes its first bin at E + 2. A reset first seen at E + 1 stopped the
command before any bin was written, and the frame said done. Every
register that such a write sets is cleared by the same reset, so the
access left no trace. The patch as committed therefore counts an access
as made once the cycle after reg_req has ended out of reset: ack rises
from ``capture & core_rst_n``, and busy with it.

10.2 Function checks
~~~~~~~~~~~~~~~~~~~~

``reset_access`` was written from the specification and run through the
sign-off command's bench check (``--only design,bench``) on three copies:

==========================  ============  ========================================
Copy                        LANES         reset_access (errors fast / standard)
==========================  ============  ========================================
R7's patch                  6 and 4       fails, 11 / 9 (frame returned with error,
                                          bins cleared, rst_n 24.5 to 29.5 ns)
first mend (10.1)           6 and 4       fails, 2 / 3 (done, no bin cleared)
committed patch             6 and 4       passes, 0 / 0
==========================  ============  ========================================

On the committed patch each mode runs 141 trials: 49 / 51 (fast /
standard) return with error and keep every bin, 92 / 90 return done and
cleared, 51 / 49 of these with rst_n while the top still held the frame.
The other 16 runs pass at LANES = 6 and 4, and the bench's figures are
unchanged (11.985 and 8.004 Gpixel/s, latency_cycles 10), and
ring_restart reads a read's round trip of 16 ring cycles at every level in
both modes in T19's sign-off bench. The patch touches neither the path of
a passing frame nor the timeout count, so the 11 and 76 ring cycles of
interface 3.3 stand by construction; no run measured them apart. The two bench
lines that carry reset_access take 11.6 to 18.7 s, and the whole list
about 49 s, over the 40 s at which the sign-off command notes that gate
simulation and mutants run slowly. An earlier version of the test read
the top's ring node through hierarchical names and failed the design
check (six places where the bench reaches inside the design), so the
test counts the accesses met by the reset from the ports.
``make handshake-xcheck`` (XCHECK PASS) and ``make handshake-switch-sim``
(SWITCH SIMULATION PASS, the two listed sequences as before) pass on the
committed patch.

10.3 Stages
~~~~~~~~~~~

``swap.tcl`` makes the mend on each level's release 1.2 database by hand:

* ack's input, an AND4 of ring_ready, req_synced, the core reset and a
  NAND of capture's and ack's QN, takes ring_ready on its reset pin, and
  the NAND's capture input takes a new NAND2 of capture and the core
  reset, which gives ``ring_ready & req_synced & ((capture & core_rst_n) |
  ack)``. busy's OR reads that input, so busy follows.
* core_ready's gates on aborted's side read a new AO21, ``core_ready |
  (busy_synced & hold_valid)``. take's AND3 also reads ~hold_valid, which
  would cancel the new term, and keeps core_ready.
* synthesis now names the flop ``ack$_DFF_P_``, since it has no reset; the
  layout keeps the release's ``ack$_SDFF_PN0_``, and the swap matches the
  two by their signal.

With the balanced splice of section 8 (shortest chain, then least skew,
then nearest), the splice points came out as in R8. The equivalence,
structure and frozen checks passed on the swap database before any
repair. The frozen check then named 66 registers whose logic changed when
take's gate also read the AO21: with take left as it was, it names ack and
the held fields and flags behind the clock gate that finish opens, which
the configurations list (``u_ring_node.ack``, ``u_ring_node.hold_*``).

R9 (balanced chains) and R10 (the new flops in one chain, as R7) were
built side by side from the same patches, six threads each, as a fallback
should R9 miss timing as R8 did. R9 passed, and R10 was neither signed off
nor used. Both routed with 0 violations.

===================  ===========  ====================  ==========  ===========
Level                Swap cells   Repair cells          Chains      Routing
===================  ===========  ====================  ==========  ===========
partition, R9        9            0                     197 / 198   0 markers
top, T19             13           1 (shift)             87 / 88     0 markers
===================  ===========  ====================  ==========  ===========

10.4 Sign-off and scripts of release 1.3 (R9 and T19)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs were made on this machine from the committed files, side by side
(partition and top sign-off four threads each, beside the top's stages
and the scripts):

==================================  ======================================  =====================================
Figure                              R7 / T18                                R9 / T19
==================================  ======================================  =====================================
sign-off, record written            SIGNOFF PASS (sections 5 and 7)         SIGNOFF PASS, 29 / 30 passed
setup at SS, partition (fast /      +5.5 / +5.5 / +3.8 ps                   +5.7 / +5.8 / +4.1 ps
standard / shift)                                                           (load_out_data[1], ring_out_data[24])
setup at SS, top (fast / standard   +150.5 / +267.1 / +397.4 ps             +151.1 / +266.8 / +393.1 ps
/ shift)
hold at FF, partition / top         +8.1 / +8.1 ps                          +8.3 / +8.5 ps (top: shift; +9.9 ps
                                                                            in fast and standard)
power, frame window, TT, estimate   26.16 / 126.95 mW                       26.17 / 126.98 mW
power, whole run, TT, estimate      17.48 / 92.03 mW                        17.48 / 92.04 mW
cells added (goal)                  7 (11) / 14 (15)                        9 (11) / 14 (15)
mutants all / control               28/30, 19/20 / 27/30, 17/20             28/30, 20/20 / 28/30, 18/20
==================================  ======================================  =====================================

The verdicts::

    SIGNOFF PASS cdp_channel_handshake: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdp_channel_handshake_run: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greiz_cdp_handshake: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS greiz_cdp_handshake_run: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS cdp_channel_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults   (record compared, 17 of 17)

The record is not applicable in a run that writes its figures (``--record``);
the partition's run with the record compared (``--out build/signoff/cdp_channel_handshake_recheck``, record 17 of 17 items) is the one listed
above. The partition's draw changed with the patch's lines: its mutant 105
is now a change of busy's new reset term, caught by test=workload, and its
survivors are release 1.2's (2 and 10). At the top, 11, 29 and 109 (the
engine's gain load after an ABORT) are release 1.2's, and 99 is one of the
proofs that the check's CPU limit decides (README, open list).

The project's scripts on T19 with R9:

* ``make handshake-xcheck-final``: XCHECK PASS on both netlists.
* ``make handshake-scan-shift-final``: SCAN SHIFT PASS, every chain of both
  levels, full chains of 875 to 879 flops.
* ``make handshake-check-floorplan``: CHECK FLOORPLAN PASS at both levels,
  chains of 197 / 198 flops in the partition and 87 / 88 at the top.
* ``make handshake-slvt-share``: 23.6 % / 25.4 % / 23.8 % (partition, top's
  own cells, whole), SLVT SHARE PASS.
* ``make handshake-flat-timing``: FLAT TIMING PASS, setup +91.58 / +262.32
  / +366.71 ps in fast / standard / shift at SS (fast at
  u_channel1/u_correct/g_lane[0].product_sum[15]), hold +8.29 ps at FF in
  fast and standard and +5.79 ps in shift (u_ring_node/in_frame[25]),
  insertion at most 528.1 ps, skew 46.0 ps in a partition and 40.4 ps in
  the top.
* ``make handshake-capture-timing``: partition +3.40 / +8.30 ps, flat top
  +366.71 / +5.79 ps (setup at SS / hold at FF).
* ``make handshake-ir-total``: IR TOTAL PASS, 0.486 + 1.054 = 1.541 % (VDD)
  and 0.519 + 1.005 = 1.525 % (VSS), limit 2.5 %.
* ``make handshake-switch-sim-layout`` (R9, channel and cdp benches, SS and
  FF): SWITCH SIMULATION PASS with the listed sequences.
* ``make handshake-switch-sim-top`` (T19 with R9's netlist at each
  partition, SDF at SS and FF, 44 minutes a corner): SWITCH TOP PASS, with
  the three pending sequences listed as before. Every switch ends within
  4.5 cycles (core) and 5.3 cycles (ring) of the slower clock; no core_clk
  phase is under 456 ps at SS or 468 ps at FF, and no ring_core_clk phase
  under 4964 / 4979 ps.
* ``make handoff`` wrote release 1.3's hand-off views from R9 and T19, and
  ``make handoff-shift-check`` gave HANDOFF SHIFT CHECK PASS at both levels
  and corners:

===========  ===========  =================================  ======================================
Level        Check        Hand-off shift SDC                 Flat timing
===========  ===========  =================================  ======================================
partition    setup at SS  +2.51 ps (ring_out_data[24])       +3.40 ps (ring_out_data[24])
partition    hold at FF   +8.30 ps (u_clock_mux/u_ring_mux/  +8.30 ps (same pin)
                          u_sync_ring/u_stage2/D)
top, flat    setup at SS  +374.07 ps (scan_out[7])           +366.71 ps (scan_out[7])
top, flat    hold at FF   +5.96 ps (u_ring_node/             +5.79 ps (same pin)
                          in_frame[25]/D)
===========  ===========  =================================  ======================================

The differences are within the check's tolerance, the distance of the
port budgets' reference pins (0.73 and 10.31 ps at SS, 1.08 ps at the
top at FF), and every register has a setup check in both files.

``runs/greiz_cdp_units_1_3.png`` is T19 with R9 as routed, drawn by
``scripts/unit_picture.py`` from the two final DEFs of
``build/eco_handshake`` with ``--out runs/greiz_cdp_units_1_3.png --width
1600``.

11. Open
--------

* The release run of ``make signoff`` from a clean checkout has not been
  made for release 1.3; every step ran here one by one, on release 1.2's
  databases as rebuilt on this machine.
* The partition's port paths in shift stay within a few picoseconds of
  their budget (R8 -2.9 ps, R7 +3.8 ps, R9 +4.1 ps), and each full reroute
  moves them by that much.
