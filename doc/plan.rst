==================
accordion-rsp plan
==================

accordion-rsp collects read responses from eight vaults of a stacked-memory
cube, holds each response until its last beat has arrived, and sends it to the
link controller as one contiguous packet. Frames leave at four 128-bit FLITs a
cycle of ``clk``, 512 bits at 1.41 GHz, which is 722 Gb/s. The die carries
four of these blocks, one for each link.

The block is built in ASAP7 in two levels. The vault partition
(``vault_partition``) is hardened once and placed eight times, as
``u_vault0`` to ``u_vault7``. The top (``accordion_rsp``) holds the merge, the
frame packer, the tail sealer, the APB registers and every signal pin. The
planned size is about 36,000 cells and four SRAM macros in each partition and
33,000 cells at the top, about 320,000 cells and 32 macros in all.

This plan is the specification of the design, its floorplan and its clocking.
What you see at the ports and registers is specified in the interface
specification, and what chip integration must provide in the integration
notes.

Units
=====

Vault partition
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Ingest
     - Four-entry input FIFO behind the registered ``vault_ready``. SEC-DED
       syndrome and correction of both halves of a beat, tag match against the
       open slots, and the data term of the CRC
   * - Slot table
     - ``SLOTS`` entries in flops, each with its state (free, open, complete,
       draining), tag, expected beat, CRC state and error flags. Ingest, the
       drain and the completion scan write it in the same cycle
   * - Reorder banks
     - Four ``fakeram_256x128`` behind the ``bank_ram`` wrapper, holding two
       copies of every beat
   * - Completion scan
     - Takes complete slots in order of completion and folds the header into
       each slot's CRC
   * - Drain
     - Reads up to four beats a cycle, each bank at its own row, builds whole
       FLITs with the half-FLIT shift into a 24-FLIT prefetch buffer,
       announces each packet to the top, and fills the lanes the top assigns

``SLOTS`` sets the size and may take any value from 12 to 56. It bounds how
many responses a vault can interleave before its port stalls. Trial synthesis
gave about 250 cells a slot, and even 56 slots left the partition under the
planned 36,000 cells, so 56 is the default.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Port registers
     - Every signal port is registered beside its pin, in the west strip
   * - Frame scheduler
     - Keeps a queue of announced packet lengths for each partition. For each
       frame it gives the four lanes, in link order, to the rest of the current
       packet and then to whole new packets in weighted round-robin order, at
       most two starts a frame. It sends each partition a four-bit lane mask
   * - Landing stages
     - One below each column of partitions. Each holds the hop registers of
       its column's FLITs and ORs the column's granted lanes
   * - Frame packer
     - ORs the three columns' lanes into one frame in the merge register.
       Exactly one partition drives each valid lane, which the testbench
       asserts
   * - Tail sealer
     - For each lane that holds a tail, inserts the next sequence number and
       return tokens and finishes the CRC with an XOR and an inversion. One
       frame can hold two tails
   * - Credit counter
     - Counts frame credits. A frame is scheduled only when a credit is
       available, so nothing is in flight without one
   * - APB registers
     - Configuration, token pool access, counters and status, on
       ``apb_clk``, with handshakes to ``clk``

Data formats
============

The interface specification gives every format bit by bit (sections Error
correction and Packets). This section gives the reasons behind them.

A beat is 128 data bits and two (72,64) SEC-DED codewords, one for each 64-bit
half, so each half is decoded on its own in one cycle. A packet is a 64-bit
header, the N beats and a 64-bit tail, 2 to 9 FLITs. Because the header is
only 64 bits, every beat sits half a FLIT later than its own boundary. The
drain builds a FLIT from the high half of one beat and the low half of the
next, so it needs two consecutive beats of a packet in the same or adjacent
reads.

The CRC runs over the header, the data and the low half of the tail, in link
order. The header is known only when the response completes, because its
flags depend on every beat. Each slot therefore runs its CRC over the data
alone from a zero state. At completion the scan folds in the header's
contribution, which is the CRC state after the header (from the initial value)
multiplied by the constant matrix that advances a state over 128·N bits. The
eight 32x32 matrices are constants of the RTL.

