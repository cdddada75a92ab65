.. ============================================================================
.. partition_route.rst : partition clock tree, routing and sign-off
.. ============================================================================

R1 to R3: partition from placement to GDS
=========================================

These runs take the partition (LANES = 6) from ``build/cdp_channel/9_place.odb``
through the own stages ``10_cts``, ``11_route`` and ``12_final`` to the GDS
and the views for the top::

    make LEVEL=cdp_channel NUM_CORES=8 gds views
    signoff run signoff/cdp_channel.toml

The tree and routing stages load two corners, SS and FF, with the SRAM's
typical view in both, and repair setup and hold together in the flow mode
of the constraints. scan_en is free there, so the shift paths get hold
repair, and its setup is cut in the flow stages only, because it is a
static pin in every sign-off mode.

1. Tree
-------

The tree is built below ``u_clock_mux/u_combine/Y`` and ``u_ring_mux/Y``
with SLVT buffers, the clock wire estimated on M5 and every gated net
listed. The fifteen register clock gates go to SLVT first. The four SRAM
clock pins leave the net before the tree is built and join it afterwards.
The ring tree's root is then delayed by buffers at the mux output until its
mean arrival meets the core tree's, since both run on scan_clk in shift.

With two corners loaded the tree builder stopped on its dummy load cell::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx2_ASAP7_75t_L.

so the tree is built with ``-dont_use_dummy_load``.

2. R1 and R2
------------

R1 routed the placement of run P3. Its detailed-route passes left 4036,
539, 346, 4 and 0 violations, in 13.5 minutes. The chains stage changed
after it (the RTL tie-off of scan_out was removed), so R2
repeated the flow from ``8_chains`` with the same settings. R2's tree stage
printed::

    core tree mean 229.3 ps, ring tree mean 176.1 ps
    ring delay buffers 3, ring tree mean 235.0 ps against 229.3 ps
    [INFO RSZ-0032] Inserted 1390 hold buffers.
    core tree: mux output 78.9 ps, sinks 195.9 to 272.8 ps, mean 229.3 ps, spread 76.9 ps over 1485 pins

Global routing had no overflow (21.5% of the resources used on M2 to M6),
and detailed routing ended with no violation. The finish stage first
stopped on ``[ERROR DPL-0050] No fillers found for RVTN``, because each Vt
has its own implant. It now offers the fillers of all three Vt, found by
query.

The sign-off run on R2 passed placement, routing (0 violations, 0 opens and
shorts), drc (no rule beyond the stock classes), lvs, grid, IR (0.59%
against 1.0%), power, equivalence, crossings and the constraints checks.
It failed on these items::

    fail slack hold/fast/FF: -0.002995 ns, u_tap/load_out_data[30]$_DFFE_PP_/QN to u_correct/u_bank3/u_macro/wd_in[30]
    fail slack output_setup/shift/SS: -0.012299 ns, u_ring_node/ring_out_data[29]$_SDFF_PN0_/QN to ring_out_data[29]; 6 of 166 endpoints miss
    fail slack hold/shift/FF: -0.003491 ns, u_ring_node/read_data[9]$_DFFE_PP_/QN to u_ring_node/hold_data[9]$_DFFE_PP_/D; 17 of 3352 endpoints miss
    fail slack output_hold/shift/FF: -0.000625 ns, u_tap/load_out_data[30]$_DFFE_PP_/QN to load_out_data[30]
    fail clocks tree/fast: clk_fast, clk_std: drives 2 registers with no tree between; scan_clk: drives 3 registers with no tree between
    fail clocks slew/fast/TT: 72.315 ps (at most 60), u_packer/isp_pixel[1]$_SDFF_PN0_/CLK; 20 of 1599 pins over
    fail electrical port_buffers: 3 ports meet logic with no buffer or pad between: clk_fast, clk_std, scan_clk

The causes, and the fixes in R3:

- The clock ports drove the mux synchronizers and clock gates directly. A
  BUFx4 SLVT now stands at each clock port that reaches anything other
  than a buffer.
- Each SRAM clock pin had been joined to the nearest register leaf net,
  whose driver stood up to 24 um away, so two leaves carried an SRAM pin
  at the end of a long wire. Each SRAM now gets a leaf buffer of its own
  beside its pin, a copy of the nearest leaf buffer fed from the same net.
- Hold at FF lost 18 ps between global routing (+15.0 ps in the flow mode)
  and extraction (-3.1 ps). The hold margin went from 15 to 30 ps.
- ``hold_data`` takes the core's read data, and in shift both sides run on
  scan_clk, but the flow mode cuts this crossing's hold. Each ``hold_data``
  capture pin gets one BUFx2 RVT ahead of repair.
