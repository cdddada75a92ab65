===================
Greiz-CDP floorplan
===================

1 Outline
=========

Greiz-CDP is a strip of aspect ratio 8:1 that lies between the column array to
the south and the ISP to the north. From west to east it holds the top's
region, then the partitions P0, P1, P2 and P3 in a row, with a channel between
neighbours. A band along the north edge, above the partitions, belongs to the
top. The data flow sets the arrangement: column codes rise from the south edge
through each partition and leave as pixels at its north edge, the chains run
east and west through the partitions' side edges, and the clocks, the resets
and the ring input enter at the west end, where the top's logic stands.

The main sizes are given in the following table. The planning values hold
for LANES = 4. The outline is set from the first synthesis, so that each
partition and the top's region start at 52% utilization, and the values
used are recorded with that run in runs/.

==========================  ==================  ==============================================
Item                        Planning value      Set by
==========================  ==================  ==============================================
outline                     about 640 x 80 um   the rows below and the 8:1 aspect ratio
top region                  about 170 x 80 um   two turned 256x128 macros side by side
partition                   about 107 x 70 um   cell area at 52% and the strip height
north band                  8 um high           four clock trunks and the resets, on M6
channel                     10 um               the limit of 12 um, less 2 um for legalizing
core margin                 1 um each side      rows and the edge pins
macro keep-out              2 um                hold buffers at the macro pins
==========================  ==================  ==============================================

2 Sizes and margins
===================

The strip height H follows from its length L by ``H = L / 8``. The length is
the top's width plus four partitions and four channels,
``L = W_top + 4*W_p + 4*10 um``. A partition is as high as the strip less the
north band and the two core margins, ``H_p = H - 8 - 2 um``, and its width is
``W_p = A_p / H_p``, where A_p is the partition's synthesized cell area divided
by 0.52, plus its four macros with their keep-outs. The top's width is set by
its macros, not by its cell area: two turned 256x128 macros side by side take
2 x 84.0 = 168 um, and a core margin on each side gives 170 um.

With the planning values, H = 80 um, H_p = 70 um and
W_p = (640 - 170 - 40) / 4 = 107.5 um. Each partition is then 7,525 um2, of
which the four correction macros with their keep-outs take about
4 x 12.36 x 46.0 = 2,274 um2. The rest holds about 2,730 um2 of cells at 52%,
which is 0.124 um2 a cell at 22,000 cells. If the first synthesis gives a
larger cell area, W_p grows and the outline is solved again from the three
relations above. The top's 14,000 cells sit in the band of its region
between the macro rows and in the north band, and their utilization is
recorded with the first placement. If it is above 52%, the top region widens
to the east.

The first synthesis at LANES = 6 gave a smaller cell area than planned, so
the outline was solved again from these relations. The values as placed in
runs P3 and T8 are given in the following table.

==========================  ==================
Item                        As placed
==========================  ==================
die                         605.1 x 74.0 um
partition                   96.1 x 63.7 um
top region                  174.5 um wide
channel                     9.96 to 10.01 um
east die margin             5 um
==========================  ==================

The die extends 5 um east of the core, because P3's tied tap inputs and its
ring outputs all turn north beside P3 and overflowed the 1 um margin.

3 Top region
============

The four histogram macros (fakeram_256x128, 16.72 x 84.0 um, pins on the west
edge on M4) are turned on their side to 84.0 x 16.72 um. Two stand along the
south edge in orientation R270, with their pins facing north, and two stand
along the north edge in orientation R90, with their pins facing south. The
histogram datapath fills the band between the two pin edges, which is about
80 - 2 x 16.72 - 2 = 44 um high. The top's clock mux stands at the centre of
the top's registers, the ring node at the west edge, and the lane selector and
the engine towards P0, where the tap chain arrives and the load chain leaves.

A turned macro has its M4 pins on a horizontal edge and its M4 supply straps
running north to south, parallel to M5. Each turned macro therefore gets
horizontal M6 straps, joined down to its M4 straps by stacked vias.
Pin access, the grid connection and the IR drop of a turned macro are proven
by a placement and grid trial, recorded in runs/.

