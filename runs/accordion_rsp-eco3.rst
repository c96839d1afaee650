Release 1.3: register handshakes that hold across a late view of clk's reset, as an ECO
=======================================================================================

Release 1.3 repairs the handshakes between the APB logic and ``clk``'s logic. It was made as an
ECO on release 1.2: the RTL and testbench changes are the patches
``eco/handshake_reset_rtl.patch`` and ``eco/handshake_reset_bench.patch``, which apply after
release 1.2's, and ``make eco-accordion_rsp_eco3`` edits release 1.2's final database. The
partition and releases 1.1 and 1.2 are untouched. The figures below are from runs on 2026-12-24
with four threads, on commit ``f2e0a72`` and the commits after it that changed no input of the
layout.

The fault
---------

Release 1.2 passes ``clk``'s reset state through a two-flop synchroniser, so the APB logic sees
a reset of ``clk``'s logic (``core_rst_n``, at the second ``clk`` edge after ``rst_n`` falls) at
the third ``apb_clk`` edge after it. The handshakes were built for the earlier view. In
zero-delay sweeps of the fall of ``rst_n`` on release 1.2's RTL:

- A CREDITS read that ``clk`` had acknowledged met the reset. ``request_crossing`` cleared its
  result and acknowledge while the acknowledge was still crossing, and ``ACCESS_WAIT`` took the
  acknowledge before the reset state, so the read ended without ``apb_slverr`` and returned 0
  (30 of 32 rounds).
- For two ``apb_clk`` edges after the reset the APB logic still raised ``access_request`` and
  ``config_request``. A reset of 8 cycles had ended by then, and both receivers armed as soon as
  they saw the request low, so ``clk`` added a TOKENS write to the emptied pool that then ended
  with ``apb_slverr`` (20 of 32 rounds), and took the reload of an earlier reset as the reload
  of a later one, loading CREDIT_INIT 40 and enabling the link before the window, where 8 had
  been written in the later reset (24 of 24 rounds).

The fix
-------

- ``request_crossing`` keeps a reset notice on ``clk`` that every reset sets unequal to the APB
  logic's reply (``notice <= ~reply_seen`` while in reset). Both receivers clear ``armed`` while
  notice and reply differ and set it only when they see the request low while they are equal,
  so each serves only a request that rose while the handshake was open.
- The APB logic answers at once (``reset_reply <= reset_notice_seen``) and raises no request at
  an edge at which the two differ, so ``clk`` sees the handshake open before any request raised
  after the answer, and a request raised before the APB logic saw the reset is never served.
  During an APB reset the reply is 0 only while both the reset synchroniser's output and the
  logic's own reset are low, so it answers two edges before the logic leaves reset and the reload
  after ``apb_rst_n`` keeps its edge.
- Both acknowledges and the access result stay until the request falls, through a reset too.
- ``ACCESS_WAIT`` drops the request when it sees the reset and waits one more edge
  (``access_cut``) for an acknowledge that may trail the reset state by an edge, so an access
  that ``clk`` served before its reset ends with its value, and any other with ``apb_slverr``.

The first version reset the reply to 0 from the logic's own reset only. After power-up the
notice is 1, so the reload after ``apb_rst_n`` came one edge later than in release 1.2 (after
edge 6 instead of 5 at zero delay). A version that answered only while both requests were low
left the notice unknown in the four-state reset simulation with ``rst_n`` released first
(``reset_state_rtl_main_first`` failed: no access ended), because the reply was defined one edge
too late. The version above passes both, and a probe of the reload after ``rst_n`` alone, after
power-up and after both resets gave the same ``apb_clk`` edge as release 1.2.

The sign-off's ``crossings`` check then failed the reply flop as the first stage of a reset
synchroniser that feeds more than one flop, because its input ORs in the APB reset
synchroniser's output, which asserts without a clock. That output asserts only while the logic's
own reset is still high, which holds the OR, so the path is listed in the configuration with
that reason.

The testbench's token model let a TOKENS write that spans a reset of ``clk``'s logic land after
the reset, which is the fault above, so ``credit_resets`` failed release 1.3, where the write that
``clk`` acknowledged just before a short reset ends without error and leaves the pool at 0. The
model now adds nothing after the reset for a write in flight.

The ECO
-------

Release 1.2's top was edited by hand after synthesis, so no synthesis names its gates.
``flow/accordion_rsp/eco_cones.py --released-is-layout`` compares the patched synthesis with the
routed netlist itself, with the scan pins, lockup latches and scan outputs left out and hold
buffers taken as wires. The stage (``flow/accordion_rsp/eco_cones.tcl``, release 1.1's script,
which now takes its fill prefix from the Makefile) edits release 1.2's final database. Release
1.1's database rebuilt with the renamed script has the same DEF and netlist.

