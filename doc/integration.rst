===============================
accordion-rsp integration notes
===============================

accordion-rsp sits on the logic die between the eight vaults of one link and
the link controller, against the die's switch column. These notes give what
you need to place it, clock it, connect it and check it. The behaviour at the
ports is specified in the interface specification, and the design in the
plan.

Every measured figure below comes from layout run L33 (the layout of commit
``22affc5``), unless the text names another run. The sign-off figures of the
top come from its sign-off runs on L33's layout, and the flat timing, clock and
pin figures from the project's own checks and hand-off of L33. The partition
figures come from its whole sign-off run of 2026-12-22, on the partition
layout that L33 places. The figures will change with the next layout run, and
these notes are then brought up to it.

Outline and supply
==================

The top is 481.68 um wide and 722.52 um tall, and each partition is 142.56 um
square. Signals use M1 to M7, and M8 and M9 carry the supply, with the M8
straps at half the M9 pitch. The top's supply pins are its M9 straps, which
run the full height of the block, 1.6 um wide, with 45 ``VDD`` and 44 ``VSS``
straps alternating every 5.4 um. A partition brings its supply out on 26
``VDD`` and 26 ``VSS`` straps on M6 across its full width.

The static IR drop limit of 2% of each rail is shared between the levels, with
1.5% at the top and 0.5% in each partition, and each SRAM is taken at 4 mW. Your own
grid must deliver the supply to the M9 straps within what is left of your
budget, because the block's figures assume ideal supplies there.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - Partition
     - 0.5%
     - 0.346% (2.42 mV)
     - 0.367% (2.57 mV)
     - Partition whole sign-off, 2026-12-22
   * - Top
     - 1.5%
     - 1.37% (9.60 mV)
     - 1.13% (7.89 mV)
     - Top sign-off of L33, each partition at the 40.86 mW of its own run

Pins
====

Every signal pin is on the west edge. From north to south the pins follow the
switch column: vault 0 to vault 7, then the frames, then APB, then test.
``clk`` takes the slot at the midpoint of the edge and ``rst_n`` the slot just
south of it, because both come from the die's clock spine. In L33 these two
slots fall between ``vault5_tag[7]`` and ``vault5_tag[8]``. Within a group the
ports come in the order listed, and the bits of a bus in ascending order from
the north.

The slots are 0.376 um apart and alternate between M4 and M6. Each pin is then
moved to the nearest track of its layer, so neighbouring pins lie 0.324 to
0.428 um apart. An M6 slot that meets a supply strap takes M4 instead, which
leaves 1,029 pins on M4 and 871 on M6. Every pin shape is 0.3 um long, from the
edge inward.

.. list-table::
   :header-rows: 1
   :widths: 16 50 10 24

   * - Group
     - Ports, north to south
     - Pins
     - y of the first and last pin, um
   * - Vault i, for i = 0 to 7
     - ``vault<i>_valid``, ``vault<i>_ready``, ``vault<i>_data[127:0]``,
       ``vault<i>_check[15:0]``, ``vault<i>_tag[8:0]``,
       ``vault<i>_beat[2:0]``, ``vault<i>_last``
     - 159 each
     - 718.092 to 239.440, 59.4 um a group
   * - Frames
     - ``frame_data[511:0]``, ``frame_valid[3:0]``, ``frame_credit``
     - 517
     - 239.052 to 45.036
   * - APB
     - ``apb_clk``, ``apb_rst_n``, ``apb_sel``, ``apb_enable``,
       ``apb_write``, ``apb_addr[11:0]``, ``apb_wdata[31:0]``,
       ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - 83
     - 44.688 to 13.840
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - 26
     - 13.452 to 4.048
   * - Clock and reset
     - ``clk`` on M6, ``rst_n`` on M4
     - 2
     - 361.232 and 360.876

The vault groups start at y 718.092, 658.320, 598.524, 538.704, 478.956,
419.152, 358.620 and 298.832 um. The group of vault 5 spans 60.2 um, because
it holds the two clock slots.

