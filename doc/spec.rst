=============================
Greiz-CDP block specification
=============================

1 Design
========

Greiz-CDP turns the two-step column-ADC codes of a stacked CMOS image sensor
into corrected 12-bit pixels for the ISP, and calibrates the fine converter of
each column from flat-field frames. The sensor's 4,096 columns are served by
four identical channel partitions of 1,024 columns each. A partition receives
one 16-bit code per lane and cycle, pairs each column's reset and signal
conversions, corrects the fine code with the column's gain and offset, forms
the CDS difference against a black level and sends two 12-bit pixels per cycle
to the ISP. The top level holds the calibration, which builds fine-code
histograms of one lane and loads the derived coefficients back into the
partitions. The block is built in ASAP7 and runs at 1.0 GHz in the fast 10-bit
mode and at 800 MHz in the standard 12-bit mode, which gives 8.0 and
6.4 Gpixel/s at four lanes per partition.

The floorplan and the clocking are specified in the Greiz-CDP floorplan and the
Greiz-CDP clocking documents. The ports, the register map and the chain formats
are given in the Greiz-CDP interface document, which also states the outcome of
each request that can meet another on one address or resource.

2 Levels and units
==================

The design has two levels. The top, ``greiz_cdp``, contains the calibration
and four copies of the hardened partition ``cdp_channel`` (``u_channel0`` to
``u_channel3``, called P0 to P3 from west to east). The units are listed in
the following table.

==============  ===================  ==============================================================
Level           Instance             Function
==============  ===================  ==============================================================
cdp_channel     u_lane_rx            input register, reset and signal order, column and line count
cdp_channel     u_code_asm           coarse and fine fields by mode
cdp_channel     u_correct            coefficient banks, fine gain and offset, coarse combine
cdp_channel     u_cds_clamp          CDS, black level, 10-bit scaling, pedestal and clamp
cdp_channel     u_packer             lane pixels into ISP slots, with line and frame marks
cdp_channel     u_tap                coefficient load chain and calibration tap chain
cdp_channel     u_regs               partition registers
greiz_cdp       u_cal_lane_select    tap pairing, column order, histogram window, frame count
greiz_cdp       u_cal_histogram      read-modify-write of the fine-code histograms
greiz_cdp       u_cal_engine         clear, accumulate, derive and load commands
greiz_cdp       u_cal_regs           top registers
both            u_clock_mux          glitch-free three-input core clock mux and ring scan mux
both            u_clock_mux/         ring scan mux, glitch-free with two inputs (release 1.1),
                u_ring_mux           plain AO22 cell (release 1.0)
both            u_core_reset         core reset synchronizer
both            u_ring_reset         ring reset synchronizer
both            u_ring_node          register ring node and core register handshake
==============  ===================  ==============================================================

Both levels take the parameter ``LANES``, the lanes per partition, with a
default of 4 and a legal range of 3 to 6. Two quantities follow from it:
``SLOTS = (LANES + 1) / 2`` (integer division), the pixel slots of the ISP port
of a partition, and ``STEPS = ceil(1024 / LANES)``, the column steps of a line.
Each lane gives one pixel every two cycles, and a partition gives LANES/2
pixels per cycle. The following table lists the legal values.

=====  =====  =====  ========================  ==========================
LANES  STEPS  SLOTS  Pixels per cycle (block)  Fast-mode throughput
=====  =====  =====  ========================  ==========================
3      342    2      6                         6.0 Gpixel/s, below target
4      256    2      8                         8.0 Gpixel/s
5      205    3      10                        10.0 Gpixel/s
6      171    3      12                        12.0 Gpixel/s
=====  =====  =====  ========================  ==========================

LANES = 3 misses the 8.0 Gpixel/s target, and the usable range is 4 to 6. After
the first synthesis LANES is set to the value whose partition cell count is
nearest to 22,000, and the choice is recorded in runs/. The RTL is correct for
each legal value.

3 Data path
===========

3.1 Lane word
-------------

Each lane carries one 16-bit word per cycle. Its fields depend on the mode of
the partition, which is set by bit 0 of the MODE register. The following table
gives the fields.

