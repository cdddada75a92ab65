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

The design is **not signed off**. It is placed at both levels; clock trees,
routing and GDS are not built yet, so no whole `signoff run` has been made.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that made it. Placement figures are at SS (0.63 V,
100 C) with placement parasitics and ideal clocks, from the flow at commit
f79af75 (runs P3 and T7 in `runs/README.rst`). Figures that rest on the
typical-only SRAM models are estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| Throughput, fast mode | at least 8.0 Gpixel/s | 11.985 at LANES = 6, 8.004 at LANES = 4 | bench test=workload (signoff bench; scripts/run_bench_lanes.sh 4) | met |
| Signal code to ISP pixel | at most 10 cycles | 10 | bench test=workload | met, reserve cycle used |
| Setup, fast, placed, partition / top | WNS no worse than -50 ps | +16.4 / +42.5 ps | make reports, P3 / T7 | met at placement |
| Setup, standard, placed, partition / top | WNS no worse than -62 ps | +16.4 / +292.5 ps | make reports, P3 / T7 | met at placement |
| Hold, placed, ideal clocks | not negative | +6.7 / +18.7 ps | P3 / T7 | indicative only |
| Histogram loop at 1 GHz | closes | +279 ps slack (estimate) | T7 | met at placement |
| Starting utilization | 52% | 52.0% at the floorplan | check_floorplan | met |
| Channel between partitions | at most 12 um | 10 um | check_floorplan | met |
| Aspect ratio of the strip | 8:1 | 601.2 x 74.0 um, 8.13:1 | T7 | met |
| SLVT share of cells | at most 32% | 28.0% / 28.0% | P3 / T7 | met before the clock tree |
| Coverage | 90% of lines and branches | 99.4% / 99.0% (top), 100% (partition) | signoff function checks | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (top) | signoff function checks | met |
| Clock switch | within 12 clk_std cycles, no phase under 450 ps | 5.75 ns, 500 ps minimum phase | scripts/run_switch_sim.sh | two listed misses |
| Insertion delay, skew | 600 ps, 80 ps in a partition, 100 ps partition to top | not measured | no clock tree yet | open |
| Static IR drop | 1.0% partition, 1.5% top | not measured | not routed | open |
| Setup and hold of every mode at SS and FF, extracted | not negative | not measured | not routed | open |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model
(`model/`), the RTL of both levels at full size, the self-checking bench with
its ten runs, coverage and mutants at both levels, the constraints of the
three modes at both levels, and the flow through detailed placement on the
designed floorplan at both levels.

Open, each listed in `signoff/pending` with its cause:

- Clock trees, routing, GDS and every check that needs them (timing with
  extracted parasitics, IR drop, DRC, LVS, equivalence, gate simulation).
- The switch simulation fails where clk_std stops high while selected, and
  where scan_mode falls on the plain ring scan mux with ring_clk high and
  ring_rst_n released.
- The latency reaches the 10-cycle limit; the plan's stage count gives 9.
- The scan shift simulation through every chain, the flat timing script and
  the capture-mode timing check are not written yet.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

    make ci                                  # the landing checks (.ci/run calls this)
    make LEVEL=cdp_channel place reports views
    make LEVEL=greiz_cdp place reports
    make bench-lanes4 switch-sim xcheck sweep
    signoff run signoff/greiz_cdp.toml --only lock,design,bench

`make ci` runs the R4 rounding sweep, the four-state simulation, the bench at
LANES = 4, the sign-off function checks of both levels, the partition through
stitched global placement with its placement gate, both levels through
placement with the floorplan check, and `signoff run --early` on both placed
levels. It took 9 min 49 s on 15 cores.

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