``make pin-order-accordion_rsp`` writes every signal pin of the final layout
with its direction, edge, layer, centre, size and group, north to south, in
``build/accordion_rsp/pin_order.csv``. It reads the pins from the final
database, not from a list, and fails on a pin with more than one shape, a pin
off the die's edge or a port of no group. It also reports the pitch and the
span of each group. The figures above are those that it reported for L33.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Notes
   * - ``clk``
     - 709 ps
     - 5 ns
     - Enters at the midpoint of the west edge from the die's clock spine,
       beside ``rst_n``
   * - ``apb_clk``
     - 10 ns
     - 5 ns
     - Asynchronous to ``clk``

Setup uncertainty is 21 ps and hold uncertainty 8 ps on both clocks. The block
owns its clock tree. Flat over both levels with the extracted wires of L33 at
the slow corner, the latest clock arrival from the ``clk`` pin is 547.4 ps, at a
prefetch register of ``u_vault1``, against an insertion limit of 650 ps, and the
skew over the whole tree is 69.3 ps against a limit of 120 ps. The flat timing
of L33 meets setup by at least 5.3 ps at the slow corner and hold by 8.3 ps at
the fast corner, in both modes.

Clock arrival at the neighbouring registers
-------------------------------------------

The port budgets count from the mean clock arrival at the block's ``clk``
registers, which the sign-off takes as its reference at each corner, not from
the edge at the ``clk`` pin. For the frames, data is at the pins within
709 - 355 - 21 = 333 ps after that mean arrival, and the link controller must
capture it with a clock that arrives at the same time one period later. If the
link controller's registers were clocked at the edge at the ``clk`` pin, the
block would have to drive the frame pins 333 ps after that edge, which its
457 ps tree cannot do.

The block therefore assumes that the registers beside it, in the vaults and in
the link controller, are clocked at the reference arrival below, at every
corner. This is an integration requirement. The block's sign-off checks the
budgets against this reference but does not check the assumption, so you must
confirm it from the die's clock tree.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` reference, required at the neighbouring registers
     - ``apb_clk`` reference
   * - Slow (SS, 0.63 V, 100 C)
     - 457.4 ps
     - 62.1 ps
   * - Typical (TT, 0.70 V, 25 C)
     - 368.9 ps
     - 47.5 ps
   * - Fast (FF, 0.77 V, 0 C)
     - 323.1 ps
     - 40.2 ps

These are the reference arrivals from which the sign-off's slack and
electrical run on L33 counted the port budgets, the same in both modes. The
mean arrival over the top's 8,163 ``clk`` registers in that run is within
0.7 ps of them, and over its 164 ``apb_clk`` registers within 0.1 ps.

The port registers of each interface sit close to the reference. The sign-off
bounds every one of them to 35.5 ps (5% of the period) from it. By the
arrivals of the same run on L33, the farthest is
``vault[4].u_port.beat_last``, 19.3 ps late at the slow corner. The mean
arrival at each interface's port registers was as follows, in ps, taken from
that run's arrivals at the registers that each interface's ports reach through
logic alone.

.. list-table::
   :header-rows: 1

   * - Corner
     - vault 0
     - vault 1
     - vault 2
     - vault 3
     - vault 4
     - vault 5
     - vault 6
     - vault 7
     - Frames
     - APB
   * - Slow
     - 470.9
     - 468.1
     - 475.1
     - 469.5
     - 475.4
     - 466.2
     - 471.9
     - 473.1
     - 451.8
     - 62.0
   * - Typical
     - 380.5
     - 378.5
     - 383.5
     - 378.1
     - 383.9
     - 375.8
     - 380.8
     - 381.8
     - 363.4
     - 47.3
   * - Fast
     - 334.0
     - 332.5
     - 336.8
     - 331.3
     - 337.4
     - 329.7
     - 334.0
     - 334.9
     - 317.7
     - 40.0

