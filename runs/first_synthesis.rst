.. ============================================================================
.. first_synthesis.rst : partition cell count against LANES
.. ============================================================================

S1: first synthesis of the partition
====================================

1. Run
------

The partition was synthesized once for each legal lane count, from one copy
of the RTL (SHA-256 of the concatenated sources, first twelve digits:
``fabe71c6d055``), with the settings of ``flow/cdp_channel/config.mk``:
hierarchical synthesis, CORNER = WC, an empty adder map, ``-noabc`` and
LVT RVT SLVT. Each count was taken from the linked netlist at the floorplan
stage, so it excludes the four SRAMs and includes the kit cells inside the
wrappers. The command was::

    make LEVEL=cdp_channel LANES=N BUILD=build/pd/lanes_N NUM_CORES=2 \
         RTL_FILES="..." build/pd/lanes_N/2_floorplan.odb

2. Results
----------

The table gives the counts that the floorplan script printed (``synthesized
cells``), the Yosys total with the SRAMs, the flops, the SLVT share and the
core outline that the 52% starting utilization gives.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - Yosys cells
     - flops
     - SLVT
     - core (um)
   * - 3
     - 7,518
     - 7,522
     - 1,015
     - 36.8%
     - 82.728 x 55.080
   * - 4
     - 9,261
     - 9,265
     - 1,189
     - 38.1%
     - 86.670 x 57.240
   * - 5
     - 10,434
     - 10,438
     - 1,396
     - 38.5%
     - 89.640 x 58.860
   * - 6
     - 12,490
     - 12,494
     - 1,586
     - 37.7%
     - 93.798 x 61.560

3. Findings
-----------

Every lane count lies well below the planned 22,000 cells per partition. The
nearest is LANES = 6 with 12,490 cells, and the partition outline at 52% is
then about 94 x 62 um against the planned 107 x 70 um. LANES = 6 was chosen
from these counts and is now set once in the package. The sweep overrode it
on the command line, which the flow no longer does.

The SLVT share leaves synthesis above the specification's 32% at every lane
count, because the mapper takes SLVT cells wherever they are fastest. The
placement stage brings it back under the limit (record P2 in
``partition_place.rst``).

The RTL was still changing during these runs, so later builds of the same
lane count differ by a few tens of cells (9,290 cells at LANES = 4 in run P2
and 12,541 at LANES = 6 in run P3).