From ``build/accordion_rsp_eco3/reports/cones.txt``::

   changed register inputs: 84 (0 rebuilt by synthesis and not proved equal, 0 undecided by the solver)
   registers added: 7
   gates added: 173
   released gates reused: 175
   cells removed: 165

The 84 inputs are those of ``state``, ``ready_q``, ``slverr_q``, ``rdata_q``, ``access_request``,
``access_operation``, ``access_index``, ``access_value``, ``link_state``, ``config_request`` and
``config_pending`` in the APB block, ``armed``, ``access_acknowledge`` and ``access_result`` in
the request crossing, and ``armed`` and ``config_acknowledge`` in the configuration crossing. Of
the 7 new registers, ``reset_notice``, ``reset_reply`` and ``access_cut`` are scan flops linked
into the chains, and the four synchroniser flops are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Cells added, removed, moved
     - 4, 0, 0 on release 1.1
     - 191 (bound 225), 165, 0 (bound 0) on release 1.2
   * - Router violations
     - 0
     - 0
   * - Flow timing on extracted wires
     - setup +5.3 ps, hold +8.3 ps
     - setup +5.3 ps, hold +8.3 ps; changed inputs +115.9 ps setup and +32.3 ps hold, new
       registers +479.5 ps and +23.6 ps
   * - Flat setup at SS, hold at SS, hold at FF
     - +5.3 ps, +22.8 ps, +8.3 ps
     - +5.3 ps, +22.8 ps, +8.3 ps
   * - Insertion, skew, pin budgets (flat)
     - 547.4 ps, 69.2 ps, -3.4 to +10.8 ps
     - 547.4 ps, 69.2 ps, -3.4 to +10.8 ps
   * - SLVT share, hold-buffer share (assembled)
     - 19.42%, 5.44%
     - 19.41%, 5.44%
   * - Scan flops on chains
     - 83,392
     - 83,395

The stage takes about 40 s, and the cone comparison about 2 minutes. The equivalence of the
final netlist with the patched RTL passed in 58 s, and the scan shift and both reset state
simulations of the assembled netlists passed (``make sim-checks-accordion_rsp_eco3``).

The testbench
-------------

The ``reset_handshake`` run (tb README of the patched copy) sweeps the three cases, each round
from a reset of both domains, and watches every ``vault<i>_ready`` against its reload window.
``reset_main`` runs it after its own parts, since the testbench may have twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - RTL
     - CREDITS read (32)
     - TOKENS write (32)
     - CREDIT_INIT in a second reset (24)
   * - Release 1.2
     - 30 rounds fail
     - 20 rounds fail
     - 24 rounds fail
   * - Release 1.3
     - none fail, every read returns 40
     - none fail, every write ends with ``apb_slverr``
     - none fail, CREDITS reads 8

The simulator and Verilator give the same rounds. ``make reset-handshake-control-accordion_rsp_eco3``
runs the first row in continuous integration and passes only when the run fails there. A sweep of
a waiting CREDITS read over the fall of ``rst_n`` at zero delay ended at the fifth ``apb_clk``
edge after the fall at most, against the fourth on release 1.2.

Sign-off
--------

A whole sign-off run in the working build passed 29 checks. ``drc`` and ``lvs`` found no GDS,
which was not built there, and ``record`` had no row yet. The release run of ``make signoff``
from a clean checkout of commit ``061c285``, which builds every GDS and signs off the partition
first, gave ``SIGNOFF PASS`` for both (``release-1.3.rst``)::

   SIGNOFF PASS vault_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS accordion_rsp_eco3: 31 passed; not applicable: antenna, faults, record

The sign-off's timing of the ECO top is that of release 1.2 (setup +14.651 ps, hold +8.185 ps),
and its power is 354.88 mW. ``frozen`` passed with 191 cells added, 165 removed, none moved and
612 nets rerouted, and ``crossings`` with the reply flop's path listed. Mutants: 28 of 30, the
survivors 22 and 24 of the earlier releases.

Not run or not checked
----------------------

- The sweeps run at zero delay and at one phase between the clocks. A late resolution of a
  synchroniser's first flop is not modelled, and the bound of seven ``apb_clk`` edges for a
  waiting access rests on reasoning.
- The order of the request's fall and the reply's change at ``clk``, one ``apb_clk`` period apart,
  rests on that period being longer than a ``clk`` period with the synchronisers' spread.
- The testbench's ``time_ps()`` helper is 1 ps late in the simulator and up to 1 ns early in
  Verilator, which moves the credit model's windows by that much (tb README, Weaknesses). The
  ``reset_handshake`` run keeps its own exact time.