The partition hands the top this state already advanced over 32 zero bits,
which is one more constant matrix, in bits 127:96 of the tail FLIT. Because
the CRC is linear, the tail's low word then adds only its own term, the state
that its 32 bits give from a zero state. The sealer computes that term from
the next sequence number and the tokens before the frame's last cycle, so
that cycle holds only an XOR and the final inversion beside the merge.

Vault partition
===============

Ingest and the slot table
-------------------------

A beat 0 takes the next free slot in rotating order. A later beat finds its
slot by tag among the open slots. The decode stage reads the slot table and
the write stage writes it two cycles later, so decode sees the table with the
pending updates of the data and write stages applied (allocation, closing,
expected beat and CRC). Without this forwarding, beats of one response on
consecutive cycles would be taken for a protocol error. A slot becomes
complete when its last beat has been written to both banks and its header has
been folded into the CRC.

Three beats are already committed when the partition lowers ``vault_ready``,
because the partition's ready register, the top's ready register and the
top's input register lie in the loop. ``vault_ready`` is therefore registered
from the FIFO count before the edge and the stall of the same cycle. It is set
only when the FIFO held at most one beat and ingest does not stall, where a
stall is a write waiting for its banks or a beat 0 held in decode for want of
a slot. With this rule four FIFO entries are enough, and three overflow.

The protocol-error rules in the interface specification keep a slot from
being lost when a vault breaks the protocol. Two of them need care in the
pipeline:

* Rule c closes the open response at once, which takes one decode cycle, and
  the beat 0 allocates a new slot in the next decode cycle, or waits there for
  one. Restarting the response in its open slot would write a bank row twice.
* Rule e applies only when every slot is still open after the updates in
  flight. A close or a last beat in the data or write stage leaves its slot
  not open. The beat 0 stays at the head of the FIFO until the closed slot has
  drained, and because the pending close is forwarded, rule e closes one slot
  and counts once.

Bank layout
-----------

Each bank is 256 rows of 128 bits. Beat b of slot s is written twice in one
cycle, to two different banks:

* copy A to bank (b + s) mod 4, row 2s + b[2]
* copy B to bank (b + s + 2) mod 4, row 128 + 2s + b[2]

Beats 0 to 3 of a slot thus lie in one row of copy A across all four banks,
and beats 4 to 7 in the next row. With ``SLOTS`` at most 56, copy A uses rows
0 to 111 and copy B rows 128 to 239. Starting each slot at bank s mod 4 spreads
the short responses of neighbouring slots over all banks. Copy B, rotated by
two banks, lets the drain read the first beats of a second packet from the
banks that the first leaves free.

Drain and read policy
---------------------

Each bank does one access a cycle. A drain read takes priority over an ingest
write. A write needs both of its banks in the same cycle and waits while
either is read, which stalls the ingest pipeline behind it. A close or an
orphan writes no bank, so it never waits.

A drain read takes the next row of the oldest complete slot. It fills the
banks that this row leaves free with the first beats of the next complete
packet, from copy A or copy B, whichever bank is free. Each read therefore
yields at least four FLITs. Two 1-beat packets give four, and a row of three
beats gives four with the tail. Draining in order of completion keeps two
packets with the same tag in the order their responses were closed, which is
the only packet order the interface specification requires.

The drain announces a packet to the top on ``pkt_start`` in the cycle in which
it starts the packet's first read, once it has reserved the packet's space in
the prefetch buffer and, for a packet of two rows, the next cycle's read for
its second row. Every lane that the top assigns therefore has its FLIT by the
time the lane mask arrives. The header fields and the folded CRC are copied
with the packet's last read, and the slot is freed in that cycle, so a new
response can never overwrite the CRC of a packet still in the buffer.

The prefetch buffer holds 24 FLITs. An announced FLIT leaves four cycles after
its announcement at the earliest, so 16 entries keep four FLITs a cycle
flowing, and 8 more hold one read's worth.

