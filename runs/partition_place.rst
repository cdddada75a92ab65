.. ============================================================================
.. partition_place.rst : partition placement and SLVT recovery
.. ============================================================================

P1 and P2: partition to detailed placement
==========================================

These runs used LANES = 4 and are superseded by run P3 in
``lanes6_place.rst``. Their findings and fixes still hold.

1. Runs
-------

Both runs took the partition at LANES = 4 from the RTL through the own stages
to ``build/cdp_channel/9_place.odb`` and reported timing in two sessions, one
for each mode's constraints::

    make LEVEL=cdp_channel NUM_CORES=8 place reports

The die was 88.83 x 59.40 um (P1) and 88.88 x 59.40 um (P2), set by the 52%
starting utilization and the 107:70 aspect ratio. The four banks stand flush
with the north edge of the core, back to back on the quarter lines, with
their pins facing their own quarters:

::

    bank 0 u_correct/u_bank0/u_macro at 14.352 16.320 R0, pins W
    bank 1 u_correct/u_bank1/u_macro at 22.800 16.320 MY, pins E
    bank 2 u_correct/u_bank2/u_macro at 57.696 16.320 R0, pins W
    bank 3 u_correct/u_bank3/u_macro at 66.144 16.320 MY, pins E

2. P1: SLVT share over the limit
--------------------------------

P1 met timing in both modes, but its cell mix broke the specification's
limit on SLVT cells. The report (``build/cdp_channel/reports/place_fast.rpt``)
read:

::

    setup_wns_ps     0.0
    setup_slack_ps   10.8
    hold_slack_ps    11.8
    cells            9249
    slvt_pct         32.7

The netlist already held 3,527 SLVT cells out of 9,261 (38%) after
synthesis. ABC maps for delay across all three Vt libraries and takes SLVT
wherever it is fastest. Timing-driven placement then removed about 500 of
them as buffers, which left 32.7%.

3. Fix
------

``flow/scripts/place.tcl`` now swaps SLVT data cells back to their LVT twins
after ``repair_design``, in passes over falling slack (300, 200, 150, 100 and
80 ps at the cell output), until 28% of the cells are SLVT. The timer is
updated after each pass, clock cells and sequential cells keep their Vt, and
the 4 point margin below the limit is left for the SLVT buffers of the clock
tree. In P2 one pass was enough:

::

    slvt recovery above 300 ps: 400 of 741 candidates to LVT
    slvt share 28.0% (2591 of 9254 cells)

4. Before and after
-------------------

The table compares the two runs. The RTL also changed between them, by 29
cells at synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - P1
     - P2
   * - cells after placement
     - 9,249
     - 9,254
   * - SLVT share
     - 32.7%
     - 28.0%
   * - worst setup slack, fast and standard
     - +10.8 ps
     - +34.0 ps
   * - worst hold slack (ideal clocks)
     - +11.8 ps
     - +11.0 ps
   * - utilization
     - 54.2%
     - 54.1%

The worst path in both modes is the port budget of ``tap_out_data[5]``
(output budget of the neighbour chain), not a path inside the partition.
The correction datapath from the SRAM read to ``product_carry`` had 487 ps of
slack in standard mode.

5. Not checked
--------------

No clock tree, global route or detailed route was run, so clocks are ideal,
hold is only indicative and overflow and DRC are unknown. The SRAM timing
rests on a typical-only view with the 10% derate of the constraints, so
every figure through an SRAM is an estimate. Detailed placement moved one
cell by 39 um and raised HPWL by 12%, which has not been traced yet.
