=======================
Greiz-CDP design review
=======================

1 Scope
=======

Before design work started, the architecture of Greiz-CDP was reviewed
against its requirements alone, independently of its authors. Concrete cases
were worked through it and its budgets were recomputed, and each fault below
was shown with a failing case (R1 to R12). The architecture was then fixed. A
second review of the fixed architecture found five more cases, S1 to S5. The
fixes are part of the block specification and of the clocking and floorplan
documents. Implementation found one more fault of the architecture, S6, a
histogram bank that cannot be reached on its side. The architecture's change
to upright banks was reviewed in the same way, which gave F1 to F5. Release
1.1, which replaces the ring scan mux of every level through a functional
ECO, was reviewed against the requirements, the ECO's plan and the released
RTL, constraints, flow and switch benches, which gave G1 to G6 (section 3).
Release 1.2, which gates each SRAM's clock through a second functional ECO,
was reviewed against the requirements, its plan, the released RTL,
constraints, flow, run records and the kit's Liberty files, which gave H1
to H3 (section 4).

2 Findings
==========

The following table lists each finding with its failing case, its severity,
the fix, and the test or run that covers it. Bench runs are named by their
plusargs. A test or run that has not yet been built or made is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At LANES = 6 a partition makes 3 pixels a cycle into a two-pixel port,
       so a line's last pixel is about 170 cycles late. At LANES = 3 lane
       columns 256 to 341 alias onto histogram words 0 to 85, and at
       LANES = 6 columns 1024 and 1025 wrap onto bank addresses of columns 0
       and 1.
     - serious
     - SLOTS = ceil(LANES/2) pixel slots with a valid each. Columns of 1024
       and above are ignored. The histogram covers a 256-column window from
       CAL_BASE.
     - Bench run test=workload at LANES = 6 and, through
       scripts/run_bench_lanes.sh, at LANES = 4 (1,024 pixels per line per
       partition, latency at most 10). Bench run test=calibrate with two
       windows on one lane. The LANES = 3 calibration of lane column 300 is
       checked in the reference model only (model/gen_cases.py).
   * - R2
     - Fast mode, bypass, pedestal 16, black 4: signal 1039 and reset 8 give
       D = 1027, and 4 x 1027 = 4108 wraps to 12 in 12 bits. The pedestal
       was also scaled in fast mode only.
     - serious
     - D is scaled first, the pedestal in 12-bit units is added, and the
       result is clamped once to 0 to 4095. Over-range gives 4095.
     - Bench runs test=directed (fast) and test=modes (standard): the
       review's values give 4060 and 1027, the highest corrected code and an
       over-range code give 4095.
   * - R3
     - Loading P0 lane 0 released the bypass for the whole partition, so
       lanes 1 to 3 read unwritten words. From an all-ones memory, gain
       16'hFFFF gave 384 where 336 was due.
     - serious
     - A TABLE_VALID bit per lane, set by LANE_VALID and cleared by rst_n.
     - Bench run test=calibrate (one lane loaded, the others compared with
       the bypassed result), also from an all-ones start in the gate
       simulation of the partition's synthesized and final netlists. The
       top's final netlist does not exist yet.
   * - R4
     - Fine 3, gain 1.5, offset +0.25: the product truncated to 4 before the
       offset gave 4 where the exact 4.75 rounds to 5. The error differs
       between reset and signal and does not cancel in CDS.
     - minor
     - The product keeps all 14 fractional bits, the offset is added and the
       sum is rounded once, half up.
     - model/sweep_r4.py (every fine code in both modes at 13 gains and 15
       offsets, largest error 1/2 LSB, run by make ci) and bench run
       test=tables against the model.
   * - R5
     - A partition learnt of a frame's end only from the next frame start,
       thousands of cycles late, and never for the last frame.
     - minor
     - LINES register and line count. isp_frame_end comes with the line end
       of line LINES.
     - Bench run test=directed (8-line frame, then 6,000 idle cycles).
   * - R6
     - With registers copied in both domains, ring_rst_n alone switched the
       muxes back to clk_fast mid-line or loaded reset values into the core.
       rst_n alone left the ring copies reporting a mode the core had lost.
     - serious
     - Each register exists once, in the core domain, reached by a request
       and acknowledge handshake. Each side sees the other's reset through a
       synchronizer, drops a transfer in flight and realigns, and the frame
       returns with error.
     - Bench runs test=transfer (each reset in each of 32 ring cycles of a
       write at all five levels), test=resets (each reset alone in
       mid-traffic, from a random start) and test=modes (rst_n alone in
       standard mode, then a read-back).
   * - R7
     - Only the PLL trunks had equal-delay taps, so scan_clk reached P3 about
       220 ps after the top. Ring and core trees were built apart in shift,
       and the top's chains had no lockup latch, missing shift hold at FF by
       about 50 ps into P0.
     - serious
     - All four trunks get equal-delay taps. Each ring tree is built to its
       core tree's latency. The chains of each level end on a lockup latch.
     - The project's skew script in mode shift on the flat routed design,
       and flat shift hold at FF across the top-to-P0 hop (open).
   * - R8
     - scan_en on the mux's own gates opened both PLL inputs at once, giving
       a 50 ps low phase. A plain scan_mode mux raised in a high phase gave a
       200 ps pulse.
     - serious
     - Three-input glitch-free mux with scan_clk as a synchronized input.
       The mux gates' test inputs are tied low. scan_mode changes only under
       rst_n.
     - Switch simulation (scripts/run_switch_sim.sh) through scan entry and
       exit with scan_en and scan_mode offset by a cycle either way: no
       phase under 500 ps at any core clock. It also shows the plain ring
       scan mux glitching when scan_mode falls with ring_clk high, which
       stays open in the pending list.
   * - R9
     - The kit's only flop with an asynchronous clear, DFFASRHQNx1, has no
       scan version. The reset synchronizers would fail a full-scan check.
     - minor
     - They stay DFFASRHQNx1, bypassed by scan_mode, and are listed with the
       mux synchronizers as the only non-scan flops.
     - scripts/check_floorplan.tcl on the placed netlist (chains, lockup
       latches, non-scan flops). The scan shift simulation through each chain
       is open.
   * - R10
     - Taps matched to P3 cost about 230 ps of trunk in SLVT. With the mux and
       a stock leaf tree, insertion was about 780 ps in RVT and 960 ps stock,
       against 600 ps.
     - serious
     - Budget of trunk 200, mux 110, leaf 260 and reserve 30 ps at SS. SLVT
       clock cells, double-width M6 trunk, leaf trees estimated with M5 wire
       resistance, mux at the centre of each level.
     - Trunk trial K1 and K2 (runs/trial_trunk.rst): clk_fast to P3 with one
       partition's tree, 480.1 ps of insertion and 62.9 ps of skew at SS in
       mode fast, with placement parasitics. The routed figure is open.
   * - R11
     - The second pixel cycle of a step leaves at 9 cycles, which leaves
       one cycle of reserve, not two. Combine and CDS in one stage might not
       close at 1 GHz.
     - minor
     - The latency table states 9 cycles with 1 in reserve. An extra stage
       is found by placed timing.
     - latency_cycles of bench run test=workload reads 10 at LANES 4 and 6.
       It counts from the falling edge that drives the signal code to the
       edge that samples the pixel, one more than the latency table, so the
       second pixel cycle leaves at t + 9 and the reserve cycle is kept.
       Placed timing at SS of the correction and CDS units meets 1 GHz
       (runs/lanes6_place.rst).
   * - R12
     - Turned R90, the 256x128 macros' M4 straps run parallel to M5, so vias
       form only where an M5 strap happens to lie on an M4 strap.
     - minor
     - Horizontal M6 straps over each turned macro, joined to its M4 straps
       by stacked vias.
     - Macro trial M1 to M3 (runs/trial_macro.rst): check_power_grid passes,
       and the drop as placed is 11.9% until the grid's halo is narrowed.
       The routed top (run T12) passes the grid and macros checks; its drop
       is 1.77% against the top's 1.5%, worst over P0, not at the macros.
       No longer applies since S6: upright banks have their M4 straps
       across the M5 straps.
   * - S1
     - rst_n cleared all three mux enables, so the core clock stopped during reset
       and no synchronous reset could act. A level running on a stopped
       clk_std stayed without a clock.
     - serious
     - rst_n forces the select to clk_fast (scan_clk in scan_mode) and clears
       only the other two enables.
     - Switch simulation with rst_n on a running and on a stopped clk_std
       (clk_fast back within 5.6 ns), and bench run test=modes. A clk_std
       stopped high still holds the core clock high and stays open.
   * - S2
     - The ring had no flow control. A second frame meeting a busy node was
       lost or overwrote the held one, and a core that never acknowledged
       hung its node.
     - serious
     - One frame outstanding. A frame for a busy node returns with error. A
       64-cycle timeout returns the held frame with error.
     - Bench run test=ring (overrun frames, a timeout at each level with
       clk_fast held, frames during each reset).
   * - S3
     - Clamping corrected codes before CDS: a dark column with corrected
       reset -14 and signal -10 gives D = 0 instead of 4, an offset that CDS
       no longer removes.
     - serious
     - Corrected codes stay signed and unclamped through CDS. Only the pixel
       is clamped.
     - Reference model and bench run test=tables, with fine codes near the
       rounding steps and negative corrected reset codes.
   * - S4
     - The black level came from optically black columns, which a partition
       away from the array's edge does not have, so it averaged image columns
       as black.
     - serious
     - OB_COUNT per partition. At 0 the black level is BLACK_MANUAL,
       otherwise the average of the first OB_COUNT columns, used from the
       next line.
     - Bench run test=workload, whose partitions use OB_COUNT 8, 16 and 32
       and BLACK_MANUAL, checked against the model.
   * - S5
     - Stuck-at capture clocks a level's ring and core flops on scan_clk, and
       no sign-off mode times those paths, so hold between them at FF is
       unchecked.
     - serious
     - A capture constraint set, checked at SS and FF by the project's own
       timing script.
     - The capture constraint sets exist (constraints/<level>_capture.sdc)
       and read cleanly on both placed levels. The check at SS and FF in the
       project's own timing script is open.
   * - S6
     - The fakeram_256x128 has its signal pins as 24 nm M4 squares on one
       long edge. Turned, that edge is horizontal, and the router leaves a
       block pin only along the pin layer, into the macro's M4 obstruction,
       so no pin gets an access point (DRT-0073). Access points of the
       project's own, with a via whose M4 reaches 72 nm out of the macro,
       route cleanly in the router, but that M4 is 24 nm wide, and the
       kit's deck rule M4.W.5 asks for 44 nm. No shape can be wider, since
       over the macro the metal must stay within the pin and be one
       rectangle. Every turned pin therefore breaks M4.W.5 twice.
     - serious
     - The banks stand upright (R0 and MY) in two facing pairs. The strip
       is as high as a bank, 87.48 um, and 699.84 um long at 8:1. The
       partitions keep their outline and the top's core runs on east of
       P3, which gives 52.3% at the top (finding F2).
     - Top sign-off run T15 (drc, lvs). The access points of the project's
       own are gone.
   * - F1
     - Moving the IR split to 0.8% for a partition and 1.7% for the top, from
       the first pass's 0.59% and 1.77%, still fails at the top and only
       gives away the partition's margin.
     - serious
     - The split stays 1.0% and 1.5%. The top's M7 straps stand at 5.4 um,
       half the first pass's pitch, over the whole strip.
     - IR check of both sign-off runs (R4, T15) and the summed per-rail
       script (make ir-total) on T15.
   * - F2
     - Widening the partitions to fill the upright-bank strip gives 39% in a
       partition and 69% at the top, as the flow counts each level.
     - serious
     - The partition keeps its 96.12 x 63.72 um outline, the partitions
       stand with 10 um channels east of a 174.5 um top region, and the
       top's core runs on 98.7 um east of P3: 52.3% in a partition and
       52.3% at the top.
     - Floorplan check on both placed and routed levels (utilization,
       aspect 8.00, channels, upright banks facing their columns), and the
       sign-off placement figures of R4 and T15.
   * - F3
     - Moving P3 about 99 um east adds 33 to 40 ps of trunk, more than the
       30 ps reserve of the insertion budget.
     - minor
     - With F2 the trunks end at P3's tap where they did before.
     - Insertion and skew from the flat timing script in every mode on the
       routed top T15.
   * - F4
     - At LANES = 6 column 6k + l is in bank (2k + l) mod 4, so a bank
       serves three lanes and cannot stand in one lane's slice. Bank 0's
       data crosses about 77 um to lane 4.
     - minor
     - The four banks stand at the north edge in two back-to-back pairs,
       each driving a registered coefficient bus to the lanes that it
       serves. The floorplan document states the rule.
     - The partition's routed timing at SS in fast and standard (run R4,
       setup +4.3 ps).
   * - F5
     - The test-entry rule named rst_n alone. With ring_rst_n released and
       ring_clk high, scan_mode falling at the plain ring scan mux gives
       ring_core_clk a low phase of 89 ps at SS on the routed partition,
       while the ring flops are live.
     - serious
     - scan_mode changes only while both rst_n and ring_rst_n are asserted.
       The two scenarios that break the rule stay in the switch simulation
       as sequences outside the specification's conditions, as does
       clk_std stopped high.
     - Switch simulation's entry and exit sequences with both resets, on
       RTL and on the routed netlists of both levels at SS and FF.

