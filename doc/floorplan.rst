===================
Greiz-CDP floorplan
===================

1 Outline
=========

Greiz-CDP is a strip of aspect ratio 8:1 that lies between the column array to
the south and the ISP to the north. From west to east it holds the top's
region, then the partitions P0, P1, P2 and P3 in a row, with a channel between
neighbours, and then the east end of the top's core. A band along the north
edge, above the partitions, belongs to the top. The data flow sets the
arrangement: column codes rise from the south edge through each partition and
leave as pixels at its north edge, the chains run east and west through the
partitions' side edges, and the clocks, the resets and the ring input enter at
the west end, where the top's logic stands.

The main sizes are given in the following table, as placed in run T13.

==========================  ==================  ==============================================
Item                        As placed           Set by
==========================  ==================  ==============================================
die                         699.84 x 87.48 um   the upright 256x128 bank and the 8:1 ratio
core                        697.68 x 85.32 um   core margin of 1.08 um on each side
top region                  174.5 um wide       the four banks, their datapath and the trunks
partition                   96.12 x 63.72 um    its own synthesis at 52%
channel                     9.96 to 10.01 um    the limit of 12 um, less 2 um for legalizing
east end                    98.7 um wide        the rest of the strip's length
north band                  8 um high           four clock trunks and the resets, on M6
south strip                 14.6 um high        the column bus and its port buffers
macro keep-out              1 um across, 2 um   rows beside every macro
                            along
==========================  ==================  ==============================================

2 Sizes and margins
===================

An upright histogram bank (fakeram_256x128, 16.72 x 84.0 um) sets the strip's
height. Its pins are 24 nm M4 squares on one long edge under an M4 obstruction
that covers the macro, so it can only be reached along M4, which runs east to
west, and it must stand upright (R0 or MY). A bank turned on its side has its
pins on a horizontal edge, where any M4 access is 24 nm wide and breaks the
kit's rule M4.W.5 (44 nm). The core height is the bank's 84.0 um rounded up to
whole row pairs of 1.08 um, ``H_core = 85.32 um``, and the die height is
``H = H_core + 2 x 1.08 = 87.48 um``. The 8:1 ratio then gives a die length of
``L = 8 x H = 699.84 um`` and a die area of 61,222 um2.

The partition keeps the outline that its own synthesis set at 52% starting
utilization, 96.12 x 63.72 um. Its width is ``W_p = A_p / H_p`` for a cell
and macro area A_p at 0.52 and a height H_p from the partition's own aspect
ratio. The partitions stand east of the top region, 174.5 um wide, with 10 um
channels, and the east end takes the rest of the length,
``697.68 - 174.5 - 4 x (10 + 96.12) = 98.7 um``.

Utilization is counted per level as the flow reports it, cells, taps and
macros over the core, with a partition counting as a macro at the top. The
following table gives each level's figure at the macro stage, as checked in
run T13 (top) and R4 (partition).

=========  ==================================  ===========  ===========
Level      Content                             Core (um2)   Utilization
=========  ==================================  ===========  ===========
partition  cells, taps, four 256x32 banks      5,784        52.3%
top        cells, taps, four 256x128 banks,    59,526       52.3%
           four partitions
=========  ==================================  ===========  ===========

The strip that the upright bank needs is therefore also the one that 52%
gives at the top. Widening the partitions to fill the strip would start them
near 39%, or break the channel limit.

3 Top region
============

The four histogram banks stand upright in two facing pairs, east of a 16 um
strip that holds the ring node and the west pins. Bank 0 (MY) and bank 1 (R0)
face each other across a datapath column of 17 um, and bank 2 (MY) and bank 3
(R0) across a second one, with banks 1 and 2 back to back. The read-modify-write
of a bank uses only its own 128 bits, so each bank's increment, saturation and
write-data logic is placed in the column at its pins. The column is a tapped
row wide inside the keep-outs, and the binding loop from a bank's read data
through the merge to its write data stays within the column. East of the banks,
about 57 um of the region holds the clock mux and the reset synchronizers at
the centre of the top's registers, and the lane selector and the engine
towards P0, where the tap chain arrives and the load chain leaves.

Upright banks keep their M4 supply straps east to west, so the top's M5 straps
cross them and join them with vias, as in the partition. No grid of their own
is needed.

4 East end
==========

The east end, 98.7 um wide, carries the ring output and scan output wires from
P3's east edge to the die's east edge, the ring output registers and the port
buffers there, and the grid. The clock trunks end at P3's tap, so their delay
does not grow with the strip.

5 Partition
===========