=======  =========================  ==========================
Bits     Standard mode (12-bit)     Fast mode (10-bit)
=======  =========================  ==========================
15       over-range                 over-range
14:13    zero                       zero
12       coarse bit 5               ignored
11:7     coarse bits 4:0            coarse code (5 bits)
6        fine bit 6                 ignored
5:0      fine bits 5:0              fine code (6 bits)
=======  =========================  ==========================

The nominal coarse step S is 64 fine codes in standard mode and 32 in fast
mode, and the output width N of a corrected code is 12 and 10 bits. The fine
range spans two coarse steps. A word of an active lane with bits 14:13 not
zero sets STATUS.FORMAT and is used with those bits ignored. A lane is active
for a valid word within a line (section 3.2) when it carries a column in that
step (section 3.3). Words of steps outside a line, lanes without a column and
idle cycles do not set FORMAT.

3.2 Sideband and column steps
-----------------------------

All lanes of a partition are in lock step and share one sideband:
``col_valid``, ``col_signal`` (0 for the reset conversion, 1 for the signal
conversion), ``col_line_start`` (with the first reset word of a line) and
``col_frame_start`` (with the line start of the first line of a frame). A
column step is a reset cycle (valid 1, signal 0) followed directly by a signal
cycle (valid 1, signal 1). Idle cycles (valid 0) may come only between steps.

A signal cycle that does not follow a reset cycle, or a reset cycle that is not
followed by a signal cycle, sets STATUS.ORDER. The broken step gives no pixels
and does not advance the column count. A line start on a broken step is
dropped with the step. The step count k is cleared by a line start, and a
line has STEPS steps. A line start before STEPS steps have ended, or a step
after the STEPS-th, sets STATUS.LENGTH. After a reset,
steps that come before the first line start give no pixels and set
STATUS.LENGTH.

col_code, col_signal, col_line_start and col_frame_start are read only in
cycles with col_valid at 1. The one exception is a signal cycle that follows
an idle cycle, which is a broken step. It takes its line start from the idle
cycle's col_line_start, which decides whether its words are checked for
STATUS.FORMAT and sent on the tap as words of a line.

3.3 Column mapping
------------------

Lane l of a partition carries the partition's column ``c = LANES*k + l`` in
step k. Where c would be 1024 or more in the last step, the lane carries no
column: its words give no pixel, no coefficient read and no tap word. The
coefficients of column c are held in bank ``c mod 4`` at address ``c div 4``.
Because the columns of one step are consecutive, each bank serves at most two reads
in the two cycles of a step for any legal LANES. A column's coefficients are
read once and serve both of its codes.

3.4 Arithmetic
--------------

Each column has a gain and an offset, held as one 32-bit word
``{offset[15:0], gain[15:0]}``. The gain is unsigned Q2.14 (16384 is 1.0) and
the offset is signed with 4 fractional bits (16 is one code). A code is
corrected as

.. code-block:: text

   corrected = coarse*S - S/2 + floor((fine*gain + offset*1024 + 8192) / 16384)

The sum ``fine*gain + offset*1024`` keeps all 14 fractional bits and is rounded
once, half up. The fine term is then within half an LSB of the exact value. The
corrected code is signed and is not clamped. It may lie below 0 or above
2^N - 1, and it keeps that value through CDS, because a clamp at this point
would leave an offset on dark or bright columns that CDS no longer removes.
A lane whose TABLE_VALID bit is clear, and a column whose coefficient read met
a coefficient write, are corrected with the bypass coefficients gain = 16384
and offset = 0.

The pixel is formed from the two corrected codes of a column:

.. code-block:: text

   D     = (corrected_signal - corrected_reset) - black      signed, N-bit units
   D     = 4*D                                                fast mode only
   pixel = clamp(D + PEDESTAL[11:0], 0, 4095)

The scaling comes before the pedestal, which is held in 12-bit units, and the
result is clamped once. If bit 15 of the reset word or of the signal word is
set, the pixel is 4095 in both modes.

