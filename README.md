# Greiz-CDP

Greiz-CDP is the column-ADC code assembler and calibration block of a stacked
CMOS image sensor, built in ASAP7 for 1.0 GHz. It pairs the reset and signal
codes of the sensor's 4,096 two-step single-slope converters, corrects each
column's fine converter with its own gain and offset, forms the CDS pixel with
a black clamp, and sends eight 12-bit pixels per cycle to the ISP in fast
mode. The top level, `greiz_cdp`, holds the calibration (fine-code histograms
in four 256x128 SRAMs and the engine that derives and loads the coefficients)
and four hardened channel partitions, `cdp_channel`, of 1,024 columns each,
with four 256x32 coefficient SRAMs apiece. Two rate modes (fast, 10-bit, on
clk_fast at 1.0 GHz and standard, 12-bit, on clk_std at 800 MHz) and scan
shift are switched by a glitch-free clock mux at each of the five levels. The
RTL takes LANES = 6 lanes per partition.

![Routed top level of release 1.1, cells coloured by unit: the histogram banks and their datapath at the west end, the engine and ring node beside them, the clock muxes and trunks, and the four partitions under the north band](runs/greiz_cdp_units.png)

Release 1.1 replaces the plain AO22 ring scan mux of release 1.0 at all five
levels by a glitch-free two-input mux, through a functional ECO on the
release 1.0 databases (runs R5 and T16, `runs/ring_mux_eco.rst`). The RTL,
constraint and bench changes are patches under `eco/ring_mux/`, applied by
make to a copy, so release 1.0's RTL, flow and databases are unchanged and
`make signoff-1.0` still signs them off. On the ECO layouts the scan exit
with ring_clk high, which release 1.0 missed, meets the 450 ps limit at
every ring mux output. Release 1.1 is commit 33a8e25, made by `make signoff`
from a clean checkout (run RL2, `runs/release_1_1.rst`): it rebuilt release
1.0 unchanged and the ECO layouts equal to R5 and T16, gave SIGNOFF PASS on
both ECO configurations, with `--release` too, and every project script
passed on the ECO layouts.

Release 1.2 gates the clock of each of the 20 SRAMs by its own access,
through a second functional ECO on the release 1.1 databases (runs R6 and
T17, `runs/power_eco.rst`): the typical SRAM views charge their internal
power on every clock edge that reaches a macro, 53.8 mW of release 1.1's
138.78 mW, most of it in cycles without an access. The RTL patch is
`eco/power/rtl.patch`, applied after the ring mux ECO's patches to a copy,
and the stages are scripted in `eco/power/`. Release 1.2 is commit
19944fc, made by `make signoff` from a clean checkout (run RL3,
`runs/release_1_2.rst`, 4 h 13 min, exit status 0): it rebuilt releases
1.0 and 1.1 unchanged and the power layouts equal to R6 and T17, gave
SIGNOFF PASS on both power configurations in the frame's window and over
the whole run, with `--release` too, and every project script passed on
the power layouts, the SRAM clock insertion goal listed as missed. Every
power figure rests on the typical-only SRAM views and is an estimate.

Release 1.3 mends three faults of the RTL that verification found in
release 1.2, and the hand-off constraints of mode shift, through a third
functional ECO on the release 1.2 databases (runs R9 and T19,
`runs/handshake_eco.rst`). A CAL_STATUS read in the core cycle in which a
command ends returned BUSY 0 with DONE 0, the pair that means an ABORT; it
now returns the flags with their events. A ring node whose core clock
stopped inside the handshake timed the frame out as specified, but then
returned the next frame done without performing it, while the abandoned
access landed; the next request now waits until the core side has ended
the abandoned transfer. A ring node that met rst_n after its core side had
made an access returned the frame with error, the answer that means no
access made; an access made before the reset now returns done, and one
that the reset drops returns with error. The shift SDC of the hand-off
held scan_en at 1, which leaves every register behind a clock gate untimed
in OpenSTA; it now leaves scan_en free and holds each gate's SE at 0, as
the project's own shift timing does. The patches and stages are under
`eco/handshake/`. R9 and T19 pass sign-off at both levels and every
project script, with each level's scan chains within one flop of each
other; the run of `make signoff` from a clean checkout has not been made
for release 1.3 (see the release section).

Release 1.0 is commit 99c17d9, recorded in `runs/release_1_0.rst` (run
RL1): SIGNOFF PASS at both levels from a clean checkout, with the ring scan
mux's short phase listed as a miss inside the specification's conditions.

## Targets and results

