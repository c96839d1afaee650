===============================
accordion-rsp integration notes
===============================

accordion-rsp sits on the logic die between the eight vaults of one link and
the link controller, against the die's switch column. These notes give what
chip integration needs to place it, clock it, connect it and check it: the pin
order, the clocks and port budgets, what the vaults and the link controller
must do, and the views that come with the block. The behaviour at the ports is
specified in the interface specification, and the design in the plan.

The figures in these notes are planned. The measured ones come with the
hand-off, in the clock report and the sign-off reports, and the block is not
signed off until every level passes.

Pins
====

Every signal pin is on the west edge. From north to south the pins follow the
switch column: vault 0 to vault 7, then the frames, then APB, then test.
``clk`` takes the slot at the midpoint of the edge and ``rst_n`` the slot just
south of it, because both come from the die's clock spine. Every pin takes a
slot of about 0.37 um, alternately on M4 and M6. Within a group the ports come
in the order listed, and the bits of a bus in ascending order from the north.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Group
     - Ports, north to south
     - Span
   * - Vault i, for i = 0 to 7
     - ``vault<i>_valid``, ``vault<i>_ready``, ``vault<i>_data[127:0]``,
       ``vault<i>_check[15:0]``, ``vault<i>_tag[8:0]``,
       ``vault<i>_beat[2:0]``, ``vault<i>_last``
     - about 59 um each
   * - Frames
     - ``frame_data[511:0]``, ``frame_valid[3:0]``, ``frame_credit``
     - about 192 um
   * - APB
     - ``apb_clk``, ``apb_rst_n``, ``apb_sel``, ``apb_enable``,
       ``apb_write``, ``apb_addr[11:0]``, ``apb_wdata[31:0]``,
       ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - about 31 um
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - about 9 um
   * - Clock and reset
     - ``clk`` in the slot at the midpoint of the edge, ``rst_n`` in the
       next slot to the south
     -

The outline is about 474 um wide and 711 um tall. Supply enters on the M9
straps, which are the block's supply pins. Signals use M1 to M7, and M8 and M9
carry the supply. The block's own IR drop is held to 2% of each rail, 1.5% at
the top and 0.5% in each partition, with each SRAM taken at 4 mW.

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
owns its clock tree. The planned insertion delay from the ``clk`` pin is about
450 ps to every flop and SRAM clock pin at the slow corner, within a limit of
650 ps, and the skew over the whole block is planned at about 80 ps within a
limit of 120 ps.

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
``BUFx4_ASAP7_75t_R`` and every output as loaded with 4 fF.

Clock arrival at the neighbouring registers
-------------------------------------------

The port budgets count from the mean clock arrival at the block's port
registers, not from the edge at the ``clk`` pin. For the frames, data is at
the pins within 709 - 355 - 21 = 333 ps after the mean arrival at the frame
port registers, and the link controller must capture it with a clock that
arrives at that same time, one period later. If the link controller's
registers were clocked at the edge at the ``clk`` pin, the block would have
to drive the frame pins 333 ps after that edge, which its 450 ps tree cannot
do.

The block therefore assumes that the registers beside it, in the vaults and in
the link controller, are clocked at the mean arrival at its own port registers
for that interface, at every corner. This is an integration requirement.
The block's sign-off checks the budgets against this reference but does not
check the assumption, so integration must confirm it from the die's clock
tree. The slow-corner figure is planned. The typical and fast figures are
estimates, scaled by the ratio of buffer delays in the cell libraries. The
clock report of the hand-off gives the measured figures, which replace these.

.. list-table::
   :header-rows: 1

   * - Corner
     - Assumed ``clk`` arrival at the neighbouring registers, after the edge
       at the ``clk`` pin
     - Basis
   * - Slow (SS, 0.63 V, 100 C)
     - about 450 ps
     - Planned
   * - Typical (TT, 0.70 V, 25 C)
     - about 320 ps
     - Estimate
   * - Fast (FF, 0.77 V, 0 C)
     - about 250 ps
     - Estimate

The same holds on ``apb_clk`` for the APB master, where the 4 ns budgets leave
a wide margin.

Partition clock budgets
-----------------------

Each partition's constraints state a clock latency of 300 ps at its clock
pin, at the middle of its west edge. The top's tree delivers ``clk`` to all
eight partition pins within 20 ps of this budget, and the clock report gives
the flat figure at each of the eight placements. The partition's port budgets
are 560 ps on each side of a hop to the top, which leaves 128 ps inside the
partition.

What the link controller must do
================================

* Take a frame at every edge at which ``frame_valid`` is nonzero. There is no
  back pressure other than credits.
* Return one credit, as ``frame_credit`` high for one edge, for each frame
  buffer it frees. Several credits are several consecutive high edges.
* Never give the block more than 255 credits at once, because its counter
  saturates there.
* Have software set CREDIT_INIT to its number of frame buffers before CTRL
  bit 0 is set.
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
  low beside the pin without a clock. The path from ``rst_n`` to every
  ``vault<i>_ready`` is bounded to one ``clk`` period, the 320 ps output budget
  included, so a vault sees ``ready`` low at every edge that comes at least
  one period after ``rst_n`` falls. ``apb_ready`` is held the same way by
  ``apb_rst_n``, within one ``apb_clk`` period.

Resets and test
===============

``rst_n`` and ``apb_rst_n`` assert asynchronously and can be released at any
time, because each is synchronised inside the block. ``rst_n`` must stay low
for at least 8 ``clk`` cycles and ``apb_rst_n`` for at least 4 ``apb_clk``
cycles, with the clocks running, because the flops behind the synchronisers
are reset on the clock. Either can be asserted alone.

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

Hand-off views
==============

The Makefile builds the views of each level (``make views-vault_partition``
and ``make views-accordion_rsp``), and ``make handoff`` collects everything
below in ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - Levels
     - Notes
   * - GDS
     - Partition, top
     - The top's GDS holds the eight partitions merged in
   * - LEF
     - Partition, top
     - Abstract with the pins and the supply pins
   * - Liberty
     - Partition, top
     - Slow, typical and fast. Each corner is written in a session of its
       own, from constraints without a driving cell on the clock port, so no
       arc carries that cell's delay
   * - Netlist
     - Partition, top
     - The routed netlist
   * - SPEF
     - Partition, top
     - Extracted from the routed design with the kit's extraction rules,
       which have one corner
   * - SDC
     - Partition, top
     - Functional and shift modes. The partition's constraints hold its clock
       budget
   * - Partition clock budgets
     - Partition
     - 300 ps at the clock pin
   * - Pin order
     - Top
     - As listed under Pins
   * - Clock report
     - Each of the eight placements
     - Flat latency at the partition clock pin against its budget,
       insertion delay and skew over the block, and the mean arrival at the
       port registers at each corner

The top's own timing uses the partition's Liberty, which leaves out the paths
inside a partition, so the flat timing run with the extracted parasitics of
both levels is the check of the whole block. Timing and power around the banks
rest on the abstract SRAM model in the kit, and those figures are estimates.
