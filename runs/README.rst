Run records
===========

The design is built at two levels. The vault partition (four 256x128 SRAM banks, ingest, slot
table, completion queue and drain) is laid out once and placed eight times in the top, which
merges, packs and seals the packets. Every run below was made on 2026-12-21 with four threads
and the constraints of its level as they stood at the time. Each run that decided something has
a record of its own in this folder, named after its level and subject.

Synthesis size
--------------

The first synthesis of the partition, on the RTL of 07:51 with SLOTS=48, gave 26,947 cells, of
which 8,862 are registers and 183 clock gates. The top's synthesis for its first placement, with
the partition as a black box, gave 22,872 cells with 7,918 registers. Trial syntheses of the
partition alone gave 22,312 cells at SLOTS=12, 29,734 at 48 and 31,769 at 56, which is about 230
to 270 cells a slot. SLOTS=56 comes nearest the specification's estimate of 36,000 cells for the
partition, so it is now the default. With the port registers of run S3 the partition synthesizes
to 28,726 cells at 56 slots, and 36,498 cells stand after its final stage.

RTL freeze
----------

The RTL was frozen at commit ``d2ea527`` on 2026-12-21, after the runs S1 to S4 and L1 to L15. The
outline at freeze is 142.56 x 142.56 um for the partition and 481.68 x 722.52 um for the top.
``runs/signoff.csv`` holds the main figures of both levels' whole sign-off runs, written by the
sign-off command with ``--record``: the partition's on commit ``a831918`` and the top's on the
layout of run L20 (``signoff-whole-runs.rst``).

Layout runs
-----------

Figures are from the flow's own timing at the slow corner (setup) and at the fast corner (hold),
unless a row is marked as sign-off. The SRAM's timing view is typical-only, so every figure on a
path through a bank is an estimate. Placement rows use ideal clocks and placement parasitics,
clock rows the built tree on placement parasitics, global-route rows global-route parasitics and
route rows extracted wires. At the top, placement and global-route WNS is functional (scan_en and
test_mode at 0), and clock-stage WNS covers all paths of the flow constraints. Times are those of
each run's logs, to the minute. Cells are those after the stage, or the synthesized count where
marked (s). A dash means that the run did not reach or did not record the figure.