Pipeline and header latency
---------------------------

Edge 0 is the edge at which the top's vault port register captures a
response's last beat. The limit is 13 edges to the frame port register with
nothing else waiting. The plan first took 11 and left two for stages that
timing may add. One of them went to the merge register (edge 11), because a
FLIT cannot cross from a partition's south edge to the packer in one cycle
(see One-cycle hops), so the design now takes 12.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Level
     - Step
   * - 0
     - top
     - Vault port register
   * - 1
     - partition
     - Input FIFO
   * - 2
     - partition
     - Syndrome, tag match
   * - 3
     - partition
     - Corrected data, CRC data term
   * - 4
     - partition
     - Slot CRC update, bank write, slot complete
   * - 5
     - partition
     - First read started, packet announced on ``pkt_start``
   * - 6
     - top
     - Length queue. The partition captures the row
   * - 7
     - top
     - Scheduler assigns lanes. The partition assembles FLITs into the
       prefetch buffer
   * - 8
     - partition
     - Lane mask received
   * - 9
     - partition
     - ``pkt_flit`` port register
   * - 10
     - top
     - Hop register in the column's landing stage
   * - 11
     - top
     - Merge register
   * - 12
     - top
     - Seal, frame port register

Every path between the partition and the top runs from a port register to a
port register in one cycle (edges 0 to 1, 5 to 6, 7 to 8 and 9 to 10). The
interface specification lists the partition's ports and the timing at its
boundary.

Top
===

Scheduler
---------

For each frame the scheduler first gives lanes to the rest of the packet in
progress, then to whole new packets. A frame holds at most two packet starts,
so up to three packets can lie in it, and the continuing packet and both
starts may come from one partition. Two starts always suffice for a full
frame, because a packet has at least two FLITs. The merge order between
vaults is a weighted round robin with a 4-bit weight for each vault. The
interface specification gives its exact rule.

The update of the lane offset and the choice of up to two starts must close in
one cycle. They are the hardest logic in the design and are written and timed
first, together with the slot table.

A partition fills its lanes in ascending lane order with its next FLITs, so it
may fill lanes that are not adjacent (the end of one packet in lane 0 and the
start of its next in lane 3) and order is still kept.

Credits and the configuration
-----------------------------

The credit counter and the rules for loading it are given in the interface
specification, section Credits. The configuration lives on
``apb_clk`` and reaches ``clk`` by a four-phase request and acknowledge
handshake with the data held stable. The data crosses from a holding register
that ``apb_rst_n`` does not clear, so a reset of the APB side during a
transfer cannot change the data while ``clk`` samples it. Token writes,
counter reads and clears use a second handshake of the same kind.

Clocks, resets and test
=======================

Clocks
------

``clk`` (709 ps) enters at the middle of the west edge from the die's clock
spine, and ``rst_n`` comes from the spine too, in the pin beside it. The top
builds one tree to its own registers and to the eight partition clock pins,
and each partition builds its own tree from its pin.
``apb_clk`` (10 ns) is asynchronous to ``clk``. In shift mode both run at
5 ns. The clock latency and skew budgets are derived under Floorplan.

Resets
------

Resets are synchronous throughout, because ASAP7 has no scan flop with an
asynchronous reset. ``rst_n`` is synchronised at the top by ``reset_sync``
(asynchronous assertion, two-flop release) and reaches each partition through
two more plain flops. ``apb_rst_n`` is synchronised on ``apb_clk`` the same
way. The only asynchronous paths are these synchronisers and the gates beside
the pins that force ``vault<i>_ready`` and ``apb_ready`` low while their own
domain's reset is asserted. Each of these paths has a bounded delay.

``clk``'s reset state is caught on ``apb_clk`` by a ``reset_sync`` that
clears without a clock, so that a reset shorter than an ``apb_clk`` cycle is
still seen, and then passes a ``sync_cell`` before the APB logic uses it. While
it is set, an access that needs ``clk`` ends with an error, so no APB access can
hang across a reset of ``clk``'s logic while ``clk`` runs.

