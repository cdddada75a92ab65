===========================
Greiz-CDP integration notes
===========================

1 Block
=======

Greiz-CDP is a hardened strip that lies between the column array to the south
and the ISP to the north. It receives the column-ADC codes of the sensor's
4,096 columns on its south edge and sends corrected 12-bit pixels from its
north edge. The top level, ``greiz_cdp``, holds the calibration and four
copies of the channel partition ``cdp_channel`` (P0 to P3 from west to east).
The block is built with six lanes per partition (LANES = 6), which gives three
pixel slots per partition and 12 pixels per cycle in all. The sustained
workload of the bench delivers 11.985 Gpixel/s in fast mode, with a latency
of 9 cycles from signal code to pixel by the count of the Greiz-CDP block
specification, section 5, which the bench's latency_cycles gives as 10.

These notes give what the chip needs to place, connect, clock, reset, test and
power the block. The figures come from the routed top of run T15 with the
partitions of run R4, and each names its run and the check or script that
measured it. Run T15 keeps the placement, scan chains and clock tree of run
T13 and repairs hold in its ECO with a margin of 15 ps. The function, the
ports and the registers are specified in the Greiz-CDP block specification
and the Greiz-CDP interface document.

Release 1.0 is not signed off, because the switch simulation still misses in
the cases listed in section 11. The partition passes its whole sign-off run
(R4, SIGNOFF PASS). The first whole sign-off run of the top on T15 passes
every check apart from record, and the rerun that records the figures of T15
ends as SIGNOFF PASS.

Release 1.1 replaces the plain ring scan mux of every level by a glitch-free
mux, through a functional ECO on the release 1.0 databases, to remove the miss
that lies inside the specification's conditions. Its pins, outline and port
budgets are those of release 1.0, and it adds one condition to the test exit
(section 4.4). Figures of the ECO layouts are given where they have been
measured.

2 Outline and supply
====================

The outline, layers and supply pins of the T15 database are given in the
following table.

===============  ===============================================================
Item             Value
===============  ===============================================================
die              699.84 x 87.48 um, 61,222 um2
aspect ratio     8.0 : 1
core             697.68 x 85.32 um, 1.08 um inside each die edge
routing layers   M1 to M7 at the top, M1 to M6 inside the partitions
free layers      M8 and M9
supply nets      VDD and VSS, 0.7 V nominal
supply pins      129 VDD and 129 VSS straps on M7, vertical, 0.544 um wide,
                 5.4 um pitch for each net
===============  ===============================================================

The supply straps run over the core height, from y = 1.071 um to
y = 86.409 um. The first VSS strap starts at x = 2.808 um and the first VDD
strap at x = 3.640 um, and the pair repeats every 5.4 um up to x = 695.384 um.
The chip's grid connects to them from M8. The partitions' own supply pins are
on M6 and are joined by the top's M7 straps. They are not pins of the
block.

3 Pins
======

All signal pins lie on the die edge, on M5 along the north and south edges
and on M4 along the west and east edges. An M5 pin is 0.024 um wide and
reaches 0.084 um into the die, and an M4 pin is 0.024 um high and 0.084 um
deep. The pins of each edge, as placed in the T15 database, are given in the
following table, with x measured from the die's west edge and y from its
south edge.

=====  =====  ===================================================  =====  ===================
Edge   Layer  Ports                                                Count  Position (um)
=====  =====  ===================================================  =====  ===================
south  M5     col_code[383:0], col_valid[3:0], col_signal[3:0],    400    x 189.12 to 596.57
              col_line_start[3:0], col_frame_start[3:0]
north  M5     isp_pixel[143:0], isp_valid[11:0],                   172    x 220.80 to 564.84
              isp_line_start[3:0], isp_line_end[3:0],
              isp_frame_start[3:0], isp_frame_end[3:0]
west   M4     ring_in_valid, ring_in_data[31:0]                    33     y 3.89 to 70.30
west   M4     clk_fast, clk_std, ring_clk, scan_clk, rst_n,        8      y 32.11 to 43.75
              ring_rst_n, scan_mode, scan_en
