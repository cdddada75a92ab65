.. ============================================================================
.. partition_eco.rst : partition timing ECO and its sign-off
.. ============================================================================

R4: partition timing ECO on the routed block
============================================

Run R3 left two port paths of the partition open: load_out_data[3] missed
setup at SS by 21.6 ps in every mode and tap_out_data[8] missed output hold
at FF by 2.5 ps. R4 closes them by a timing ECO on the routed and extracted
block, written as stages of the flow::

    make LEVEL=cdp_channel NUM_CORES=8 gds views
    signoff run signoff/cdp_channel.toml --record

1. Cause
--------

The extracted fast-mode report of R3 shows the setup path with four hold
buffers on it, which the tree stage's repair put there for the port's 80 ps
output hold with its 30 ps margin. Their 182 ps at SS leave the path 21.5 ps
short, while the same path holds by 47.9 ps at FF::

    u_tap/load_out_data[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   280.0
    hold1555/Y (BUFx2_ASAP7_75t_R)                               320.9
    hold1556/Y (BUFx2_ASAP7_75t_R)                               402.7
    hold1638/Y (BUFx2_ASAP7_75t_SL)                              428.2
    hold4492/Y (BUFx2_ASAP7_75t_R)                               487.8
    load_out_data[3] (out)                                       559.0
                                                    -21.5   slack (VIOLATED)

tap_out_data[8] has no hold buffer. Its launching flop stands on an early
leaf, and the 30 ps margin of the repair was not reached at this port.

2. ECO stages
-------------

The first attempt repaired in the flow mode of the constraints and routed
the changed nets again with the routed wires kept. Two faults followed:

- The detailed router stopped on the kept wires::

      Error: checkConnectivity break, net col_code[15]
      Segmentation fault

- The second attempt routed every wire again, but extracted the block
  before it was written, which drops the router's patches. Sign-off then
  read 8,205 Min_Area markers on M2 and 11,488 V1.M2.EN.2 markers. The
  flow mode also hid a shift-only miss at ring_out_data[23] (-2.0 ps).

The stages now in the Makefile are:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - 11_eco_shift, 11_eco_standard, 11_eco_fast
     - ``eco_mode.tcl``
     - one session a sign-off mode on the SPEF extracted from 11_route:
       setup repair with 5 ps margin (no buffer removal, whose estimate
       stops on extracted nets), hold repair with 6 ps margin
   * - 11_eco_guides
     - ``eco_guides.tcl``
     - global routing again, every signal wire taken off
   * - 11_eco_access
     - ``access.py``
     - access points of every pin, stored for the router
   * - 11_eco
     - ``detail_route.tcl``
     - detailed routing with the stored access points, written before any
       extraction

The route stage itself was split the same way (11_global_route,
11_access, 11_route), so the turned SRAMs of the top can take access points
of their own. The partition was rebuilt from its tree with these stages, and
its views came out identical to those of the earlier build.

3. Results
----------

Each mode's session printed its worst slack (SS setup, FF hold) before and
after the repair::

    ECO shift, before: setup slow -0.7 ps, tns -0.7 ps, hold slow 38.1 ps, hold fast 17.4 ps
    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
    ECO shift, after: setup slow 5.1 ps, tns 0.0 ps, hold slow 38.1 ps, hold fast 17.4 ps
    ECO standard, before: setup slow -21.5 ps, tns -21.5 ps, hold slow 56.1 ps, hold fast -2.4 ps
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO standard, after: setup slow 13.9 ps, tns 0.0 ps, hold slow 56.1 ps, hold fast 10.0 ps
    ECO fast, after: setup slow 13.9 ps, tns 0.0 ps, hold slow 55.8 ps, hold fast 10.0 ps

Detailed routing again left 4165, 469, 401, 13, 1, 1 and 0 violations in
10.4 minutes. The table compares the sign-off runs of R3 and R4.

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - worst setup, every mode, SS (ps)
     - -21.6 (load_out_data[3])
     - +4.3
   * - worst hold, every mode, FF (ps)
     - -2.5 (tap_out_data[8])
     - +5.6
   * - routing violations, DRC beyond the stock classes, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - cell area (um2)
     - 2034.3
     - 2034.4
   * - power, typical (mW)
     - 26.5
     - 26.5
   * - verdict
     - OPEN, two slack rows pending
     - see section 4

The project's capture-mode check on R4 passes at SS and FF
(``make capture-timing``, partition part): setup +4.33 ps at
tap_out_data[8], hold +24.90 ps at SS and +5.59 ps at FF at
u_ring_node/reg_addr[2].

4. Verdict
----------

The whole sign-off run of R4 ends::

    PASS  slack        63 of 63 items passed, 50 s
    PASS  drc          3 of 3 items passed, 222 s
    PASS  ir           2 of 2 items passed, 222 s
    PASS  gatesim      20 of 20 items passed, 310 s
    SIGNOFF PASS cdp_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Static IR drop is 0.55% on VDD and 0.59% on VSS against the partition's
share of 1.0%. The figures went into ``runs/signoff.csv`` with
``--record``. The partition is signed off at its own level. The top, which
holds four copies, is not, so the block as a whole is not.

5. Not checked
--------------

- The two pending rows of R3 were removed before this run, as the first run
  on R4 asked (nothing failed under them).
- The partition's timing at the top, with the top's clock trunks and the
  other copies around it, is judged by the flat timing script, which needs
  the routed top.