Because the APB logic sees that state three ``apb_clk`` edges late, a short
reset can be over before the APB logic stops raising requests. The request
crossing therefore keeps a reset notice on ``clk`` that every reset sets unequal
to the APB logic's reply, and both receivers serve only a request that rose
while notice and reply were equal. The APB logic answers at once, at an edge at
which it raises no request, so a request that it raised before it saw the reset
is never taken after it. Both acknowledges and the access result stay until the
request falls, through a reset too, and a waiting access waits one edge after
it sees the reset for an acknowledge that may trail it. What a reset of each
domain does is specified in the interface specification, section Resets.

Synchronisers
-------------

Every crossing goes through a wrapper (``sync_cell``, two flops, or
``reset_sync``). The data that goes with a request is held stable until it is
acknowledged, and its path is bounded to one ``clk`` period in both
directions.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Signal
     - Direction
     - Cell
   * - ``rst_n``
     - into ``clk``
     - ``reset_sync``
   * - ``apb_rst_n``
     - into ``apb_clk``
     - ``reset_sync``
   * - ``clk``'s reset state
     - ``clk`` to ``apb_clk``
     - ``reset_sync`` to catch it, then ``sync_cell``
   * - Configuration request, access request
     - ``apb_clk`` to ``clk``
     - ``sync_cell`` each
   * - Configuration acknowledge, access acknowledge, reload request,
       configuration loaded, reset notice
     - ``clk`` to ``apb_clk``
     - ``sync_cell`` each
   * - Reply to the reset notice
     - ``apb_clk`` to ``clk``
     - ``sync_cell``

Scan and clock gating
---------------------

Every flop except the synchronisers' is scanned. Each partition has four
chains, stitched by placement. At the top, each partition's four chains are
joined into one, which gives chains 0 to 7 for ``u_vault0`` to ``u_vault7``.
The top's own ``clk`` flops form chains 8 to 10, and its ``apb_clk`` flops
chain 11, so no chain mixes the two clocks and K = 12. In shift mode
``scan_en`` opens every clock gate and ``test_mode`` holds the reset
synchronisers transparent, so the pin's reset drives the synchronised reset.

Register groups that load only on an enable, such as slot entries and
prefetch buffer entries, are clock gated through the ``clock_gate`` wrapper
around ``ICGx1_ASAP7_75t_R``.

With about 8,000 flops in a partition (an estimate from the slot table, the
prefetch buffer, the FIFO, the pipeline and the port registers), each joined
chain holds about 8,000 flops and shifts in about 40 us at 5 ns. The top's
chains are shorter. Chain lengths are to be measured after scan insertion.

Floorplan
=========

Partition
---------

The partition is square and routes on M1 to M6. Its outline follows from 63%
utilization of the core by standard cells, taps and the four banks:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Area
     - Basis
   * - Four banks, 16.72 x 84 um each
     - 5,618 um²
     - Macro abstract
   * - 36,000 cells at about 0.17 um² each
     - 6,230 um²
     - Estimate
   * - Taps
     - about 120 um²
     - Estimate
   * - Total at 63%
     - 19,000 um²
     -

The average cell area is an estimate. About 8,000 of the cells are flops,
counted at the 0.36 um² of the scan flop, and the rest average about
0.11 um². The core is then about 138 um on a side, and with 1.08 um of margin
on each side the outline is about 140 um. The floorplan script derives the
side from the synthesized netlist and rounds it up, and the outline is frozen
at RTL freeze.

The four banks stand along the north edge in two back-to-back pairs (R0
beside MY). A bank's pins lie on its west edge in R0 and on its east edge in
MY, so every pin edge faces logic. The pairs take 67 um of the 138 um core
width. The remaining 71 um forms a west channel and an east channel of about
18 um and a middle channel of about 35 um, which serves two pin edges. Each
bank keeps a halo of 2.16 um. The banks reach 84 um down from the north edge.
Ingest lies along the west edge under the ``vault_`` pins, and the drain, the
prefetch buffer and the ``pkt_`` pins lie along the south edge, below the
banks. The clock pin is at the middle of the west edge. Power comes out on
M6.

