Top: relays on the long drops and reset removal
===============================================

Runs L18 to L24 took on three misses of the top's sign-off on run L16: slew on the drops from the
partitions' south edges, removal at the reset synchronisers in shift mode, and ports that meet
logic with no buffer. They ran on 2026-12-21 between 19:30 and 21:30, each in a worktree of its own
with four threads, on the 56-slot partition of run S4.

Slew on the drops
-----------------

On L16 every drop that runs over another partition reached the landing with too slow an edge.
The partition's pin showed 17 ps of slew, so the wire alone set it::

   L16 sign-off  slew/func/SS: 858 pins over; worst u_landing_column3.vault[0].lane[1].flit[56] 0.6568 ns
   L16 by source  vault2 (372 to 390 um)  505 of 512 over, up to 657 ps
                  vault1 (339 to 350 um)  278 of 512 over, up to 625 ps
                  vault5 (220 to 230 um)  13 of 142 over, up to 403 ps
                  vault4 (185 to 190 um)  none over, up to 283 ps

No row stands over a partition, but the channels between partition rows and the band have rows.
From L18 on, a drop longer than 200 um gets a relay (BUFx6f) in the rows just below a partition
of its column, the lowest that its driver reaches, until the rest is within 200 um. That gives
2,148 relays: vault 1's drops below vault 4, vault 2's below vaults 5 and 7, and vault 5's below
vault 7. On L20 the sign-off read 54 pins over at the slow corner, worst 0.443 ns, all on relayed
or direct drops of 154 to 191 um. A relayed drop of 186 um carried 65 fF at the sign-off's
extraction, twice what M7's own capacitance gives, since 500 drops run side by side at the least
spacing. L22 gave the drops twice the M7 spacing: global routing then read 6.8% of the die over
capacity and -296.7 ps, and the run was stopped. L24 drove the relayed drops with BUFx12f relays
in place of BUFx6f: sign-off then read 21 pins over (worst 0.403 ns, at hold buffers behind the
direct drops of vault 4), but setup missed by 8.1 ps on 94 vault 5 inputs, so the layout of L20
was kept.

Hold on the drops
-----------------

L18's clock stage, on placement parasitics, gave the drops 10,447 hold buffers (hold missed by
34 ps on average over 2,590 ends). Once the relays and global routes were in, a vault 0 drop with
three of these buffers met hold by 74.8 ps at the fast corner. From L19 on, the clock stage keeps
the drops held and global route repairs their hold. The hold buffers' share of the top's cell
area did not fall: 8.2% at the clock stage and 21.2% at global route on L20, against 11.2% and
12.2% on L18. The relays make the long drops faster, and global route pads them again.

Removal at the reset synchronisers
----------------------------------

In shift mode the tester drives rst_n and apb_rst_n at the mean clock arrival, and the
synchronisers are clocked after it. The flow constraints left hold from both resets out, so no
repair saw the removal check::

   L16 sign-off  removal/shift/SS: -80.582 ps, rst_n to u_main_reset_sync.u_second/RESETN

The flow constraints now ask for at least 128 ps (the 120 ps skew limit and 8 ps of hold
uncertainty) from each reset to its synchroniser's clears, and leave only the other registers out
of the resets' hold. Hold repair pads the two paths, and the removal check passed at sign-off on
L20 in both modes.

Route at the first channel's mouth
----------------------------------

L18 routed with 20 violations after three calls of the router, all within 1 um of the strip's
east edge at the mouth of the channel between the first two partition rows, where global routing
had read 123% of what detailed routing can fill (122% on L16, which routed clean). Extraction then
refused the layout (24 faults). L19 kept cells out of the mouth with a soft blockage: vault 2's
bus then went by the second channel, and global route ended at -88.2 ps, so the run was stopped.
L21 held back 40% of the tracks there in global routing instead: it routed clean but missed hold
at sign-off by 5.7 ps on 72 vault 0 inputs. L20 has neither, and lets the router go on from its
own wires for up to five calls. It routed clean with the first call.

Port buffers
------------

