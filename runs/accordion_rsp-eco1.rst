Change order 1: the lost-credit counter as an ECO
=================================================

Change order 1 adds the CREDIT_LOST register (0x018) to the top. It was made as an ECO on release
1.0: the RTL and testbench changes are the patches in ``eco/``, and ``make eco-accordion_rsp_eco1``
edits the released top's final database (layout run L33 of commit ``22affc5``). The partition is
untouched. The figures below are from the ECO stage of commit ``b13fa2a`` on 2026-12-22, with four
threads, and from the sign-off runs named with them.

What the patch changed
----------------------

The patched top synthesizes with release 1.0's settings to 21,888 cells, 52 more than the release.
Synthesis rebuilds much unchanged logic in another form, so the cone script
(``flow/accordion_rsp/eco_cones.py``) compares every register input, output port and partition
input of the two netlists. 17,048 inputs have the same structure in both. Of the rest, random
simulation over 16,384 patterns showed 15 different, and the SMT solver proved 1,627 equal and
found 62 different, with none left undecided.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Count
   * - Register inputs whose function changed
     - 77 (``access_index``, ``access_operation``, ``access_request``, ``access_value``,
       ``rdata_q``, ``ready_q``, ``slverr_q`` and ``state`` of the APB block, and
       ``access_result`` of the request crossing)
   * - Registers added
     - 17 (``u_credit_counter.credit_lost_event`` and ``u_error_counters.credit_lost_count[15:0]``)
   * - Gates added from the patched cones
     - 383
   * - Released nets reused, each proved equal by the solver
     - 203
   * - Cells removed, left without a load
     - 310
   * - Cells added in all, with repair (sign-off ``frozen``)
     - 443, against the bound of 500
   * - Start cells moved or resized
     - 0 and 0
   * - Nets rerouted (sign-off ``frozen``)
     - 1,412, against the bound of 1,600
   * - Fill cells taken out under new cells, and new fill
     - 461 and 1,048

The 17 new flops are scan flops. Each is clocked from the leaf net of the nearest released
register of its clock and linked into that register's chain just ahead of it, so no scan coverage
is lost. Repair of the new nets resized 312 new cells and added 26 buffers. The router left 248
violations after its first pass and none after its second. The stage takes about 30 s.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - ECO
   * - Worst setup, whole top (flow, extracted)
     - +5.3 ps
     - +5.3 ps
   * - Worst hold, whole top (flow, extracted)
     - +8.3 ps
     - +8.3 ps
   * - Changed register inputs, setup
     - +193.4 ps (``access_result[3]``)
     - +101.8 ps (``access_result[14]``)
   * - Changed register inputs, hold
     - +36.4 ps (``access_result[12]``)
     - +48.6 ps (``rdata_q[27]``)
   * - New register inputs, setup and hold
     - none
     - +77.2 ps (``credit_lost_event``), +38.8 ps (``credit_lost_count[0]``)
   * - Scheduler start decision (watched path)
     - +5.6 ps
     - +5.6 ps

The worst paths of the top are those of the release and did not move, because no start cell was
moved or resized. The flat timing of the block assembled with the ECO top gave +5.3 ps setup and
+8.3 ps hold, insertion 547.4 ps and skew 69.2 ps (``make target-checks-accordion_rsp_eco1``).

Sign-off
--------

Each check of ``signoff/accordion_rsp_eco1.toml`` was first run in groups on the ECO's layout::

   PASS  equiv        6 of 6 items passed, 116 s
   PASS  frozen       6 of 6 items passed, 186 s
           note: placement: frozen.except allows 310 changes
   PASS  parasitics   3 of 3 items passed, 309 s
   PASS  routing      6 of 6 items passed, 1915 s
   PASS  drc          3 of 3 items passed, 2631 s
   PASS  mutants      93.333 % (at least 85), 28 of 30 caught

The two surviving mutants are top 22 and 24, the release's own survivors in modules that the
patch does not touch, and both are proved equivalent at the ports from reset.

What failed on the way
----------------------

- The first cone comparison went by structure alone and stopped at ``vault0_ready``: synthesis of
  the patched RTL had built the pin's reset gate as a NOR where the release has an AND, and 1,693
  register inputs differed in form in the same way. Random simulation alone then missed most of
  the APB block's changes, whose differences need one address out of 1,024 and a state of the
  access machine at once. The solver now decides every input that differs in form, and every
  reuse of a released net.
- The first ECO layout failed the sign-off's parasitics check on 35 nets of the new flops. The new
  registers were named with bare brackets, where the database escapes those of synthesized
  registers, so the extracted wires and the netlist did not meet. New objects now carry escaped
  brackets, and the check passes at all three corners.
- The repair of the new nets ran on placement estimates of every net and saw -247 ps at
  ``credit_lost_count[14]``, a figure of the estimate (the extracted slack there is positive).
  It sized and swapped new cells to faster thresholds that extraction shows were not needed.
  Repair on the release's extracted wires would add fewer SLVT cells, and was not tried.
- The bench of release 1.0 takes 0x018 for an unmapped address, so the RTL patch alone failed the
  ``apb`` run. The testbench patch changes that test with the specification.