west   M4     scan_in[7:0]                                         8      y 71.95 to 83.59
east   M4     scan_out[7:0]                                        8      y 56.30 to 59.59
east   M4     ring_out_valid, ring_out_data[31:0]                  33     y 78.48 to 86.28
=====  =====  ===================================================  =====  ===================

The clock, reset and test inputs stand in the middle of the west edge, between
ring_in_data[15] and ring_in_data[16]. The column-bus and ISP pins of each
partition stand directly south and north of it, as the following table gives.
Lane l of partition p is ``col_code[(6*p + l)*16 +: 16]``, and the lanes follow
each other from west to east. Slot s of partition p is
``isp_pixel[(3*p + s)*12 +: 12]`` with its valid ``isp_valid[3*p + s]``.
Bit p of each sideband and mark belongs to partition p.

=========  ===================  ======================  ======================
Partition  Outline x (um)       South pins x (um)       North pins x (um)
=========  ===================  ======================  ======================
P0         185.62 to 281.74     189.12 to 278.23        220.80 to 246.50
P1         291.74 to 387.86     295.25 to 384.36        326.93 to 352.63
P2         397.82 to 493.94     401.33 to 490.44        433.01 to 458.71
P3         503.95 to 600.07     507.46 to 596.57        539.14 to 564.84
=========  ===================  ======================  ======================

Each output is driven from a flop, and each data input is captured in a flop
before any logic.

4 Clocks
========

4.1 Clock inputs
----------------

The chip delivers four clocks on the west edge, as the following table gives.
No two of them need a phase relation.

==========  =========  ==========================================  ===============
Clock       Period     Source                                      Pin y (um)
==========  =========  ==========================================  ===============
clk_fast    1.000 ns   sensor PLL, fast 10-bit mode                32.11
clk_std     1.250 ns   second PLL output, standard 12-bit mode     33.79
ring_clk    10.0 ns    sensor controller, register ring            35.42
scan_clk    10.0 ns    tester, scan shift and capture              37.10
==========  =========  ==========================================  ===============

Each level (the top and P0 to P3) selects its core clock with a glitch-free
mux of clk_fast, clk_std and scan_clk. No high or low phase at a mux output may
be shorter than 450 ps. The mux passes whole phases of its inputs, but the
trunk and the mux narrow the low phase of clk_fast. A clk_fast with a 50% duty
cycle at the pin gave the core clocks a shortest low phase of 456 ps at SS and
470 ps at FF in the switch simulation of release 1.2's layouts, the top T17
with the partitions of R6 (``make power-switch-sim-top``). The 450 ps limit
therefore needs a low phase of clk_fast of at least about 494 ps at the pins,
which leaves 6 ps for its duty-cycle error.

The PLL outputs must stop low. A clk_std that stops high while it is selected
holds the core clock high at all five muxes, and rst_n then cannot return the
block to clk_fast.

Each level also passes the ring clock through a scan mux, which selects
scan_clk in scan_mode. In release 1.1 it is glitch-free, with a synchronizer
and a clock gate for each input, and it changes its input only at test entry
and exit, within about 55 ns and 30 ns. In release 1.0 it is a plain AO22
cell, which passes either clock at once.

4.2 Insertion delay and skew
----------------------------

Each clock runs in a trunk along the north band with a tap of equal delay to
each level, matched to P3. Flat timing of T15 with its four partitions
(``make flat-timing``) measured the insertion delay and skew at SS in each
sign-off mode, as the following table gives. Insertion is the latest arrival
at a register or SRAM clock pin, counted from the clock pin. The skew within a
level is the spread of its sinks' arrivals, and the partition-to-top skew is
the largest difference between the mean arrival of a partition and that of
the top. All figures are in ps.

==============  =========  ===========  ===============  ==========  ==========  =============
Mode            Clock      Longest      Mean arrival of  Skew in a   Skew in     Partition to
                           insertion    the levels       partition   the top     top
==============  =========  ===========  ===============  ==========  ==========  =============
fast            clk_fast   545.5 (P3)   461.4 to 487.1   45.5        39.7        20.5 (P3)
standard        clk_std    516.8 (P3)   440.7 to 460.2   45.5        39.7        14.7 (P2)
fast, standard  ring_clk   520.7 (top)  454.9 to 474.7   8.7         24.6        17.2 (P2)
shift           scan_clk   524.7 (P0)   446.0 to 468.4   45.5        39.7        13.6 (P2)
limit                      600                           80                      100
==============  =========  ===========  ===============  ==========  ==========  =============

