.. ============================================================================
.. top_macro_access.rst : pin access, grid halo and east margin of the top
.. ============================================================================

T8 and M4 to M7: pin access, grid halo and east margin of the top
=================================================================

The macro trial (M1 to M3) left three faults at the top: no access point on
the pins of the turned histogram banks, a static drop of 11.9% beside the
banks, and 18 global-routing overflows on the tie nets of P3's east pins.
Run T8 rebuilds the top's placement with the fixes below, and runs M4 to M7
route and probe copies of it. LANES is 6, as in T7.

1. Runs
-------

T8 is the flow itself::

    make LEVEL=greiz_cdp NUM_CORES=8 place reports check-floorplan

with the partition's views as they stand in ``build/cdp_channel/views``
(make was told not to rebuild them). Those views were written again from the
partition's newer build while this work went on, so the top was synthesized
again with them before T8. M4 and M5 run
``flow/scripts/trial_macro.tcl`` unchanged, with the IR assumptions of the
macro trial (record of runs M1 to M3, section 1): the top's own cells from
the timer at SS in mode fast with its default activity, 5 mW per histogram
bank, 12 mW per partition, every M7 strap a source, and VDD at 0.63 V::

    LEVEL=greiz_cdp BUILD=<copy of T8> REPORTS=<reports> \
      openroad -threads 8 -exit flow/scripts/trial_macro.tcl

M4 used the copy as placed. M5 used a copy in which all 1,068 signal pins of
the four banks were cut off their nets, so that detailed routing runs to the
end. M6 and M7 ran ``pin_access`` alone on copies of the placed top with the
banks where T8 has them, in sessions that are not part of the repository.

2. Pin access
-------------

Cause. Each bank now stands with every pin centre on an M4 track and on an M5
track (section 2.1). The router still stops on every turned bank::

    [ERROR DRT-0073] No access point for u_cal_histogram/u_bank0/u_macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for u_cal_histogram/u_bank2/u_macro/rd_out[0] (fakeram_256x128).
    detailed routing stopped: DRT-0073

In every run the detailed router gave the pins of a block only planar access
points, a short wire on the pin's own layer in that layer's preferred
direction. Every
pin-access run on this design, the partitions' pins included, reports
``#macroValidViaAp = 0``, and M6 and M7 show that no option or via changes
this. Upright, a fakeram pin on the west edge is met by an M4 wire that runs
west out of the macro. Turned, the pins lie on a horizontal edge, and a
horizontal M4 wire from a pin can only run along that edge, inside the
macro's M4 obstruction and 24 nm from the ends of its M4 supply straps, which
are 96 nm wide and need 72 nm of spacing. So no placement of a turned bank
gives an access point.

The cause was confirmed on copies of the macro's LEF made in the build
folder, not in the repository:

.. list-table::
   :header-rows: 1

   * - abstract of the copy
     - pin access
   * - as in the kit
     - DRT-0073 on both orientations
   * - M4 obstruction removed
     - DRT-0073 on both orientations
   * - supply straps cut back to 0.144 um from the pin edge
     - DRT-0073 on both orientations
   * - both
     - passes, 2,027 planar and 0 via access points

In the last case the access wires run along the edge over the macro, which
the kit's abstract forbids, so it is a diagnosis and not a fix.

2.1 Attempt 1 (T8, M4): pins on the tracks
..........................................

``flow/greiz_cdp/macros.tcl`` now moves each bank, after it is turned, by
less than a pitch so that its pin centres lie on the M4 tracks (y) and on the
M5 tracks (x). The track origins and pitches and the pin shapes are found by
query. The banks move east, and away from the core edge they stand on::

    histogram bank 0 u_cal_histogram/u_bank0/u_macro at 1.104 1.112 R270, pins N, 0 of 267 pins off the M4 and M5 tracks
    histogram bank 2 u_cal_histogram/u_bank2/u_macro at 1.128 56.160 R90, pins S, 0 of 267 pins off the M4 and M5 tracks

As placed in T7, banks 0 and 1 had their pins 8 nm off the M4 tracks and
banks 2 and 3 had theirs 24 nm off the M5 tracks. The 534 DRT-0419 warnings
of M1 are gone in M4, but DRT-0073 stays. The change is kept, since any
access to these pins needs them on the tracks.

2.2 Attempt 2 (M6): via access by router options
................................................

``pin_access`` with ``-via_access_layer M4``, with
``-via_access_layer M5``, and with ``-via_in_pin_bottom_layer M4
-via_in_pin_top_layer M5`` gave DRT-0073 on both orientations each time.

2.3 Attempt 3 (M7): a via turned across the edge
................................................

The kit's VIA45 has its 46 nm M4 enclosure along M4, which on a turned pin
reaches 11 nm into the obstruction on each side. Two vias were added to the
technology in the session, with the M4 enclosure 24 nm wide and reaching
from the pin's inner edge 34 nm or 84 nm outwards, out of the macro only
(the latter for the M4 minimum area). With and without
``-via_access_layer M4`` or ``M5``, DRT-0073 stayed on both orientations, so
the router took no via onto a block's pin here either.