The vault groups have 159 port registers each, the frames 517 and APB 79
(``apb_addr[1:0]`` are not read). These figures are to be measured again on
each layout run that is handed off.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``vault<i>_*``
     - 320 ps
     - 320 ps (``ready``)
     - ``clk``
   * - ``frame_data``, ``frame_valid``, ``frame_credit``
     - 355 ps (``frame_credit``)
     - 355 ps
     - ``clk``
   * - ``apb_*``
     - 4 ns
     - 4 ns
     - ``apb_clk``
   * - ``scan_*``, ``test_mode``, every port in shift mode
     - 40% of the period
     - 40% of the period
     - The chain's clock

The minimum delays are 0. Every input is taken as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 4 fF. The path from
``rst_n`` to every ``vault<i>_ready`` is bounded to 709 ps and the path from
``apb_rst_n`` to ``apb_ready`` to 10 ns. The budget tables of both levels
(accordion_rsp budgets and vault_partition budgets) are generated from the
constraints of each mode and list every figure.

Partition clock budgets
-----------------------

Each partition's constraints state a clock latency of 300 ps at its clock
pin, at the middle of its west edge, with the same uncertainty as the top. The
top's tree must deliver ``clk`` to all eight partition pins within 20 ps of
this budget. Each hop between the top and a partition is one cycle from port
register to port register, and the partition's port budgets are 560 ps on
each side of the hop, which leaves 128 ps inside the partition. The hop inputs
arrive no earlier than 28 ps after the mean arrival, and the hop outputs are
held against a top register that needs 5 ps. The partition's south-edge
outputs are loaded with 70 fF for the drops to the landing stages.

Flat with the extracted wires of L33, every partition pin is within 10.8 ps of
the budget at the slow corner. The mid arrivals below, the mean of the early
and the late arrival, are from the clock report of L33. At the fast corner the
pins arrive 82.3 to 93.6 ps before the 300 ps that the partition's constraints
state for every corner. The budget is checked at the slow corner only, and the
report gives the fast corner for information.

.. list-table::
   :header-rows: 1

   * - Partition
     - Slow, ps
     - From the budget, ps
     - Fast, ps
   * - ``u_vault0``
     - 302.9
     - +2.9
     - 214.7
   * - ``u_vault1``
     - 310.8
     - +10.8
     - 217.7
   * - ``u_vault2``
     - 306.9
     - +6.9
     - 214.2
   * - ``u_vault3``
     - 302.9
     - +2.9
     - 211.3
   * - ``u_vault4``
     - 307.6
     - +7.6
     - 214.0
   * - ``u_vault5``
     - 302.5
     - +2.5
     - 210.3
   * - ``u_vault6``
     - 296.6
     - -3.4
     - 206.4
   * - ``u_vault7``
     - 304.8
     - +4.8
     - 215.1

APB
===

An access takes at least one wait state and ends within 32 ``apb_clk`` cycles
of its setup phase while ``clk`` runs. A read that ends with ``apb_slverr``
returns 0. The APB master must honour these rules:

* While STATUS bit 0 is set, from the second ``clk`` edge after ``rst_n``
  falls until the fourth or fifth ``apb_clk`` edge after ``clk``'s logic
  leaves reset, a TOKENS access, a read of TOKENS, CREDITS, a counter or
  CREDIT_LOST (release 1.1), or a clear of a counter or CREDIT_LOST ends with
  ``apb_slverr`` at its fourth ``apb_clk`` edge and has no effect. One that is
  waiting when ``rst_n`` falls ends the same way within six ``apb_clk`` edges,
  so no access hangs across a reset of ``clk``'s logic while ``clk`` runs.
* ``apb_clk`` can stop between accesses once STATUS bit 1 is set. It must run
  for the reload after a reset of ``clk``'s logic.
* CTRL, WEIGHTS and CREDIT_INIT are sent to ``clk`` together by every write
  to any of them, so write CTRL last after a reset of ``apb_clk``'s logic.
* Write CREDIT_INIT with the link controller's number of frame buffers before
  setting CTRL bit 0.
* ``apb_addr[1:0]`` are ignored, because every register is word aligned.

What the link controller must do
================================

* Take a frame at every edge at which ``frame_valid`` is nonzero. There is no
  back pressure other than credits.