The port budgets of section 6 count from the mean clock arrival at the top's
own registers. The chip balances the array's launch clock and the ISP's
capture clock against the arrivals of the following table, which the T15
sign-off run measured in the mode of each clock.

==========  ==============  ========  ========  ========
Clock       Mode            SS (ps)   TT (ps)   FF (ps)
==========  ==============  ========  ========  ========
clk_fast    fast            466.5     366.7     311.8
clk_std     standard        455.3     356.3     301.7
ring_clk    fast, standard  474.4     374.6     320.0
scan_clk    shift           459.7     361.2     307.0
==========  ==============  ========  ========  ========

4.3 Mode switch
---------------

A switch between fast and standard mode is made in vertical blanking, without
a reset, and the SRAM contents are kept. MODE bit 0 of each level selects both
its clock and its code format, and the sensor controller writes it over the
register ring as follows:

1. Wait until the col_valid of all four partitions has been low for at least
   10 cycles and CAL_STATUS.BUSY reads 0, so that the tap and load chains are
   idle.
2. Write MODE bit 0 at the top and at P0 to P3, in any order, each write after
   the previous frame has returned.
3. After the last write has returned, wait two ring_clk cycles before the
   first column word of the next frame.

The five muxes switch at different times, so no transfer between levels is
allowed until all five hold the same mode. The write of MODE pauses the core
clock of its level for the switch, far less than the ring node's timeout, and
its frame returns without error. A switch outside vertical blanking gives
undefined pixels, status bits and chain words near the switch, but no short
clock phase and no hang.

The switch simulation of the routed top T15 with the partitions of R4
(``make switch-sim-top``, SS and FF) gave the figures of the following table
against the limits of the Greiz-CDP block specification.

=====================================  ====================  ==================
Figure                                 Measured              Limit
=====================================  ====================  ==================
PLL switch, longest                    4.5 clk_std cycles    12 cycles of the
                                       (5,594 ps at SS,      slower clock
                                       5,670 ps at FF)
scan entry and exit, longest           2.3 scan_clk cycles   12 cycles
shortest core clock phase              452 ps (top, P0, SS)  450 ps
shortest ring phase, release 1.0       63 ps (P2, SS)        450 ps
pixels per frame through two switches  2,048 per partition   all pixels
SRAM words after two switches          all unchanged         all unchanged
=====================================  ====================  ==================

The shortest ring clock phase of release 1.0 comes from a test exit with
ring_clk high. It is a miss inside the specification's conditions and is
described in section 11, with the scenarios that lie outside them. On the
release 1.1 ECO layouts the same exit gives no ring_core_clk phase under
4965 ps at SS and 4981 ps at FF, the shortest core clock phase is 456 ps at
SS and 471 ps at FF, and the longest switch takes 5.3 cycles of the slower
clock (the clocking document, section 4.7).

4.4 Test entry and exit
-----------------------

scan_mode is a static test-mode input. It changes only while rst_n and
ring_rst_n are both asserted, and in release 1.1 it falls only while
scan_clk is held low. rst_n clears the core mux enables of the inputs that
are not selected, and test is entered without a PLL clock. ring_rst_n holds
the ring nodes while the ring clock's scan mux changes its input. scan_en may
change one scan_clk cycle before or after scan_mode. Test is entered as
follows:

1. Assert rst_n and ring_rst_n.
2. Raise scan_mode, with scan_clk and ring_clk running.
3. Release both resets after at least 40 ns.
4. Shift with scan_en at 1 and capture with scan_en at 0, both on scan_clk,
   from the sixth scan_clk cycle after scan_mode rose.

Test is left as follows:

1. Assert rst_n and ring_rst_n.
2. Stop scan_clk low.
3. Lower scan_mode.
4. Release both resets after at least 40 ns, with clk_fast and ring_clk
   running. scan_clk may run again.

