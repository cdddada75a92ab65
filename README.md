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

![Placed top level: the top's own region with its four turned histogram SRAMs at the west end, the north band, and the four partitions](runs/greiz_cdp_place.png)

The design is **not signed off**. The partition `cdp_channel` is signed off
at its own level: its whole sign-off run R4 gives SIGNOFF PASS. The top is
routed to GDS with all four partitions and its histogram SRAMs connected,
and it passes LVS, routing and timing in every mode (run T12), as does flat
timing of the whole hierarchy. Its whole sign-off run is SIGNOFF OPEN (23
checks pass; equiv, rtl, crossings, ir, drc, clocks and electrical are open
on the pending list), above all on the kit's rule M4.W.5 at every pin of the turned histogram SRAMs, a fault of
the floorplan that has no fix yet (finding S6 of the design review).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that made it. The partition's figures come from its
whole sign-off run R4 (extracted parasitics, SS and FF, 5% OCV), the top's
from its routed run T12 and the project's scripts on it. Each run is
recorded in `runs/README.rst`. The flow and RTL behind R4 are those of commit
deff634, and behind T12 those of commit 1120436. Figures that rest on the
typical-only SRAM models are estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| Throughput, fast mode | at least 8.0 Gpixel/s | 11.985 at LANES = 6, 8.004 at LANES = 4 | bench test=workload; scripts/run_bench_lanes.sh 4 | met |
| Signal code to ISP pixel | at most 10 cycles | 10 | bench test=workload | met, reserve cycle used |
| Setup, partition, every mode, SS | not negative | +4.3 ps | signoff R4 | met |
| Hold, partition, every mode, SS and FF | not negative | +5.6 ps | signoff R4 | met |
| Setup, top, every mode, SS | not negative | +174.8 ps; flat with the partitions +97.6 ps | signoff T12; make flat-timing | met |
| Hold, top, every mode, SS and FF | not negative | +5.3 ps; flat +4.9 ps | signoff T12; make flat-timing | met |
| Histogram loop at 1 GHz | closes | within the top's setup figure (estimate) | signoff T12 | met |
| Insertion delay | 600 ps through the mux | at most 538.6 ps (shift, top registers); partitions 490 to 510 ps | make flat-timing on T12 | met |
| Skew | 80 ps in a partition, 100 ps partition to top | 45.5 ps in a partition; 42.2 ps between mean arrivals | make flat-timing on T12 | met |
| Static IR drop | 1.0% partition, 1.5% top, 2.5% in all | partition 0.55% / 0.59%; top 1.62% / 1.77%; sum 2.17% / 2.36% (VDD / VSS) | signoff R4, T12; make ir-total | top share open, sum met |
| Routing, DRC, LVS | clean | partition clean; top routing and LVS clean, 582 M4.W.5 markers | signoff R4, T12 | top DRC open |
| Gate simulation | every run from random and all-ones starts | partition 20 of 20; top 21 items pass | signoff R4, T12 | met |
| Capture-mode timing | not negative, SS and FF | partition +4.33 / +5.59 ps; top +449.8 / +5.3 ps (setup / hold at FF) | make capture-timing on R4, T12 | met |
| Clock-pin slew | 60 ps at TT (sign-off) | partition met; top 170.5 ps at 34 of 719 pins | signoff R4, T12 | top open |
| Starting utilization | 52% | 52.0% at the floorplan, both levels | check_floorplan | met |
| Channel between partitions | at most 12 um | 9.96 to 10.01 um | check_floorplan | met |
| Aspect ratio of the strip | 8:1 | 605.1 x 74.0 um, 8.18:1 | T12 | met |
| SLVT share of cells | at most 32% | 28.0% at placement | P3 / T7 | met before the clock tree |
| Coverage | 90% of lines and branches | 99.4% / 99.0% (top), 100% (partition) | signoff function checks | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top); 30 of 30, 19 of 20 (partition) | signoff function checks | met |
| Clock switch | within 12 clk_std cycles, no phase under 450 ps | routed partition 5544 ps (4.4 cycles), 481 ps at SS | make switch-sim-layout on R4 | two listed misses |
| Scan chains | eight a level, shift through every chain | 8 x 197 flops (partition), full top chains 874 and 875 | scripts/run_scan_shift.sh | met at placement |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL of both levels at full size, frozen at commit f194e0f,
the self-checking bench with its ten runs, coverage and mutants at both
levels, the constraints of the three modes and of scan capture at both
levels, the flow from synthesis to GDS with a timing ECO at both levels, the
partition's sign-off (SIGNOFF PASS, run R4), the switch simulation on the
routed partition at SS and FF, the top routed to GDS with timing met in
every mode (T12), and the project's own scripts for flat timing, clock
insertion and skew, capture timing and summed IR, which pass on T12.

Open, each listed in `signoff/pending` with its cause:

- The turned histogram SRAMs: their pins can only be reached by M4 24 nm
  wide, which the kit's rule M4.W.5 refuses (582 markers in T12). Standing
  them upright needs a core of about 88 um, which conflicts with the 8:1
  strip at 52% utilization, so the floorplan or the SRAM must change
  (finding S6, `doc/design_review.rst`).
- The rest of the top's sign-off run T12: crossing entries for the scan
  hops between partitions and the partitions' reset pins, the declaration
  of u_channel0's scan inputs to equivalence and RTL comparison, a clone of
  the ring scan mux with 3 ns input slew, clock-pin slew of 170 ps at TT at
  34 pins, and the top's own static drop of 1.77% against its 1.5% share.
- The switch simulation fails where clk_std stops high while selected, and
  where scan_mode falls on the plain ring scan mux with ring_clk high and
  ring_rst_n released. The top's own netlist run with delays is not made.
- The latency reaches the 10-cycle limit; the plan's stage count gives 9.
- Some bench checks (load collisions, a STATUS write racing a FORMAT event)
  use the RTL's own cycle timing, which the specification leaves free, so
  they must be re-measured if the engine or the ring handshake changes.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and
Tcl with tcllib (for the summed IR script).

    make ci                                  # the landing checks (.ci/run calls this)
    make LEVEL=cdp_channel gds views         # the partition to GDS and its views
    make LEVEL=greiz_cdp gds                 # the top to GDS
    make signoff
    make bench-lanes4 switch-sim switch-sim-layout xcheck sweep scan-shift
    make flat-timing capture-timing ir-total
    signoff run signoff/greiz_cdp.toml --only lock,design,bench

`make ci` runs the R4 rounding sweep, the four-state simulation, the bench at
LANES = 4, the sign-off function checks of both levels, the partition through
stitched global placement with its placement gate, both levels through
placement with the floorplan check, `signoff run --early` on both placed
levels and the scan shift simulation. `make signoff` builds every level to
GDS and runs the sign-off command and the project's own scripts: the
four-state simulation, the switch simulation on RTL and on the routed
partition at SS and FF, the scan shift simulation, flat timing of the top
with its partitions in every mode at SS and FF with insertion delay and
skew, capture-mode timing of both levels, and the static IR drop of both
levels added per rail. The SDC sets no slew limit on clock paths, so no
clock-pin slew script is needed.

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
