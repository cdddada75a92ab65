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

![Routed top level: the four upright histogram SRAMs at the west end, the four partitions under the north band, and the east end](runs/greiz_cdp_routed.png)

Release 1.0 is commit 99c17d9. `make signoff` from a clean checkout (run
RL1) rebuilt both levels from synthesis to GDS, the same layouts as runs R4
and T15, and gave SIGNOFF PASS at both levels: the partition `cdp_channel`
and the top `greiz_cdp`, a strip of 699.84 x 87.48 um with its histogram
SRAMs upright and its four partitions. `signoff run --release` passes at
both levels too. The project's own scripts pass on these layouts. The switch
simulation passes only with three listed misses, sequences of the clock
mux's inputs that the specification excludes or that the plain ring scan mux
cannot meet (see below). One of them lies inside the specification's
conditions, so the clock-switch target is **not met** while it stands.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that made it. The partition's figures come from its
whole sign-off run R4 (extracted parasitics, SS and FF, 5% OCV), the top's
from its routed run T15 and the project's scripts on it. Each run is
recorded in `runs/README.rst`. The flow and RTL behind R4 are those of commit
deff634, and behind T15 those of commit d776ef1. The release run RL1, from a
clean checkout of commits 223372c and 99c17d9, rebuilt the same databases
and gave every figure of the table again (`runs/release_1_0.rst`). Figures
that rest on the typical-only SRAM models are estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| Throughput, fast mode | at least 8.0 Gpixel/s | 11.985 at LANES = 6, 8.004 at LANES = 4 | bench test=workload; scripts/run_bench_lanes.sh 4 | met |
| Signal code to ISP pixel | at most 10 cycles | 10 | bench test=workload | met, reserve cycle used |
| Setup, partition, every mode, SS | not negative | +4.3 ps | signoff R4 | met |
| Hold, partition, every mode, SS and FF | not negative | +5.6 ps | signoff R4 | met |
| Setup, top, every mode, SS | not negative | +159.8 ps (fast), +288.9 ps (standard); flat with the partitions +97.6 ps | signoff T15; make flat-timing | met |
| Hold, top, every mode, SS and FF | not negative | +11.5 ps; flat +5.6 ps | signoff T15; make flat-timing | met |
| Histogram loop at 1 GHz | closes | within the top's setup figure (estimate) | signoff T15 | met |
| Insertion delay | 600 ps through the mux | at most 545.5 ps (fast, P3) | make flat-timing on T15 | met |
| Skew | 80 ps in a partition, 100 ps partition to top | 45.5 ps in a partition, 39.7 ps in the top; 20.5 ps between mean arrivals | make flat-timing on T15 | met |
| Static IR drop | 1.0% partition, 1.5% top, 2.5% in all | partition 0.55% / 0.59%; top 1.07% / 1.02%; sum 1.62% / 1.60% (VDD / VSS) | signoff R4, T15; make ir-total | met |
| Routing, DRC, LVS | clean | clean at both levels | signoff R4, T15 | met |
| Clock-pin slew | 60 ps at TT | partition met; top 45.4 ps | signoff R4, T15 | met |
| Slew, load, port buffers | library limits, a buffer at every port | met at both levels | signoff R4, T15 | met |
| Gate simulation | every run from random and all-ones starts | 20 of 20 at both levels | signoff R4, T15 | met |
| Four-state simulation | no control output unknown after reset | RTL and both routed netlists pass | make xcheck, make xcheck-final on R4, T15 | met |
| Capture-mode timing | not negative, SS and FF | partition +4.3 / +5.6 ps, flat top +343.5 / +5.6 ps (setup at SS / hold at FF) | make capture-timing on R4, T15 | met |
| Starting utilization | 52% | 52.3% at both levels, as the flow counts them | check_floorplan on R4, T15 | met |
| Channel between partitions | at most 12 um | 9.96 to 10.01 um | check_floorplan on T15 | met |
| Aspect ratio of the strip | 8:1 | 699.84 x 87.48 um, 8.00:1 | check_floorplan on T15 | met |
| Die area goals | 6,500 um2 partition, 64,800 um2 top | 6,125 and 61,222 um2 | signoff R4, T15 | met |
| SLVT share of cells | at most 32% | partition 23.5%, top's own cells 25.3%, whole design 23.7% | make slvt-share on R4, T15 | met |
| Coverage | 90% of lines and branches | 99.4% / 99.0% (top), 100% (partition) | signoff function checks | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top); 30 of 30, 20 of 20 (partition) | signoff function checks | met |
| Clock switch | within 12 clk_std cycles, no phase under 450 ps | whole routed hierarchy at most 4.5 cycles, core clocks 452 ps low at SS; ring_core_clk 63 ps (SS) and 79 ps (FF) at P2 in the listed scan exit with ring_clk high | make switch-sim-top on T15 | three listed misses |
| Scan chains | eight a level, shift through every chain | 8 x 197 flops (partition), full top chains 874 and 875 | make scan-shift-final on R4, T15 | met |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL of both levels at full size, frozen at commit f194e0f,
the self-checking bench with its runs, coverage and mutants at both levels,
the constraints of the three modes and of scan capture at both levels, the
flow from synthesis to GDS with a timing ECO at both levels, the partition's
sign-off (SIGNOFF PASS, run R4), the top on the upright-bank floorplan with
every sign-off check passing (T15), release 1.0 with `make signoff` from a
clean checkout and the release runs of both levels (RL1), the hand-off views
(`make handoff`), and the project's scripts for flat timing, insertion and
skew, capture timing, summed IR, SLVT share, the floorplan on the routed
layout and scan shift.