The block leaves test in the state that rst_n and ring_rst_n give together.
ring_clk must run through the entry and the exit, because the release 1.1
ring mux switches through its synchronizers. A scan_clk that is high while
scan_mode falls holds the clock gate latches of both scan inputs closed, so
core_clk and ring_core_clk stay high at all five levels until scan_clk
falls, and resets released meanwhile act on no clock edge. The tester must
therefore stop scan_clk low before it lowers scan_mode. In release 1.0 the
exit has no condition on scan_clk, and the first shift may follow the reset
release.

scan_clk must be low or running whenever scan_mode is 0, from power-up on.
The latches of the scan inputs of both muxes open only while scan_clk is
low, and no reset reaches a closed latch, so a scan_clk held high from
power-up can leave any level without core_clk or ring_core_clk, and no reset
recovers it.

The core mux clears its clk_fast enable without a clock as scan_mode rises,
so that the entry does not wait for clk_fast. If that clear lands within the
clock gate's enable window before a rising edge of clk_fast at the mux, 15 to
16 ps wide at SS and 10 to 12 ps at FF, one core clock pulse of that level can
be shortened while rst_n is asserted (Greiz-CDP clocking, section 3.4). The
core flops are in reset then, and the following edges reset them again.

5 Resets
========

rst_n resets the core domain of each level and ring_rst_n the ring domain.
Both are active low, may be asserted asynchronously and are released through a
synchronizer at each level. The following table gives each reset's minimum
length, the clocks that must run while it is low, and the longest item that
it must clear, after the Greiz-CDP block specification, section 8.3.

==========  ===========  ============================================  ==========================================
Reset       Minimum low  Clocks running                                Longest item cleared
==========  ===========  ============================================  ==========================================
rst_n       40 ns        clk_fast (scan_clk in scan_mode), ring_clk    ring node's synchronizer of the core
                                                                       reset, two ring_clk edges, 20 ns
ring_rst_n  40 ns        ring_clk and the selected core clock          ring node flops, two ring_clk edges, 20 ns
==========  ===========  ============================================  ==========================================

Each minimum doubles the longest item, to cover a ring_clk edge that falls just
after the assertion. A domain leaves reset on the second rising edge of its
clock after the reset input rises, the first edge counted being the first that
meets the recovery time, and a transfer sampled on the third edge is the first
accepted. No port accepts a transfer while the logic behind it is in reset,
and the valid outputs of a domain are 0 from its first clock edge in reset. In
scan_mode the synchronizers are bypassed and the reset inputs act directly.
The two resets may be asserted together, in any order and in any cycle.

What each reset does alone is given in the following table.

======================  ================================  ================================
Item                    rst_n alone                       ring_rst_n alone
======================  ================================  ================================
core clock              all five muxes to clk_fast        unchanged
registers, MODE         reset values, fast mode           unchanged
pixel pipeline          emptied, valids and marks 0       pixels keep flowing
calibration             idle, command in progress lost    unchanged
SRAM contents           kept                              kept
ring frames             returned with error while the     lost, no response
                        level is in reset
======================  ================================  ================================

If rst_n is asserted while a level runs on clk_std, the clk_std enable of that
mux is cleared without a clock, and a clk_std pulse can be shortened when the
clear lands within the clock gate's enable window, 15 ps wide at SS and
12 to 13 ps at FF, before a rising edge. The calibration must then be idle and
no coefficients may be loading, since a short pulse can corrupt an SRAM
write.

6 Port budgets
==============

The top's port budgets count from the mean clock arrival at its port registers
(section 4.2), as the following table gives in ns (maximum / minimum). They are
those of the Greiz-CDP block specification, section 11.1, and of the
Greiz-CDP timing constraints, section 4.1, and assume each input driven by a
BUFx4_ASAP7_75t_R and each output loaded by 10 fF.

=======================  ========  ===============  ===============  ===============
Ports                    Clock     fast             standard         shift
=======================  ========  ===============  ===============  ===============
col_* input              core      0.500 / 0        0.600 / 0        no data
isp_* output             core      0.450 / 0        0.560 / 0        no data
ring_in_* input          ring_clk  4.0 / 0          4.0 / 0          no data
ring_out_* output        ring_clk  4.0 / 0          4.0 / 0          no data
scan_in input            core      0.200 / 0        0.250 / 0        4.0 / 0
scan_out output          core      one core period  one core period  4.0 / 0
scan_en, scan_mode       core      0.200 / 0        0.250 / 0        2.0 / 0
=======================  ========  ===============  ===============  ===============