* Return one credit, as ``frame_credit`` high for one edge, for each frame
  buffer it frees. Several credits are several consecutive high edges.
* Never give the block more than 255 credits at once, because its counter
  saturates there.
* Reset its credit state, its expected sequence number and its return-token
  state with ``rst_n``. The block launches no frame from the third edge after
  ``rst_n`` falls, so a packet started before it can end unfinished. It
  restarts its sequence numbers at 0 and empties its token pool, and the
  reload never restores tokens.
* Return every credit for a frame sent before ``rst_n`` rises before the
  block has reloaded its configuration, or not at all. The block drops credits
  while ``rst_n`` is low, and the reload overwrites those that arrive between
  the release and the reload, but a later one is counted on top of
  CREDIT_INIT and leaves one credit too many. Stopping the credit returns when
  ``rst_n`` falls meets this rule.
* Check each tail's CRC and sequence number, and take the return tokens from
  the tails.

What the vaults must do
=======================

* Offer a beat with ``vault<i>_valid`` and treat it as taken only at an edge at
  which ``vault<i>_ready`` is high. ``ready`` is registered, so a vault needs no
  skid buffer for the block.
* Send the beats of a response in order, with ``last`` on the final one, keep
  at most 56 responses open at once (``SLOTS``), and reuse a tag only after the
  last beat of its previous response has been taken.
* Expect ``ready`` low while ``rst_n`` is low, and until the block has
  reloaded its configuration after ``rst_n`` is released. ``ready`` is forced
  low beside the pin without a clock, and the path from ``rst_n`` to every
  ``vault<i>_ready`` is bounded to one ``clk`` period, the 320 ps output budget
  included. A vault therefore sees ``ready`` low at every edge that comes at
  least one period after ``rst_n`` falls. ``apb_ready`` is held the same way by
  ``apb_rst_n``, within one ``apb_clk`` period.

Resets and test
===============

``rst_n`` and ``apb_rst_n`` assert asynchronously and can be released at any
time, because each is synchronised inside the block. ``rst_n`` must stay low
for at least 8 ``clk`` cycles and ``apb_rst_n`` for at least 4 ``apb_clk``
cycles, with the clocks running, because the flops behind the synchronisers
are reset on the clock. Either can be asserted alone. When both are asserted
together, as at power-up, the reload completes once both have been released,
in either order.

In functional mode ``scan_en`` and ``test_mode`` are held low. In shift mode
both clocks run at 5 ns, ``scan_en`` opens every clock gate and ``test_mode``
holds the reset synchronisers transparent.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Clock
   * - 0 to 7
     - ``u_vault0`` to ``u_vault7``, four partition chains joined in each
     - ``clk``
   * - 8 to 10
     - The top's ``clk`` flops
     - ``clk``
   * - 11
     - The top's ``apb_clk`` flops
     - ``apb_clk``

Release 1.1
===========

Release 1.1 adds one APB register, CREDIT_LOST at 0x018, which counts the
credits that the credit counter drops because it is full (see the interface
specification, Credits and Register map). Software that reads 0x018 on a
release 1.0 block gets ``apb_slverr``, and on release 1.1 the count.

The change was made as an ECO on the routed top of release 1.0, so that for
integration the block stands where it stood:

* The outline, the pins, their order and shapes, the power grid and the
  partitions are those of release 1.0. ``make handoff`` checks that the pin
  order of the ECO's database equals release 1.0's, and the sign-off's frozen
  check found no start cell moved.
* The partition's GDS, abstract, Liberty, netlists and wires are release
  1.0's, so its clock budget of 300 ps and its port budgets stand.
* The top's GDS, netlists, wires, abstract and Liberty are new, written from
  the ECO's database. The top gained 443 cells and lost 310, all in the APB
  block, the request crossing, the error counters and the credit counter.
* The top's worst paths did not move: flat setup +5.3 ps and hold +8.3 ps,
  insertion 547.4 ps and skew 69.2 ps. The clock report of each placement
  was written again from the ECO's extracted block, and the partitions' pins
  lie within -3.4 to +10.8 ps of their budget, as at release 1.0.