.. csv-table::
   :header: Run, Level, Date and time, Stage reached, WNS ps, TNS ps, Hold WNS ps, Overflow, Router DRC, Cell area um2, Cells
   :widths: 9, 10, 10, 14, 8, 8, 9, 10, 6, 7, 8

   C0, partition, 2026-12-21 08:15, clock (trial), -9.4, "-1,690", -32.8, -, -, "6,016", -
   P0, partition, 2026-12-21 08:25, place, +19.7, 0, +11.7 (slow corner), -, -, -, "30,467"
   P1, partition, 2026-12-21 09:08, place, +18.2, 0, +13.4, -, -, -, "27,043 (s)"
   C1, partition, 2026-12-21 09:20, clock, -3.5, -19, +6.1, -, -, -, "27,043 (s)"
   C2, partition, 2026-12-21 09:20 to 09:24, clock, -8.2, -32, +6.1, -, -, -, "27,043 (s)"
   G1, partition, 2026-12-21 09:24, groute, -5.5, -80, +6.1, 0, -, "6,088", "27,043 (s)"
   R1, partition, 2026-12-21 09:32, final, -0.2, -0.2, +4.0, 0, 0, "6,088", "27,043 (s)"
   R1 sign-off, partition, 2026-12-21 10:02, "sign-off timing, layout", -0.55 (sign-off), -1.3 (sign-off), +2.4 (sign-off), -, 0, "6,088", -
   R2, partition, 2026-12-21 10:05, final, +1.0, 0, +6.0, 0, 0, "6,066", "27,043 (s)"
   R2 sign-off, partition, 2026-12-21 10:41, "sign-off timing, layout", +2.6 (sign-off), 0 (sign-off), +5.6 (sign-off), -, 0, "6,066", -
   R3, partition, 2026-12-21 10:12 to 10:37, final, -1.1, -1.6, +8.0, 0, 0, -, -
   R4, partition, 2026-12-21 10:37, final, +2.3, 0, +6.2, 0, 0, "6,072", -
   R5, partition, 2026-12-21 11:01, final, +3.0, 0, +3.7, 0, 0, "6,156", "27,501 (s)"
   R5 sign-off, partition, 2026-12-21 12:00, whole sign-off, +3.9 (sign-off), 0 (sign-off), +4.3 (sign-off), -, 0, "6,156", "27,497 (s)"
   R6, partition, 2026-12-21 12:02, final, +1.0, 0, +5.8, 0, 0, "6,139", "27,270 (s)"
   P0, top, 2026-12-21 09:40, place (early partition view), -309.3, "-28,103", -6.5, -, -, "6,594.7", "45,245"
   B0, top, 2026-12-21 09:51, place, -325.9, "-31,062", -7.4, -, -, "6,500.0", "43,873"
   R1, top, 2026-12-21 09:53, place, -56.0, "-1,190", -5.0, -, -, "6,407.3", "43,655"
   R2, top, 2026-12-21 10:00, place, -27.2, -227, -5.1, -, -, "6,614.4", "45,814"
   R2 grt, top, 2026-12-21 after 10:00, groute (trial 0.25 held back), -252.8, "-38,328", -6.5, "19,904 edges", -, -, -
   R2 grt0, top, 2026-12-21 after 10:00, groute (trial none held back), -159.0, "-25,053", -6.6, 4 edges, -, -, -
   R3, top, 2026-12-21 10:01, place (reverted), -84.7, "-1,756", -3.4, -, -, "6,370.9", -
   R5, top, 2026-12-21 10:10, place, +2.2, 0, -5.6, -, -, "6,359.3", "21,742 (s)"
   R5 clock, top, 2026-12-21 after 10:10, clock, -114.8, -, +0.8, -, -, -, -
   R5 groute, top, 2026-12-21 after 10:10, "groute (stopped in repair)", -430.8 first; -224.7 repaired, -, -45.4 first, 89 edges, -, -, -
   M1, top, 2026-12-21 10:23, place, +21.2, 0, -2.3, -, -, -, "44,454"
   M2, top, 2026-12-21 10:44, place, -46.4, -324, -6.0, -, -, -, "21,183 (s)"
   M2 clock, top, 2026-12-21 10:53, clock, +10.8, -, +6.5, -, -, "6,900.6", "48,004"
   M2 groute, top, 2026-12-21 10:53, groute (failed after repair), -452.5 first; -265.5 repaired, -, -19.0 first, "170 edges; 113,078 after repair", -, -, -
   M3, top, 2026-12-21 10:55, place (reverted), -50.0, -259, -1.8, -, -, -, -
   M3 clock, top, 2026-12-21 10:55 to 11:01, clock, +4.2, -, +6.3, -, -, -, -
   M3 groute, top, 2026-12-21 11:01, groute (failed on first route), -, -, -, "4,404 edges", -, -, -
   M4, top, 2026-12-21 11:08, place, +14.2, 0, -4.7, -, -, "6,489.0", "44,591"
   M4 clock, top, 2026-12-21 11:08, clock, +6.5, -, +6.1, -, -, "6,945.9", "49,425"
   M5, top, 2026-12-21 11:19, place, +4.0, 0, -4.4, -, -, -, "21,204 (s)"
   M5 clock, top, 2026-12-21 11:19, clock, -, -, -, -, -, -, -
   M5 groute, top, 2026-12-21 11:19, groute, -227.0, "-24,624", +6.2, "2 edges; 6 after repair", -, -, -
   M6, top, 2026-12-21 11:26 to 11:32, place, +4.0, 0, -4.4, -, -, -, "21,204 (s)"
   M6 clock, top, 2026-12-21 11:34, clock, +17.9, -, +6.0, -, -, -, -
   M6 groute, top, 2026-12-21 11:40, groute (failed after repair), -240.0 first, "-61,684 first", -28.2 first, "0; 11,697 after repair", -, -, -
   M7, top, 2026-12-21 11:47, place, -39.9, -150, -4.0, -, -, -, "21,204 (s)"
   M7 clock, top, 2026-12-21 11:47, clock, -8.7, -, +6.0, -, -, -, -
   M7 groute, top, 2026-12-21 11:47, groute, -345.3, "-246,036", +2.7, "0; 1 edge after repair", -, "8,860.8", "74,361"
   S1, partition (56 slots), 2026-12-21 13:50, final, -6.0, -37.9, +7.5, -, 0, -, "30,554 (s)"
   S2, partition (56 slots), 2026-12-21 14:05, final, -13.3, -19.8, +5.2, -, 0, -, "28,780 (s)"
   S3, partition (56 slots), 2026-12-21 14:25, final, +5.2, 0, +8.2, -, 0, -, "28,726 (s)"
   S4, partition (56 slots), 2026-12-21 14:50, final, +4.7, 0, +8.7, 1 edge after repair, 0, -, "36,498"
   L1, top (landing stages), 2026-12-21 13:50, place, -77.7, -958, -3.6, -, -, -, "21,925 (s)"
   L2, top, 2026-12-21 14:07, groute, -73.2, -472, -92.2, "2 edges", -, -, -
   L3, top, 2026-12-21 14:15, groute, -63.8, -683, +6.1, -, -, "7,782.2", "60,255"
   L5, top, 2026-12-21 14:22, groute, -91.6, -322, +6.2, -, -, -, -
   L6, top, 2026-12-21 14:27, groute, -25.8, -100, +6.1, -, -, -, -
   L6 route, top, 2026-12-21 14:33, route (stopped), -, -, -, -, "96,448", -, -
   L8, top, 2026-12-21 14:52, route (stopped), -24.8 (groute), "-1,508 (groute)", +2.1 (groute), "27 edges", "93,036", -, -
   L9, top, 2026-12-21 15:00, route (stopped), -6.6 (groute), -11 (groute), +6.0 (groute), -, "61,566", -, -
   L10, top, 2026-12-21 15:15, final, +5.2, 0, +9.5, -, 0, -, -
   L11, top (56-slot partition), 2026-12-21 15:40, place (stopped), -108.4, -704, -3.5, -, -, -, "21,867 (s)"
   L12, top, 2026-12-21 15:50, final, +6.8, 0, +6.8, -, 1, -, -
   L14, top, 2026-12-21 16:05, final, +5.7, 0, +6.5, -, 0, -, -
   L15, top, 2026-12-21 16:12, final, +5.7, 0, +8.8, -, 0, "7,865.5", "58,718"
   L16, top, 2026-12-21 16:47, final, -11.2, -250, +9.1, -, 0, -, -
   L17, top, 2026-12-21 17:40, "final (failed in extraction)", -28.5 (place), -, -, -, 14, -, -
   L18, top (relays), 2026-12-21 20:04, "route (failed in extraction)", +3.9 (groute), 0 (groute), +6.0 (groute), -, 20, -, -
   L19, top, 2026-12-21 20:18, route (stopped), -88.2 (groute), -465 (groute), +6.2 (groute), -, -, -, -
   L20, top, 2026-12-21 20:25, final, +11.8, 0, +8.2, -, 0, -, "72,438"
   L20 sign-off, top, 2026-12-21 20:45, "sign-off timing, electrical", +5.7 (sign-off), 0 (sign-off), +8.1 (sign-off), -, 0, -, -
   L21, top, 2026-12-21 20:26, final, +6.8, 0, +8.1, -, 0, -, "70,968"
   L21 sign-off, top, 2026-12-21 20:45, "sign-off timing, electrical", +22.7 (sign-off), 0 (sign-off), -5.7 (sign-off), -, 0, -, -
   L22, top, 2026-12-21 21:00, route (failed), -296.7 (groute), "-1,231 (groute)", +6.0 (groute), 6.8% of the die, -, -, -
   L23, top, 2026-12-21 21:03, route (stopped), -93.9 (groute), "-2,525 (groute)", +5.5 (groute), -, -, -, -
   L24, top, 2026-12-21 21:25, final, +5.1, 0, +8.3, -, 0, -, -
   L20 whole sign-off, top, 2026-12-21 23:21, whole sign-off, +5.7 (sign-off), 0 (sign-off), +8.1 (sign-off), -, 0, "9,308.9", "21,828 (s)"
   L24 sign-off, top, 2026-12-21 21:40, "sign-off timing, electrical", -8.1 (sign-off), -315 (sign-off), +7.8 (sign-off), -, 0, -, -
   L25, top, 2026-12-22 01:30, route (stopped), -252.3 (groute), "-70,455 (groute)", -31.8 (groute), -, -, -, -
   L26, top, 2026-12-22 01:45, final, +5.8, 0, +8.2, -, 0, -, -
   L27, top, 2026-12-22 01:47, final, +5.2, 0, +8.1, -, 0, "8,298.3", "60,759"
   L27 sign-off, top, 2026-12-22 02:20, "sign-off timing, electrical", +14.2 (sign-off), 0 (sign-off), +1.5 (sign-off), -, 0, -, -
   L28, top, 2026-12-22 02:00, final, +10.3, 0, +8.4, -, 0, -, -
   L29, top, 2026-12-22 02:12, final, +24.4, 0, +8.3, -, 0, "8,068.4", "60,251"
   L29 sign-off, top, 2026-12-22 02:39, "sign-off timing, electrical", +23.8 (sign-off), 0 (sign-off), +8.1 (sign-off), -, 0, -, -
   L30, top, 2026-12-22 02:26, final (L29's flow from main), +24.4, 0, +8.3, -, 0, "8,068.4", "60,251"
   L31, top, 2026-12-22 02:38, final, +5.3, 0, +8.3, -, 0, "8,073.5", "60,098"
   L31 sign-off, top, 2026-12-22 03:01, "sign-off timing, electrical, grid, IR", +14.7 (sign-off), 0 (sign-off), +8.1 (sign-off), -, 0, -, -
   L32, top, 2026-12-22 02:55, route (stopped), -54.1 (groute), -283 (groute), -23.2 (groute), -, "860, not converging", -, -
   L33, top, 2026-12-22 03:16, final, +5.3, 0, +8.3, -, 0, -, -
   L33 sign-off, top, 2026-12-22 03:12, "sign-off timing, electrical", +14.7 (sign-off), 0 (sign-off), +8.2 (sign-off), -, 0, -, -
   L33 whole sign-off, top, 2026-12-22 06:05, "whole sign-off: 28 pass, levels fails", +14.7 (sign-off), 0 (sign-off), +8.2 (sign-off), -, 0, "8,076.3", "21,828 (s)"
   L33 power and IR, top, 2026-12-22 05:53, "power, IR, levels: pass; VDD 1.37%, VSS 1.13%", -, -, -, -, -, -, -
   S4 whole sign-off, partition, 2026-12-22 04:44, "whole sign-off: SIGNOFF PASS", +4.7 (sign-off), 0 (sign-off), +8.6 (sign-off), -, 0, "6,806.3", "28,722 (s)"
   E1, ECO top, 2026-12-22 22:47, "ECO on L33, final", +5.3, 0, +8.3, -, 0, "8,093.0", "21,880 (s)"
   E1 sign-off, ECO top, 2026-12-22 23:27, "sign-off with --record, all but DRC: 29 pass, gatesim fails", +14.7 (sign-off), 0 (sign-off), +8.2 (sign-off), -, 0, "8,093.0", "21,880 (s)"
   E1 DRC, ECO top, 2026-12-22 22:45, "sign-off DRC: pass", -, -, -, -, -, -, -
   E2, ECO top 1.2, 2026-12-23 21:25, "ECO on E1, final", +5.3, 0, +8.3, -, 0, "8,093.6", "21,969 (s)"
   E2 sign-off, ECO top 1.2, 2026-12-23 21:26, "whole sign-off with --record in the working build: 29 pass, levels fails (no partition run there)", +14.7 (sign-off), 0 (sign-off), +8.2 (sign-off), -, 0, "8,093.6", "21,969 (s)"
   E2 release, ECO top 1.2, 2026-12-23 23:56, "make signoff from a clean checkout of 0f25ae7: SIGNOFF PASS", +14.7 (sign-off), 0 (sign-off), +8.2 (sign-off), -, 0, "8,093.6", "21,969 (s)"
   E3, ECO top 1.3, 2026-12-24 01:34, "ECO on E2, final", +5.3, 0, +8.3, -, 0, "8,098.2", "21,989 (s)"
   E3 sign-off, ECO top 1.3, 2026-12-24 02:54, "whole sign-off in the working build: 29 pass; drc and lvs had no GDS (not built there), record had no row", +14.7 (sign-off), 0 (sign-off), +8.2 (sign-off), -, 0, "8,098.2", "21,989 (s)"
   E3 release, ECO top 1.3, 2026-12-24 04:19, "make signoff from a clean checkout of 061c285: SIGNOFF PASS", +14.7 (sign-off), 0 (sign-off), +8.2 (sign-off), -, 0, "8,098.2", "21,989 (s)"

Rows S1 to S4 are the partition at 56 slots, described in ``vault_partition-slots-56.rst``,
rows L1 to L10 the top with its landing stages, described in ``accordion_rsp-landing-stages.rst``,
rows L11 to L16 the top on the 56-slot partition, described in ``accordion_rsp-first-route.rst``,
rows L18 to L24 the relays on the top's long drops and the reset removal, described in
``accordion_rsp-relays-and-removal.rst``, and rows L25 to L33 the closing of L20's open items,
described in ``accordion_rsp-closure.rst``. L20 is the layout of commit ``fe752bb``, L33 that of
commit ``22affc5``. E1 is the ECO of change order 1 on L33's final database, described in
``accordion_rsp-eco1.rst``; its DRC row ran on the same layout before the bench patch changed. E2
is the ECO of release 1.2 on E1's final database, described in ``accordion_rsp-eco2.rst``, and E3
the ECO of release 1.3 on E2's, described in ``accordion_rsp-eco3.rst``. L33's first sign-off row ran on the same layout built in a worktree.
L2 to L10 ran on the 48-slot partition. The partition rows C0 and P0 ran the first flow scripts on
the partition's RTL of 07:51. The
sign-off rows ran the project's sign-off command on the final database of the run named. The top was
first routed in detail in L6, and first routed clean in L10. The top's clock trials CT1, R4 and R6
to R10, and the second repair round M5b, are described in the clock tree and global route
records and are not in the table.

Function runs
-------------

.. csv-table::
   :header: Level, Check, Time, Verdict, Figures
   :widths: 12, 10, 8, 40, 30

   top, bench, 10:40, "FAIL, 13 of 14 items passed. The one failure asks for the open-item row of the bench to be removed, because nothing fails under it any more.", "link 722.1 Gb/s, 8,305 cycles, header latency 12 sampled edges"
   top, bench, 12:00, "PASS, 13 of 13 items", "link 722.1 Gb/s, 8,305 cycles, header latency 12 sampled edges"
   top, coverage, 11:18, "PASS, 3 of 3 items, 169 s", "29 points in constant code not counted"
   top, mutants, 11:18, "PASS, 2 of 2 items, 1,350 s", "survivors 5, 24, 93, 95, 103, 109 and 110, listed below"
   partition, coverage, 10:51, "PASS, 3 of 3 items, 208 s", "29 points in constant code not counted"
   partition, mutants, 10:51, "PASS, 2 of 2 items, 379 s", "survivor 7, listed below"
   partition, "bench, coverage, mutants", 12:00 (R5 sign-off), "PASS, bench 12 of 12 items through the top's testbench", "link 722.1 Gb/s, header latency 12 sampled edges"
   top, "bench, coverage, mutants", 12:50, "PASS with the run ``+test=slots`` added and the errors and apb runs extended: bench 14 of 14 items, coverage 3 of 3, mutants 2 of 2 in 868 s", "one survivor, 24"
   partition, "bench, coverage, mutants", 12:57, "PASS with the same testbench: bench 13 of 13 items, coverage 3 of 3, mutants 2 of 2 in 352 s", "one survivor, 7"
   partition, "bench, coverage, mutants", 15:35, "PASS at 56 slots (commit ef7d79c): bench 13 of 13, coverage 3 of 3, mutants 2 of 2 in 388 s", "link 722.1 Gb/s, 8,390 cycles, latency 13; survivor 7"
   top, "bench, coverage, mutants", 15:35, "PASS at 56 slots with the landing stages (commit ef7d79c): bench 14 of 14, coverage 3 of 3, mutants 2 of 2 in 997 s", "survivors 17, 22 and 24"
   top, "bench, mutants", 17:10, "PASS with the token pool run (commit 19d4bad): mutants 28 of 30 caught, control 20 of 20", "survivors 22 and 24"
   partition, whole sign-off, 16:30, "26 checks pass on commit 8b5d637; record failed only on its own open item, removed since", "setup +4.72 ps, hold +8.59 ps, power 40.9 mW, 28,722 cells synthesized"

The partition has no testbench of its own and is tested in place in the top's testbench. The
first mutant runs left the survivors below. The run ``+test=slots`` (every slot table filled and
wrapped, rule e at several pointer positions on every vault) and the extended errors and apb runs
caught all but two of them. Mutant 24 forces bit 0 of vault 3's number to the value that it
already has, and it is proved equivalent at the ports from reset
(``make equiv-mutant-accordion_rsp-24``). Mutant 7 changes the second FLIT of a bank read only
when the read places no FLIT there, so that column is not written, or when a follow tail would
fall there, which no read from reset has. Its proof (``make equiv-mutant-vault_partition-7``) was
open at release 1.0 and passed on 2026-12-22 in seven steps, 531 s in all, once each step stated
its invariant. The record ``mutant-survivors.rst`` describes both.

Survivors of the runs at 56 slots: partition 7 as below; top 17 (``tail_sealer.v`` line 59, bit 16
of the token pool's sum for two tails stuck at 0), caught since by the token pool part of
``short_packets``; top 22 (``lane_landing.v`` line 20, bit 5 of the reset value of
``u_landing_column1.grant_sent`` inverted), which changes nothing at the ports from reset, as
``make equiv-mutant-accordion_rsp-22`` proves; and top 24, equivalent as below. The runs of both
levels on commit ``dd71bf5`` left the same three survivors (partition 29 of 30 caught, top 28 of
30).

The first mutant runs, at 48 slots, left the survivors of the table below.

.. csv-table::
   :header: Level, Mutant, Change
   :widths: 10, 8, 60

   partition, 7, "flit_assembly.v line 152, the follow-FLIT end condition inverted (u_flit_assembly.flit_lower)"
   top, 5, "drain.v line 160, ``head_slot == POSITION`` stuck at 0 (u_vault1.u_drain.release_onehot)"
   top, 24, "vault_partition.v line 35, u_vault3.vault_number[0] stuck at 1"
   top, 93, "slot_table.v line 146, alloc_consume stuck at 1 (u_vault3.u_slot_table.pointer)"
   top, 95, "ingest_pipeline.v line 210, ``~first_beat`` inverted (u_vault0.u_ingest_pipeline.act_mismatch)"
   top, 103, "ingest_pipeline.v line 224, ``~decode_leaves`` stuck at 0 (u_vault1.u_ingest.stalled)"
   top, 109, "slot_table.v line 81, write_allocates stuck at 1 (u_vault6 slot 14 tag gate enable)"
   top, 110, "apb_registers.v line 271, the value after ``config_pending <= 1'b1`` stuck at 1"

Mutants set aside by the sign-off's rule (they change only idle RAM pins, unused reads, word order
or scan mode) were 2 in the partition, and 26, 99 and 106 in the top.

After release 1.1 the mutant check was drawn with seeds 2 to 4 at every configuration, before
and after the testbench was strengthened, and the DRC deck ran on two more draws of windows of
each released layout. ``review-1.1.rst`` gives the counts, the fate of every survivor and the
windows covered.

Not run
-------

``make signoff`` was run from a clean checkout with an empty build folder on commit ``88c7185``
and gave ``SIGNOFF PASS`` at both levels (``release-1.0.rst``). The flat timing checks setup and
hold in every session since release 1.2, and was run so only on release 1.2's block.