The core clock is clk_fast in fast mode, clk_std in standard mode and
scan_clk in shift. In shift the column, ISP and ring ports carry no data, and
the constraints keep their fast figures on scan_clk. In the functional modes
scan_out toggles with the chain ends and nothing samples it. It is bounded by
one core period without a hold check. rst_n and ring_rst_n are asynchronous
and carry no budget.

7 Register ring
===============

The sensor controller reaches the registers of the block through the ring,
which enters on the west edge and leaves on the east edge, on ring_clk. A
frame passes the top and then P0 to P3, two ring_clk cycles at each level in
its input and output registers, and addresses them with hop counts 0 to 4.
The frame format and the register map are given in the Greiz-CDP interface
document, sections 3 and 4.

The controller keeps at most one frame outstanding, and sends a frame only
after the previous one has returned at ring_out. A node that has taken a
frame and has no acknowledge from its core 64 ring_clk cycles later returns
the frame with an error. The top registers the frame once more at ring_out,
so a controller that samples ring_out on ring_clk sees a frame that passes
every node 11 ring_clk cycles after the edge at which ring_in samples it, an
access after 16 and a timed-out frame after 76. Because a frame can also be
lost, the controller needs a timeout longer than 76 ring_clk cycles. The
following table gives what returns at ring_out.

====================================================  ===============================================
Case                                                  Returned frame
====================================================  ===============================================
access made                                           done 1, error 0, with the read data or the
                                                      written data
level's core in reset, or rst_n before the access     done 1, error 1, no access made
rst_n after the core has made the access              done 1, error 0, the reset stops any command
                                                      that the access started
no acknowledge within 64 ring_clk cycles              done 1, error 1, the access may or may not have
                                                      been made
frame for a node that holds another frame             done 1, error 1 at once, and the held frame
                                                      continues
hop count 5, 6 or 7                                   done 0
ring_rst_n during the frame                           nothing returns
frame sent while ring_rst_n is asserted               nothing returns
====================================================  ===============================================

A frame returned with an error carries no read data. A frame for a node that
holds another one arises only when the controller breaks the rule of one
frame outstanding.

8 Scan
======

The block is full scan with clock gating and has eight chains. Chain i runs
from scan_in[i] on the west edge through chain i of the top and then of P0 to
P3 to scan_out[i] on the east edge. The chains of each level end on a lockup
latch (DLLx1) that opens on the falling edge of scan_clk, which lets the chip
join a chain to a neighbour's at a different clock skew. The chain lengths are
given in the following table, from scan insertion of T15 and R4.

========  ==============  =================  ===============
Chains    Top (T15)       Partitions (R4)    Total
========  ==============  =================  ===============
0, 4      86 scan flops   4 x 197            874
others    87 scan flops   4 x 197            875
========  ==============  =================  ===============

Release 1.3 adds three scan flops at each level, the ring node's busy flop
and the two stages of its synchronizer. Each goes into the shortest chain
of the level that holds a flop of its own clock, which gives the lengths
of the following table (the chain order files that the handshake ECO
writes for T19 and R9). A pattern needs 879 shift cycles for the longest
chain.

========  ==============  =================  ===============
Chains    Top (T19)       Partitions (R9)    Total
========  ==============  =================  ===============
0         88 scan flops   4 x 197            876
1         87 scan flops   4 x 197            875
2, 3, 4   87 scan flops   4 x 198            879
others    87 scan flops   4 x 197            875
========  ==============  =================  ===============

Fifty flops are on no chain in release 1.0, ten at each level: the enable
synchronizers of the clock mux and the reset synchronizers, which use
DFFASRHQNx1. The ring scan mux of release 1.1 adds four enable synchronizer
flops at each level, which gives 70. Test entry and exit follow section 4.4.
Stuck-at capture runs on scan_clk with scan_en at 0 and is not a sign-off
mode. Its flat timing (``make capture-timing``) passes on T15 with its four
partitions at +343.5 ps of setup at SS (at scan_out[7]) and +5.6 ps of hold at
FF (at u_channel0/u_ring_node/reg_addr[2]), and on the partition R4 alone at
+4.3 ps of setup (at tap_out_data[8]) and +5.6 ps of hold.

