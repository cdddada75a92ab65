.. ============================================================================
.. trial_macro.rst : routing, grid and IR around the turned SRAMs
.. ============================================================================

M1 to M3: routing, grid and IR around the turned histogram SRAMs
================================================================

The four histogram banks (fakeram_256x128, 16.72 x 84.0 um) lie turned at the
top's west end, banks 0 and 1 on the south edge with pins facing north and
banks 2 and 3 on the north edge with pins facing south. Turned, their M4
supply straps run north to south, so each bank has horizontal M6 straps of
its own, joined to its M4 straps by stacked vias. These runs route the top,
check the banks' pin access and grid connection, and take the static IR drop
with each bank at 5 mW. They ran on a copy of the placed database of run T7
(LANES = 6).

1. Runs
-------

``flow/scripts/trial_macro.tcl`` routes the whole top (global routing, then
detailed routing with 8 threads on M2 to M7, the flow's signal layers, which
leave M1 to the cells), runs ``check_power_grid`` on
VDD and VSS, counts the stacked vias on every M4 supply strap of each bank,
and runs ``analyze_power_grid`` on both nets::

    LEVEL=greiz_cdp BUILD=<copy of build/greiz_cdp> REPORTS=<reports> \
      openroad -threads 8 -exit flow/scripts/trial_macro.tcl

Run M1 used the database as placed. Run M2 used a copy with the fixes of
section 5, and run M3 a copy of that with the banks' signal pins cut off
their nets, to see how the rest of the top routes. Both copies were made
in separate sessions that are not part of the repository.

The IR analysis takes the top's own cells from the timer at SS in mode fast
with its default activity (3.9 mW), each histogram bank at 5 mW, and each
partition at 12 mW for its four correction banks at 3 mW, since the
partition views carry no power and the partitions' logic is left out. The
M7 straps, which are the level's supply pins, are the sources
(``-source_type STRAPS``), and VDD is 0.63 V.

2. Pin access
-------------

Global routing finished with 18 overflows, all on one net::

    Total          2305270        229064            9.94%             1 /  1 / 18

That net ties P3's ``tap_in_data[10]`` to a TIELO cell in the band at
x = 597.5 um, and its route must run down the 1.06 um margin between P3's
east edge and the die edge.

Detailed routing then stopped in pin access::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_cal_histogram/u_bank0/u_macro/rd_out[0]
    [ERROR DRT-0073] No access point for u_cal_histogram/u_bank2/u_macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for u_cal_histogram/u_bank0/u_macro/rd_out[0] (fakeram_256x128).
    detailed routing stopped: DRT-0073

DRT-0419 was given for all 267 signal pins of banks 0 and 1 (534 in all).
Their pins are 24 nm squares on the bank's north edge, and with the bank's
origin on the 48 nm grid and a depth of 16.72 um, which is not a multiple
of 48 nm, the pin centres lie 8 nm off the M4 tracks. Banks 2 and 3 have
their pins on their south edge, at the origin, and are on the tracks.

DRT-0073 names one pin for each turned orientation, but it is not a fault
of that pin. The following checks ran on copies of the M2 database, the
later ones with ``pin_access`` alone. With ``rd_out[0]`` of every bank cut
off its net, the same error named ``rd_out[1]``. With all ``rd_out`` pins
cut off, it named ``wd_in[0]``. With every signal pin of the banks cut off,
pin access passed. ``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5``
and ``-via_access_layer M4`` did not help. The partition's upright
fakeram7_256x32, which has the same 24 nm M4 pins on its edge under an M4
obstruction over the whole macro, passed pin access. The router thus finds
no access point on any pin of a turned bank. The likely cause is the turn
itself: upright, an M4 wire reaches each pin along its preferred direction,
while turned, the pins lie on a horizontal edge, an M4 wire would have to
enter across its preferred direction, and a via onto the 24 nm pin overlaps
the obstruction around it. The DRC count of the top could therefore not be
taken with the banks connected.

3. Grid connection
------------------

``check_power_grid`` passed on both nets::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The script counted the stacked vias that land on each of a bank's M4 supply
straps:

::

    bank                                 net   straps    vias    straps bare
    u_cal_histogram/u_bank0/u_macro      VSS      110     824              7
    u_cal_histogram/u_bank0/u_macro      VDD      109     824              6
    u_cal_histogram/u_bank1/u_macro      VDD      109     816              7
    u_cal_histogram/u_bank2/u_macro      VDD      109     816              7

Every bank is joined to its M6 straps by more than 800 stacks per net, but
six or seven straps of each bank get none. The grid stage of the flow gave
sixteen ``PDN-0110`` warnings (no via between M4 and M6) at x = 80.016 and
90.176 um. The warnings went away, and the bare straps fell to one or two,
with the halo change of section 5.

4. Static IR drop
-----------------

The worst drop on either net lay far from the banks::

    Net              : VDD
    Worstcase IR drop: 7.50e-02 V
    Percentage drop  : 11.90 %
    VDD worst drop at the histogram banks: 0.91 mV, 0.14% of 0.63 V, 0.13% of 0.7 V
    Net              : VSS
    Worstcase IR drop: 7.98e-02 V
    Percentage drop  : 12.66 %
    VSS worst drop at the histogram banks: 0.96 mV, 0.15% of 0.63 V, 0.14% of 0.7 V

