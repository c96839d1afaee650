Top: closing the open items of L20
==================================

Runs L25 to L32 took on the top's misses after the whole sign-off run of L20: slew on the drops,
ports that meet logic with no buffer, the static drop on VDD, the flat skew and u_vault1's clock
pin, and the hold buffers' share of the top. They ran on 2026-12-22 between 01:15 and 03:20, each
with four threads, on the partition of commit ``a831918``. T2 to T6 are trials of the global
route stage alone on the clock-stage database of the run they name.

Hold at global route and the hops
---------------------------------

On L20 the top's hold buffers were 21.85% of its own cell area. Sorted by path class on the final
wires (``make hold-buffers``, ``accordion_rsp-hold-buffers.rst``), 12,150 of them sat on the hops
from the partitions into the landing registers, and none of those hops would miss hold without
them on the final wires. All were put in at global route, where the tree reached the landing
registers about 50 ps later than on the extracted wires and the partition pins were not yet on
their budget.

L25 left the drops out of global route's hold repair. Their hold misses then stayed in the
timing, and setup repair took itself back because it cost hold slack::

   L25 groute  repair taken back (WNS -40.155, TNS -192.1, area +7.7%): it cost hold slack
               setup -252.3 ps after repair, hold -31.8 ps

From L26 on, global route holds the hops out of hold timing (a hold false path through the
partitions' outputs, taken off again before the stage ends), and the finish stage repairs them on
extracted wires after the partition pins are on budget. Global route's hold repair fell from
21.2% to 10.5% of the cell area, and the final stage met setup (+5.8 ps) and hold (+8.2 ps).

Port buffers
------------

The placement's port buffers are still taken out by the design repair. From L27 on, global route
puts a held buffer (BUFx4f) beside the pin of each port that still meets logic, after its last
setup repair. Inverters and registers count as port cells, as they do in the sign-off, so the
first try, which counted inverters as logic and buffered 156 ports, was stopped. L27 buffered 62
ports, L29 55, and the sign-off's ``port_buffers`` item passes on both (run ``--only
slack,electrical``). The 60 ports of L20 were 54 inputs (the vault valid and APB inputs into
the gates that mask them in reset, and ``apb_rst_n``) and 6 ready outputs driven by their reset
gates.

Slew on the drops
-----------------

The drops that broke the limit on L20 and L27 had routed lengths of 210 to 320 um against 160 to
190 um straight. About a tenth of the 3,500 drops that cross a partition took jogs of up to 60 um
on M6 where they enter and leave the crossing, and some ran down a column channel or the east
margin on M5 instead of crossing at all. The guides of global route already held these detours.
Counting drops whose guides wander more than 15 um sideways:

.. csv-table::
   :header: Run, Change, Drops that wander, Drops detoured over 20 um after routing, Flow slew misses
   :widths: 10, 40, 14, 16, 12

   L27, hops' hold at finish; port buffers, 610, 388, 16
   T2, L27 with no M7 held back in global routing, 614, -, -
   L28, relays of a partition over 16 rows instead of 8, 323, 398, 7
   T5, L28 with each drop held to its straight length, 22, -, -
   L29, L28 with the drops held straight at every global route, -, 4 of 3892, 0

Freeing M7 changed nothing, so its tracks were not what the detours avoided. Spreading the
relays, whose input and output both climb to M7 in the channel, halved them. Holding every drop
of 100 um or more to its straight length plus 15 um, with the tool's per-net length bound (which
also routes those nets first), removed them. The sign-off on L29's layout (``--only
slack,electrical``) then read::

   L20  slew/shift/SS: 54 pins over; worst 0.4426 ns
   L27  slew/shift/SS: 49 pins over; worst 0.4691 ns
   L29  slew/shift/SS: 2 pins over; worst u_landing_column2.vault[0].lane[2].flit[89] 0.3206 ns