The hand-off SDC of shift (``greiz_cdp_shift.sdc`` and
``cdp_channel_shift.sdc``, written by ``make handoff``) leaves scan_en free
and holds the SE pin of every clock gate outside the clock muxes at 0.
OpenSTA passes no rising edge through a kit clock gate whose SE is held at 1,
so a file that holds scan_en at 1, as the sign-off mode does, leaves every
register behind a gate without a setup or hold check, and check_setup does not
name those registers. With SE at 0 the gates pass every scan_clk edge, as they
do in shift, and scan_en itself is timed against its budget of section 6.
``make handoff-shift-check`` times each level's file in OpenSTA on the
hand-off netlists and parasitics, the top flat with its four partitions, and
compares it with flat timing of the same netlists. On the release 1.0
databases (R4 and T15) every register has a setup check, and the worst slacks
are those of the following table, in ps.

==========  ===========  ===============================  ===============
Level       Check        Hand-off shift SDC               Flat timing
==========  ===========  ===============================  ===============
partition   setup at SS  +4.33 (tap_out_data[8])          +4.33
partition   hold at FF   +5.59 (u_ring_node/reg_addr[2])  +5.59
top, flat   setup at SS  +348.38 (scan_out[7])            +343.47
top, flat   hold at FF   +5.60 (u_channel0/u_ring_node/   +5.60
                         reg_addr[2])
==========  ===========  ===============================  ===============

The top's setup differs because its file counts the budgets from the mean
arrival at the top's own registers (section 4.2), and flat timing counts them
from every register of the flat design, whose reference pin lies up to 5.6 ps
away at SS. The shift files that ``make handoff`` wrote up to release 1.2 held
scan_en at 1. Written that way from the same databases, they left 734
registers of a partition and 3,215 registers of the flat design without a
setup check, and read +17.35 ps and +11.20 ps of hold, which hid the paths of
+5.6 ps.

The check's partition sessions also pass on the release 1.2 partition R6, at
+1.15 ps of setup (flat timing +1.93 ps, at ring_out_data[28]) and +5.13 ps of
hold (flat timing +5.90 ps, at load_out_data[34]). Both are port paths, and
the two reference pins lie 1.12 ps apart at SS and 0.77 ps at FF (Greiz-CDP
timing constraints, section 10). The release 1.2 top has not been checked.

9 Power and IR drop
===================

9.1 Power
---------

Power is measured by the sign-off run at TT from the activity of the bench's
sustained workload in fast mode (test=workload, 6,035 ns). Standard mode and
shift are not measured. The following table gives the figures in mW, in the
groups of the sign-off report.

================================  =====  ==========  =============  ======  ======
Part                              Clock  Sequential  Combinational  SRAMs   Total
================================  =====  ==========  =============  ======  ======
top (T15)                         0.98   0.49        0.12           31.27   32.86
one partition (R4)                1.31   1.35        0.53           23.29   26.48
block, top with four partitions                                             138.78
================================  =====  ==========  =============  ======  ======

The SRAM figures hold the specification's allowance of 5 mW per 256x128 and
3 mW per 256x32 macro, plus the 2.82 mW per macro that their typical Liberty
view gives for the workload. The activity comes from a simulation without cell
delays and leaves out glitch power.

Release 1.2 gates each SRAM's clock by its access (the Greiz-CDP clocking
document, section 3.5). The typical views charge a macro's internal power
(2.69 mW at 1 GHz) on every clock edge that reaches it, so the saving
follows each bank's accesses. Two windows of the same workload run are
measured, each by the sign-off run of the power configurations: the frame,
from its first to its last pixel beat (2486.25 to 3853.25 ns, 1,368
cycles), which the fast-mode power budget needs, and the whole run
(6,035 ns), which is mostly idle time around the frame. The following table
gives the figures in mW at TT. They are estimates: the SRAM views are
typical only and charge a full access on every edge, where a compiled macro
spends far less on an edge without an access, so the real saving is
smaller.