The worst nodes are the cells at the west edge in the rows just below the
north banks (x = 1.1 um, y = 51.6 um), and 1,430 of 8,615 supply pins are
over 1% of VDD. The histogram grid is defined with a halo of
``{5 2 5 2}`` (``macro_halo_x``, ``macro_halo_y``), and pdngen kept the core
straps 5 um from the banks' long edges, where the rows, cut by the tap
stage's 2 um halo, run up to 2 um from them. West of the banks' ends the core
M5 straps run from y = 22.93 to 51.05 um while the rows run from 19.98 to
54.0 um, so about eleven rows under the north banks and eleven over the
south banks have no via from their rails to M5. They are fed along their M1
and M2 rails from east of the banks, over 120 um away.

5. Proposed fixes, tried in run M2
----------------------------------

The flow's files were left as they are. The copy for run M2 was changed in
two ways:

- ``flow/greiz_cdp/pdn.tcl``: the histogram grid's halo set to 2 um on
  every side (``-halo {2 2 2 2}``), so the core M5 straps reach the last
  rows below and above the banks. The grid was rebuilt on the copy with
  ``pdngen``, which then gave no ``PDN-0110``.
- ``flow/greiz_cdp/macros.tcl``: the south banks placed with their pin edge,
  not their origin, on the M4 track grid (8 nm higher), and all banks about
  1 um apart and 1 um from the core's west edge.

The table compares the two runs.

.. list-table::
   :header-rows: 1

   * - check
     - M1, as placed
     - M2, fixes applied
   * - pins off the M4 tracks (DRT-0419)
     - 534
     - 0
   * - pin access (DRT-0073)
     - fails, both orientations
     - fails, both orientations
   * - global routing overflow
     - 18
     - 30, one tie net at P3's east edge
   * - check_power_grid, VDD and VSS
     - pass
     - pass
   * - bare M4 straps per bank and net
     - 6 to 7
     - 1 to 2
   * - worst IR drop, VDD
     - 75.0 mV, 11.90% of 0.63 V, 10.7% of 0.7 V
     - 5.71 mV, 0.91% of 0.63 V, 0.82% of 0.7 V
   * - worst IR drop, VSS
     - 79.8 mV, 12.66% of 0.63 V, 11.4% of 0.7 V
     - 6.25 mV, 0.99% of 0.63 V, 0.89% of 0.7 V
   * - worst drop at the banks
     - 0.96 mV, 0.15% of 0.63 V
     - 0.87 mV, 0.14% of 0.63 V
   * - DRC count
     - not reached
     - not reached

With the halo fix the worst drop, at P0's supply pins, is under the top's
1.5% share. The drop at the banks themselves was under 0.2% in both runs.

The track fix removes the DRT-0419 warnings but not the lack of access, for
which the fix is not in the flow's scripts. Either the banks stand upright,
which needs a core taller than the banks' 84 um plus halos (the top's core
is 71.82 um), or each bank becomes two upright fakeram_256x64 macros
(16.72 x 42.0 um) of 64 bits behind the same wrapper, which changes the
plan's memory table and needs review. The tie cells of P3's east-edge
inputs need room beside P3, for example a channel of the partitions' width
between P3 and the east edge, which would also hold the ring and scan
output buffers next to their pins.

6. Rest of the top (M3)
-----------------------

With all 1,068 signal pins of the four banks cut off their nets, run M3
routed the rest of the top. Global routing left 21 overflows on two tie
nets of P3's east-edge inputs, and detailed routing (11 minutes on 8
threads) ended with four markers, all shorts on M6 of one of those nets::

    [INFO GRT-0018] Total wirelength: 98904 um
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 84893 um.
    Total number of vias = 88611.
    violation type: Short
        srcs: net:net1608 inst:u_channel3
        bbox = (598.5170, 57.0240) - (600.1200, 57.0560) on Layer M6
    violation type: Short
        srcs: net:net1608 net:VDD
        bbox = (598.5170, 57.0240) - (599.0400, 57.0560) on Layer M6

The net ties P3's ``tap_in_data[4]`` to a TIELO cell in the band at
x = 598.1 um. Apart from the banks and the east margin, the rest of the top
routed clean in this run. The count of four stands for this cut-down copy
only.

7. Open and unchecked
---------------------

- No detailed routing of the top with the banks connected, so no DRC count,
  antenna or routed timing.
- The IR figures rest on the timer's default activity at SS, the SRAM
  figures of the specification, and 12 mW per partition with its logic left
  out. Every M7 strap is a source, which is kinder than bumps.
- One or two M4 straps of each bank still get no stacked via after the halo
  fix. The banks are joined inside, so ``check_power_grid`` passes, but why
  those straps are missed was not found.
- The power calculation stops with signal 11 (``sta::Power::findActivity``)
  while the partitions' ``clk_std`` and ``scan_clk`` pins are held by case
  analysis, as the fast mode holds them. The script releases that case
  analysis before the power step, since those pins only select arcs of the
  partition views, which carry no power.
