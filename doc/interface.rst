===================
Greiz-CDP interface
===================

1 Overview
==========

Greiz-CDP is seen from outside through the column bus at its south edge, the
ISP port at its north edge, the register ring that enters at the west edge and
leaves at the east edge, and its clock, reset and test inputs. Inside, the top
and the four partitions are joined by the ring, by the coefficient load chain
and by the calibration tap chain. This document gives the ports of both
levels, the formats of the ring frame and the chain words, the register map,
and the outcome wherever two requests can meet on one address or resource. The
data path, the calibration and the resets are specified in the Greiz-CDP block
specification.

Each output of both levels is driven straight from a flop, and each data
input is captured in a flop before any logic. The one exception is
``scan_out``, which the RTL ties to 0 until the chains are stitched after
synthesis.

2 Ports
=======

2.1 Top level
-------------

The ports of ``greiz_cdp`` are listed in the following table. Widths are given
for LANES = 4 and as a formula, with ``SLOTS = (LANES + 1) / 2``. The core
clock of a port is the level's selected clock, clk_fast or clk_std.

==================  ===  =====  ==============  ========  ===========================================
Port                Dir  Width  Formula         Clock     Description
==================  ===  =====  ==============  ========  ===========================================
clk_fast            in   1      1               clock     sensor PLL, 1.0 GHz
clk_std             in   1      1               clock     second PLL output, 800 MHz
ring_clk            in   1      1               clock     register ring, 100 MHz, runs through test
                                                          entry and exit
scan_clk            in   1      1               clock     tester, 100 MHz, shift and capture, low
                                                          or running while scan_mode is 0, held
                                                          low while scan_mode falls (section 2.5)
rst_n               in   1      1               async     core reset, active low
ring_rst_n          in   1      1               async     ring reset, active low
scan_mode           in   1      1               static    test mode, changes only while rst_n and
                                                          ring_rst_n are both asserted (section 2.5)
scan_en             in   1      1               scan_clk  scan shift enable
scan_in             in   8      8               scan_clk  chain inputs
scan_out            out  8      8               scan_clk  chain outputs
col_code            in   256    64*LANES        core      lane l of partition p at
                                                          [(p*LANES+l)*16 +: 16]
col_valid           in   4      4               core      bit p: partition p's word is valid
col_signal          in   4      4               core      bit p: 0 reset, 1 signal conversion
col_line_start      in   4      4               core      bit p: first reset word of a line
col_frame_start     in   4      4               core      bit p: line start of a frame's first line
isp_pixel           out  96     48*SLOTS        core      slot s of partition p at
                                                          [(p*SLOTS+s)*12 +: 12]
isp_valid           out  8      4*SLOTS         core      bit p*SLOTS+s: slot s of partition p
isp_line_start      out  4      4               core      bit p: cycle holding column 0
isp_line_end        out  4      4               core      bit p: cycle holding column 1023
isp_frame_start     out  4      4               core      bit p: line start of a frame's first line
isp_frame_end       out  4      4               core      bit p: line end of line LINES
ring_in_valid       in   1      1               ring_clk  frame valid
ring_in_data        in   32     32              ring_clk  frame
ring_out_valid      out  1      1               ring_clk  frame valid
ring_out_data       out  32     32              ring_clk  frame
==================  ===  =====  ==============  ========  ===========================================

2.2 Partition
-------------

The ports of ``cdp_channel`` are listed in the following table. The clock,
reset and test inputs are those of the top, with the same meaning, and are not
repeated. The partition's column-bus and ISP ports are the slice of the top's
ports for that partition.

==================  ===  =====  ==============  ========  ===========================================
Port                Dir  Width  Formula         Clock     Description
==================  ===  =====  ==============  ========  ===========================================
scan_in             in   8      8               scan_clk  chain inputs, from the west neighbour
scan_out            out  8      8               scan_clk  chain outputs, to the east neighbour
col_code            in   64     16*LANES        core      lane l at [l*16 +: 16]
col_valid           in   1      1               core      word valid
col_signal          in   1      1               core      0 reset, 1 signal conversion
col_line_start      in   1      1               core      first reset word of a line
col_frame_start     in   1      1               core      line start of a frame's first line
isp_pixel           out  24     12*SLOTS        core      slot s at [s*12 +: 12]
isp_valid           out  2      SLOTS           core      bit s: slot s holds a pixel
isp_line_start      out  1      1               core      cycle holding column 0
isp_line_end        out  1      1               core      cycle holding column 1023
isp_frame_start     out  1      1               core      line start of a frame's first line
isp_frame_end       out  1      1               core      line end of line LINES
ring_in_valid       in   1      1               ring_clk  frame valid, from the west
ring_in_data        in   32     32              ring_clk  frame
ring_out_valid      out  1      1               ring_clk  frame valid, to the east
ring_out_data       out  32     32              ring_clk  frame
load_in_valid       in   1      1               core      load word valid, from the west
load_in_data        in   48     48              core      load word
load_out_valid      out  1      1               core      load word valid, to the east
load_out_data       out  48     48              core      load word
tap_in_valid        in   1      1               core      tap word valid, from the east
tap_in_data         in   32     32              core      tap word
tap_out_valid       out  1      1               core      tap word valid, to the west
tap_out_data        out  32     32              core      tap word
==================  ===  =====  ==============  ========  ===========================================