* The constraints of both modes are unchanged.

Release 1.2
===========

Release 1.2 changes no port, register or pin. ``clk``'s reset state reaches
the APB logic through a two-flop synchroniser, so STATUS bit 0 and the reload
after ``rst_n`` come two ``apb_clk`` edges later than in release 1.1 (see the
interface specification, Register map and Timing on clk). Software that waits
for STATUS to read 2 after a reset of ``clk``'s logic needs no change.

The change was made as an ECO on the routed top of release 1.1. The outline,
the pins and the partitions stand as before. The top gained four cells (two
flops and two inverters) beside the APB block, and its GDS, netlists, wires,
abstract and Liberty are written from the new database. Flat setup is
+5.3 ps, hold +22.8 ps at SS and +8.3 ps at FF, insertion 547.4 ps and skew
69.2 ps, and the partitions' pins lie within -3.4 to +10.8 ps of their
budget.

Release 1.3
===========

Release 1.3 changes no port, register or pin, and no timing figure of the
interface specification. It makes the register handshakes hold when the APB
logic sees a reset of ``clk``'s logic late. An access that ``clk`` has carried
out ends with its value or its effect, one that it has not ends with
``apb_slverr`` and has no effect, and ``clk``'s logic takes no request after a
reset that the APB logic raised before it saw the reset. A waiting access can
therefore end one ``apb_clk`` edge later than in release 1.2 (within seven
edges after ``rst_n`` falls), and one that ``clk`` acknowledged just before its
reset now ends without error (see the interface specification, Access rules).

The change was made as an ECO on the routed top of release 1.2. The outline,
the pins and the partitions stand as before. The top gained 191 cells and
lost 165, all in the APB block and the two crossings, and its GDS, netlists,
wires, abstract and Liberty are written from the new database. Flat setup is
+5.3 ps, hold +22.8 ps at SS and +8.3 ps at FF, insertion 547.4 ps and skew
69.2 ps, and the partitions' pins lie within -3.4 to +10.8 ps of their
budget.

Hand-off views
==============