The following table works one column through in fast mode (S = 32), with gain
1.5, offset +0.25, black 20 and pedestal 64.

===================  ===============================================  ========
Quantity             Computation                                      Value
===================  ===============================================  ========
coefficient word     {offset 16'h0004, gain 16'h6000}                 32'h0004_6000
reset word           coarse 1, fine 20                                16'h0094
signal word          coarse 9, fine 3                                 16'h0483
reset fine term      floor((20*24576 + 4*1024 + 8192) / 16384)        30
corrected reset      1*32 - 16 + 30                                   46
signal fine term     floor((3*24576 + 4*1024 + 8192) / 16384)         5
corrected signal     9*32 - 16 + 5                                    277
D                    (277 - 46) - 20                                  211
scaled D             4*211                                            844
pixel                clamp(844 + 64, 0, 4095)                         908
===================  ===============================================  ========

The signal's fine term shows the single rounding: the exact value 3*1.5 + 0.25
is 4.75, which rounds to 5, whereas a product truncated before the offset is
added would give 4. A reset word with coarse 0 and fine 2 under bypass
coefficients is corrected to 0 - 16 + 2 = -14, which is carried as a negative
value into CDS.

3.5 Black level
---------------

BLACK_CTRL.OB_COUNT selects the black level. At 0, the black level is
BLACK_MANUAL[11:0]. At 1, 2, 4, 8, 16 or 32, the first OB_COUNT columns of each
line (columns 0 to OB_COUNT - 1 of the partition) are optically black, and
other values act as the next lower power of two. The measured level of a line
is

.. code-block:: text

   black = clamp(floor(sum(corrected_signal - corrected_reset) / OB_COUNT), 0, 4095)

taken over the line's OB columns, with the division rounding toward minus
infinity. It is in N-bit units and becomes the black level from the next line
on. BLACK_MEASURED takes a line's measurement at its last step, so a read
during a line returns the previous line's. A line that ends before its last
step (STATUS.LENGTH) leaves BLACK_MEASURED and the black level unchanged. The
OB columns of a line are themselves processed with the previous line's level,
and their pixels are sent to the ISP like any other. An over-range flag does
not remove a column from the average. BLACK_MEASURED is cleared only by rst_n,
and the first line after a reset uses a black level of 0 when OB_COUNT is
not 0.

4 Marks and line timing
=======================

The pixels of step k (columns LANES*k to LANES*k + LANES - 1) leave on two
consecutive cycles. The first cycle carries columns LANES*k + 0 to
LANES*k + SLOTS - 1 in slots 0 to SLOTS - 1, and the second carries the rest
from slot 0 up. A slot without a column (c of 1024 or more, or the second
cycle at odd LANES) has its valid low and its pixel 0. All ISP outputs of a
partition are 0 in a cycle without a valid slot.

``isp_line_start`` comes with the cycle that holds column 0 and
``isp_line_end`` with the cycle that holds column 1023. ``isp_frame_start``
comes with the line start of the first line of a frame. Each partition counts
lines from the frame start in LINE_COUNT, and ``isp_frame_end`` comes with the
line end of line number LINES. The mark is therefore given at the last pixel of
the frame and not at the next frame start. Lines after line LINES of a frame give
no frame end.

5 Latency
=========

The latency from the cycle in which a signal code is on ``col_code`` to the
cycle in which its pixel is on ``isp_pixel`` must not exceed 10 cycles. The
stages are planned as in the following table.

==============================  ======  ==========
Stage                           Cycles  Cumulative
==============================  ======  ==========
input register                  1       1
code assembler                  1       2
multiply                        2       4
combine with the coarse step    1       5
CDS and black level             1       6
scaling, pedestal and clamp     1       7
packer and output register      1       8
second pixel cycle of a step    1       9
reserve                         1       10
==============================  ======  ==========

The first pixel cycle of a step therefore leaves at t + 8 and the second at
t + 9, with one cycle in reserve. A stage that placed timing shows to be
needed takes the reserve. The bench's ``latency_cycles`` counts from the
falling edge at which it drives the signal code to the rising edge that
samples the pixel, and rounds those 9.5 cycles up, so it reads 10 for a
second pixel cycle at t + 9. Its figure is recorded in runs/.