==========================================  ===============  ===============  ===============  ===============
Part                                        1.1, frame       1.2, frame       1.1, whole run   1.2, whole run
==========================================  ===============  ===============  ===============  ===============
one partition (R5, R6)                      29.00            26.16            26.48            17.47
block, top with four partitions (T16, T17)  149.12           126.94           138.78           92.02
==========================================  ===============  ===============  ===============  ===============

In the frame a coefficient bank is accessed in 75% of the cycles and the
histogram banks in none, since the workload runs no calibration; over the
whole run a coefficient bank is accessed in 17% of the cycles. Release
1.1's block figure in the frame is the sum of the top's own 33.12 mW and
four partitions' 29.00 mW, each from its own sign-off power check.

9.2 Static IR drop
------------------

The static IR drop is limited to 2.5% per rail in total, shared as 1.0%
inside a partition and 1.5% at the top, because the drops of the two levels
add. The sign-off run of each level and ``make ir-total`` gave the figures of
the following table.

==============  ==============  ===============  ===============  =====  =================================
Level           Run             VDD              VSS              Limit  Worst place (VDD, VSS)
==============  ==============  ===============  ===============  =====  =================================
partition       R4              0.550%, 3.85 mV  0.587%, 4.11 mV  1.0%   u_correct/u_bank2, u_bank3
top             T15             1.067%, 7.47 mV  1.017%, 7.12 mV  1.5%   over u_channel3, over u_channel1
sum             make ir-total   1.617%           1.604%           2.5%
==============  ==============  ===============  ===============  =====  =================================

Each level's drop is taken with ideal supplies at the level's pins, the 129 M7
straps of each rail at the top and the 12 M6 pins of each rail in a
partition. The drop in the chip's grid down to the block's M7 straps comes on
top of these figures.

10 SRAM models and estimates
============================

The block holds two SRAM macros, listed in the following table. Each has a
typical timing view only and no power view beyond it.

===============  =====  ============================  ============  =============
Macro            Count  Instances                     Size (um)     Power counted
===============  =====  ============================  ============  =============
fakeram7_256x32  16     u_channel*/u_correct/u_bank*  8.36 x 42.0   3 mW each
fakeram_256x128  4      u_cal_histogram/u_bank*       16.72 x 84.0  5 mW each
===============  =====  ============================  ============  =============

Sign-off and flat timing apply 10% to their delays and a late 10% to their
checks at all corners. The following figures rest on these models and are
estimates:

* The slack of each path to or from an SRAM pin, which includes the
  histogram read-modify-write loop at the top and the coefficient reads in
  each partition.
* The clock arrival at the SRAM clock pins. The histogram banks' clock pins
  are the latest sinks of the top in all three modes in flat timing of T15.
* The SRAM part of the power figures of section 9.1, and with it the block's
  total.
* All IR drop figures of section 9.2.

The GDS holds no layout of either macro. Sign-off checked DRC and LVS of
both levels against the macros' LEF pins only. The chip inserts the macro
layouts and checks them.

11 Sign-off status and misses
=============================

The following table gives the verdict of each level's whole sign-off runs.

============  ==========================  ==============  =========================
Level         Run                         Verdict         Failing checks
============  ==========================  ==============  =========================
cdp_channel   R4                          SIGNOFF PASS    none
greiz_cdp     T15, first run              SIGNOFF FAIL    record
greiz_cdp     T15, rerun with --record    SIGNOFF PASS    none
cdp_channel   R5, ECO, with --record      SIGNOFF PASS    none
greiz_cdp     T16, ECO, with --record     SIGNOFF PASS    none
============  ==========================  ==============  =========================

R5 and T16 are release 1.1's ring scan mux ECO, run with the configurations
``signoff/cdp_channel_ring_mux.toml`` and ``signoff/greiz_cdp_ring_mux.toml``
(``runs/ring_mux_eco.rst``).

The check record failed in the first run of T15 because the recorded figures
of the top were still those of T12 (die 44,765 um2 against the 61,222 um2 of
T15), and no other check of that run fails. The rerun writes the figures of
T15 to the record without comparing them, and none of its checks fails. The
checks frozen, antenna, rebuilt and faults do not apply to the top. DRC ran on 126 of the 630 windows of the top's die and on 36 of the 70 of the
partition's.