3 Release 1.1 ring scan mux ECO
===============================

The following table lists the findings on the ECO, in the form of section 2.
The ECO's plan was fixed as the table's fixes give.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The release 1.0 ring tree is padded to the core tree's latency with
       the AO22 in its path. The new clock gate adds about 20 ps at SS to
       every ring sink, so in shift the partition's ring_out setup (+4.3 ps
       in R4) goes to about -15 ps, and core-to-ring hold in shift and
       capture at FF loses about 10 ps.
     - serious
     - The ECO removes or resizes ring delay buffers at each level, named in
       its frozen-design table, until the ring tree's mean is within 4 ps of
       the core tree's in shift, checked before routing.
     - The ECO's timing report before routing (runs R5 and T16). Sign-off of
       signoff/cdp_channel_ring_mux.toml and signoff/greiz_cdp_ring_mux.toml
       in shift at SS and FF (R5, T16 and the release run RL2). make
       eco-flat-timing and eco-capture-timing (RL2).
   * - G2
     - The mode constraints, the flow SDC, the top switch script and the mux
       bench name the AO22's pins. With the cell removed the constraints
       cannot be read, and without new settings both clocks reach every ring
       flop through the OR2, and scan_clk paths into the core synchronizers
       are unbounded in fast mode.
     - serious
     - Patched copies of the constraints, flow SDC, benches and scripts. Each
       mode holds the unused ring gate's enable at 0 and disables its OR2
       input, and the ring mux's first synchronizer stages are bounded as the
       core mux's are.
     - The checks constrained, sdc, exceptions and crossings of both ECO
       sign-off configurations (R5, T16, RL2).
   * - G3
     - At test entry, ring_rst_n with scan_mode high would clear the ring
       enable at once. Landing about 10 ps before a ring_clk rising edge,
       inside the gate's enable setup window, it cuts a high phase to tens
       of ps. Icarus with ideal latches does not show it.
     - serious
     - The ring side is switched only through its synchronizer. The scan
       side is cleared without a clock only while scan_mode is 0, and the
       exit rule holds scan_clk low while scan_mode falls.
     - Switch simulation of the patched RTL and of the ECO layouts at SS and
       FF, scenarios scan_sweep_ring_phase and scan_sweep_scan_phase (make
       eco-switch-sim, eco-switch-sim-layout and eco-switch-sim-top in RL2). The
       rule in the Greiz-CDP clocking document, sections 3.2 and 5.
   * - G4
     - The switch script accepts every scenario whose key stands in the
       pending list, which still holds scan_exit_ring_high, so the ECO's run
       could never fail on the case it exists to fix. The ring mux's switch
       time is never measured.
     - serious
     - The ECO's switch simulation reads its own pending list with only the
       scenarios outside the specification's conditions, and the benches time
       each ring_core_clk switch as core_clk's.
     - Switch simulation on the ECO layouts (scan_exit_ring_high judged, RL2),
       and the same script run once on the release 1.0 netlist R4, where it
       fails (the ring mux ECO record, section 6).
   * - G5
     - A scan_clk stopped high at test exit holds the scan gate's latch at 1,
       so ring_core_clk stays high after both resets are released. The core
       mux hangs the same way.
     - minor
     - The exit rule holds scan_clk low while scan_mode falls. The stopped
       case stays in the simulation, listed as outside the specification's
       conditions.
     - Switch simulation, scenario scan_exit_scan_high, pending row
       switch_sim_scan_stopped_high.
   * - G6
     - The core mux clears the clk_fast enable without a clock as scan_mode
       rises with rst_n asserted, and the clk_std enable as rst_n asserts
       with clk_std selected, while that clock may run.
     - minor (release 1.0)
     - Kept asynchronous, since neither change may wait for a PLL clock. The
       window is stated as the clock gate's enable setup and hold, 14.6 to
       16.1 ps at SS and 9.8 to 13.1 ps at FF, and listed as a weakness.
     - Switch simulation, scenarios scan_entry_fast_phase and
       reset_std_phase. The window in the Greiz-CDP clocking document,
       section 3.4.

