Top: landing stages
===================

The global routes of the first top (M7) missed by 345 ps on the hops from the partitions' south
edges to the hop registers in the packer's box, up to 850 um of wire in one cycle, and the 4,096
FLIT wires crowded the band under columns 2 and 3. Each column now lands its FLITs in hop
registers just below it and ORs its own granted lanes there (``lane_landing``), and the packer
ORs the three column buses into a merge register. The header takes one more edge, 13 sampled
edges against the limit of 13, and the link stays at 722.1 Gb/s.

Runs L1 to L6 were made on 2026-12-21 between 13:42 and 14:28 with four threads. L2 onward ran
in a clean checkout of the commits named, with their own build folder.

Placement
---------

With the hop registers gone from the packer's box, the box (120 x 193 um) held only the
scheduler, sealer, packer and credit registers, and they spread over it. The sealer's token loop
then ran 200 um between registers::

   L1 place: u_tail_sealer.tail_landed[0] -> token_pool[14]   -57.7 ps
             rebuffer15059/Y 35.0 fF, 86 ps and 71 ps of wire

A box of 70 x 90 um at the middle of the frame pins, without the merge register, met at +22.8
ps (trial C). Raising the repair's effort instead (trials A and B) left -77.7 ps.

Hold on the drops
-----------------

With the landing registers clocked at about 490 ps and the partitions' port registers launching
from a 300 ps pin latency, the hops into the landings missed hold by up to 92 ps (5% OCV on both
500 ps clock paths). The drops were held from repair (``dont_touch``) so that setup repair would
not buffer them through the channels, which also kept hold repair off them: 1,339 ends were
left, and each round was taken back. Hold repair now releases the drops around itself and pads
them at their landing end.

Drops driven by the partition
-----------------------------

Setup repair then stopped on one FLIT drop from ``u_vault2``, 520 um of global route driven
straight by the partition's output, 88.6 fF at 757 ps of slew, which it could not touch. It took
the clock to be out of reach and left the scheduler. The partition's constraints now load its
south-edge outputs with 70 fF, the measured drop, so that its own repair sizes their drivers.

.. csv-table::
   :header: Run, Change, Place WNS ps, Groute setup ps, Groute hold ps, Worst end at global route
   :widths: 6, 34, 10, 10, 10, 30

   L1, landing stages; box 120 x 193 um, -77.7, -, -, -
   L2, box 70 x 90 um without the merge register, +22.8, -73.2, -92.2, hop into column 1's landing (hold)
   L3, hold repair on the drops, +22.8, -63.8, +6.1, scheduler's current_remaining
   L5, token pool sums side by side; hold before setup repair, +22.8, -91.6, +6.2, FLIT drop from u_vault2
   L6, partition drives its drops (70 fF), +28.1, -25.8, +6.1, scheduler's current_remaining

Detailed route
--------------

The first detailed routes of the top failed. L6, with no capacity held back in global routing,
left 96,448 violations, and L8, with 15% held back, 93,036. Most were shorts on M6 and M7 and V6
cut spacing in the three landing regions, where 1,536 drops a column came down on M7 to registers
that the placer had packed into 16 um of rows, with their hold buffers::

   L8 route: 14331 Short on M6, 13469 Short on M7, 10972 Cut Spacing on V6
             586 at ( 316.66 402.61 ): more nets than tracks

L9 placed each partition's hop registers below their own pins, over ten rows with every other row
free, and left 61,566, now at the partitions' corners, with 7,153 nets reported outside the layers
that the flow held them to. The drops were held to M7 alone, and the pins lie on M5 under the
partitions' M6 blockage, so the router could reach them only by breaking that rule. L10 lets the
drops use M5 to M7, and routed with no violations in 327 s. Its final stage repaired on the
extracted wires and ended at +5.2 ps setup and +9.5 ps hold.

.. csv-table::
   :header: Run, Change, Groute setup ps, Router violations, Final setup / hold ps
   :widths: 6, 40, 12, 12, 16

   L6, as above, -25.8, "96,448", -
   L8, 15% of every layer held back in global routing, -24.8, "93,036", -
   L9, hop registers below their pins over ten rows, -6.6, "61,566", -
   L10, drops on M5 to M7, -5.1, 0, +5.2 / +9.5

Unchecked and failing
---------------------

The L-runs used the 48-slot partition; the top is rerun on the 56-slot one. Hold
repair at the clock and global-route stages added 12 to 16% of the top's own cell area, which
the cell mix script puts against the whole block's cell area. The partition's final slack moved
from +2.4 to -9.2 ps with the new output loads, on a vault_valid input path.