6 Memories
==========

Each SRAM is instantiated through a wrapper of the project's, and no SRAM
is cleared by a reset or a clock switch. The following table lists them.

=============  ================  =====  ============  =====================================================
Use            Macro             Count  Size (um)     Organisation
=============  ================  =====  ============  =====================================================
correction     fakeram7_256x32   16     8.36 x 42.0   4 per partition, u_correct/u_bank0..3, bank c mod 4,
                                                      address c div 4, word {offset, gain}
histogram      fakeram_256x128   4      16.72 x 84.0  top, u_cal_histogram/u_bank0..3, bank bin[4:3],
                                                      address k - CAL_BASE, eight 16-bit bins per word
=============  ================  =====  ============  =====================================================

Both macros are single-port, with one read or one write per cycle, a
clock-to-output time of 218 ps, and setup and hold times of 50 ps. They have a
typical view only. Their timing carries a 10% derate and any figure that
depends on them is an estimate. Their pins are on one long edge, on M4.

In release 1.2 each wrapper gates its macro's clock (``u_gate``, the
design's cdp_icg clock gate): the gate's enable is the macro's own enable,
the same net as ce_in, so the macro sees a clock edge only in a cycle with a
read or a write. The typical views charge a macro's internal power on every
clock edge whatever ce_in is, so an idle macro then draws none of it. With
the gate an idle macro's output holds the last word read, where an ungated
macro takes an edge with ce_in low; the design reads a bank's output only in
the cycle after its read (chan_correct, cal_histogram and cal_engine), so
no output of the block changes. The gate's test enable is scan_en, as at
every clock gate that synthesis infers, so in shift every macro is clocked
on each scan_clk edge as in release 1.1 (Greiz-CDP clocking, section 3.5).
A coefficient bank is enabled in 75% of the cycles while a line streams and
in none between lines; the histogram banks are enabled only by a clear,
calibration pairs, engine reads and debug reads.

7 Calibration
=============

7.1 Tap and histogram
---------------------

CAL_SELECT names one partition and one lane. Its write sends a TAP_SELECT word
on the load chain, and the selected partition then sends each reset and
signal word of that lane (columns below 1024 only) to the top on the tap
chain. The top pairs the words, checks that the column count runs 0, 1, 2 and
so on from each line start, and sets CAL_STATUS.ORDER on a broken pair or a
column out of order. Only the two words of a well-formed pair (a reset word
and the signal word of the same column in the next cycle) are counted.

The histogram counts the fine codes of lane columns k in the window
``CAL_BASE <= k < CAL_BASE + 256`` at address ``a = k - CAL_BASE``. The bin
of a fine code is ``fine >> 1`` in fast mode and ``fine >> 2`` in standard
mode, which gives 32 bins of width W = 2 or 4 codes. Bin bits 4:3 select the
bank and bits 2:0 the 16-bit field ``[16*bin[2:0] +: 16]`` of the 128-bit word.
Both the reset code and the signal code of a column are counted, and two codes
in one bin add 2. A bin saturates at 16'hFFFF. Every count into a bin that is
at, or reaches, 16'hFFFF sets CAL_STATUS.SATURATED. An over-range word is not
counted, while the other word of its pair is.

At LANES = 4 a lane has 256 columns and the window covers it at CAL_BASE = 0.
Where a lane has more than 256 columns (342 at LANES = 3), the lane is
calibrated in two passes, with CAL_BASE = 0 and then CAL_BASE = 256. A
CAL_BASE of 512 or more counts nothing.

7.2 Histogram loop timing
-------------------------

The tap delivers a column's reset word in cycle n and its signal word in cycle
n + 1. The read of all four banks at address a is issued in cycle n, and the
data returns in cycle n + 1, when both codes are known. Both saturating
increments are merged into the words and the write is issued in cycle n + 1,
so each bank alternates read and write, and the second code's increment is
forwarded into the first's word within one cycle of the read. The following
table gives the budget of that path at SS.