L20's setup repairs run with -skip_buffer_removal, but the design repair still took out most of
the 57 buffers that the placement gives inputs that meet logic, and sign-off found 60 ports without
one. L23 kept the buffers with dont_touch: its placement ended at -75.1 ps, the first channel's
mouth read 140% at global route, and global route ended at -93.9 ps on the merge register, so the
run was stopped. The ports stay an open item.

Results
-------

.. csv-table::
   :header: Run, Change, Place ps, Groute ps, Router violations, Final setup / hold ps, Sign-off
   :widths: 6, 34, 8, 9, 9, 12, 22

   L18, relays; clock-stage hold on the drops; removal bound, -10.0, +3.9, 20 (3 calls), -, -
   L19, L18 with drops held at the clock stage and a soft blockage at the mouth, -, -88.2, -, "stopped", -
   L20, L19 without the blockage; router called until clean, -54.4, -40.0, 0, +11.8 / +8.2, "setup +5.7, hold +8.1, slew 54 pins (0.443 ns), 60 ports"
   L21, L20 with 40% of the mouth's tracks held back, -54.4, -35.9, 0, +6.8 / +8.1, "hold -5.7 (72 ends), slew 30 pins (0.488 ns)"
   L22, L23 with twice the M7 spacing on the drops, -86.5, -296.7, "failed", -, -
   L23, L20 with the port buffers kept, -75.1, -93.9, -, "stopped", -
   L24, L20 with BUFx12f relays, -76.5, -5.0, 0, +5.1 / +8.3, "setup -8.1 (94 ends), slew 21 pins (0.403 ns), 59 ports"

Placement slack moves by up to 80 ps between runs whose netlists differ only in a few hundred
cells, on the scheduler's start decision, vault 2's input bus and the merge register. The finish
stage closes what global route leaves on L20, but that margin is not shown to hold for other
placements.

Checks of the assembled block on L20
------------------------------------

The flat timing and cell mix scripts (``make target-checks``) read the final netlists and
extracted wires of commit ``fe752bb`` (the layout of L20)::

   FAIL setup_slack: worst -38.2 ps, vault2_data[127] to vault[2].u_port.beat_data[127]
   PASS insertion_delay: latest late arrival 646.3 ps (limit 650.0 ps)
   FAIL skew: 166.3 ps (limit 120.0 ps), 437.1 ps at a partition reset register to 603.5 ps in u_vault1
   PASS pin_budget_u_vault0, u_vault2 to u_vault7: -3.4 to +8.4 ps from 300 ps (limit 20.0 ps)
   FAIL pin_budget_u_vault1: +106.8 ps from 300 ps
   PASS hold_slack (fast, func and shift): worst +3.9 ps
   PASS slvt_assembled: 19.85% of cells (limit 28.0%)
   PASS hold_buffers_assembled: 6.87% of cell area (limit under 7.0%)
   FAIL hold_buffers_accordion_rsp: 21.85% of the top's own cell area

The finish stage read ``u_vault1/clk`` 75.4 ps early on the extracted wires and gave it five delay
buffers without a place. The channel west of ``u_vault1`` has no rows, so the legalizer put them
in turn in the first channel (y 573.5 um) and in the north margin (y 718.7 um), and the clock went
back and forth over 145 um three times. The same run put every other partition pin within 8.4 ps
of its budget. A trial of the finish stage on L20's routed database, with eight threads and the
delay buffers placed at the driver of the pin's net (``insert_buffer -location``), put every
partition pin between 296.5 and 314.4 ps on the final wires (u_vault1 at 298.3 ps), with setup
+3.8 ps, hold +8.2 ps and no router violations. That fix changes the final layout, which has been
signed off as it stands, so it is left for the next run; the skew and the late pin stand with the
flat timing's open item.

Unchecked and failing
---------------------

The slew misses and the ports without a buffer remain, and stand in ``signoff/pending``. The
top's hold buffers take 21.85% of its own cell area and 6.87% of the assembled block's, close to
the limit of 7%. The flat skew (166.3 ps) and the pin latency of ``u_vault1`` (+106.8 ps) miss
because of the delay buffers described above.