2.3 Connections at the top
--------------------------

The levels are joined as follows:

* Ring: ring_in, the top's ring node, P0, P1, P2, P3, ring_out.
* Load chain: the top's engine, through a registered output, to P0.load_in,
  then from each partition's load_out to the next one's load_in. P3.load_out
  is left open.
* Tap chain: P3.tap_in is tied idle, each partition's tap_out goes to the west
  neighbour's tap_in, and P0.tap_out goes to the top's lane selector.
* Scan: scan_in through the top's chains, then P0 to P3, to scan_out.

The data words of the ring and of the load and tap chains (``*_data``) are
meaningful only in a cycle whose valid is 1.

2.4 Clock mux
-------------

Each level holds one ``cdp_clock_mux`` (``u_clock_mux``), whose ports are
listed in the following table. All its inputs come straight from the level's
own inputs, except ``select_std``, which is MODE bit 0 of the level. The
input ``ring_rst_n`` is new in release 1.1. It takes the level's
unsynchronized ring_rst_n and clears the ring scan mux's scan_clk enable while
scan_mode is 0.

=============  ===  ========  ==================================================
Port           Dir  Clock     Description
=============  ===  ========  ==================================================
clk_fast       in   clock     PLL clock, fast mode
clk_std        in   clock     PLL clock, standard mode
scan_clk       in   clock     tester clock
ring_clk       in   clock     register ring clock
rst_n          in   async     core reset, forces clk_fast (scan_clk in scan_mode)
ring_rst_n     in   async     ring reset, release 1.1 only
scan_mode      in   static    selects scan_clk for both outputs
select_std     in   core_clk  MODE bit 0, selects clk_std
core_clk       out  clock     the level's core clock, root of its core tree
ring_core_clk  out  clock     the level's ring clock, root of its ring tree
=============  ===  ========  ==================================================

2.5 Test entry and exit
-----------------------

The test inputs must follow the order of the following table at every
level's ports. The Greiz-CDP clocking document, section 5, gives what each
step does inside the muxes.

=====  ==========================================  ==========================================
Step   Entry                                       Exit
=====  ==========================================  ==========================================
1      assert rst_n and ring_rst_n                 assert rst_n and ring_rst_n
2      raise scan_mode, scan_clk and ring_clk      stop scan_clk low (release 1.1)
       running
3      release both resets after at least 40 ns    lower scan_mode
4      shift and capture from the sixth scan_clk   release both resets after at least 40 ns,
       cycle after scan_mode rose                  clk_fast and ring_clk running
=====  ==========================================  ==========================================

scan_en may change one scan_clk cycle before or after scan_mode. After the
exit the block is in the state that rst_n and ring_rst_n give together.

scan_clk must be low or running whenever scan_mode is 0, from power-up on.
The latches of the scan inputs of both muxes open only while scan_clk is
low, and no reset reaches a closed latch. A scan_clk held high from power-up
can therefore leave any level without core_clk or ring_core_clk, and no
reset recovers it. A scan_clk that is high while scan_mode falls leaves
core_clk and ring_core_clk high at every level until scan_clk falls. A
change of scan_mode with ring_rst_n released leaves the ring nodes with the
data shifted into them. Release 1.0 has no condition on scan_clk at exit, and
its ring scan mux passes a short ring_core_clk phase when scan_mode falls
with ring_clk high.

3 Register ring
===============

3.1 Frame format
----------------

A ring frame is 32 bits wide and is valid in a ring_clk cycle with
``ring_*_valid`` at 1. Its fields are given in the following table.

