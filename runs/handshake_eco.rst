.. ============================================================================
.. handshake_eco.rst : ring node and CAL_STATUS ECO of both levels (R7, T18)
.. ============================================================================

R7 and T18: ring node handshake and CAL_STATUS ECO
==================================================

Release 1.3 mends two faults of the RTL that verification found on release
1.2, and the hand-off constraints of mode shift. R7 is the partition's ECO
on R6, and T18 the top's on T17, timed with R7's views. The patches are
``eco/handshake/rtl.patch``, ``constraints.patch`` and ``bench.patch``,
which ``make handshake-src`` applies after the power ECO's patches to a
copy. The stages are the rules of ``eco/handshake/eco.mk`` (``make
handshake-partition``, ``make handshake-top``).

1. Faults
---------

1.1 CAL_STATUS reads BUSY 0 and DONE 0 as a command completes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine leaves CLEAR, ACCUMULATE or LANE_VALID for IDLE at the edge at
which its registered done pulse rises, and CAL_STATUS.BUSY is read live as
the engine's state. The register file takes the pulse into its sticky flags
one edge later. A ring read whose register access falls in the core cycle
between the two edges returns BUSY 0 with DONE 0, the pair that means an
ABORT (16'h0000, or 16'h0008 after a DERIVE_LOAD with a flat column), and
the next read returns DONE.

1.2 A timed-out access makes the next frame return done without being performed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring side of each node raised a new request as soon as its synchronized
acknowledge was 0. That covers an abandoned access whose acknowledge has
risen, but not one that the core side has started and not yet acknowledged.
With the core clock stopped in that window (reg_req or capture at 1), the
frame times out as specified, the next frame B raises the request again,
and once the clock runs the core side completes the abandoned access A and
raises its acknowledge on B's request. The ring side takes it as B's: a
read of ID returns A's read data, and a write returns done while A's write
lands and B's is never made. Release 1.0's ring node, at all five levels,
has the same logic.

1.3 The hand-off shift SDC leaves gated registers untimed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mode shift holds scan_en at 1 by case analysis. scan_en drives the SE pin
of every clock gate of both levels, and OpenSTA passes no rising edge
through an ICG whose SE is held at 1, so a register behind a gate has no
timing path in the SDC that the hand-off shipped, and check_setup does not
name it. The project's own shift timing releases scan_en for that reason.

2. Patches
----------

``eco/handshake/rtl.patch`` changes the ring node and the top's register
file:

* ``cdp_ring_node`` gains ``busy``, a core-side flop that is 1 in every
  cycle in which reg_req, capture or ack is (its input is the OR of their
  inputs), and its two-flop synchronizer ``u_sync_busy`` into the ring
  side. The ring side raises its request only while busy_synced is 0, and
  holds it once raised: ``req <= waiting & ~finish & ~ack_synced & (req |
  ~busy_synced)``. An abandoned transfer that the core side has started is
  therefore finished, and its acknowledge has fallen, before the next
  request rises. The term is on the rise only, because busy_synced comes
  up during every transfer, a ring cycle before ack_synced in scan mode
  and with a slow core clock, and a request dropped then would repeat the
  access.
* ``cal_regs`` returns ``status_flags | status_events`` in a CAL_STATUS
  read, so a read in the cycle in which the engine leaves BUSY already sees
  DONE. The flags themselves are set as before, and a hardware set still
  wins over a clearing write in the same cycle.
* A comment of ``cal_engine`` on LANE_VALID is corrected; no logic changes.

``constraints.patch`` adds the first stage of ``u_sync_busy`` to the ring
side's crossings (``cdp_crossings.tcl``), bounded by one core period as the
other synchronizers are. The sign-off configurations list ``u_ring_node.busy``
with the handshake's synchronizer crossing.

``bench.patch`` adds two tests to the top's bench, and lets ``+test=`` take
a list of built-in tests, each started from both resets asserted:

* ``status_done`` runs CLEAR, a DERIVE_LOAD of 40 flat columns,
  ACCUMULATE and a DERIVE_LOAD of 10 valid columns, in fast and in standard
  mode. Each trial clears the flags, reads CAL_STATUS as 16'h0000, sends
  the command and polls until BUSY reads 0, and every read is checked: BUSY
  with the running flags, then exactly DONE (with FLAT after the flat
  derivation), never BUSY 0 with DONE 0. Lengthening one ring_clk low phase
  by j core cycles moves every poll by j cycles against the end of the
  command; a search finds the cycle in which BUSY falls and the trials
  cover five cycles either side of it. A sweep fails unless its earliest
  idle read is exactly one core cycle after its latest busy read, so the
  test cannot pass by missing the window.
* ``ring_restart`` runs at each of the five levels in both modes. Frame A
  writes SCRATCH, and the core clock (clk_fast, or clk_std in standard
  mode) is held low a set number of core cycles after A is sent. A times
  out; frame B, a read of ID or a write of SCRATCH, is sent after A has
  returned, and the clock restarts 2, 13 or 30 ring cycles after B. A
  search finds the first stop at which the core side had taken A, and the
  sweep covers three stops before it and zero to three after. B must
  return with done and error, or be performed: the ID read back, or
  SCRATCH holding B's value. A level and mode without a trial that stopped
  the clock inside the handshake fails the test.

The design's bench list (``designs/*_handshake.json``) runs ring_mux,
abort_spacing and status_done in one line and ring_restart in another,
since the sign-off command's design check allows at most 12 runs.
