.. ============================================================================
.. flow_checks.rst : floorplan check and placement gate on bad inputs
.. ============================================================================

C1: the flow's own checks on bad inputs
=======================================

1. Floorplan check
------------------

``scripts/check_floorplan.tcl`` (``make check-floorplan``) holds the placed
design and the settings of ``flow/LEVEL/settings.tcl`` to the floorplan and
scan targets: the 52% starting utilization, pin sides and partner heights,
bank and SRAM orientation and position, the macro keep-outs, the channel
width, the top routing and supply layers, and the eight chains (each traced
from its scan input through SI pins and lockup latches to its end). On the
placed databases of P2 and T1 it printed ``CHECK FLOORPLAN PASS`` with 17
checks at each level.

It was run once on a copy of the P2 database in which bank 1 had been turned
from MY to R0 and ``scan_out[3]`` moved to the west edge. It failed with 13
findings, among them:

::

    FAIL pins: scan_out[3] on W, expected E
    FAIL pins: scan_in[3] and scan_out[3] differ in height
    FAIL macros: bank 1 pins face W
    FAIL keep-out: u_cds_clamp/_1629_ inside the halo of u_correct/u_bank1/u_macro
    CHECK FLOORPLAN FAIL: cdp_channel 9_place, 13 failures

Its first runs on the real partition also failed on faults of the check
itself: bank 1 and bank 3 were judged outside their quarters by less than the
48 nm placement pitch, and clock changes along a chain were read at the gated
leaf nets instead of the clock roots. Both were corrected before P2.

2. Placement gate
-----------------

``flow/scripts/ci_checks.tcl`` (``make ci-place``) reads the stitched global
placement and fails on a constraint that matches nothing, an unconstrained
endpoint or unclocked register, a macro that is not fixed, off grid, outside
the core or overlapping another, and a supply pin off its net or a grid that
check_power_grid rejects. On P2 it printed:

::

    CI PASS placement gate on 8_chains: 4 macros, constraints and supplies clean

Its first run failed on every standard cell (``PSM-0039 Unconnected
instance``), since cells are not yet on the rails after global placement.
The gate now checks the grid alone there (``-floorplanning``). Run with a
copy of the flow constraints that named a missing pin, it failed:

::

    CI FAIL constraint matches nothing: [WARNING STA-0363] pin 'u_nothing/D' not found.
    CI FAIL constraint matches nothing: [WARNING STA-0473] no valid objects specified for -to.
    Error: ci_checks.tcl, 115 2 placement gate failures on 8_chains

A second copy, of the stitched database, had bank 2 moved onto bank 3 and
one scan flop's VDD and clock pins disconnected. The gate failed on each:

::

    CI FAIL timing: Warning: There is 1 unclocked register/latch pin.
    CI FAIL timing: Warning: There are 4 unconstrained endpoints.
    CI FAIL macro u_correct/u_bank3/u_macro overlaps u_correct/u_bank2/u_macro
    CI FAIL supply pin u_cds_clamp/accumulated\[10\]$_DFFE_PP_/VDD is not on a supply net

3. Not covered
--------------

The floorplan check reads the starting utilization from the floorplan
database and not from synthesis, and it does not check the top's channel
between its own region and P0. The gate reads unconstrained endpoints from
check_setup, whose count includes only what the flow constraints time.