4 Partition
===========

The lanes enter on the south edge in lane order, west to east, and each lane's
pipeline runs north in a slice of the partition's width, about 27 um at
LANES = 4. Each correction bank (fakeram7_256x32, 8.36 x 42.0 um) stands
upright in the slice of lane b, flush with the north edge of the core, and is
mirrored where needed so that its pin edge faces the lane logic. The packer
sits at the north middle, under the ISP pins, and the clock mux sits at the
centre of the partition. The chain pins are on the west and east edges at the
same heights in all four copies, and neighbours join across the channel with
straight wires.

The following table gives the partition's pins by edge, with counts at
LANES = 4.

=====  =====================================================================  =====
Edge   Pins                                                                   Count
=====  =====================================================================  =====
south  col_code[63:0] in lane order, col_valid, col_signal, col_line_start,   68
       col_frame_start
north  isp_pixel[23:0], isp_valid[1:0], isp_line_start, isp_line_end,         30
       isp_frame_start, isp_frame_end, centred over the packer
north  clk_fast, clk_std, ring_clk, scan_clk, rst_n, ring_rst_n, scan_mode,   8
       scan_en, at the middle of the edge
west   ring_in_valid, ring_in_data[31:0], load_in_valid, load_in_data[47:0],  123
       tap_out_valid, tap_out_data[31:0], scan_in[7:0]
east   ring_out_valid, ring_out_data[31:0], load_out_valid,                   123
       load_out_data[47:0], tap_in_valid, tap_in_data[31:0], scan_out[7:0]
=====  =====================================================================  =====

Pins on the north and south edges are on M5, and pins on the west and east
edges on M4. The 123 side pins need about 6 um of a 70 um edge at the M4
pitch of 48 nm, and they are spread to ease routing.

5 Top pins
==========

The following table gives the top's ports by edge, with counts at LANES = 4.
The column-bus and ISP pins of each partition stand directly south and north
of it, and the top's wire between a port and a partition pin is short.

=====  ======================================================================  =====
Edge   Ports                                                                   Count
=====  ======================================================================  =====
south  col_code[255:0], col_valid[3:0], col_signal[3:0], col_line_start[3:0],  272
       col_frame_start[3:0], each partition's bits under it
north  isp_pixel[95:0], isp_valid[7:0], isp_line_start[3:0],                   120
       isp_line_end[3:0], isp_frame_start[3:0], isp_frame_end[3:0],
       each partition's bits over it
west   clk_fast, clk_std, ring_clk, scan_clk, rst_n, ring_rst_n, scan_mode,    49
       scan_en, ring_in_valid, ring_in_data[31:0], scan_in[7:0]
east   ring_out_valid, ring_out_data[31:0], scan_out[7:0]                      41
=====  ======================================================================  =====

6 North band
============

The north band is about 8 um high and runs from the top region to the east
edge over the partitions. It carries the trunks of clk_fast, clk_std, scan_clk
and ring_clk on M6 with a double-width, double-spacing rule, the two resets and
the test controls. Each of them drops into a partition at the middle of its
north edge. The ISP outputs cross the band from the partitions' north pins to
the top's north ports.

7 Layers and power grid
=======================

Partitions route signals and supplies on M1 to M6, and the top on M1 to M7.
The following table gives the grid of each level.

========  ===========================================  ==========================================
Layer     Partition                                    Top
========  ===========================================  ==========================================
M1, M2    rails along the rows                         rails along the rows
M4        macro straps (correction banks)              macro straps, turned, north to south
M5        vertical straps                              vertical straps in the top region
M6        horizontal straps, supply pins               horizontal straps, and straps over each
                                                       turned macro joined to its M4 by stacks
M7        not used                                     vertical straps over the whole strip,
                                                       joined to each partition's M6 pins
========  ===========================================  ==========================================

Strap widths and pitches are set by the grid script against the IR budget of
1.0% inside a partition and 1.5% at the top. The IR results of each level are
recorded in runs/.