4 Release 1.2 SRAM clock gate ECO
=================================

The following table lists the findings on the power ECO, in the form of
section 2. The ECO's plan was fixed as the table's fixes give. The review
recomputed the power figures and the frame's targets, and found that
chan_correct, cal_histogram and cal_engine use a bank's output only in the
cycle after its read.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A first draft removed hold buffers where hold stayed at least +5 ps.
       The top's ECO times the partitions through their views, which read a
       few ps optimistic against flat timing (flat hold is +6.1 ps in
       release 1.1), and in shift the scan inputs behind clock gates with
       scan_en held at 1 are untimed in the partition's ECO session, so the
       rule gives about -2 ps flat and shift hold misses at sign-off. Each
       buffer of a chain judged alone counts the same margin again. The gain
       is within the partition's 0.53 mW of combinational power.
     - serious
     - Hold buffer removal is left out of release 1.2. A later recovery uses
       each level's own ECO hold margin, times the scan inputs in shift and
       passes flat hold at FF in every mode.
     - Flat hold at FF in every mode on the release 1.2 layouts, not below
       release 1.1's worst: +6.47 ps against +6.06 ps (make
       power-flat-timing and power-capture-timing on T17 with R6).
   * - H2
     - ce_in is checked at the macro pin with 55 ps of setup. Behind a gate
       it is checked at the gate's clock pin, earlier by the gate's delay,
       against the gate's setup: an ICGx5-class gate loses about 29 ps, a DC
       gate about 47 ps. The partition's enable cone runs from the south
       edge's input registers to the north edge's banks.
     - minor (serious where a ce_in slack is under 55 ps)
     - The ce_in slack at all 20 macros is read at SS in fast mode on R5 and
       T16 before the swap. An ICGx5-class gate is used. A shallower
       superset enable would drive the gate where a slack is short.
     - eco/power/sram_enables.tcl on R5 and T16 (at least +254 ps in the
       partition, +441 ps at the top) and on the swapped and repaired
       databases before routing; on R6 and T17 each gate's enable has at
       least +231.8 ps (partition) and +407.2 ps (top) of setup at SS;
       sign-off setup of both power configurations (R6, T17).
   * - H3
     - Release 1.1's make signoff took 6 h 25 min. With the power ECO added
       in sequence the critical path is about 356 minutes, and under load a
       mutant proof timed out and counted as a survivor.
     - minor
     - Independent steps run side by side: the partition's ECOs beside the
       top's release 1.0 stages, its sign-off and switch simulation beside
       the top's ECOs, the top's sign-off beside single-thread simulations
       only, and the other checks beside each other, with the threads
       within the cores (eco/power/release.sh).
     - Release 1.2's run RL3 (make signoff from a clean checkout of
       19944fc, runs/release_1_2.rst): 4 h 13 min with each step's times,
       exit status 0. Its top sign-off ran beside single-thread simulations
       only and proved mutants 5, 98 and 99 equivalent (28 of 30, 19 of
       20), which under load had counted as survivors; the top's signoff
       run --release, after the build on an otherwise idle machine, proved
       5 and 99 and left 98 undecided (runs/release_1_2.rst, section 4).