The table gives each target of the specification against the figures of
release 1.1, with the run that made them. The partition's figures come from
the whole sign-off run of R5 (extracted parasitics, SS and FF, 5% OCV), the
top's from the sign-off run of T16 and the project's scripts on R5 and T16.
The release run RL2 (commit 33a8e25) rebuilt both layouts unchanged, gave
the same sign-off figures and passed the same scripts
(`runs/release_1_1.rst`). The ECO stages and patches behind R5 and T16 are
those of commit 8957f3e, and the sign-off configurations those of commit
7aa666f, on the release 1.0 databases of R4 and T15. Each run is recorded in
`runs/README.rst`, and `runs/ring_mux_eco.rst` compares the figures with
release 1.0's. Figures that rest on the typical-only SRAM models are
estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| Throughput, fast mode | at least 8.0 Gpixel/s | 11.985 at LANES = 6, 8.004 at LANES = 4 | bench test=workload; scripts/run_bench_lanes.sh 4 | met |
| Signal code to ISP pixel | at most 10 cycles | 9 by the specification's count (latency_cycles reads 10, since it counts from the falling edge that drives the signal code to the edge that samples the pixel) | bench test=workload | met, one cycle in reserve |
| Setup, partition, every mode, SS | not negative | +4.2 ps (fast, standard), +1.1 ps (shift, ring_out_data[17]) | signoff R5 | met |
| Hold, partition, every mode, SS and FF | not negative | +7.2 ps | signoff R5 | met |
| Setup, top, every mode, SS | not negative | +152.5 ps (fast), +267.8 ps (standard), +397.2 ps (shift); flat with the partitions +97.1 ps (fast), +258.8 ps (standard), +367.7 ps (shift) | signoff T16; make eco-flat-timing | met |
| Hold, top, every mode, SS and FF | not negative | +8.7 ps (shift), +13.5 ps (fast, standard); flat +6.1 ps | signoff T16; make eco-flat-timing | met |
| Histogram loop at 1 GHz | closes | within the top's setup figure (estimate) | signoff T16 | met |
| Insertion delay | 600 ps through the mux | at most 530.2 ps (fast, P3) | make eco-flat-timing on T16 | met |
| Skew | 80 ps in a partition, 100 ps partition to top | 45.1 ps in a partition, 39.6 ps in the top | make eco-flat-timing on T16 | met |
| Static IR drop | 1.0% partition, 1.5% top, 2.5% in all | partition 0.55% / 0.59%; top 1.07% / 1.02%; sum 1.62% / 1.60% (VDD / VSS) | signoff R5, T16; make eco-ir-total | met |
| Routing, DRC, LVS | clean | clean at both levels | signoff R5, T16 | met |
| Four-state simulation | no control output unknown after reset | patched RTL and both ECO netlists pass, on legal lines and one long line | make eco-xcheck, eco-xcheck-final | met |
| Capture-mode timing | not negative, SS and FF | partition +1.2 / +7.2 ps, flat top +367.7 / +6.1 ps (setup at SS / hold at FF) | make eco-capture-timing on R5, T16 | met |
| Starting utilization, channels, aspect | 52%, at most 12 um, 8:1 | unchanged from release 1.0 (52.3%, 9.96 to 10.01 um, 8.00:1) | make eco-check-floorplan | met |
| SLVT share of cells | at most 32% | partition 23.5%, top's own cells 25.4%, whole design 23.8% | make eco-slvt-share on R5, T16 | met |
| Coverage | 90% of lines and branches | 99.4% / 99.0% (top), 100% (partition) | signoff function checks on the patched RTL | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (top); 28 of 30, 20 of 20 (partition) | signoff R5, T16 | met |
| Clock switch | within 12 cycles of the slower clock, no phase under 450 ps | whole routed hierarchy T16 with R5: switches within 4.5 cycles (core) and 5.3 cycles (ring) of the slower clock; no core_clk phase under 456 ps (SS) or 471 ps (FF); no ring_core_clk phase under 4965 ps, the scan exit with ring_clk high included | make eco-switch-sim, eco-switch-sim-layout, eco-switch-sim-top | met; three sequences outside the specification's conditions listed |
| Scan chains | eight a level, shift through every chain | every chain of both ECO layouts shifts | make eco-scan-shift-final | met |

### Release 1.2 targets (runs R6 and T17)

Release 1.2's own goals, against release 1.1's figures; every locked limit
of the specification holds unchanged. R6 and T17 were made by the stages
and patches of commit 1f1b326 on release 1.1's databases, and signed off
by the configurations `signoff/cdp_channel_power.toml` and
`signoff/greiz_cdp_power.toml` (`runs/power_eco.rst`). The release run RL3
(commit 19944fc) rebuilt both power layouts byte for byte but for date
fields, gave the same sign-off figures and passed the same scripts
(`runs/release_1_2.rst`). Power figures are
estimates: the typical-only SRAM views charge a full access on every clock
edge, where a compiled macro spends far less on an edge without an access.