``make handoff`` builds both levels from a clean checkout through the whole
flow, and the ECO tops of releases 1.1, 1.2 and 1.3, and writes the hand-off
to ``build/handoff/<level>/``. The top's files are those of release 1.3 (see
Release 1.3 above), and the partition's those of release 1.0. Each file is
rebuilt when the content of its inputs changes, and ``make handoff-<level>``
builds one level. The read-back alone is ``make handoff-readback``. The files
below are those that ``make handoff`` wrote from the databases of L33.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``<level>.gds``
     - Layout. The top's holds the eight partitions merged in. The SRAM banks
       (``fakeram_256x128``) have no layout in the kit and stay empty cells
   * - ``<level>.lef``
     - Abstract with the signal and supply pins
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of each corner, written in a session of its own from the
       flow constraints without driving cells, so that no arc carries a
       driver's delay. The top's model of each corner is written with the
       partition's model of the same corner
   * - ``<level>.v``
     - Final netlist without taps, fill, decaps and supply pins, written from
       the final database. The rule fails unless it equals the final netlist
       that the equivalence check proves equal to the RTL
   * - ``<level>_physical.v``
     - Final netlist with every instance (the partition's 87,222 with 50,720
       taps, fill and decaps, the top's 640,063 with 579,957) and its supply
       pins
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Extracted wires for each corner of the sign-off, from the final
       database with the kit's extraction rules
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of each mode. They source the sign-off's ``sdc.tcl``, which
       places the port delays at the mean clock arrival
   * - ``budgets.csv``
     - Budget table of the modes, as in the generated budget documents
   * - ``readback.txt``
     - Result of the read-back below
   * - ``pin_order.csv`` (top)
     - Pin order, as described under Pins
   * - ``clock_report.txt`` (top)
     - Clock report of the flat block at the slow and fast corners, with the
       partition clock pins, the top's registers by group, the reference and
       the port registers of each interface

Read-back of the views
----------------------

The read-back loads each corner's Liberty with the abstract in a fresh
OpenROAD session, writes a wrapper with one instance of the level, links it
and times every port with the clock propagated, so that the model's own clock
tree counts. It fails on a warning, on a pin that the abstract and the model
do not share, on a clock that times no port, and unless every clock to output
shortens from the slow corner to the typical and from the typical to the fast.
Times are from the edge at the level's clock pin. Setup is how long before the
next edge an input must settle, and hold how long after the edge it must stay.

``make handoff`` on the databases of L33 read all six views back without a
warning. The partition's 711 pins and the top's 1,900 matched their abstracts,
and the corner order held.

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Ports timed
     - Setup, worst (slow / typical / fast)
     - Hold, worst
     - Clock to output
   * - Partition, ``clk``
     - 171 inputs, 538 outputs
     - 145.4 / 104.2 / 84.3 ps
     - 167.8 / 131.0 / 114.9 ps
     - 227.3 to 429.0 / 175.1 to 313.2 / 147.6 to 249.8 ps
   * - Top, ``clk``
     - 1,266 inputs, 535 outputs
     - 210.7 / 94.8 / 35.6 ps
     - 353.3 / 298.9 / 276.6 ps
     - 589.1 to 1,790.8 / 454.8 to 1,273.9 / 383.7 to 996.5 ps
   * - Top, ``apb_clk``
     - 46 inputs, 35 outputs
     - 538.6 / 341.6 / 236.8 ps
     - 0.9 / 9.7 / 14.7 ps
     - 154.4 to 238.7 / 110.0 to 166.5 / 85.3 to 125.6 ps

The longest clocks to output of both levels are on scan outputs, which are
timed in shift at 5 ns. Of the top's functional outputs, ``frame_data`` is the
latest: 694.9, 525.5 and 434.4 ps from the ``clk`` pin, which is 237.5, 156.6
and 111.3 ps after the reference arrival at the three corners, within the
333 ps that the frame budget allows. These were timed on the views of L33 as
the read-back times them. No arc reaches the partition's ``test_mode``, and
none the top's ``apb_addr[1:0]``. The top's test inputs (``scan_in``,
``scan_en`` and ``test_mode``) have hold arcs only, because the flow
constraints leave them out of setup, so hold is timed on 1,279 inputs of
``clk`` and 49 of ``apb_clk``. Nine of the top's outputs are also reached
straight from an input, every ``vault<i>_ready`` from ``rst_n`` and
``apb_ready`` from ``apb_rst_n``, in at most 245.7 ps at the slow corner.

Not checked
===========

* The top's whole sign-off run of L33 is described in the sign-off record of
  the runs. Its first power and IR checks gave the partitions no power, because
  the partition's own run was under way, and were run again once it had
  passed. The sign-off found no pin over its slew limit at any corner (worst
  0.283 ns against 0.32 ns at the slow corner) and no port that meets logic
  without a buffer.
* The sign-off's clock check, which bounds the port registers to the
  reference, was not part of the slack and electrical run on L33. The offsets
  of the port registers given above are read from that run's arrivals.
* That the neighbouring registers are clocked at the reference arrival is
  assumed, not checked.
* The kit's extraction rules hold one model, so the three SPEF files carry the
  same values. The extractor takes the resistance of M8, M9 and V9 from their
  sizes, because the technology LEF gives none, while the sign-off sets its own
  via resistances.
* The read-back checks that the views load, link and time in the right corner
  order. It does not compare their arcs with the flat timing of the netlists.
* Timing, power and IR drop around the banks rest on the abstract SRAM model
  of the kit, which has a typical view only and is derated by 10%. These
  figures are estimates, and the GDS holds no layout of the banks.
* The DRC of the top's whole sign-off run of L20 covered a fifth of its
  windows.
* The four-state reset simulation holds ``rst_n`` low until ``apb_clk`` has
  made three edges with ``apb_rst_n`` low. A shorter ``rst_n`` at power-up is
  not checked on the netlist.