=====  =====  ==================================================================
Bits   Field  Meaning
=====  =====  ==================================================================
31     error  set by a node: busy, core in reset, or timeout
30     done   set by the node that served the frame
29     write  1 write, 0 read
28:26  hop    0 addresses the node that sees it, each node passes hop - 1 mod 8
25:24  rsvd   reserved, sent as 0
23:16  addr   register address
15:0   data   write data, or read data in the returned frame
=====  =====  ==================================================================

The nodes are numbered in ring order. A frame reaches the top with hop 0,
P0 with hop 1, P1 with hop 2, P2 with hop 3 and P3 with hop 4. A frame sent
with hop 5, 6 or 7 passes all nodes and returns with done at 0.

3.2 Node rules
--------------

Each level has one ring node on its ring clock. A node acts on each frame
that arrives as follows:

* A frame with done set passes unchanged.
* A frame with done clear and hop not 0 passes with hop decremented.
* A frame with done clear and hop 0 is taken. The node makes the access on its
  level's core register bus through a request and acknowledge handshake and
  then sends the frame on with done set. A read returns the register's value
  in the data field, and a write returns the written data.
* A frame with done clear and hop 0 that arrives while the node holds another
  frame, or while the level's core is in reset, is sent on at once with done
  and error set. The held frame continues.
* If a passing frame and the node's own response are ready in the same cycle,
  the passing frame goes first and the response follows.

Each level holds a frame for two ring cycles, in its input and output
registers (section 1), and the top registers the frame once more at
ring_out. A write takes effect in the level's registers before its frame
leaves the node. A returned frame carries hop 0 and its address as sent. The
data field of a frame returned with error carries no read data.

3.3 Flow control and timeout
----------------------------

The controller keeps at most one frame outstanding. It sends a frame only
after the previous one has returned at ring_out. A node that has not received
the acknowledge 64 ring cycles after taking a frame returns it with done and
error set, and it makes no new request until the core side has ended the
abandoned transfer, acknowledged or not. The access of a timed-out frame may
or may not have been performed, and it lands before the access of the next
frame, which is either performed or returned with done and error set. A
frame sent while ring_rst_n is asserted, or held in a node when it asserts,
is lost without a response.

A controller that samples ring_out on ring_clk sees a frame that passes every
node 11 ring cycles after the edge at which ring_in samples it, an access
after 16 ring cycles and a frame that times out after 76. The controller
therefore needs a timeout longer than 76 ring cycles.

4 Registers
===========

4.1 Access
----------

Registers are 16 bits wide. An unlisted address reads 0 and ignores writes. A
write to a read-only register is ignored. A write of 1 to an RW1C bit clears
it, and a write of 0 leaves it. Command bits (access W) clear themselves and
read 0. Unused bits read 0. Each register exists once, in the core domain of
its level, and its reset value is set by rst_n.

4.2 Both levels
---------------

The following registers are present at the top and in each partition.

====  =======  ======  ==============  ======================================================
Addr  Name     Access  Reset           Fields
====  =======  ======  ==============  ======================================================
00    ID       RO      top 16'hC0D0,   level identity, the same in all four partitions
                       part. 16'hC0C1
01    MODE     RW      0               bit 0: 0 fast mode (clk_fast, 10-bit codes), 1 standard
                                       mode (clk_std, 12-bit codes), for the level's clock
                                       and its code format
02    SCRATCH  RW      0               bits 15:0, free
====  =======  ======  ==============  ======================================================

4.3 Partition
-------------

The following registers are present in each partition.

====  ==============  ======  =====  ==========================================================
Addr  Name            Access  Reset  Fields
====  ==============  ======  =====  ==========================================================
04    LINES           RW      8      bits 15:0, lines per frame for isp_frame_end, 0 gives no
                                     frame end
05    PEDESTAL        RW      64     bits 11:0, pedestal in 12-bit units
06    BLACK_CTRL      RW      0      bits 5:0 OB_COUNT: 0 uses BLACK_MANUAL, 1, 2, 4, 8, 16,
                                     32 average that many OB columns, other values act as
                                     the next lower power of two
07    BLACK_MANUAL    RW      0      bits 11:0, black level in N-bit units, used at OB_COUNT 0
08    BLACK_MEASURED  RO      0      bits 11:0, measured black in N-bit units, taken at a
                                     line's last step, so a read during a line returns the
                                     previous line's. A line that ends before its last step
                                     (LENGTH) leaves it unchanged
