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

The design is **not signed off**. The partition is routed to GDS and its
whole sign-off run is OPEN with two port paths of a few picoseconds pending.
The top is placed with its clock trunks built, but its clock tree stops in
hold repair and the router finds no access point on the pins of its turned
histogram SRAMs, so it has no routed database yet.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that made it. The partition's figures come from its
whole sign-off run R3 (extracted parasitics, SS and FF, 5% OCV), the top's
from placement T8 (SS, placement parasitics, ideal clocks). The flow and the
RTL behind them are those of commit 57d0b1f, and each run is recorded in
`runs/README.rst`. Figures that
rest on the typical-only SRAM models are estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| Throughput, fast mode | at least 8.0 Gpixel/s | 11.985 at LANES = 6, 8.004 at LANES = 4 | bench test=workload; scripts/run_bench_lanes.sh 4 | met |
| Signal code to ISP pixel | at most 10 cycles | 10 | bench test=workload | met, reserve cycle used |
| Setup, partition, every mode, SS | not negative | -21.6 ps at load_out_data[3], all else met | signoff R3 | open |
| Hold, partition, every mode, FF | not negative | -2.5 ps at tap_out_data[8], all else met | signoff R3 | open |
| Setup, top, placed, fast / standard | WNS no worse than -50 / -62 ps | +250.2 / +479.7 ps | make reports, T8 | met at placement |
| Histogram loop at 1 GHz | closes | +279 ps at placement (estimate) | T7 | met at placement |
| Insertion delay | 600 ps through the mux | P3 trial 480.1 ps (placement parasitics); partition registers 228 ps after a 196 to 198 ps trunk | K1/K2, R3, T9 | top open |
| Skew | 80 ps in a partition, 100 ps partition to top | 47.5 ps spread in the partition tree; partition to top not measured | R3 | top open |
| Static IR drop | 1.0% partition, 1.5% top | 0.59% partition (signoff); top 0.91% as placed (estimate) | R3; M5 | partition met |
| DRC, LVS, routing | clean | partition 0 violations, DRC and LVS pass | signoff R3 | partition met |
| Gate simulation, synthesized and final netlists | every run from random and all-ones starts | partition 20 of 20 items pass | signoff --only gatesim after R3 | partition met |
| Starting utilization | 52% | 52.0% at the floorplan, both levels | check_floorplan | met |
| Channel between partitions | at most 12 um | 9.96 to 10.01 um | check_floorplan | met |
| Aspect ratio of the strip | 8:1 | 605.1 x 74.0 um, 8.18:1 | T8 | met |
| SLVT share of cells | at most 32% | 28.0% at placement | P3 / T7 | met before the clock tree |
| Coverage | 90% of lines and branches | 99.4% / 99.0% (top), 100% (partition) | signoff function checks | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top); 30 of 30, 19 of 20 (partition) | signoff function checks | met |
| Clock switch | within 12 clk_std cycles, no phase under 450 ps | 5.75 ns, 500 ps minimum phase | scripts/run_switch_sim.sh | two listed misses |
| Scan chains | eight a level, shift through every chain | 8 x 197 flops (partition), full top chains 874 and 875 | scripts/run_scan_shift.sh | met at placement |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL of both levels at full size, the self-checking bench with
its ten runs, coverage and mutants at both levels, the constraints of the
three modes at both levels, and the flow through detailed placement on the
designed floorplan at both levels.

Open, each listed in `signoff/pending` with its cause:

- The top's clock tree (hold repair runs out of buffers, RSZ-0060), its
  routing, GDS and every check that needs them.
- Pin access of the four turned fakeram_256x128: three attempts failed
  (runs/top_macro_access.rst). Standing the banks upright needs a core of
  about 88 um, a change of the floorplan that needs review.
- Two partition port paths: load_out_data[3] setup and tap_out_data[8] hold.
- The switch simulation fails where clk_std stops high while selected, and
  where scan_mode falls on the plain ring scan mux with ring_clk high and
  ring_rst_n released.
- The latency reaches the 10-cycle limit; the plan's stage count gives 9.
- The flat timing script and the capture-mode timing check are not written.
- Some bench checks (load collisions, a STATUS write racing a FORMAT event)
  use the RTL's own cycle timing, which the specification leaves free, so
  they must be re-measured if the engine or the ring handshake changes.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

    make ci                                  # the landing checks (.ci/run calls this)
    make LEVEL=cdp_channel gds views         # the partition to GDS and its views
    make LEVEL=greiz_cdp place reports
    make signoff
    make bench-lanes4 switch-sim xcheck sweep scan-shift
    signoff run signoff/greiz_cdp.toml --only lock,design,bench

`make ci` runs the R4 rounding sweep, the four-state simulation, the bench at
LANES = 4, the sign-off function checks of both levels, the partition through
stitched global placement with its placement gate, both levels through
placement with the floorplan check, `signoff run --early` on both placed
levels and the scan shift simulation. `make signoff` builds every level to
GDS and runs the sign-off command and the project's own scripts.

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