===================================================  =========
Item                                                 ps
===================================================  =========
clock period                                         1000
setup uncertainty (3%)                               -30
SRAM clock to output, 218 ps with 10% derate         -240
SRAM write data setup, 50 ps with 10% derate         -55
left for select, increment, saturate, merge, wires   675
===================================================  =========

No skew enters the path, because the launch and the capture are the same
macro clock pin. The achieved slack is taken from placed timing of the top and
recorded in runs/.

7.3 Commands
------------

CAL_CTRL carries four self-clearing command bits. A command is accepted only
while CAL_STATUS.BUSY is 0, and BUSY stays 1 until it completes. Each
completed command sets CAL_STATUS.DONE, which a read returns from the core
cycle in which BUSY falls, so BUSY 0 with DONE 0 after a command means an
ABORT. The commands are as follows:

* CLEAR writes zero to all 256 addresses of all four banks, which takes 256
  cycles.
* ACCUMULATE counts the pairs of the tapped lane over CAL_FRAMES frames. It
  starts at the first tap word with a frame start after the command, and it
  ends at the frame start that follows the last of those frames, whose words
  are no longer counted. It waits for frame starts on the tap, so it is ended
  by ABORT if no frames come. At a CAL_FRAMES of 0, ACCUMULATE ends with DONE
  at the first frame start and counts nothing.
* DERIVE_LOAD derives and loads the coefficients of the window's columns, as
  described below, and then sends LANE_VALID when the window reaches the
  lane's last column.
* ABORT stops the running command at once. No DONE is given, the histogram
  keeps what it had counted, and a DERIVE_LOAD that is aborted sends no
  LANE_VALID.

A write with more than one command bit starts one of them, with ABORT first,
then CLEAR, ACCUMULATE and DERIVE_LOAD.

7.4 Derivation of gain and offset
---------------------------------

For each address a = 0 to 255 the engine takes the lane column
k = CAL_BASE + a and the partition column c = LANES*k + lane. It stops at the
first address whose c is 1024 or more. For each column it reads the 32 bins
and finds lo, the first bin whose count is at least CAL_THRESHOLD, and hi, the
last such bin. The span of the column's fine codes is
``span = (hi - lo + 1) * W`` codes. The coefficients are

.. code-block:: text

   gain   = min(floor(S * 16384 / span), 65535)
   offset = floor((S/2 * 16384 - lo*W*gain + 512) / 1024)

which maps the first occupied fine code lo*W onto the coarse code boundary and
the span onto one coarse step. The offset is signed and lies between -7168
and +478 for all valid columns and needs no saturation. A column is
invalid when no bin reaches the threshold, when lo is 0, or when hi is 31,
because its fine range then runs off the end of the histogram. An invalid
column is loaded with gain 16384 and offset 0, sets CAL_STATUS.FLAT and counts
in CAL_BAD_COLUMNS.

Two examples in fast mode (S = 32, W = 2) show the formulas. With lo = 8 and
hi = 23 the span is 32 codes, the gain is 16384 and the offset is 0. With
lo = 6 and hi = 25 the span is 40 codes, the gain is floor(524288 / 40) =
13107 and the offset is floor((262144 - 157284 + 512) / 1024) = 102, which is
6.375 codes.

Each column's coefficients leave as a WRITE_COEF word for column c with the
hop count of the selected partition, and the partition writes them to bank
c mod 4 at address c div 4. After the last column a LANE_VALID word
sets the lane's TABLE_VALID bit, and DONE is set. LANE_VALID follows every
window that reaches the lane's last column, and also a window that starts
past it, which loads no coefficient. LANE_VALID validates the whole lane, so
the first load of a lane after power-up starts at CAL_BASE = 0 (then 256 at
LANES = 3). Load words leave the top at one per cycle at most.

7.5 Calibration sequence
------------------------

A lane is calibrated in the following order:

1. Write CAL_SELECT with the partition, the lane and the tap enable, and
   write CAL_BASE = 0.
2. Write CAL_CTRL.CLEAR, wait for CAL_STATUS.DONE and clear it.
3. Write CAL_CTRL.ACCUMULATE while flat-field frames stream, wait for DONE
   and clear it.