On L29, the 40 pins above 0.29 ns were all at the ends of vault 1's relayed drops, 188 um
straight from their relays in the channel above ``u_vault6`` to the landing of column 2. L31 kept
one of them 0.4 ps over (0.3204 ns). L32 placed BUFx12f relays for every last segment over 170 um
(537 relays in that channel), and its detailed route stalled at about 860 violations, so it was
stopped. The flow's own timing reads these drop ends near 0.2 ns, because its extraction gives
them 46 to 49 fF where the sign-off's gave 65 fF on L20, so the flow's slew can't pick them out.
From L33 on the finish stage gives the relays whose drops carry more than 45 fF on the flow's
extraction a BUFx10 (47 relays on L31's layout), and the sign-off reads no slew miss::

   L33  slew/shift/SS: 0 pins over; worst u_landing_column2.vault[1].lane[1].flit[50] 0.2827 ns

Static drop on VDD
------------------

The sign-off's IR check draws each partition's whole current at the middle of each of its M6
supply pins, with M9 ideal. On L20, of the 10.85 mV at ``u_vault6`` about 1.1 mV came along M8
from the M9 strap, 0.9 mV along M7 to the pin's V6 array, 0.3 mV in the V6 cuts and 8.2 mV along
the M6 pin to its middle. Column 2's partitions read worst because their pin middles lie 4.8 and
6.1 um from the nearest M7 straps. A resistor model of the grid over one partition, fitted to
that run (all 16 partition figures within 0.18 to 0.33 mV), gave about 9.5 mV (1.36%) with M8
straps at half the M9 pitch, and about 9.6 mV even with ideal M8 and vias at today's places; only
M7 straps over the pin middles would take on the M6 part, at the cost of drop tracks. L31 lays
M8 at a 5.4 um pitch (1.6 um wide, 1.1 um apart). A run of the sign-off's grid and IR checks
alone on L31 passed the grid, but it gave each partition no power (its IR script lists
``u_vault6`` at 0.0 W), so its 0.94% on VDD says nothing about the partitions' drop and is not
used. The drop of the new grid is read from the whole sign-off run of the final layout.

Partition clock pins
--------------------

The finish stage places the delay buffers on a partition's clock pin at the driver of the pin's
net (commit ``dd71bf5``). From L26 on every pin lands within 20 ps of its 300 ps budget at the
slow corner on the final wires, against u_vault1's +106.8 ps on L20:

.. csv-table::
   :header: Run, u_vault0, 1, 2, 3, 4, 5, 6, 7
   :widths: 10, 9, 9, 9, 9, 9, 9, 9, 9

   L27, 290.6, 298.8, 302.6, 302.1, 295.8, 300.9, 309.8, 318.0
   L29, 301.9, 317.0, 304.7, 300.3, 315.2, 305.1, 301.2, 306.3
   L31, 302.8, 310.7, 306.8, 302.8, 307.4, 302.4, 296.6, 304.7

Results
-------

.. csv-table::
   :header: Run, Setup ps, Hold ps, Router violations, Cells, Cell area um2, Sign-off
   :widths: 10, 10, 10, 10, 10, 10, 40

   L20, +11.8, +8.2, 0, "72,438", -, "setup +5.7, hold +8.1, slew 54 pins (0.443 ns), 60 ports"
   L26, +5.8, +8.2, 0, -, -, -
   L27, +5.2, +8.1, 0, "60,759", "8,298.3", "setup +14.2, hold +1.5, slew 49 pins (0.469 ns), port buffers pass"
   L28, +10.3, +8.4, 0, -, -, -
   L29, +24.4, +8.3, 0, "60,251", "8,068.4", "setup +23.8, hold +8.1, slew 2 pins (0.3206 ns), port buffers pass"
   L31, +5.3, +8.3, 0, "60,098", "8,073.5", "setup +14.7, hold +8.1, slew 1 pin (0.3204 ns), grid passes"
   L33, +5.3, +8.3, 0, "60,098", "8,076.3", "setup +14.7, hold +8.2, no slew miss (worst 0.283 ns), port buffers pass"

L30 is L29's flow built from main (commit ``557bf1d`` with the stage reports), and came out
identical to L29. Setup at the final stage fell from +24.4 ps on L29 to +5.3 ps on L31, whose
placement differs only through the M8 grid: the scheduler's start decision read +45.7 ps on L30
and +5.6 ps on L31 (``reports/final_watched.txt``).

Checks of the assembled block on L33
------------------------------------

The project's own checks ran on L33's final databases (``make target-checks``, ``make
clock-report``, ``make hold-buffers`` and ``make sim-checks``), with the flat session's port
delays counted as at sign-off::

   PASS setup_slack: worst 5.3 ps, u_frame_scheduler.pointer[7] to u_frame_scheduler.quota[0]
   PASS hold_slack: worst 8.3 ps (fast corner, both modes)
   PASS insertion_delay: latest late arrival 547.4 ps (limit 650.0 ps), a prefetch flop of u_vault1
   PASS skew: 69.3 ps (limit 120.0 ps)
   PASS pin_budget_u_vault0 to u_vault7: -3.4 to +10.8 ps from 300 ps (limit 20.0 ps)
   PASS hold_buffers_assembled: 5.45% of cell area (limit under 7.0%)
   INFO hold_buffers_accordion_rsp: 13.13% of the top's own cell area
   PASS slvt_assembled: 19.40% of cells (limit 28.0%)
   SCAN SHIFT PASS (both levels), RESET STATE PASS (netlist and RTL, both reset orders)

The hold buffers of the top by class (fast corner): 7,730 on the vault inputs, 3,285 on the hops
into the landings (12,150 on L20), 1,071 on the port outputs, 455 on scan paths and 99 others.
The vault inputs' buffers are needed, because their port registers are clocked 40 to 64 ps after
the mean arrival from which the input budgets count. At the fast corner the partition pins
arrive 84 to 94 ps before the 300 ps that the partition's constraints state for every corner;
the clock report gives them as INFO.

Scheduler paths on L33
----------------------

The watched paths were reported at every stage of L33 (``reports/<stage>_watched.txt``)::

   place:  scheduler start decision -65.9 ps at u_frame_scheduler.current_remaining[0]
   clock:  scheduler start decision -52.2 ps at u_frame_scheduler.current_remaining[0]
   groute: scheduler start decision -18.7 ps at u_frame_scheduler.current_remaining[1]
   final:  scheduler start decision  +5.6 ps at u_frame_scheduler.current_remaining[2]
   final:  vault 2 input bus        +11.8 ps at vault[2].u_port.beat_data[58]
   final:  merge register           +12.1 ps at u_frame_packer.merged_flits[24]

The worst start-decision path was read again, cell by cell, on L33's placed and final databases
at the slow corner. On both it begins at an ``announce_length0`` register and passes 15 cells
(inverters and AO/OA gates of two to three levels each) to ``current_remaining``. Its cells lie
within 22 x 28 um after placement and within 4 x 31 um at the final stage, and no wire between
them is longer than 17 um, so the path's delay is its gates, not its wires, and placement bounds
would not shorten it. An ``announce_length0`` register reaches the decision only through the
length queue's cut-through, which passes this cycle's announced length to ``first_length`` when
the queue's head is empty, and the decision then compares that length with two, three and four
lanes, chooses the second start for every first start and selects by the first. The path's first
four cells, where that cut-through and compare lie, take 127 ps of its 579 ps.

The other registers of the decision on L33's final wires, worst path each::

   quota           +5.3 ps  from u_frame_scheduler.pointer[7]
   current_active +21.4 ps  from u_frame_scheduler.announce_start[15]
   window         +30.7 ps  from u_frame_scheduler.queue[2].u_queue.head_one
   lane_grant     +49.7 ps  from u_frame_scheduler.announce_length0[26]
   current_vault  +50.0 ps  from u_frame_scheduler.queue[3].u_queue.head_one
   pointer        +81.9 ps  from u_frame_scheduler.queue[7].u_queue.head_one

A change of the RTL after the freeze could start the decision from registered compare flags: the
announce registers and the queue's head registers would carry the three flags with each length.
The hops into the announce registers have 85.7 to 118.8 ps of slack on L33, room for the compare.
That would shorten the paths to ``current_remaining`` but not the worst one, ``pointer`` to
``quota``, which does not pass the lengths. Splitting the decision over two cycles would add a
cycle to the header latency, which stands at the specification's 13 cycles. Neither change was
made: the release is built from the frozen RTL, and a change of it reruns both levels' function
checks and the whole sign-off.

Open
----

- The scheduler's paths are the worst of L33's final stage (+5.3 ps, ``pointer`` to ``quota``)
  and the start decision moved by 40 ps between L30 and L31, whose placements differ only through
  the M8 grid. Both runs left the clock stage at -52 and -59 ps on these paths; L30's global
  route repaired them to +43.9 ps and L31's to -18.7 ps. The cause is 15 to 16 cells of logic in
  one cycle, which the flow closes only by repair; neither placement bounds nor the RTL were
  changed.
- The flow's timing reads the long drops' slew at about two thirds of the sign-off's, so the
  finish stage picks the relays to size by load, a figure calibrated on L29 and L31.
- The flow's own timing of the frame outputs still counts the reference register at its early
  arrival, 42 ps shorter than the sign-off.