Open, each listed in `signoff/pending` with its figure and cause:

- `switch_sim_ring_mux_reset`: with both resets asserted, as the test-entry
  rule asks, scan_mode falling while ring_clk is high still gives the plain
  AO22 ring scan mux a short ring_core_clk phase (63 ps at SS, 79 ps at FF at
  P2 in T15 and RL1). The ring flops are held in reset, but the 450 ps target is
  missed. A synchronized ring clock select, or ring_clk held low while
  scan_mode changes, would remove it. The RTL is frozen, so neither is made.
- `switch_sim_ring_mux`: scan_mode falling with ring_rst_n released, a
  sequence outside the specification's conditions, gives the same short phase
  and leaves wrong data in the ring.
- `switch_sim_stopped_high`: clk_std stopped high while selected holds the
  core clock high, so rst_n cannot bring clk_fast back. The chip's PLL
  outputs must stop low.
- Two of the top's mutants survive (29 of 30 and 19 of 20 meet the bar). Both
  were shown to change no port behaviour that the specification allows: a
  product-tree bit that no loadable coefficient word reaches, and an engine
  gain load that differs only when an ABORT and a new DERIVE_LOAD meet within
  15 core cycles. The ring cannot space two accesses that closely, which rests
  on a count of the ring node's cycles, not on a proof. The engine's divider
  has no abort input, so the unmutated engine would also load a partial
  quotient in that case.
- The latency reaches the 10-cycle limit; the plan's stage count gives 9.
- The core clocks' low phase at SS is 452 to 458 ps at the mux outputs in
  the switch simulation, 2 to 8 ps above the limit, because the trunks and
  trees narrow clk_fast's low phase.
- The four-state simulation runs without delays, and its stimulus sends
  256 column steps a line where LANES = 6 gives 171, so each line also
  takes the specification's length-error path.
- Some bench checks (load collisions, a STATUS write racing a FORMAT event,
  a mode write with clk_std stopped after five edges) use the RTL's own
  cycle timing, which the specification leaves free, so they must be
  re-measured if the engine or the ring handshake changes.

## Release

Release 1.0 is commit 99c17d9, recorded in `runs/release_1_0.rst` (run
RL1). A clean checkout of commit 223372c, with no build folder, ran
`make signoff` in an empty environment at 8 threads: 3 h 8 min, both levels
from synthesis through their ECO stages to GDS, the partition's views one
corner per session, the sign-off command on each level and the project's
scripts on the routed databases.

- Both levels: SIGNOFF PASS (28 and 29 checks there; the lock check needs
  the specification's locked limits, which are not part of the repository).
- The top's routed, ECO and final databases are byte for byte those of T15,
  and the partition's netlist and parasitics those of R4, so every figure of
  the table above came out again.
- Every project script passed except `make switch-sim`, which stopped on an
  unset FLOW_HOME. Commit 99c17d9 exports FLOW_HOME from the Makefile.

The same checkout, brought to 99c17d9 with `git pull`, ran `make signoff`
again in the same environment. No stage was rebuilt, since every stage's
inputs hashed to the same content, and the target ended with exit status 0
after 1 h 53 min: SIGNOFF PASS at both levels and every project script
passing, the switch simulations with their listed scenarios only. The
layout figures in this README are those of RL1.

`signoff run --release` on the release databases gives SIGNOFF PASS at both
levels: the partition with 29 checks and the top with 30, the locked
limits compared. The release bars compare each figure with
`runs/signoff.csv`, which holds the figures of R4 and T15 and was not
rewritten for the release.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and
Tcl with tcllib (for the summed IR script).

    make ci                                  # the landing checks (.ci/run calls this)
    make LEVEL=cdp_channel gds views         # the partition to GDS and its views
    make LEVEL=greiz_cdp gds                 # the top to GDS
    make signoff                             # every level, the sign-off command and the scripts
    make handoff                             # hand-off views of both levels under build/handoff
    make bench-lanes4 switch-sim switch-sim-layout switch-sim-top xcheck sweep scan-shift
    make flat-timing capture-timing ir-total slvt-share xcheck-final scan-shift-final
    signoff run signoff/greiz_cdp.toml --only lock,design,bench

`make ci` runs the R4 rounding sweep, the four-state simulation, the bench at
LANES = 4, the sign-off function checks of both levels, the partition through
stitched global placement with its placement gate, both levels through
placement with the floorplan check, `signoff run --early` on both placed
levels and the scan shift simulation. `make signoff` builds every level to
GDS, the ECO stages included, and runs the sign-off command and the project's
own scripts: the four-state simulation on RTL and on the routed netlists of
both levels, the switch simulation on RTL, on the
routed partition and on the whole routed hierarchy at SS and FF, the scan
shift simulation, flat timing of the top with its partitions in every mode
at SS and FF with insertion delay and skew, capture-mode timing of both
levels, the static IR drop of both levels added per rail, the SLVT share of
the routed netlists, and the floorplan check on both routed levels. The SDC
sets no slew limit on clock paths; the clock-pin slew at TT is the sign-off
command's own check.

`make handoff` writes, from the final databases of both levels, a folder per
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