4. Write CAL_CTRL.DERIVE_LOAD, wait for DONE and clear it.
5. For a lane of more than 256 columns (LANES = 3), repeat steps 2 to 4
   with CAL_BASE = 256. The first pass sends no LANE_VALID.

A lane whose TABLE_VALID bit is still clear is corrected with the bypass
coefficients until its LANE_VALID word arrives. A lane whose bit is already set
from an earlier load is corrected with a mix of old and new coefficients while
it is loaded, so a new load is meant for vertical blanking or for frames whose
pixels are not used.

8 Resets
========

8.1 Meaning of each reset
-------------------------

Two reset inputs act on the two clock domains of each level. Both are
asserted asynchronously and released through a synchronizer at each level.
All flops behind them have synchronous resets. The following table gives what
each reset does when it acts alone.

==========================  ======================================  =========================================
Item                        rst_n alone                             ring_rst_n alone
==========================  ======================================  =========================================
core clock                  each mux to clk_fast (scan_clk in       unchanged
                            scan_mode)
ring clock                  unchanged                               unchanged, the ring mux's scan_clk
                                                                    enable cleared (release 1.1)
registers of both levels    reset values, MODE to fast              unchanged
TABLE_VALID, STATUS,        cleared                                 unchanged
BLACK_MEASURED
pixel pipeline, ISP port    emptied, valids and marks 0             unchanged, pixels keep flowing
calibration engine          idle, command in progress lost          unchanged
load and tap chains         emptied                                 unchanged
SRAM contents               kept                                    kept
ring nodes                  keep passing frames                     emptied, frames in them lost
frame arriving              returned with done and error when its   ignored, no response
                            level is in reset, else passed
access in flight            dropped, frame returned with error;     not performed if not yet performed,
                            an access already made returns done     response lost
==========================  ======================================  =========================================

After rst_n, a ring read returns the reset values, except HIST_DATA, which
returns the bin that HIST_ADDR (reset to 0) names, since the SRAM is kept.
After ring_rst_n alone, a read returns the configuration and clock selection
that were in force before. A write whose access had already been performed
when ring_rst_n arrived stays performed.

8.2 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. Column words
and load and tap chain words are ignored while the core domain of the level is
in reset, and ring frames while the ring domain is in reset. The valid
outputs of a domain in reset are 0 from its first clock edge in reset. The
ISP pixel outputs are 0 whenever no slot is valid, and the other data outputs
carry meaning only with their valid.

Each synchronizer releases its domain on the second rising edge of the
domain's clock after the reset input rises (the first edge counted being the
first that meets the recovery time). A transfer sampled at the third edge is
the first accepted. In scan_mode the synchronizers are bypassed and the reset
inputs act directly.

At power-up the flops, latches and clock gates start in a random state. With
rst_n and ring_rst_n asserted and scan_mode at 0, each core mux passes its
first edge at the latest on the third rising edge of clk_fast, and each ring
mux its first edge at the latest on the third rising edge of ring_clk. Both
are counted from the first low phase of scan_clk (Greiz-CDP interface,
section 2.5), because an input opens only through its two-flop enable
synchronizer, after the latches of the scan input have taken their cleared
enable. Until then core_clk, ring_core_clk and every output of the level are
undefined, so a valid output such as ring_out_valid can keep its power-up
value for up to three ring_clk edges into the power-up reset.

8.3 Minimum lengths
-------------------

rst_n must be held low for at least 40 ns while clk_fast runs (scan_clk in
scan_mode), and ring_clk must run so that the ring nodes see it.
ring_rst_n must be held low for at least 40 ns (four ring_clk cycles) while
ring_clk and the core clock run. The lengths follow from what each reset must
clear, as the following table shows.

==========  =====================================================  ==========  =======
Reset       Must clear                                             Clock       Time
==========  =====================================================  ==========  =======
rst_n       other mux enables cleared at once, fast enable         clk_fast    3 ns
            raised by its two-flop synchronizer, first edge
            through its gate