Top
---

The top is a rectangle whose west edge is 1.5 times its north edge. A 25 um
strip along the west edge holds the pins and the port registers. East of it
the partitions stand on a grid of three columns and three rows at the north,
with 12 um channels between them and 5 um of margin at the north and east
edges. The south-west site of the grid is left to the top, and the band below
the third row holds the scheduler, packer, sealer and APB logic. A landing
stage stands just below each column, column 1's at the north edge of the
south-west site.

.. list-table::
   :header-rows: 1

   * - Column, row from the north-west
     - Vault
   * - 1,1 / 2,1 / 3,1
     - 0 / 1 / 2
   * - 1,2 / 2,2 / 3,2
     - 3 / 4 / 5
   * - 2,3 / 3,3
     - 6 / 7

The north edge is 25 + 3 x 140 + 2 x 12 + 5 = 474 um, so the west edge is
711 um, and the band is 711 - 5 - 3 x 140 - 2 x 12 = 262 um tall. The top's
own logic (about 33,000 cells, some 5,500 um² by the same average) needs a
small part of the band and the south-west site. The rest holds the routes and
their repeaters, because the size of the top is set by the partitions and the
aspect ratio, not by its cells.

Pins
----

Every signal pin sits on the west edge, in the order of the die's switch
column from north to south: the vault 0 to vault 7 groups, the frames, the APB
port and the test pins. ``clk`` takes the slot at the edge's midpoint and
``rst_n`` the slot just south of it, because both come from the die's clock
spine. The integration notes list the order in full.

The top has 1,874 functional ports (eight vault groups of 159, 517 frame
ports, 83 APB ports, ``clk`` and ``rst_n``) and 26 test ports, 1,900 in all.
On 705 um of edge, after 3 um at each end, the pins take slots of about
0.37 um. The slots alternate between M4 and M6, so each layer holds a pin
every 0.74 um, which is 15 M4 tracks or 11 M6 tracks. A vault group spans
about 59 um, the frames about 192 um, and the APB and test pins about 40 um.

This order puts each group beside its route. Vault 0 faces ``u_vault0`` and
vault 3 faces ``u_vault3``. Vaults 1 and 2 meet the channel north of row 2,
vaults 4 and 5 the channel north of row 3, and vaults 6 and 7 face the open
south-west site. The frame pins face the west end of the band, where the
scheduler, packer, sealer and frame port registers sit, and the APB block is
at the south-west corner.

Routes
------

Vaults 1 and 2 reach their partitions through the channel north of row 2, and
vaults 4 and 5 through the channel north of row 3, each turning north into the
channel west of its partition. Vault 6 crosses the south-west site, and vault
7 crosses it and the north edge of the band to the channel west of ``u_vault7``.

A horizontal channel of 12 um holds 250 M4 tracks and 187 M6 tracks. Its
busiest part carries two vault buses, 318 wires, which is 73% of those two
layers. M2 and the vertical layers stay for the repeaters and the turns. A
vertical channel carries one bus of 159 wires on M5 (250 tracks) and M7
(187), 36% of the two. The horizontal channels are the tightest routing in
the design.

Partition outputs leave from the south edge and run south on M7 over the
partitions below them into the band. A partition's outputs are 533 wires
(``pkt_flit``, ``pkt_valid``, ``pkt_tail``, ``pkt_start``, the lengths and
the events), so at most two buses, 1,066 wires, pass over ``u_vault6`` and
``u_vault7``. Over 140 um, M7 has 2,187 tracks, of which the supply straps
take about 12%, so the buses use about 55% of the rest.