Setup and hold are met in every mode and corner. The worst slacks of the T15
sign-off run (check slack) and of flat timing of T15 with its four
partitions (``make flat-timing``) are given in the following table in ps.
Setup is taken at SS and hold at FF, where each is worst. The partition's
own sign-off run R4 reads +4.3 ps of setup.

========  ================  ===============  ===============  ==============
Mode      Sign-off setup    Sign-off hold    Flat setup       Flat hold
========  ================  ===============  ===============  ==============
fast      +159.8            +15.1            +97.6            +12.6
standard  +288.9            +15.1            +281.8           +15.1
shift     +370.8            +11.5            +343.5           +5.6
========  ================  ===============  ===============  ==============

The worst sign-off hold path runs from ring_in_data[9] to
u_ring_node/in_frame[9], and the worst flat hold path ends at
u_channel0/u_ring_node/reg_addr[2]. Flat timing of T15 ends as FLAT TIMING
PASS.

The misses of release 1.0 are given in the following table, with the script
that found each and its cause. All three are misses of the switch simulation
(``make switch-sim-top``), stand in the pending list of the sign-off
configuration under the names given, and are accepted by the switch
simulation while the rows stand. The first two lie outside the conditions of
the specification, and the third lies inside them.

=========================  ============================  ======================================================
Miss                       Figure and source             Cause
=========================  ============================  ======================================================
switch_sim_stopped_high    no settled clk_fast edge      a clk_std stopped high while selected holds core_clk
                           within 60.1 ns of rst_n at    high at all five muxes, and the clock gate's latch
                           any of the five muxes, on     stays closed while its clock is high. The PLL
                           T15 at SS and FF              outputs must stop low (section 4.1).
switch_sim_ring_mux        ring_core_clk low phase of    scan_mode falls on the plain AO22 ring scan mux while
                           0 ps in RTL, 90 ps at SS and  ring_clk is high and ring_rst_n is released, which is
                           94 ps at FF on the routed     outside the conditions of section 4.4. The ring flops
                           partition R4. On T15 63 ps    are live on the short phase and keep the data shifted
                           at SS, ring reads of MODE     into them, so ring reads return wrong data until
                           return wrong or unknown       ring_rst_n is asserted.
                           data, and P3's core clock is
                           unknown for about 20 ns at
                           SS
switch_sim_ring_mux_reset  ring_core_clk low phase of    scan_mode falls on the plain AO22 ring scan mux of
(scenario                  63 ps at P2 at SS and 79 ps   a partition shortly after scan_clk has fallen, while
scan_exit_ring_high)       at FF, 109 to 283 ps at the   ring_clk is high. Both resets are asserted and no
                           other partitions, on T15      ring state is used, but the phase is below 450 ps.
=========================  ============================  ======================================================

In release 1.1 the switch simulation of the ECO layouts reads its own
pending list, which keeps switch_sim_stopped_high, switch_sim_ring_mux and
one new row, switch_sim_scan_stopped_high, for a scan_clk stopped high while
scan_mode falls (section 4.4). All three lie outside the specification's
conditions. On the ECO layouts T16 with R5, scan_exit_ring_high passes at SS
and FF with no ring_core_clk phase under 4965 ps. The scenarios of
switch_sim_ring_mux keep every clock phase whole there, but the first ring
frame after the exit still returns wrong data at the top and at P0, because
ring_rst_n is released while the ring mux changes source, so that row stays.

Two weaknesses stay in both releases without a pending row. A clear of the
clk_fast enable at scan entry, or of the clk_std enable as rst_n asserts,
can shorten one core clock pulse within the clock gate's enable window
(sections 4.4 and 5). The core clocks' low phase at SS is 452 to 457 ps at
the mux outputs in the switch simulation of T15, 2 to 7 ps above the limit,
because the trunk buffers, the partitions' port buffers and the OR3 pass the
rising edge of clk_fast faster than the falling one (section 4.1 and
Greiz-CDP clocking, section 6.3). Release 1.1 resizes the OR3 and the clock
gates, and its layouts give at least 456 ps at SS.