rst_n       synchronous reset of the valid and state flops of      core_clk    1 ns
            each core pipeline, one edge after the clock has
            returned
rst_n       ring node samples the core reset through its           ring_clk    20 ns
            two-flop synchronizer on two edges, so that a
            metastable first sample is covered
ring_rst_n  synchronous reset of all ring node flops on two        ring_clk    20 ns
            edges
ring_rst_n  core side sees the ring reset through its two-flop     core_clk    3.75 ns
            synchronizer and drops the handshake
==========  =====================================================  ==========  =======

The items of one reset run in parallel from its assertion, and the longest
is 20 ns for each reset. The minimum of 40 ns doubles it, to cover a ring_clk
edge that falls just after the assertion. After either reset the core side of
a ring node serves no request until it has seen the request low, so a request
from before the reset is not performed twice. The resets may be asserted
together, in any order and in any cycle.

9 Test
======

The design is full scan with clock gating. Each level has eight chains. Chain
i runs from the top's ``scan_in[i]`` through the top's chain i and then
through chain i of P0, P1, P2 and P3 to ``scan_out[i]``. The chains of each level,
the top's included, end on a lockup latch (DLLx1), so that a chain crosses the
clock skew between levels safely in shift, and no chain ends on the first
stage of a synchronizer. Each clock gate outside the muxes takes ``scan_en``
on its test input. The gates inside the muxes have their test inputs tied
low, so that scan_en cannot open two mux inputs at once.

All flops are scan flops except those listed in the following table. They
use DFFASRHQNx1, the kit's flop with an asynchronous clear, which has no scan
version, and scan_mode bypasses the reset synchronizers.

========================================  ==============  =========
Instance (at each level)                  Function        Flops
========================================  ==============  =========
u_clock_mux/u_sync_fast                   enable sync     2
u_clock_mux/u_sync_std                    enable sync     2
u_clock_mux/u_sync_scan                   enable sync     2
u_core_reset                              reset sync      2
u_ring_reset                              reset sync      2
========================================  ==============  =========

That is 10 flops at each level and 50 in the design in release 1.0. The ring
scan mux of release 1.1 adds the four flops of the following table at each
level, which gives 14 flops at each level and 70 in the design.

========================================  ==============  =========
Instance (at each level, release 1.1)     Function        Flops
========================================  ==============  =========
u_clock_mux/u_ring_mux/u_sync_ring        enable sync     2
u_clock_mux/u_ring_mux/u_sync_scan        enable sync     2
========================================  ==============  =========

The latches that copy the mux gates' latches (``u_open_scan`` of the core mux,
and ``u_open_ring`` and ``u_open_scan`` of the release 1.1 ring mux) are not
on a chain either. The synchronizers of the ring node's handshake are scan
flops. Chain lengths come from scan insertion and are recorded in runs/. A
scan shift simulation runs a pattern through each chain of the routed netlist.

10 Power
========

Static IR drop is limited to 2.5% per rail in total. Because the drops of the
two levels add, the limit is divided as 1.0% inside a partition and 1.5% at the
top. The SRAMs are counted at 3 mW per 256x32 macro (12 mW per partition) and
5 mW per 256x128 macro (20 mW at the top). The power of the logic comes from
the activity of the bench's sustained workload, and the results are recorded
in runs/. The grid is described in the floorplan document.

11 Port budgets
===============

11.1 Top level
--------------

Port budgets count from the mean clock arrival at the port registers. The
top's budgets are set by the array's launch time, the ISP's capture and the
sensor controller, as the following table gives.

====================  ========  ================  ================  ================
Ports                 Clock     fast max / min    standard max/min  shift
====================  ========  ================  ================  ================
col_* input delay     core      0.500 / 0.000 ns  0.600 / 0.000 ns  not timed
isp_* output delay    core      0.450 / 0.000 ns  0.560 / 0.000 ns  not timed
ring_in_* input       ring_clk  4.0 / 0.0 ns      4.0 / 0.0 ns      not timed
ring_out_* output     ring_clk  4.0 / 0.0 ns      4.0 / 0.0 ns      not timed
scan_in, scan_out     scan_clk  not timed         not timed         4.0 / 0.0 ns
====================  ========  ================  ================  ================