Side by side at the least spacing, these drops carry about 0.34 fF/um, and a
drop of 350 um or more reached 0.66 ns of slew against the 0.32 ns limit. No
row stands over a partition, so a drop longer than 200 um gets a relay buffer
in the rows below a partition of its column: vault 1's drops below
``u_vault4``, vault 2's below ``u_vault5`` and ``u_vault7``, and vault 5's
below ``u_vault7``, 2,148 relays in all. A drop or relayed segment still
crosses a whole partition, 154 to 191 um. Such a segment meets the limit only
if it runs straight, so every drop of 100 um or more is held to its straight
length at each global route, and the relays of a partition are spread over 16
rows. The last segments of vault 1's drops, 188 um from the channel above
``u_vault6`` to the landing of column 2, are the heaviest, and the finish
stage gives the relays of the drops over 45 fF a BUFx10.

Layers and power
----------------

A partition routes on M1 to M6 and brings its supply out on M6. The top
routes signals to M7. Its supply straps on M7 land on the partitions' M6
pins, and a mesh on M8 and M9 carries the supply, with the M9 straps as the
top's supply pins. The M8 straps stand at half the M9 pitch (5.4 um), which
shortens the M8 and M7 runs to each partition pin, since the sign-off draws a
partition's current at the middle of its pins.

The static IR drop limit of 2% for each rail is divided between the
levels, because their drops add. A partition gets 0.5% and the top 1.5%. Each
SRAM macro is taken at 4 mW, so the banks of one partition draw 16 mW and the
32 banks 128 mW. The IR figures rest on this assumption and on an abstract
SRAM model, so they are estimates until SRAM power data replaces it. The
logic's power is to be measured with the activity of the sustained workload.

Clock latency and skew
----------------------

The farthest partition clock pin, on the west edge of ``u_vault2``, is about
610 um from the clock pin by Manhattan distance (329 um east and 280 um
north). A buffered clock route in ASAP7 at the slow corner takes about 50 ps
for each 100 um, so the top's tree reaches the partition pins in about 300 ps.
The nearer pins are balanced to the same figure. Each partition's tree takes
about 150 ps from its pin to its flops and banks across 140 um, and the top's
own registers are balanced near the partitions' flops. The figures below are
planned for the slow corner and are to be measured flat with extracted
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Planned
     - Limit or budget
   * - Latency to a partition clock pin
     - 300 ps
     - Within 20 ps of the partition's budget in all eight placements
   * - Latency inside a partition
     - 150 ps
     -
   * - Insertion delay to flops and SRAM clock pins
     - about 450 ps
     - 650 ps, so 200 ps of margin
   * - Spread of partition sinks
     - ±40 ps (±20 ps at the pin, ±20 ps inside)
     -
   * - Spread of top sinks
     - ±40 ps around 450 ps
     -
   * - Skew over the whole design
     - about 80 ps
     - 120 ps, so 40 ps of margin
   * - Port registers of each level
     - within 30 ps of their mean arrival
     - Checked at sign-off at every corner

Each partition's constraints state 300 ps of clock latency at its clock pin,
and the flat clock report of each of the eight placements shows the figure
reached. The port budgets at both levels count from the mean clock arrival at
the port registers. The integration notes give what this assumes of the
registers beside the block.

One-cycle hops
--------------

A hop between a partition and the top runs from a port register to a port
register in 709 ps. After 21 ps of uncertainty, the partition keeps 128 ps for
its pin buffer and its register's setup or clock to output, and the top's
register and the route across the outline get 560 ps. The vault bus to
``u_vault2`` is the longest inbound hop, about 400 um from its port
registers.

The first layout put every hop register beside the packer. The FLIT hop from
the south edge of ``u_vault2`` then ran down over two partitions and west
along the band, up to 850 um, and its 4,096 wires met in the packer's box. On
global routes it missed by 345 ps, because the drop alone took 345 ps from the
partition's clock pin. Each column therefore lands its FLITs in hop registers
just below it, at most 366 um of drop, and ORs its own granted lanes there.
The three merged buses, 1,536 wires, run west along the band to the merge
register in the next cycle, about 450 um from column 3.