| figure | release 1.1 | release 1.2 goal | R6 / T17 | run | status |
|---|---|---|---|---|---|
| block power, frame window (2486.25 to 3853.25 ns), TT, estimate | 149.12 mW (T16's 33.12 plus 4 x R5's 29.00) | at least 10% lower | 126.94 mW, 14.9% lower | signoff T17 | met |
| partition power, frame window, TT, estimate | 29.00 mW | at least 5% lower | 26.16 mW, 9.8% lower | signoff R6 | met |
| block power, whole workload run, TT, estimate | 138.78 mW | at most 110 mW | 92.02 mW | signoff T17, window open | met |
| partition power, whole workload run, TT, estimate | 26.48 mW | at most 20 mW | 17.47 mW | signoff R6, window open | met |
| setup, every mode | partition +4.2 / +1.1 ps (functional / shift) | met, a worst slack below 1.1's traced | partition +4.4 / +1.9 ps; top +154.5 / +267.3 / +395.7 ps (fast / standard / shift) | signoff R6, T17 | met; the top's standard and shift figures are 0.5 and 1.5 ps below 1.1's, traced in the record |
| hold, partition / top | +7.2 / +8.7 ps | at least +5 ps each | +5.7 / +6.5 ps | signoff R6, T17 | met |
| each SRAM's clock insertion | per macro | within 5 ps of 1.1 | +9.0 to +10.5 ps (partition), +10.8 to +13.2 ps (top) at SS | make power-macro-insertion | missed, open |
| static IR drop, summed | 1.617% / 1.604% | met | 1.540% / 1.524% (VDD / VSS) | make power-ir-total | met |
| SLVT share | 23.5 / 25.4 / 23.8% | met | 23.6 / 25.4 / 23.8% (partition / top's own / whole) | make power-slvt-share | met |
| floorplan, scan shift, four-state | met | met | CHECK FLOORPLAN PASS at both levels; SCAN SHIFT PASS; XCHECK PASS on the patched RTL and both netlists | make power-check-floorplan, power-scan-shift-final, power-xcheck, power-xcheck-final | met |
| clock switch | met | met | SWITCH SIMULATION PASS on the patched RTL and on R6 at SS and FF; SWITCH TOP PASS on T17 with R6: no core_clk phase under 456 ps (SS) or 470 ps (FF), no ring_core_clk phase under 4965 / 4981 ps | make power-switch-sim, power-switch-sim-layout, power-switch-sim-top | met; the three rows outside the specification's conditions stay listed |
| flat timing, insertion and skew | flat +97.1 / +258.8 / +367.7 ps setup, +6.1 ps hold; insertion at most 530.2 ps; skew 45.1 / 39.6 ps | met, flat hold at FF not below 1.1's | flat +109.4 / +262.0 / +369.0 ps setup, +6.5 ps hold (every mode, FF), capture +1.9 / +5.9 ps (partition) and +369.0 / +6.5 ps (flat); insertion at most 542.6 ps; skew 46.0 ps (partition), 51.1 ps (top) | make power-flat-timing, power-capture-timing | met |

The switch simulation drives clk_fast with a 50% duty cycle at the pins, and
the trunk and the mux narrow its low phase, to 456 ps at SS on T17 with R6
(`make power-switch-sim-top`). The 450 ps limit therefore needs a low phase
of clk_fast of at least about 494 ps at the pins. scan_clk must be low or
running whenever scan_mode is 0, from power-up on, because the latches of the
muxes' scan inputs open only while scan_clk is low and no reset reaches a
closed one (Greiz-CDP interface, section 2.5).

### Release 1.3 figures (runs R9 and T19)

Release 1.3's layouts are the handshake ECO of the partition, R9 on R6, and
of the top, T19 on T17 with R9's views, made by the stages and patches
under `eco/handshake/` at commit 5439831 and signed off by
`signoff/cdp_channel_handshake.toml` and `signoff/greiz_cdp_handshake.toml`
(`runs/handshake_eco.rst`, section 10). Every locked limit of the
specification, every ECO goal of the configurations and every project
script holds. Power figures are estimates, as in release 1.2. Every run
below was made on this machine at commit 5439831, on release 1.2's
databases as rebuilt here.

| figure | R6 / T17 (release 1.2) | R9 / T19 | run | status |
|---|---|---|---|---|
| sign-off, locked limits | SIGNOFF PASS | SIGNOFF PASS cdp_channel_handshake, 29 passed; SIGNOFF PASS greiz_cdp_handshake, 30 passed (record written) | signoff R9, T19 | met |
| setup, SS, partition fast / standard / shift | +4.4 / +4.4 / +1.9 ps | +5.7 / +5.8 / +4.1 ps (load_out_data[1], ring_out_data[24]) | signoff R9 | met |
| setup, SS, top, fast / standard / shift | +154.5 / +267.3 / +395.7 ps | +151.1 / +266.8 / +393.1 ps | signoff T19 | met |
| hold, partition / top | +5.7 / +6.5 ps | +8.3 / +8.5 ps (top: shift at FF; +9.9 ps in fast and standard) | signoff R9, T19 | met, goal of +5 ps held |
| block power, frame window, TT, estimate | 126.94 mW | 126.98 mW (partition 26.17 mW) | signoff T19, R9 | met |
| block power, whole workload run, TT, estimate | 92.02 mW | 92.04 mW (goal at most 110) | signoff T19 and R9, window open | met |
| partition power, whole workload run, TT, estimate | 17.47 mW | 17.48 mW | signoff R9, window open | met |
| bench, coverage, mutants (limits 90 %, 26 of 30 and 14 of 20 in control) | met | 18 of 18 runs pass at each level (LANES 6; also at 4); partition 28/30 and 20/20, top 28/30 and 18/20 | signoff R9, T19 | met |
| cells added / removed, resized or moved | 4 / 4 / 24 (partition) | partition 9 (goal at most 11) / 0; top 14 (goal at most 15) / 0 | signoff R9, T19 | met |
| static IR drop, summed | 1.540 / 1.524 % | 1.541 / 1.525 % (VDD / VSS) | make handshake-ir-total | met |
| flat timing, setup at SS, fast / standard / shift | +109.4 / +262.0 / +369.0 ps | +91.6 / +262.3 / +366.7 ps (fast at u_channel1/u_correct/g_lane[0].product_sum[15]) | make handshake-flat-timing | met |
| flat timing, hold at FF | +6.5 ps | +8.29 ps (fast, standard), +5.79 ps (shift) | make handshake-flat-timing | met |
| insertion, skew | at most 542.6 ps; 46.0 / 51.1 ps | at most 528.1 ps; 46.0 ps (partition), 40.4 ps (top) | make handshake-flat-timing | met |
| capture timing, setup SS / hold FF | +1.9 / +5.9 ps (partition), +369.0 / +6.5 ps (flat) | +3.40 / +8.30 ps (partition), +366.71 / +5.79 ps (flat) | make handshake-capture-timing | met |
| hand-off shift SDC against flat timing | not checked at the top | partition setup +2.51 ps (flat +3.40), hold +8.30 ps (flat +8.30); flat top setup +374.07 ps (flat +366.71), hold +5.96 ps (flat +5.79); 0 registers without a setup check | make handoff-shift-check | met |
| four-state simulation, scan shift | XCHECK PASS; SCAN SHIFT PASS | XCHECK PASS (patched RTL, both netlists); SCAN SHIFT PASS (both levels, every chain) | make handshake-xcheck, handshake-xcheck-final, handshake-scan-shift-final | met |
| clock switch | SWITCH TOP PASS | SWITCH SIMULATION PASS on the patched RTL and on R9 at SS and FF; SWITCH TOP PASS on T19 with R9: switches within 4.5 cycles (core) and 5.3 cycles (ring) of the slower clock, no core_clk phase under 456 ps (SS) or 468 ps (FF), no ring_core_clk phase under 4964 / 4979 ps | make handshake-switch-sim, handshake-switch-sim-layout, handshake-switch-sim-top | met; the three rows outside the specification's conditions stay listed |
| SLVT share | 23.6 / 25.4 / 23.8 % | 23.6 / 25.4 / 23.8 % (partition / top's own / whole) | make handshake-slvt-share | met |
| floorplan | CHECK FLOORPLAN PASS | CHECK FLOORPLAN PASS at both levels, chains of 197 / 198 and 87 / 88 flops | make handshake-check-floorplan | met |

The hand-off shift SDC differs from flat timing within the check's
tolerance, the distance between the two reference pins of the port
budgets (0.73 ps at the partition, 10.31 ps at the top for setup).

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL of both levels at full size, frozen at commit f194e0f,
the self-checking bench with its runs, coverage and mutants at both levels,
the constraints of the three modes and of scan capture at both levels, the
flow from synthesis to GDS with a timing ECO at both levels, release 1.0
(RL1), the ring scan mux ECO of release 1.1 as patches and scripted stages
on the release 1.0 databases (R5, T16), with its own sign-off
configurations, release 1.1 from a clean checkout (RL2), the SRAM clock
gate ECO of release 1.2 (R6, T17) and release 1.2 from a clean checkout
(RL3), the handshake ECO of release 1.3 (R9, T19), signed off step by step
on this machine, the hand-off
views (`make handoff`), and the project's scripts for flat timing, insertion and skew, capture timing, summed IR, SLVT
share, the floorplan on the routed layout, scan shift and the clock switch.

Changed from release 1.2 in release 1.3 (R9 and T19): the ring node of
every level has a core-side busy flop with its synchronizer, and its ring
side raises a request only while the core side is idle (Greiz-CDP
interface, section 3.3); the core reset no longer clears ack and busy once
an access is made, and the ring side aborts a frame for a core in reset
only while busy_synced is 0, so an access made before rst_n returns done
and one dropped by it returns with error (interface, section 6); a
CAL_STATUS read returns each flag with its event, so DONE reads 1 from the
cycle in which BUSY falls (block specification, section 7.3); the three
new flops are scan flops, each spliced into the shortest chain that holds
a flop of its clock, so each level's chains stay within one flop; the
hand-off shift SDC leaves scan_en free and holds each clock gate's SE at 0
(Greiz-CDP integration notes, the hand-off views), checked by `make
handoff-shift-check`.

Changed from release 1.1 in release 1.2 (R6 and T17): each SRAM wrapper gates its
macro's clock with an ICGx5 clock gate enabled by the macro's own enable and
tested by scan_en, standing where the macro's leaf clock buffer stood
(`doc/clocking.rst`, section 3.5); 24 cells beside the partition's gates
moved to make room; three cells of the partition's ring_out_data[17] path
take their SLVT twins; the enable report reads the ECO cells' parasitics;
release 1.0's switch simulations read their own list of listed sequences.

Changed from release 1.0: the ring scan mux of every level is a
glitch-free mux of ring_clk and scan_clk with synchronizers, clock gates and
latch copies (`doc/clocking.rst`, section 3.2); test exit now also holds
scan_clk low while scan_mode falls; the ring tree of each level lost one
delay buffer to keep its latency; the core mux's OR3 and clock gates were
resized, which widens the core clock's low phase at SS; the four-state
simulation sends legal lines and one long line; the bench checks the spacing
of an ABORT and a following DERIVE_LOAD in every run.

Open, each listed in `signoff/pending` where it is a miss:

- Release 1.3's run of `make signoff` from a clean checkout has not been
  made. Its steps ran on this machine one by one (see the release
  section).
- The 40 ns minimum of the power-up reset (block specification, section
  8.3) does not count the up to three ring_clk edges, after scan_clk's
  first low phase, before the first ring_core_clk edge, so the ring node's
  core-reset synchronizer may see too few edges in a 40 ns reset. This
  was found by reading the RTL; no rule was changed and no test was run.
- The reference model (`model/cdp_model.py`) takes BLACK_MEASURED after a
  line's last OB column, where the RTL takes it at the line's last step,
  so the two differ for a line that ends early. The bench sends no such
  line.
- A broken step's words still go out on the tap with their line-start
  bit, and the top then sets CAL_STATUS.ORDER (found by reading the RTL).
- ring_restart with the clock restarted 2 ring cycles after frame B
  passes on release 1.2 too: the clock returns before B's request rises,
  and the abandoned acknowledge is a one-core-cycle pulse that the ring
  side does not sample. The test's 13 and 30 cycle restarts are the ones
  that fail there.

- `macro_clock_insertion`: release 1.2's goal of each SRAM clock within
  5 ps of release 1.1's is missed. The ICGx5 gate at each buffer's place
  makes the macros' clocks 9.0 to 10.5 ps later at SS in the partition
  and 10.8 to 13.2 ps later at the top. Smaller gates are slower; the
  DC-class gates, which would match, are not placed by the flow's
  legalizer (`runs/power_eco.rst`, section 3.2). The shift takes the same
  from the hold at the macros' inputs: the top's worst hold is now such a
  path, +6.5 ps at FF.
- The partition's Liberty views, written by OpenROAD's write_timing_model
  one corner a session, give a pin's timing groups in an order that
  changes from run to run, with the same groups and values (RL3 against
  R6, `runs/release_1_2.rst`, section 3). The top's stages, which hash
  the views' bytes, then run again after any new write of the views,
  and gave the same databases in RL3.
- The power ECO, like the ring mux ECO, routes every signal net again
  (9,393 nets changed in the partition, 5,331 at the top).
- The mutants check does not say whether a proof ended or ran out of
  time. It runs each equivalence proof under a CPU limit of 20 s (its own
  proof command, `prlimit --cpu=20`); a proof stopped by the limit leaves
  an empty log and one that reaches its frame limit ends undecided, both
  count as survivors, and the outcome varies from run to run. In the
  top's sign-off of T17 and a `--release` run of T17, each beside other
  heavy runs, the proofs of mutants 5, 29, 98 and 99 ended by the limit
  (27 of 30, 17 of 20). In release 1.2's run RL3, whose top sign-off ran
  beside single-thread simulations only, mutants 5, 98 and 99 were proved
  equivalent (28 of 30, 19 of 20, in both windows); its `--release` run
  of the top, on an otherwise idle machine, proved 5 and 99 equivalent
  and left 98 undecided (28 of 30, 18 of 20). The bars are 26 and 14.
- The top's draw of release 1.2 holds a mutant that release 1.1's did
  not: mutant 5, bit 0 of the constant inverted in chan_correct's
  `lane_low = 2'(b) - read_column[1:0]` for bank 0 of u_channel1, so that
  bank 0 takes lane (1 - column) mod 4 in place of (0 - column) mod 4. No
  input can make it differ: read_column starts each line at 0 and steps
  by LANES = 6, so it is always even, and the two lanes compared are 0
  against 1 or 2 against 3 for the first read (lanes 0 to 3 are active in
  every step of a line, LAST_LANES being lanes 0 to 3 for 1,024 columns)
  and 4 against 5 or the padding lanes 6 against 7 for the second read
  (lanes 4 and 5 are both active in a full step and both idle in the
  last). The mutant is equivalent, as RL3's sign-off runs of the top proved;
  under load its proof ran out of the limit above. No bench run was added for it.
- A timing session of the project's that reads a database with hierarchy
  and then its SPEF leaves the nets of cells that a later stage added under
  a path name (the ECOs' cells, u_correct/u_bank0/u_gate/u_cell say)
  without parasitics, since read_spef finds neither the cells nor their
  pins. The enable report did so until it was found here;
  `eco/power/sram_enables.tcl` now moves such cells into the module
  instances of their path first. The ring mux ECO's tree report would do
  the same if given a SPEF (REPORT_SPEF), but the stages read it on the
  placement estimate; the flat timing script and the switch simulations'
  SDF read the netlists and are not affected.

- `switch_sim_stopped_high`: clk_std stopped high while selected holds the
  core clock high, so rst_n cannot bring clk_fast back. The chip's PLL
  outputs must stop low. Outside the specification's conditions.
- `switch_sim_scan_stopped_high`: scan_clk stopped high while scan_mode
  falls holds core_clk and ring_core_clk high until scan_clk falls. The new
  test-exit rule excludes it.
- `switch_sim_ring_mux`: scan_mode falling with ring_rst_n released, outside
  the specification's conditions, keeps every clock phase whole on the ECO
  layouts, but the first ring frame after the exit returns wrong data at the
  top and at P0, since the ring flops are live while the ring mux changes
  source.
- The ECO routes every signal net again: the detailed router did not keep the
  untouched wires (`runs/ring_mux_eco.rst`, section 3).
- The partition's ring_out setup in shift is +1.1 ps at SS, against +4.3 ps
  in R4.
- The core mux clears the clk_fast enable (scan entry) and the clk_std enable
  (rst_n asserting) without a clock, since neither change may wait for a PLL
  clock. A clear that lands in the clock gate's enable window, 15 to 16 ps at
  SS before a rising edge, can shorten one pulse (`doc/clocking.rst`,
  section 3.4). Icarus cannot show it.
- One mutant of the new mux survives at both levels: the clock of the latch
  copy u_open_ring inverted. The copy then falls at the ring_clk rise at
  which the ring enable falls, half a ring_clk period early. The scan side
  still needs two scan_clk rises to take its request and opens its gate at
  the third, at least 15 ns after the ring gate's last pulse when both
  clocks run at the specification's 100 MHz. The mutant matters only when a
  ring_clk high phase outlasts two scan_clk periods, that is with ring_clk
  at a quarter of scan_clk's rate or slower, outside the clock table, so the
  bench, which runs the specification's clocks, cannot kill it. The RTL
  switch simulation of a copy with this mutant (`make eco-switch-sim`'s
  script with `--rtl` on the mutated copy) gives the design's verdict on
  every scenario at the specification's clocks and fails
  scan_slow_ring_clock, which runs ring_clk
  at 25 MHz, with a ring_core_clk low phase of 1 ps at every level; the
  design passes it.
- A mutant of the core mux survives in the partition's configurations of
  releases 1.1 and 1.2: '~scan_mode' stuck at 1 in request_std, which then
  follows run_std (select_std & rst_n) in scan mode too. It can change the
  mux only where request_std reaches the clk_std synchronizer, through
  permit_std = request_std & ~enable_fast & ~enable_scan & ~open_scan. At
  scan entry the test-entry rule asserts rst_n, so run_std and request_std
  are 0 before scan_mode rises; the scan_clk gate is then opened, and while
  scan_mode stays high enable_scan and open_scan hold permit_std at 0, also
  once rst_n is released for shift and capture, whatever the shifted
  mode_std bit is. At scan exit scan_mode falls with rst_n asserted, so
  run_std is again 0. No sequence within the specification's test entry
  and exit rules lets the mutant's request reach the synchronizer, so no
  output of the bench can differ; it acts only when scan_mode rises with
  rst_n released and clk_std selected, which the entry rule excludes. No
  bench run was added for it.
- Two of the top's mutants from release 1.0 survive: a product-tree bit that
  no loadable coefficient word reaches, and an engine gain load that differs
  only when an ABORT and a new DERIVE_LOAD meet within 15 core cycles. The
  bench now asserts that spacing in every run; the fastest legal ring
  sequence (run abort_spacing, standard mode) gives at least 47 core cycles by
  the ports' bound. The bound is weak in scan capture, where the core and the
  ring share scan_clk.
- Some bench checks (load collisions, a STATUS write racing a FORMAT event,
  a mode write with clk_std stopped after five edges) use the RTL's own
  cycle timing, which the specification leaves free, so they must be
  re-measured if the engine or the ring handshake changes.

## Release

Release 1.3 is R9 and T19, built and signed off at commit 5439831. `make
signoff` runs release 1.3's target (`eco/handshake/release.sh`): the steps
of release 1.2's, then the handshake ECO of both levels, the sign-off
command on the handshake configurations, every project script on the
handshake layouts, the hand-off views and `make handoff-shift-check`. Its
steps have run on this machine one by one, not yet as one run from a clean
checkout: R9 and T19 were built from the committed files on release 1.2's
databases as rebuilt here, and every step passes
(`runs/handshake_eco.rst`, section 10). The verdicts on R9 and T19:

    SIGNOFF PASS cdp_channel_handshake: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greiz_cdp_handshake: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS cdp_channel_handshake_run: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greiz_cdp_handshake_run: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS cdp_channel_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults   (record compared, 17 of 17)
    XCHECK PASS, XCHECK PASS          (patched RTL; both handshake netlists)
    SWITCH SIMULATION PASS            (patched RTL; R9 at SS and FF)
    SWITCH TOP PASS                   (whole routed hierarchy T19 with R9 at SS and FF)
    SCAN SHIFT PASS, FLAT TIMING PASS (every mode and capture), IR TOTAL PASS
    SLVT SHARE PASS, CHECK FLOORPLAN PASS, HANDOFF SHIFT CHECK PASS (both levels, SS and FF)

The runs that wrote the records (`--record`) cannot compare them; the
partition's run with the record compared is listed above. `make handoff`
wrote release 1.3's hand-off views from R9 and T19. Release 1.2's layouts
keep the three faults that release 1.3 mends: status_done and
ring_restart fail on release 1.2's copy, and reset_access fails on the
copy with R7's patch, whose ring node resets as release 1.2's does (it
was not run on release 1.2's copy). `make
signoff-1.2` is release 1.2's target. Every script and patch under `eco/`
is part of release 1.3's build, which stacks the three ECOs on release
1.0; none is left out of the build or CI. The first layouts of the
handshake ECO, R7 and T18, were built at commit 8d6c93c with the scripts
of that commit, and R8 at commit 9295440.

Release 1.2 is commit 19944fc, made by `make signoff` (at that commit)
from a clean checkout in an empty environment (run RL3,
`runs/release_1_2.rst`, 4 h 13 min, exit status 0). The target
(`eco/power/release.sh`, now `make signoff-1.2`) builds release
1.0 at both levels, the ring mux ECO and the power ECO, runs the sign-off
command on both power configurations in the frame's window and over the
whole run, and every project script on the power layouts, with
independent steps side by side and each step's times in
`build/release/steps.txt`. The run rebuilt release 1.0 and the ring mux
ECO byte for byte as RL2 but for date fields, and the power layouts as R6
and T17, so every figure above holds for the release. Its verdicts, one
line per script:

    SIGNOFF PASS cdp_channel_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS greiz_cdp_power: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS cdp_channel_power_run: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS greiz_cdp_power_run: 31 passed; not applicable: antenna, rebuilt, faults
    XCHECK PASS, XCHECK PASS          (patched RTL; both power netlists)
    SWITCH SIMULATION PASS            (patched RTL; R6 at SS and FF)
    SWITCH TOP PASS                   (whole routed hierarchy at SS and FF)
    SCAN SHIFT PASS, FLAT TIMING PASS (every mode and capture), IR TOTAL PASS
    SLVT SHARE PASS, CHECK FLOORPLAN PASS (both levels)
    MACRO INSERTION LISTED            (pending macro_clock_insertion)

`signoff run --release` on the release's databases, with the locked
limits compared, gives SIGNOFF PASS at both levels: the partition with 30
checks and the top with 31, its mutants run on an otherwise idle machine.
`make handoff` in the release checkout wrote release 1.2's
views (the partition's LEF and Liberty views, netlists, parasitics, the
SDC of each mode and the GDS of both levels). In the same checkout,
`make -j4 signoff-1.1` gave release 1.1's verdicts again: SIGNOFF PASS on
both ring mux configurations, with the locked limits compared, and every
release 1.1 script passing on the ECO layouts.

Release 1.1 is commit 33a8e25, made by `make signoff` from a clean checkout
in an empty environment (run RL2, `runs/release_1_1.rst`, 6 h 25 min, exit status 0).
The run built release 1.0's databases, which are byte for byte those of release
1.0 but for date fields, then the ECO stages of both levels, whose netlists,
DEF, SPEF and GDS equal R5's and T16's but for date fields, so every figure
above holds for the release. Its verdicts, grouped here one line per
script:

    SIGNOFF PASS cdp_channel_ring_mux: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS greiz_cdp_ring_mux: 30 passed; not applicable: lock, antenna, rebuilt, faults
    XCHECK PASS, XCHECK PASS          (patched RTL; both ECO netlists)
    SWITCH SIMULATION PASS            (patched RTL; R5 at SS and FF)
    SWITCH TOP PASS                   (whole routed hierarchy at SS and FF)
    SCAN SHIFT PASS, FLAT TIMING PASS (every mode and capture), IR TOTAL PASS
    SLVT SHARE PASS, CHECK FLOORPLAN PASS (both levels)

`signoff run --release` on the release's databases, with the locked limits
compared, gives SIGNOFF PASS at both levels: the partition with 30 checks
and the top with 31. `make handoff` in the release checkout wrote release
1.1's views (the partition's LEF and Liberty views, netlists, parasitics,
the SDC of each mode and the GDS of both levels).

Release 1.0 (commit 99c17d9, run RL1) stays buildable and signed off from
its own configurations: `make LEVEL=cdp_channel gds views`,
`make LEVEL=greiz_cdp gds` and `make signoff-1.0`. Its switch simulations
read release 1.0's own list of listed sequences
(`tests/switch/listed_1_0.txt`), which keeps scan_exit_ring_high, so they
give release 1.0's verdict again: `make switch-sim-top` on the release 1.0
layouts R4 and T15 gave SWITCH TOP PASS with scan_exit_ring_high listed
(down to 63 ps at P2 at SS), as in RL1. Release 1.1's scripts read the
ring mux ECO's list and release 1.2's the power ECO's copy of it, while
`signoff/pending` holds the open items of the current release.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and
Tcl with tcllib (for the summed IR script).

    make ci                                  # the landing checks (.ci/run calls this)
    make LEVEL=cdp_channel gds views         # the partition to GDS and its views
    make LEVEL=greiz_cdp gds                 # the top to GDS
    make signoff                             # release 1.3: 1.0 layouts, three ECOs, sign-off and scripts
    make signoff-1.2                         # release 1.2's sign-off and scripts
    make signoff-1.1                         # release 1.1's sign-off and scripts
    make signoff-1.0                         # release 1.0's sign-off and scripts
    make eco-src eco-partition eco-top       # the ring scan mux ECO of both levels
    make power-src power-partition power-top # the SRAM clock gate ECO of both levels
    make handshake-src handshake-partition handshake-top  # the handshake ECO of both levels
    make handshake-switch-sim handshake-switch-sim-layout handshake-switch-sim-top handshake-xcheck
    make handshake-xcheck-final handshake-scan-shift-final handshake-flat-timing handshake-capture-timing
    make handshake-ir-total handshake-slvt-share handshake-check-floorplan
    make handoff                             # release 1.3's hand-off views under build/handoff
    make handoff-shift-check                 # the hand-off shift SDC against flat timing
    make power-switch-sim power-switch-sim-layout power-switch-sim-top power-xcheck power-xcheck-final
    make power-scan-shift-final power-flat-timing power-capture-timing power-ir-total power-slvt-share
    make power-check-floorplan power-macro-insertion
    make eco-switch-sim eco-switch-sim-layout eco-switch-sim-top eco-xcheck eco-xcheck-final
    make eco-scan-shift-final eco-flat-timing eco-capture-timing eco-ir-total eco-slvt-share
    make eco-check-floorplan clock-stages unit-picture
    make bench-lanes4 switch-sim switch-sim-layout switch-sim-top xcheck sweep scan-shift
    make flat-timing capture-timing ir-total slvt-share xcheck-final scan-shift-final
    signoff run signoff/greiz_cdp.toml --only lock,design,bench

`make ci` runs the R4 rounding sweep, the four-state simulation, the bench at
LANES = 4, the sign-off function checks of both levels, the partition through
stitched global placement with its placement gate, both levels through
placement with the floorplan check, `signoff run --early` on both placed
levels, the scan shift simulation and the bench of each ECO's patched RTL
at both levels.
`make signoff` builds every level of release 1.0 to GDS, then the ring scan
mux ECO, the power ECO and the handshake ECO of both levels, and runs the
sign-off command on the handshake configurations and the project's own
scripts on the handshake layouts (`make signoff-1.2` and `make signoff-1.1`
do the same for release 1.2's and 1.1's ECOs): the
four-state simulation on the patched RTL and on the routed netlists of both
levels, the switch simulation on the patched RTL, on the routed partition
and on the whole routed hierarchy at SS and FF, the scan
shift simulation, flat timing of the top with its partitions in every mode
at SS and FF with insertion delay and skew, capture-mode timing of both
levels, the static IR drop of both levels added per rail, the SLVT share of
the routed netlists, and the floorplan check on both routed levels. The SDC
sets no slew limit on clock paths; the clock-pin slew at TT is the sign-off
command's own check.

`make handoff` writes, from the ECO databases of both levels, a folder per
level under `build/handoff/` with the GDS, the abstract LEF, Liberty at SS,
TT and FF (one session per corner), the Verilog netlist, the SPEF and the SDC
of each mode. The kit has one set of extraction rules, so one SPEF serves
every corner. The partition's LEF and Liberty are the files of its views
folder, which the top was built and signed off with.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/, tests/ | the top-level bench, generated cases, switch and four-state simulations |
| model/ | the bit-exact reference model and the case generator |
| constraints/ | SDC per level and mode, with shared Tcl by clock and interface |
| flow/, scripts/ | synthesis settings, the flow's own stages and the project's checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, clocking, floorplan, interface, constraints, review table, integration notes |
| runs/ | the table of runs, a record of each run that decided something, the layout picture |
