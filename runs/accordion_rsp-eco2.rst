Release 1.2: clk's reset state synchronised on apb_clk, as an ECO
==================================================================

Release 1.2 repairs a crossing of release 1.1 and adds hold at the slow corner to the flat
timing. The repair was made as an ECO on release 1.1: the RTL and testbench changes are the
patches ``eco/status_sync_rtl.patch`` and ``eco/status_sync_bench.patch``, which apply after
change order 1's, and ``make eco-accordion_rsp_eco2`` edits release 1.1's final database. The
partition and release 1.1 are untouched. The figures below are from runs on 2026-12-23 with four
threads, on commit ``bbce824`` and the commits after it that changed no input of the layout.

The fault
---------

``u_main_state_sync`` is a ``reset_sync`` on ``apb_clk`` that clears from ``core_rst_n``, a
``clk`` register, so that a reset of ``clk``'s logic shorter than an ``apb_clk`` cycle is still
caught. Its output changes at a time set by ``clk``. In release 1.1 the APB block used it, as
``main_in_reset``, in the next state of 16 registers (``state``, ``ready_q``, ``slverr_q``,
``rdata_q``, ``access_request``, ``link_state``, ``config_request``, ``config_pending``,
``config_started`` and the configuration registers). Near an ``apb_clk`` edge those registers can
take different values of it. Two cases were worked through the RTL with one register made to
keep the value that it would have had without the reset state:

- A CREDITS read waits on ``clk`` when ``rst_n`` falls. ``state``, ``ready_q`` and ``slverr_q``
  end the read with ``apb_slverr``, but ``access_request`` stays 1. The request receiver on
  ``clk`` arms only after it has seen the request low, so the next CREDITS read and the STATUS
  read after it never end, and the RTL's assertion "request left high outside an access" fires.
- A CTRL write is about to be sent. ``config_request`` rises while ``link_state`` stays idle, the
  request never falls, the reload is never taken, STATUS stays 0 and every ``vault<i>_ready``
  stays low.

No other signal of one clock that changes without that clock is read as data by the other
clock's logic. The other crossings are the two-flop synchronisers of the handshakes and the data
held behind them, and the reset pins' synchronisers feed only their own domain.

The fix
-------

The catch flops stay, and their output now passes a ``sync_cell``
(``u_main_state_data_sync``) before the APB logic reads it. The APB logic sees the reset state
two ``apb_clk`` edges later, so STATUS bit 0 clears at the fourth or fifth ``apb_clk`` edge after
``clk``'s logic leaves reset instead of the second or third, and the reload is sent two edges
later (q is edge 5 of Timing on clk in the interface specification). The testbench's reload
window moved with it.

The ECO stage (``flow/accordion_rsp/eco2.tcl``) finds the one gate behind the catch flop's
output, where synthesis folded in the test bypass, and adds two ``DFFHQNx1`` flops under the
names that synthesis gives them, each followed by an inverter, since the flops have only an
inverted output. The gate's five loads move to the synchronised copy, the flops take the catch
flop's clock leaf, and the six changed nets are routed.

The first version of the stage put an inverter ahead of the capture flop instead of after the
settled one, so the loads got the right value but both registers held the complement of the
RTL's. The equivalence tool passed that netlist (``EQUIVALENT``, with registers paired freely),
and the sign-off's ``rtl`` check failed it::

   FAIL  rtl          5 of 6 items passed, 994 s
           fail registers: 123 of 8323 registers' next states differ from the RTL:
           u_apb_registers.access_request, ...

With the inverters after each flop, ``rtl`` passed (7 of 7) and so did ``equiv``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells added, removed, moved (sign-off ``frozen``)
     - 443, 310, 0 on release 1.0
     - 4 (bound 6), 0, 0 (bound 0) on release 1.1
   * - Nets rerouted
     - 1,412
     - 6 (bound 8)
   * - Router violations
     - 0
     - 0
   * - Flow timing on extracted wires
     - setup +5.3 ps, hold +8.3 ps
     - setup +5.3 ps, hold +8.3 ps; synchroniser +21.8 ps hold, capture input +623.7 ps setup
   * - Flat setup at SS, hold at SS, hold at FF
     - +5.3 ps, not timed, +8.3 ps
     - +5.3 ps, +22.8 ps, +8.3 ps
   * - Insertion, skew, pin budgets (flat)
     - 547.4 ps, 69.2 ps, -3.4 to +10.8 ps
     - 547.4 ps, 69.2 ps, -3.4 to +10.8 ps
   * - SLVT share, hold-buffer share (assembled)
     - 19.42%, 5.44%
     - 19.42%, 5.44%

The flat figures are from ``make target-checks-accordion_rsp_eco2``, whose sessions now check
setup and hold at their own corner. The worst flat hold at SS is a scan input in the top's vault 2
port (``beat_check[15]`` to ``beat_data[118]/SI``). The fast ``func`` session has setup +174.4 ps.

The split capture testbench ``reset_split_tb`` (tb README of the patched copy) models the split
of the two cases above at the first ``apb_clk`` edge after the catch flops clear. Both cases, in
the simulator and in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - With the modelled split
     - Without it (``+split=0``)
   * - Release 1.1
     - Both cases fail (17 and 3 errors): the next CREDITS read times out, and STATUS stays 0
       with every ready low
     - Both pass
   * - Release 1.2
     - Both pass, with logs equal to those without the split
     - Both pass

``make reset-split-accordion_rsp_eco2`` and ``reset-split-control-accordion_rsp_eco2`` run the
first and the last but one row in continuous integration. Each run takes about a second.

Sign-off
--------

A whole sign-off run in the working build, with ``--record``, passed 29 checks and failed
``levels``, because no run of the partition's own had judged its GDS in that build folder. The
top's power there (30.7 mW) left out the partitions for the same reason. The release run of
``make signoff`` from a clean checkout of commit ``0f25ae7``, which signs off the partition first,
gave ``SIGNOFF PASS`` for both (``release-1.2.rst``)::

   SIGNOFF PASS vault_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS accordion_rsp_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The sign-off's timing of the ECO top is that of release 1.1 (setup +14.651 ps, hold +8.185 ps),
and its power is 354.88 mW. ``crossings`` passed with the narrowed waiver, and ``frozen`` with 4
cells added, none moved or removed and 6 nets rerouted.

Not run or not checked
----------------------

- The split testbench runs at one phase between the two clocks (``apb_clk`` 1 ns after ``clk``'s
  first edge). Its watchdog never fired.
- A late resolution of the synchroniser's first flop, one ``apb_clk`` edge later, is not
  modelled. It moves STATUS bit 0 by one edge, which the specification's windows allow.
- The bound of six ``apb_clk`` edges for a waiting access to end after ``rst_n`` falls rests on
  reasoning. The testbench's ``apb`` run saw at most the fourth edge after the fall.