The scan ports face the tester, which sets no budget, and are given the
ring's.

11.2 Partition
--------------

The column bus and the ISP outputs pass through the top between its ports and
the partition's pins, with no logic of the top between them. A partition's
budget is therefore the top's budget plus 60 ps for the top's port buffer and
its wire across the margin and the north band at SS. The minimum delays of
these ports stay at 0, which is the pessimistic side for hold.

The ring, load, tap and scan chains join neighbouring levels with one flop on
each side of the hop, across a channel of at most 12 um. The period of a hop
is shared as follows:

* The sender reaches its pin 300 ps after its mean clock arrival. Its output
  delay is the period less the setup uncertainty less 300 ps.
* The receiver takes the word 400 ps after its own mean clock arrival, which
  is the sender's 300 ps with 20 ps of channel wire and 80 ps of skew
  between the neighbours.
* The sender holds the word for 80 ps after its mean clock arrival, which
  gives its output a minimum delay of -80 ps and lets the receiver take a
  minimum input delay of 0.

In shift every chain ends on a lockup latch that opens at the falling edge
of scan_clk, so the scan ports count the same shares from half a period. The
chain ports are timed in shift on scan_clk, and the column and ISP ports keep
their fast figures there. The ring side runs on ring_clk in fast and
standard and on scan_clk in shift. The following table gives the partition's
budgets in ns, as maximum / minimum.

============================  =========  ===============  ===============  ===============
Ports                         Clock      fast             standard         shift
============================  =========  ===============  ===============  ===============
col_* input                   core       0.560 / 0        0.660 / 0        0.560 / 0
isp_* output                  core       0.510 / 0        0.620 / 0        0.510 / 0
load_in_*, tap_in_* input     core       0.400 / 0        0.400 / 0        0.400 / 0
load_out_*, tap_out_* output  core       0.670 / -0.080   0.9125 / -0.080  9.400 / -0.080
ring_in_* input               ring side  0.400 / 0        0.400 / 0        0.400 / 0
ring_out_* output             ring side  9.400 / -0.080   9.400 / -0.080   9.400 / -0.080
scan_in* input                core       0.200 / 0        0.250 / 0        5.400 / 0
scan_out* output              core       bounded          bounded          4.400 / -0.080
scan_en, scan_mode input      core       0.200 / 0        0.250 / 0        2.000 / 0
============================  =========  ===============  ===============  ===============

In fast and standard the scan inputs and the test controls take a fifth of
the core period. scan_out is bounded by one core period without a hold check
there, because the chain ends toggle while nothing samples them. The budgets
are those of the Greiz-CDP timing constraints, section 4.2, and of the
partition's sign-off configurations. Flat timing of the routed levels checks
the 60 ps allowance and the hold across each hop, and its result is recorded
in runs/.

12 Design status
================

The RTL of both levels is frozen at commit f194e0f, the last change to
``rtl/``. A later change to the RTL needs a reason from a report, a review
or a failing test, and is recorded with that reason. Coverage of lines and
branches is checked at both levels on every landing, with at least 90%
required.

Release 1.1 changes the RTL in one place. The ring scan mux of every level,
a plain AO22 cell in release 1.0, becomes the glitch-free two-input mux
``cdp_ring_mux`` described in the Greiz-CDP clocking document, section 3.2,
and ``cdp_clock_mux`` gains the input ``ring_rst_n``. The reason is a scan
exit that meets ring_clk high, which gives the release 1.0 ring scan mux a
low phase of 63 ps at SS (switch simulation of T15), against the 450 ps
limit, inside the specification's test-exit rule. The frozen RTL, constraints and flow stay as they are, so that
the release 1.0 databases are rebuilt exactly. The change is held as patches
under ``eco/ring_mux/``, which make applies to a copy, and the release 1.1
databases come from a functional ECO on the release 1.0 databases. The test
exit gains one condition: scan_clk is held low while scan_mode falls.
