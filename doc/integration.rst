===============================
Greiz-CDP integration notes
===============================

1 Block
=======

Greiz-CDP is a hardened strip of aspect ratio 8:1 that sits between the column
array and the ISP. It takes the column-ADC codes of 4,096 columns on its south
edge and gives corrected 12-bit pixels on its north edge, at 8.0 Gpixel/s in
fast mode. These notes give what the chip needs to place, connect, clock, reset
and test it. The function, the ports and the registers are specified in the
Greiz-CDP block specification and the Greiz-CDP interface document.

2 Pins and edges
================

The block's pins are grouped by edge, as the following table gives. The exact
order and counts are in the floorplan document.

=====  ==================================================================  ========================
Edge   Pins                                                                Neighbour
=====  ==================================================================  ========================
south  col_code and the col_* sideband, each partition's bits under it,    column array
       lanes in order from west to east
north  isp_pixel, isp_valid and the isp_* marks, each partition's bits     ISP
       over it
west   clk_fast, clk_std, ring_clk, scan_clk, rst_n, ring_rst_n,           chip clock network, 
       scan_mode, scan_en, ring_in_*, scan_in[7:0]                         sensor controller, test
east   ring_out_*, scan_out[7:0]                                           sensor controller, test
=====  ==================================================================  ========================

Each output is driven straight from a flop and each data input is captured
in a flop, and each port carries one register-to-register hop. The port budgets
are those of the block specification, section Port budgets. They count from
the mean clock arrival at the block's port registers. The chip's launch and
capture clocks must be balanced against the block's insertion delay, which is
recorded in runs/.

3 Clocks
========

The chip delivers four clocks at the west edge. clk_fast (1.0 GHz) and
clk_std (800 MHz) come from the two PLL outputs and are not phase-related.
ring_clk (100 MHz) comes from the sensor controller and scan_clk (100 MHz)
from the tester. Each phase of each clock must be at least 450 ps at the
block's pin, because the mux output's shortest phase is the shortest phase of
its inputs.

Inside the block, the trunks of all four clocks run along the north band and
give each of the five levels a tap of equal delay, matched to the farthest
level, P3. The chip therefore sees one clock pin for each clock, and the
insertion delay from that pin to the block's registers is limited to 600 ps
at SS in each mode. The measured latency of each mode, which the chip uses to
balance the ISP's and the array's clocks, is recorded in runs/.

4 Resets
========

rst_n resets the core of all levels and ring_rst_n resets the register ring.
Both are active low, may be asserted asynchronously, and are released through
synchronizers inside the block. The following table gives their minimum
lengths and the clocks that must run while they are low.

===========  ===============  ======================================================
Reset        Minimum low      Clocks running
===========  ===============  ======================================================
rst_n        40 ns            clk_fast (scan_clk in scan_mode), and ring_clk
ring_rst_n   40 ns            ring_clk and the selected core clock
===========  ===============  ======================================================

rst_n returns all levels to clk_fast and all registers to their reset
values, and keeps the SRAM contents. ring_rst_n alone leaves the configuration
and the clock selection as they were. The first transfer accepted after a
reset is the one sampled on the third rising edge of the domain's clock after
the reset rises. If rst_n is asserted while the block runs on clk_std, the
calibration should be idle and no coefficients should be loading, because the
clk_std pulse in flight can be shortened as the enable is cleared.

5 Mode switch
=============

A switch between fast and standard mode is made in vertical blanking, with no
reset and without loss of SRAM contents. The controller writes MODE bit 0 at
the top and at P0 to P3 over the ring, one frame at a time, after the
col_valid of all partitions has been low for at least 10 cycles and with the
calibration idle. The next frame starts at least two ring_clk cycles after the
last write has returned. Each level switches within 12 cycles of the slower
clock. The full sequence is given in the clocking document, section Clock
switch.

6 Scan
======

The block has eight scan chains. Chain i runs from scan_in[i] at the west
edge through the top and the four partitions to scan_out[i] at the east edge,
and ends on a lockup latch, so the chip can join it to a neighbour's chain
clocked at a different skew. Chain lengths are recorded with the scan
insertion run in runs/. Fifty flops are not on a chain: the mux enable
synchronizers and the reset synchronizers, ten at each level.

scan_mode is static and changes only while rst_n is low. Test is entered by
asserting rst_n, raising scan_mode, running scan_clk and releasing rst_n after
40 ns. Shift runs with scan_en at 1 and capture with scan_en at 0, both on
scan_clk at 100 MHz. Test is left by asserting rst_n, lowering scan_mode and
releasing rst_n after 40 ns with clk_fast running. No PLL clock is needed to
enter test.

7 Power
=======

The block has one supply pair, VDD and VSS. Each partition has its supply pins
on M6, and the top joins them from M7 straps that run over the whole strip.
The block's supply connection is therefore on M7, and the chip's grid
joins it from the layers above. The block takes 2.5% static IR drop per rail
inside its boundary, 1.0% within a partition and 1.5% at the top. The
chip's grid must hold its own drop to the block's M7 within the chip's budget
on top of that. The SRAMs are counted at 3 mW per 256x32 macro (48 mW for the
16) and 5 mW per 256x128 macro (20 mW for the 4). The power of the logic at
the sustained workload and the IR results are recorded in runs/.

8 Estimates
===========

The SRAM macros (fakeram7_256x32 and fakeram_256x128) have a typical timing
view only. Their timing carries a 10% derate at all corners, and any timing
figure of a path through an SRAM is an estimate. Their power is taken at the
fixed values above, not from a power view. Any figure that rests on these
models is marked as an estimate where it is recorded in runs/.

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are built by the
Makefile from the routed databases. The Liberty view of each level is written
for one corner at a time. It does not cover the paths inside a partition, so
the block is also checked by flat timing across its levels, and the result is
recorded in runs/.