- The shift mode counts the ring ports' budgets from the mean of the core
  and ring trees together, and the ring tree stood 6 ps later. The ring
  target is now 4 ps and the setup margin 20 ps.

3. R3
-----

R3 ran with those fixes from ``9_place.odb``. The tree stage printed::

    port buffer on clk_fast for 3 pins
    shift crossing buffers: 16
    u_correct/u_bank0/u_macro/clk on its own BUFx8_ASAP7_75t_SL from clknet_3_2__leaf_core_clk_regs, nearest leaf buffer 22.8 um away
    ring delay buffers 3, ring tree mean 245.9 ps against 247.1 ps
    [INFO RSZ-0032] Inserted 2635 hold buffers.
    core tree: mux output 97.2 ps, sinks 222.1 to 269.6 ps, mean 247.1 ps, spread 47.5 ps over 1485 pins
    ring tree: sinks 240.6 to 251.8 ps, mean 247.2 ps over 111 pins

Global routing again had no overflow (22.5% used), and detailed routing
left 4077, 537, 416, 22, 1, 1 and 0 violations in its passes, in 12.6
minutes, with 85,708 um of wire and 151,411 vias.

The sign-off run on R3 (``signoff run signoff/cdp_channel.toml --record``)
cleared the clock tree, clock slew, port buffer, SRAM hold and shift items.
Two port paths still miss, each at one endpoint::

    fail output_setup/fast/SS: -0.021578 ns, u_tap/load_out_data[3]$_DFFE_PP_/QN to load_out_data[3]; 1 of 166 endpoints miss
    fail output_hold/fast/FF: -0.002215 ns, u_tap/tap_out_data[8]$_DFFE_PP_/QN to tap_out_data[8]; 1 of 158 endpoints miss

With the pending rows brought up to date, a second whole run on the same
database ended::

    SIGNOFF OPEN cdp_channel (not signed off): 26 passed; open: gatesim, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The same two port paths miss in standard and shift. The first path carries four hold
buffers (``hold1555``, ``hold1556``, ``hold1638``, ``hold4492``), which the
30 ps margin put there for the port's 80 ps output hold, and its register
is clocked 21 ps before the tree's mean, so the hold margin costs the setup
of this port. The second is 2 ps of output hold that the margin did not
reach at its port. Both want the hold margin applied to the registers'
own paths rather than to the ports.

4. Before and after
-------------------

The table gives the sign-off figures of R2 and R3 (SS for setup, FF for
hold, TT for clock slew) and the tree figures of the flow's own report at
SS.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - worst setup, fast / standard / shift (ps)
     - +1.2 / +1.2 / -12.3
     - -21.6 / -21.6 / -21.3
   * - worst hold, fast / standard / shift (ps)
     - -3.0 / -3.0 / -3.5
     - -2.2 / -2.0 / -2.5
   * - clock slew at TT, worst (ps, limit 60)
     - 72.3
     - 56.1
   * - sinks below the core mux, spread (ps, target 80)
     - 76.9
     - 47.5
   * - core tree mean, ring tree mean (ps)
     - 229.3, 236.0
     - 247.1, 247.2
   * - hold buffers at the tree stage
     - 1,390
     - 2,635
   * - utilisation (%)
     - 57.1
     - 59.8
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0
     - 0
   * - wire (um)
     - 81,148
     - 85,709
   * - IR drop, worst net (%, limit 1.0)
     - 0.59
     - 0.59
   * - power, workload at TT (mW)
     - 26.4
     - 26.5

5. Not checked or open
----------------------

- The two port paths of section 3.
- Gate simulation of the synthesized and the final netlists fails at
  every test on a ring frame's answer (for example ``answer 8b95d17a,
  expected 60040004`` on the synthesized netlist). The layout is not its
  cause, since the synthesized netlist fails the same way.
- The tree and repair stages run the flow mode only, so standard and shift
  are first seen by sign-off. The tree builder ran without dummy loads.
- Insertion from the top's clock port through the trunk is not measured
  here. The partition's own share, from its pin through the port buffer
  and the mux to the registers, is 247 ps on average and 270 ps at the
  latest sink at SS, against 260 ps for the leaf tree and 110 ps for the
  mux in the clock plan.
- After a change at the top branch of ``cts.tcl`` the tree stage reran with
  the same figures (R2), and the routed database of R2 was kept by hand.
- The flow's own final report at ``12_final`` leaves scan_en's setup timed,
  which reads -414 ps there; its hold at FF, -2.5 ps, is the port path above.