3. Grid halo and static IR drop
-------------------------------

pdngen turns a macro grid's halo with the macro. The halo of
``{5 2 5 2}`` therefore kept the core M5 straps 5 um off the banks' long
edges, while the rows run to 2 um from them. ``flow/greiz_cdp/pdn.tcl`` now
gives the histogram grid the rows' own cut, ``macro_halo_y`` (2 um), on all
four sides. The grid stage gives no PDN-0110 warning, and M4 reads::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    Net              : VDD
    Worstcase IR drop: 5.71e-03 V
    Percentage drop  : 0.91 %
    Net              : VSS
    Worstcase IR drop: 6.25e-03 V
    Percentage drop  : 0.99 %
    VDD worst drop at the histogram banks: 0.87 mV, 0.14% of 0.63 V, 0.12% of 0.7 V

Both rails are under the top's share of 1.5% (Greiz-CDP block specification,
section 10). Each bank has 848 to 856 stacked vias per net, and two or three
of its M4 supply straps get none.

4. East margin
--------------

P3's 33 tap chain inputs (tap_in_valid, tap_in_data[31:0]) are tied, and
their tie cells stand in the north band above P3's east end. These wires,
and the 33 ring outputs that rise from P3's east edge to the top's cells
in the band, all turn north beside P3, where the core ended 1.06 um from the
die edge. ``flow/greiz_cdp/macros.tcl`` now widens the die to
``east_margin`` (5.0 um, in ``settings.tcl``) past the core, and makes the
tracks again for the new outline::

    die 605.102 x 73.980 um, east margin 5.00 um

The core, the partitions and the channels are unchanged, so the starting
utilization (52.0%) and the channels (9.96 to 10.01 um) stay as they were.
The aspect ratio of the die goes from 8.13 to 8.18. M4 and M5 read::

    M4: Total          2345818        214515            9.14%             0 /  0 /  0
    M5: Total          2344750        129142            5.51%             0 /  0 /  0
    M5: [INFO DRT-0199]   Number of violations = 0.
    M5: routing markers: 0

M5 routed in 4 minutes 42 seconds on 8 threads, 75,270 um of wire and 85,766
vias. The tie wires are clean, where M3 ended with four shorts on one of them.

5. Results
----------

The table compares the macro trial with these runs. The setup slack rose
mostly with the partition's new views: with the views of T7, the same
scripts gave +48.5 / +298.5 ps.

.. list-table::
   :header-rows: 1

   * - check
     - before (T7, M1, M3)
     - after (T8, M4, M5)
   * - pins off the M4 tracks (DRT-0419)
     - 534
     - 0
   * - pins off the M5 tracks
     - 534
     - 0
   * - pin access (DRT-0073)
     - fails, both orientations
     - fails, both orientations
   * - global-routing overflow, whole top
     - 18
     - 0
   * - global-routing overflow, bank pins cut off
     - 21
     - 0
   * - detailed-routing violations, bank pins cut off
     - 4
     - 0
   * - PDN-0110 warnings in the grid stage
     - 16
     - 0
   * - worst IR drop, VDD
     - 75.0 mV, 11.90%
     - 5.71 mV, 0.91%
   * - worst IR drop, VSS
     - 79.8 mV, 12.66%
     - 6.25 mV, 0.99%
   * - setup slack at placement, functional, fast / standard
     - +42.5 / +292.5 ps
     - +250.2 / +479.7 ps
   * - hold slack at placement
     - +18.7 ps
     - +18.6 ps
   * - die
     - 601.182 x 73.980 um
     - 605.102 x 73.980 um
   * - floorplan check
     - pass, 17 checks
     - pass, 17 checks

6. Open and unchecked
---------------------

- The turned banks' pins have no access point, so the top was not routed
  with the banks connected: no DRC count, antenna check or routed timing
  with them. The router reaches a block's pins only along the pin layer, so
  the fault needs a change of the plan, which goes to review first: banks
  that stand upright (a core of 84 um plus keep-outs, about 88 um, against
  72 um now), two upright 256x64 macros behind each bank's wrapper in place
  of one 256x128, or an SRAM view whose pins can be reached from above.
- The IR figures rest on the same assumptions as the macro trial: default
  activity at SS, the SRAM figures of the specification, and 12 mW per
  partition with its logic left out. Every M7 strap is a source.
- Two or three M4 supply straps of each bank still get no stacked via. The
  banks are joined inside, and ``check_power_grid`` passes.
- The east margin has no rows, so the tie cells and the ring output cells
  stay in the band. Only the placement of T8 and the early sign-off of the
  top (SIGNOFF PARTIAL, 5 passed) ran in the flow. ``make ci`` as a whole
  was not run.