09    STATUS          RW1C    0      bit 0 ORDER, bit 1 LENGTH, bit 2 FORMAT,
                                     bit 3 LOAD_COLLISION, all sticky
0A    TABLE_VALID     RO      0      bit l: lane l's coefficients are loaded (bits LANES-1:0)
0B    LINE_COUNT      RO      0      bits 15:0, set to 1 by the line start of a frame,
                                     incremented by any other line start, and wrapping from
                                     16'hFFFF to 0
====  ==============  ======  =====  ==========================================================

The STATUS bits are set by the following events:

* ORDER: a signal word that does not follow a reset word, or a reset word that
  is not followed by a signal word.
* LENGTH: a line start before STEPS steps have ended, or a step after the
  STEPS-th (also a step before the first line start after a reset).
* FORMAT: a word of an active lane with bits 14:13 not zero. A lane is
  active for a valid word within a line when it carries a column in that
  step (Greiz-CDP block specification, section 3.3). Words of steps outside a
  line, lanes without a column and idle cycles do not set FORMAT.
* LOAD_COLLISION: a coefficient write and a correction read of the same bank
  in one cycle.

TABLE_VALID bits are set by the load chain's LANE_VALID word and cleared only
by rst_n.

4.4 Top
-------

The following registers are present at the top.

====  ===============  =======  =====  =======================================================
Addr  Name             Access   Reset  Fields
====  ===============  =======  =====  =======================================================
10    CAL_CTRL         W        0      bit 0 CLEAR, bit 1 ACCUMULATE, bit 2 DERIVE_LOAD,
                                       bit 3 ABORT
11    CAL_SELECT       RW       0      bits 1:0 partition, bits 4:2 lane, bit 8 tap enable.
                                       A write sends a TAP_SELECT word on the load chain
12    CAL_FRAMES       RW       4      bits 15:0, frames to accumulate
13    CAL_BASE         RW       0      bits 15:0, histogram window base in lane columns k
14    CAL_THRESHOLD    RW       4      bits 15:0, a bin is occupied when its count is at
                                       least this value
15    CAL_STATUS       RO/RW1C  0      bit 0 BUSY (RO), bit 1 DONE, bit 2 SATURATED,
                                       bit 3 FLAT, bit 4 ORDER, bit 5 SELECT_ERR (RW1C)
16    CAL_BAD_COLUMNS  RO       0      bits 8:0, columns given bypass coefficients. It
                                       counts from 0 during a derivation, and then holds
                                       that derivation's count
17    HIST_ADDR        RW       0      bits 7:0 word address, bits 9:8 bank, bits 12:10 bin
                                       within the word
18    HIST_DATA        RO       none   bits 15:0, the bin that HIST_ADDR names. rst_n
                                       keeps the SRAM, so after rst_n it returns the bin
                                       at HIST_ADDR 0
====  ===============  =======  =====  =======================================================

The CAL_STATUS bits are set by the following events:

* BUSY: a command is running. It is not sticky.
* DONE: a command has completed without ABORT. It reads 1 from the core
  cycle in which BUSY falls.
* SATURATED: every count into a bin that is at, or reaches, 16'hFFFF.
* FLAT: a column of a derivation was invalid and got bypass coefficients.
* ORDER: a tap word out of pair or out of column order.
* SELECT_ERR: a CAL_SELECT write was dropped, because it named a lane of
  LANES or above or came while BUSY was 1. The register keeps its old value and
  no TAP_SELECT word is sent.

HIST_DATA is a debug read of the histogram. It reads 0 while BUSY is 1. After
a HIST_ADDR write the top fetches the bin within a few core cycles, well
before the controller can send the next frame.

5 Chain words
=============

5.1 Load chain
--------------

A load word is 48 bits wide and is valid in a core cycle with
``load_*_valid`` at 1. It passes from the top through P0 to P3 with one
registered hop in each partition, and at most one word leaves the top in a
cycle. Its fields are given in the following table.

=====  =======  =================================================================
Bits   Field    Meaning
=====  =======  =================================================================
47:45  hop      0 addresses the partition that sees it, and each partition
                forwards hop - 1 mod 8
44:42  command  0 WRITE_COEF, 1 TAP_SELECT, 2 LANE_VALID, others ignored
41:32  column   partition column c, for WRITE_COEF
31:0   payload  {offset, gain} for WRITE_COEF, bits 2:0 lane and bit 3 enable
                for TAP_SELECT, bits 2:0 lane for LANE_VALID
=====  =======  =================================================================

The top sends a word for partition p with hop p. The commands act as follows:

* WRITE_COEF (hop 0): the payload is written to bank c mod 4 at address
  c div 4.
* TAP_SELECT: all partitions act on it. At hop 0 the tap selects the
  payload's lane and is enabled by bit 3. At any other hop the tap is disabled.
* LANE_VALID (hop 0): TABLE_VALID bit lane is set.

5.2 Tap chain
-------------

A tap word is 32 bits wide and is valid in a core cycle with ``tap_*_valid``
at 1. It passes from P3 through P0 to the top with one registered hop in each
partition. Its fields are given in the following table.

=====  ============  ==========================================================
Bits   Field         Meaning
=====  ============  ==========================================================
31:28  reserved      0
27:19  column        lane column k, 0 to STEPS - 1
18     frame start   col_frame_start as received with this word
17     line start    col_line_start as received with this word
16     signal        col_signal: 0 reset word, 1 signal word
15:0   code          the raw lane word
=====  ============  ==========================================================

A partition whose tap is enabled sends one word for each valid reset and
signal cycle of its tapped lane within a line, for columns below 1024 only,
and ignores tap_in. Any other partition forwards tap_in. The words of a
column's reset and signal conversions stay on consecutive cycles.

6 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Coefficient write and correction read of one bank in one cycle
       (which includes a write to the column being read)
     - The write is performed. Each column read from that bank in that cycle
       is corrected with the bypass coefficients (gain 16384, offset 0) for
       both its codes, and STATUS.LOAD_COLLISION is set. Reads of the other
       banks are not affected. A column read before the write uses the old
       word, and one read after it the new word.
   * - LANE_VALID and the columns of that lane
     - Columns read after the TABLE_VALID bit is set use their table. A
       column read earlier uses the bypass coefficients.
   * - Reset and signal codes of one column in one histogram bin
     - The bin grows by 2, saturating at 16'hFFFF. Every count into a bin
       that is at, or reaches, 16'hFFFF sets CAL_STATUS.SATURATED.
   * - Histogram accumulation, CLEAR, derivation reads and HIST_DATA on the
       four banks
     - They never meet. One command runs at a time, pairs come at most every
       second cycle and alternate read and write on the banks, and HIST_DATA
       reads 0 while BUSY is 1.
   * - Ring write of an RW1C register and a hardware set of the same bit in
       the same cycle (STATUS, CAL_STATUS)
     - Set wins. The bit is 1 after that cycle, so no event is lost.
   * - Ring write of a configuration register while the logic uses it
     - The new value acts from the cycle after the access. Pixels of the line
       in progress may mix old and new values. Later lines use the new value.
       Configuration is meant to change in blanking.
   * - CAL_CTRL command while BUSY is 1
     - The command is ignored, except ABORT, which stops the running command.
   * - Several command bits in one CAL_CTRL write
     - One command starts, taken in the order ABORT, CLEAR, ACCUMULATE,
       DERIVE_LOAD.
   * - CAL_SELECT write while BUSY is 1, or naming a lane of LANES or above
     - The write is dropped, SELECT_ERR is set and no TAP_SELECT word is sent.
   * - A frame for a node that holds another frame
     - The arriving frame is sent on at once with done and error set. The
       held frame continues. This happens only if the controller breaks the
       rule of one frame outstanding.
   * - A passing frame and a node's response in one cycle
     - The passing frame goes first and the response follows in a later
       cycle.
   * - A frame for a level whose core is in reset
     - The frame is returned at once with done and error set, and no access is
       made.
   * - rst_n during an access in flight
     - The access is dropped and the frame returns with done and error set.
       An access counts as made once the core cycle that follows it has
       ended out of reset. Such an access returns with done and without
       error, and the reset then stops any command that it started.
       After the reset the core performs no request it has not seen fall
       first.
   * - ring_rst_n during an access in flight
     - The frame is lost. An access not yet performed is not performed. An
       access already performed stays performed.
   * - A frame sent while ring_rst_n is asserted
     - The frame is ignored and no response comes.
   * - A node whose core does not acknowledge
     - After 64 ring cycles the frame returns with done and error set, and the
       node makes its next request only once the core side has ended the
       transfer.
   * - Column, load or tap words while the level's core is in reset
     - They are ignored.
   * - Clock switch during traffic
     - Not allowed. Switches are made only in vertical blanking with the tap
       and load chains idle. Otherwise the pixels, status bits and chain
       words near the switch are undefined, but no clock phase is shortened
       and nothing hangs.