Hold is the risk on these hops, because the two ends sit on different trees,
each about 500 ps long, and 5% OCV on both takes most of the margin. About
5,600 hop bits cross between the levels (534 out of and about 160 into each
partition), and the FLIT drops from the bottom row have almost no wire. Hold
repair pads each drop at its landing end on extracted wires, in the finish
stage, once the partition pins are on their budget. On global routes the
tree reached the landings 50 ps late, and padding the drops there put 12,150
buffers on hops that met hold on the final wires. The specification's limit
of 7% on hold buffers is read against the assembled block's cell area (the
partition counted eight times and the top once), and the runs report both
levels' own shares as well.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit
     - Plan
     - Status
   * - Cells in a partition
     - 72,000
     - 36,000
     - Estimate
   * - Cells at the top
     - 66,000
     - 33,000
     - Estimate
   * - Partition utilization
     - 63%
     - 63%, outline about 140 um
     - Derived above
   * - Channels
     - at most 12 um
     - 12 um
     - Fixed by the floorplan
   * - SLVT cells
     - at most 28%
     - SLVT only where timing needs it
     - To be measured
   * - Header latency
     - 13 cycles
     - 12 cycles
     - To be measured by the testbench
   * - Link rate
     - 722 Gb/s
     - One full frame a cycle
     - To be measured by the testbench
   * - Clock insertion delay
     - 650 ps
     - about 450 ps
     - To be measured flat
   * - Clock skew
     - 120 ps
     - about 80 ps
     - To be measured flat
   * - Partition clock pin latency
     - within 20 ps of budget
     - 300 ps budget
     - To be measured per placement
   * - Hold buffers
     - under 7% of cell area
     - about 1.5%
     - To be measured
   * - Static IR drop
     - 0.5% partition, 1.5% top
     - 4 mW per SRAM
     - To be measured, an estimate with the abstract SRAM model

Verification
============

The interface specification and a reference model come before the RTL.

Two Murphi models check the protocol before the slot table's RTL is written,
and ``make model`` runs them. The response model follows responses through
ingest with the error rules, completion, the drain, the scheduler's frames,
the sealer's sequence numbers and tokens, the credit counter and the link
controller, with one vault fault and one reset of ``clk``'s logic in each run.
The ingest model steps ingest one edge at a time, from the top's port register
and both ready registers through the FIFO and the decode, data and write
stages, against a drain that takes the banks. Both run at a reduced size (one
vault, two slots, three tags, responses of one to three beats). They leave out
the data, SEC-DED and the CRC polynomial, the weighted round robin between
vaults, the prefetch buffer and the lane timing, the APB side and the link
enable, and runs with two faults or two resets. Liveness is checked only as
freedom from deadlock and, in the ingest model, by a bounded progress count.
The rules that the models forced are stated above and in the interface
specification. ``make model-faults`` builds seven faulty variants, and each is
caught. Their traces map to testbench runs as listed in the design review.

The table gives the runs recorded with the models (Protocol models, section
Results), on four threads each with other jobs on the machine. No check
found an error.

.. list-table::
   :header-rows: 1
   :widths: 34 38 16 12

   * - Configuration
     - Vault behaviour
     - States
     - Time
   * - ``response_protocol``
     - One fault of any rule, one reset
     - 5,046,514
     - 46 s
   * - ``ingest_pipeline``
     - No fault, the drain free to wait
     - 5,821,634
     - 74 s
   * - ``ingest_pipeline_beat_errors``
     - One fault of rule a, b, c or d, two tags
     - 6,121,724
     - 86 s
   * - ``ingest_pipeline_over_open``
     - One response beyond the slots (rule e)
     - 8,098,234
     - 132 s

One self-checking testbench at the top, written from the interface
specification, checks every packet's contents, contiguity, CRC and sequence.
Its runs are the sustained workload (``workload``), the idle-link latency
(``latency``), a reset of each domain alone (``reset_main``, ``reset_apb``),
APB traffic (``apb``), credit starvation with one vault backlogged
(``credit_starve``), short packets from one vault (``short_packets``),
ingest stalls and a full slot table (``stalls``), and ECC and protocol errors
(``errors``).
