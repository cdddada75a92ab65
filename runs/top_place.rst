.. ============================================================================
.. top_place.rst : top level to detailed placement
.. ============================================================================

T1: top level to detailed placement
===================================

These runs used LANES = 4 and are superseded by run T6 in
``lanes6_place.rst``. Their findings and fixes still hold.

1. Run
------

The top was synthesized with the four partitions as black boxes, using the
LEF and the SS timing model that ``make LEVEL=cdp_channel views`` wrote from
the placed partition, then taken through the own stages::

    make LEVEL=cdp_channel views
    make LEVEL=greiz_cdp NUM_CORES=8 place reports

The floorplan stage printed:

::

    synthesized cells 7535, flops 704, SLVT 36.3%
    top region 185.33 um wide, partitions 88.88 x 59.40 um
    die 583.038 x 69.660 um, core 580.878 x 67.500 um, aspect 8.37

The partitions stand on the south edge of the core with 10 um channels, the
north band above them is 8 um high, and the histogram SRAMs lie turned at the
west end:

::

    partition 0 u_channel0 at 196.464 1.104
    histogram bank 0 u_cal_histogram/u_bank0/u_macro at 1.104 1.104 R270, pins N
    histogram bank 2 u_cal_histogram/u_bank2/u_macro at 1.104 51.840 R90, pins S

2. Synthesis of the black box
-----------------------------

Two faults stopped the first attempts, and both are fixed in the flow:

- The front end stopped on ``unknown module 'fakeram7_256x32'``. It checks
  every instance in the sources, those inside the black box included, so the
  partition's SRAM Liberty is now read at the top's synthesis.
- Hierarchy then stopped on ``Module `cdp_channel' ... does not have a
  parameter named 'SLOTS'`` while the partition's Liberty was read, and the
  netlist reader stopped on the parameters of the black-box instances. The
  partition's Liberty is now left out of synthesis, and ``synth.tcl`` removes
  LANES and SLOTS from black-box instances before mapping.

3. Results
----------

The report lines at SS, from ``build/greiz_cdp/reports/place_fast.rpt`` and
``place_standard.rpt``, were:

::

    mode             fast
    setup_wns_ps     -222.0
    setup_tns_ps     -267.0
    functional_ps    123.1 at u_channel3/ring_rst_n
    hold_slack_ps    18.7
    cells            8095
    slvt_pct         27.7

    mode             standard
    setup_wns_ps     -97.0
    functional_ps    373.1 at u_channel3/ring_rst_n

Every failing endpoint is a shift path. The worst ran from the lockup latch
``scan_lockup_5_0``, clocked by clk_fast, to the scan input of
``ring_out_data[8]``, a top register beside P3 that ring_clk clocks. In the
functional modes the timer still checks the SI pins against their clocks,
although scan_en is held at 0, so a shift hop from the core clock into the
ring clock is timed as a half-cycle crossing at 1 GHz. The same hop also
crosses most of the strip, through eight repeaters.

The functional paths meet both targets. The histogram loop, from the SRAM
read through the increment and merge to the write data, had 276 ps of slack
in fast mode with the 10% SRAM derate.

Each partition's M6 supply pins are joined from the top's M7 straps by 88
via arrays per net (3 x 2 cuts at a 0.34 x 0.08 um pitch), and no top M5 or
M6 strap crosses a partition.

4. Open
-------

- The shift paths in the functional modes are a matter for the constraints.
  Each mode's file should time shift paths only in mode shift, with a
  written reason. Until then the all-endpoint WNS misses -50 ps (fast) and
  -62 ps (standard), while the functional figure meets them.
- The chain that holds the ring output registers at the east end crosses
  the strip twice, since every top chain ends at the west edge of P0.
- Each turned SRAM has horizontal M6 straps of its own, joined to its M4
  straps by stacked vias (1,648 stacks over bank 0) and to M7 above, but
  pdngen left 16 stacks uninserted (``PDN-0110``, eight at x = 80.016 um in
  bank 2 and eight at x = 90.176 um in bank 1). check_power_grid passed on
  both nets, and the drop across these macros has not been analysed.
- The partition views came from the placed partition (ideal clocks), so the
  top's paths into the partitions are estimates until the routed views.
- Detailed placement moved one cell by 64.5 um and raised HPWL by 28%.
- No clock tree or routing was run.
