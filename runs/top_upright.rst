.. ============================================================================
.. top_upright.rst : top with upright histogram banks, T13 and T14
.. ============================================================================

T13 and T14: the top with upright histogram banks
=================================================

The first routed top (T12) left 582 markers of the kit's rule M4.W.5 at the
access vias of the turned fakeram_256x128 pins, finding S6 of the design
review. These runs build the top again on the floorplan of the changed
architecture, with the banks upright and the strip as high as a bank. The
partition is that of run R4, read through its views, and its database is
not rebuilt. T13 went from synthesis to GDS at 8 threads with the
Makefile's stages, the stages after global routing each run with the
command of its Makefile rule. T14 repeats the ECO stages from T13's routed
database with a larger hold margin::

    make LEVEL=greiz_cdp NUM_CORES=8 gds
    signoff run signoff/greiz_cdp.toml -j 10

1. Floorplan
------------

The floorplan stage sets the strip from the bank and the aspect ratio::

    top region 174.50 um, partitions 96.12 x 63.72 um, east end 98.70 um
    cells, banks and partitions 31016.5 um2, 52.1% of the core before taps
    die 699.840 x 87.480 um, core 697.680 x 85.320 um, aspect 8.00
    histogram bank 0 u_cal_histogram/u_bank0/u_macro at 17.088 1.728 MY, pins E
    histogram bank 1 u_cal_histogram/u_bank1/u_macro at 50.832 1.728 R0, pins W

A first core of 86.4 um (a margin of 1 um round the bank) gave 50.8%
before taps, outside the check's window of 51 to 53%, so the margin was cut
to 0.6 um, whole row pairs, for the 85.32 um core above. With taps the top
starts at 52.3% (31,146 of 59,526 um2), the same as the partition.

At placement the histogram loop is the top's worst functional path, with
249 ps to spare at SS with ideal clocks (``u_cal_histogram/increment_two[1]``),
so the datapath columns between the facing pins hold it.

2. Faults found on the way
--------------------------

The tree stage first stopped with the ring tree's figures far off::

    after the trees: clone_1_u_clock_mux/u_ring_mux merged into u_clock_mux/u_ring_mux with 34 loads
    clock pins over 60 ps at the slow corner: 38
      ring_out_data[2]$_SDFF_PN0_/CLK 2478.5 ps

The tree builder itself made the copy of the ring scan mux that T12 signed
off with 3 ns of slew, since it copies a clock gating cell whose sinks lie
far apart. The 33 ring output registers stood by their ports at the east
end, 600 um from the rest of the top's ring registers. They are now moved
beside the ring node after global placement, the ring tree is built below a
root buffer, and a copy of any clock mux cell stops the stage. The tree
then reads::

    ring root buffer BUFx12_ASAP7_75t_SL for 123 loads
    core tree: mux output 370.0 ps, sinks 514.0 to 552.4 ps, mean 523.2 ps, spread 38.4 ps over 570 pins
    ring tree: sinks 517.7 to 541.8 ps, mean 524.0 ps over 146 pins

T12 also had 580 ports wired straight to partition pins (the electrical
check's port_buffers item), because no row stood between a partition and
the south edge. The upright-bank strip leaves 14.6 um of rows south of the
partitions, so every port gets a buffer. The scan_mode net, held by case
analysis in the flow, is released for the placement repair, which buffered
the net that gave the clock mux selects 1.3 ns of slew.

3. Routing and ECO
------------------

Global routing had no overflow (5.07% of the resources used) and detailed
routing ended with no violation after 19 minutes. The ECO on the extracted
block releases the partition side of the column nets for hold buffers::

    ECO shift, after: setup slow 366.5 ps, tns 0.0 ps, hold slow 22.7 ps, hold fast 6.1 ps
    ECO fast, after: setup slow 187.8 ps, tns 0.0 ps, hold slow 25.0 ps, hold fast 6.1 ps

4. Sign-off of T13
------------------

The whole sign-off run of T13 passed every check of the first pass's open
list. DRC has no marker beyond a stock block's, LVS passes, clock-pin slew
at TT is 44.8 ps at most, no pin misses slew or load, the top's own drop is
1.07% on VDD and 1.02% on VSS against its 1.5%, and crossings, equivalence
and RTL comparison pass. One check missed::

    FAIL  slack        62 of 63 items passed, 260 s
            fail hold/shift/FF: -0.002685 ns (at least 0), scan_in[2] to u_ring_node/hold_addr[7]$_DFFE_PP_/SI; 8 of 2829 endpoints miss, by 0.009211 ns in all

Flat timing of the hierarchy on T13 missed hold at FF by 0.91 ps in fast
(P3's column input ``u_channel3/u_lane_rx/code[23]``) and 1.33 ps in shift
(``u_ring_node/hold_data[3]``). The ECO had seen 6.1 ps on these paths. Its
hold margin at the top is therefore 15 ps, which is run T14.

5. T14 and T15
--------------

T14 repeated the ECO stages from T13's routed database with the 15 ps
margin. Sign-off still read the same endpoints::

    fail hold/shift/FF: -0.003535 ns (at least 0), scan_in[2] to u_ring_node/hold_addr[7]$_DFFE_PP_/SI; 8 of 2829 endpoints miss, by 0.01399 ns in all

A report in the ECO's own session showed why. In shift the constraints
hold scan_en at 1, and a clock gate whose SE is held at 1 passes no edge in
the timer, so the registers behind the ring node's clock gates had no clock
there and their paths were unconstrained::

    Endpoint: u_ring_node/hold_addr[7]$_DFFE_PP_ (rising edge-triggered flip-flop)
    Path Group: unconstrained

The shift ECO now releases scan_en, as the flow's own mode does, and T15
repeats the ECO stages once more. The shift session found 204 endpoints
under the margin and put in 262 hold buffers (199 in T14). Its sign-off run
passed every check except ``record``, whose figures were still those of
T12, and a second run with ``--record`` wrote the new ones::

    SIGNOFF PASS greiz_cdp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing of the hierarchy on T15 passes in every mode at SS and FF
(setup +97.6 ps, hold +5.6 ps in shift at FF inside P0), with at most
545.5 ps of insertion (fast, P3), 45.5 ps of skew in a partition and 39.7 ps
in the top.

================================  ==============  ==============  ==============
Figure                            T13             T14             T15
================================  ==============  ==============  ==============
setup, SS (fast / standard)       +189.6 / +317.6 +165.6 / n/a    +159.8 / +288.9
hold, worst of SS and FF          -2.7            -3.5            +11.5
hold buffers, shift ECO           27              199             262
flat hold, FF                     -1.33           -1.97           +5.6
flat setup, SS                    +97.6           +97.6           +97.6
================================  ==============  ==============  ==============

Nothing was checked on T14 beyond its sign-off run, flat timing and the
switch simulation.

=====================  ==================  ==================
Figure                 T12                 T13
=====================  ==================  ==================
die                    605.1 x 74.0 um     699.84 x 87.48 um
aspect ratio           8.18                8.00
start utilization      72.2% (top)         52.3%
DRC markers (M4.W.5)   582                 0
clock-pin slew, TT     170.5 ps            44.8 ps
worst slew             3.07 ns             0.280 ns
top IR, VDD / VSS      1.62% / 1.77%       1.07% / 1.02%
setup, SS              +174.8 ps           +189.6 ps
hold, SS and FF        +5.3 ps             -2.7 ps (shift, FF)
power, workload        138.7 mW            138.8 mW
=====================  ==================  ==================