The lanes enter on the south edge in lane order, west to east, and each lane's
pipeline runs north in its own slice of the partition's width, 16 um at
LANES = 6. The four correction banks (fakeram7_256x32, 8.36 x 42.0 um) stand
upright and flush with the north edge of the core in two back-to-back pairs,
banks 0 (R0) and 1 (MY) on the boundary of the first two quarters of the width
and banks 2 (R0) and 3 (MY) on that of the last two, each with its pins facing
its own quarter. The packer sits at the north middle, under the ISP pins, and
the clock mux sits at the centre of the partition. The chain pins are on the
west and east edges at the same heights in all four copies, and neighbours
join across the channel with straight wires.

At LANES = 6 a bank has no single lane. Column 6k + l is in bank
(2k + l) mod 4, so banks 0 and 2 serve lanes 0, 2 and 4, and banks 1 and 3
serve lanes 1, 3 and 5. Each bank therefore drives a registered coefficient
bus to the lanes that it serves, and the coefficient prefetch leaves a full
cycle for the bus to cross the partition. The partition's routed timing at SS
in fast and standard covers this (run R4, setup +4.3 ps).

The following table gives the partition's pins by edge, with counts at
LANES = 6.

=====  =====================================================================  =====
Edge   Pins                                                                   Count
=====  =====================================================================  =====
south  col_code[95:0] in lane order, col_valid, col_signal, col_line_start,   100
       col_frame_start
north  isp_pixel[35:0], isp_valid[2:0], isp_line_start, isp_line_end,         43
       isp_frame_start, isp_frame_end, centred over the packer
north  clk_fast, clk_std, ring_clk, scan_clk, rst_n, ring_rst_n, scan_mode,   8
       scan_en, at the middle of the edge
west   ring_in_valid, ring_in_data[31:0], load_in_valid, load_in_data[47:0],  123
       tap_out_valid, tap_out_data[31:0], scan_in[7:0]
east   ring_out_valid, ring_out_data[31:0], load_out_valid,                   123
       load_out_data[47:0], tap_in_valid, tap_in_data[31:0], scan_out[7:0]
=====  =====================================================================  =====

Pins on the north and south edges are on M5, and pins on the west and east
edges on M4. The 123 side pins need about 6 um of a 63.72 um edge at the M4
pitch of 48 nm, and they are spread to ease routing.

6 Top pins
==========

The following table gives the top's ports by edge, with counts at LANES = 6.
The column-bus and ISP pins of each partition stand directly south and north
of it. Each port has a buffer, those of the column bus in the rows south of
the partitions and those of the ISP in the north band.

=====  ======================================================================  =====
Edge   Ports                                                                   Count
=====  ======================================================================  =====
south  col_code[383:0], col_valid[3:0], col_signal[3:0], col_line_start[3:0],  400
       col_frame_start[3:0], each partition's bits under it
north  isp_pixel[143:0], isp_valid[11:0], isp_line_start[3:0],                 172
       isp_line_end[3:0], isp_frame_start[3:0], isp_frame_end[3:0],
       each partition's bits over it
west   clk_fast, clk_std, ring_clk, scan_clk, rst_n, ring_rst_n, scan_mode,    49
       scan_en, ring_in_valid, ring_in_data[31:0], scan_in[7:0]
east   ring_out_valid, ring_out_data[31:0], scan_out[7:0]                      41
=====  ======================================================================  =====

7 North band
============

The north band is about 8 um high and runs from the top region to the east
edge over the partitions. It carries the trunks of clk_fast, clk_std, scan_clk
and ring_clk on M6 with a double-width, double-spacing rule, the two resets and
the test controls. Each of them drops into a partition at the middle of its
north edge. The ISP outputs cross the band from the partitions' north pins to
the top's north ports.

8 Layers and power grid
=======================

Partitions route signals and supplies on M1 to M6, and the top on M1 to M7.
The following table gives the grid of each level.

========  ===========================================  ==========================================
Layer     Partition                                    Top
========  ===========================================  ==========================================
M1, M2    rails along the rows                         rails along the rows
M4        macro straps (correction banks), east to     macro straps (histogram banks), east to
          west                                         west
M5        vertical straps, 5.4 um pitch, joined to     vertical straps, 5.4 um pitch, joined to
          the banks' M4 straps                         the banks' M4 straps
M6        horizontal straps, 5.4 um pitch, supply      horizontal straps, 5.4 um pitch
          pins
M7        not used                                     vertical straps, 5.4 um pitch, over the
                                                       whole strip, joined to each partition's
                                                       M6 pins, supply pins
========  ===========================================  ==========================================

Strap widths and pitches are set by the grid script against the IR budget of
1.0% inside a partition and 1.5% at the top. The top's M7 straps stand at the
pitch of the M6 straps below, half that of the first routed top, which read
1.77% over P0 (run T12), and so give twice the vias into each partition. The IR results of each level are recorded in runs/.
