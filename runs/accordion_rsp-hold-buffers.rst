Top: hold buffers by path class
===============================

The top's hold buffers take 21.85% of its own cell area on the layout of run L20 (24,059
buffers, 2,034.0 um2 of 9,308.9 um2), which is 6.87% of the assembled block against the limit
of 7%. This record sorts them by the paths they pad and traces the largest class to its cause.
The figures come from ``make hold-buffers`` on L20's final database, extracted wires and
functional constraints, with the partition's views of L20, in one session at the fast corner and
one at the slow corner, with two threads. The check is described in ``checks/README.rst``.

Classes
-------

Arrivals are in ps from the clock edge at the port: the early arrival at the launching clock pin
(the reference pin of the port delays for an input port) and the late arrival at the capturing
clock pin. The slack without buffers is the hold slack less the buffers' own delays on the worst
path to each end. The assembled share counts the eight partitions' cell area (6,806.3 um2 each)
in.

.. csv-table:: Hold buffers of L20 by class, fast corner
   :header: Class, Buffers, Area um2, Top share, Assembled share, Launch ps, Capture ps, Hold slack ps (worst), Without buffers ps (worst), Ends below 0 without
   :widths: 16, 7, 7, 7, 8, 8, 8, 10, 11, 8

   partition_to_landing, "12,150", "1,057.3", 11.36%, 1.66%, 204.6, 329.4, 110.9 (60.2), 49.7 (5.6), 0 of 3304
   vault_inputs, "9,463", 778.6, 8.36%, 1.22%, 287.7, 338.6, 40.4 (24.2), -57.6 (-77.5), 1265 of 1271
   port_outputs, "1,891", 154.2, 1.66%, 0.24%, 288.6, 331.1, 79.8 (67.2), 28.3 (-0.4), 1 of 517
   scan, 385, 30.1, 0.32%, 0.05%, 286.8, 330.7, 31.2 (13.5), 8.1 (-50.3), 22 of 256 timed
   apb, 67, 5.9, 0.06%, 0.01%, 37.0, 43.5, 14.9 (10.3), -2.6 (-6.5), 41 of 46 timed
   partition_inputs, 64, 4.8, 0.05%, 0.01%, 305.0, 291.0, 92.6 (51.9), 62.2 (-51.7), 1 of 35
   other, 39, 3.0, 0.03%, 0.00%, 257.8, 335.0, 51.0 (25.9), 21.5 (-34.7), 1 of 6 timed
   landing_to_merge, 0, 0, 0, 0, -, -, -, -, -

Every buffer traced to a launch and a capture point. One buffer reaches ends of two classes and
was counted with the larger. At the slow corner the same classes read:

.. csv-table:: The same classes at the slow corner
   :header: Class, Launch ps, Capture ps, Hold slack ps (worst), Without buffers ps (worst), Setup slack ps (worst), Setup leaving the capture registers ps
   :widths: 18, 9, 9, 12, 13, 12, 12

   partition_to_landing, 293.1, 483.0, 196.0 (92.9), 83.4 (31.0), 316.6 (42.3), 80.5
   vault_inputs, 417.9, 493.0, 120.7 (63.8), -62.0 (-93.5), 43.1 (9.4), 43.6
   port_outputs, 419.4, 483.4, 182.2 (143.3), 78.1 (17.7), 18.0 (-9.2), -

The two largest classes hold 90% of the hold area. The vault inputs need their buffers at both
corners. The hops from the partitions to the landing stages do not.

Hops into the landing stages
----------------------------

A FLIT leaves a partition at the arc from its clock pin to ``pkt_flit``, which the partition's
fast view gives as about 157 ps at light load, 105 to 120 ps of it in the partition's own tree.
The specification names hold on these hops as their risk (section One-cycle hops). On the final
wires the partition pins are clocked at 195 to 200 ps at the fast corner (``u_vault1`` at 260.8
ps, the late pin of the flat timing's open item), the data leaves the pins at 354.1 ps on average
and the hop registers are clocked at 325 to 335 ps. The hold requirement is 11.8 ps (library hold
time and 8 ps of uncertainty). The hops would meet hold without a single buffer at both corners,
by at least 5.6 ps at the fast corner and 31.0 ps at the slow one::

   fast  partition_to_landing_clock: launch 204.6 (195.3 to 260.8) ps, data leaves at 354.1 (339.2 to 416.1) ps,
                                     capture 329.4 (325.2 to 334.7) ps, hold requirement 11.8 (-3.8 to 14.8) ps
   fast  partition_to_landing_hold:  slack 110.9 (60.2 to 270.0) ps, hold buffers on the path 61.1 (15.3 to 135.2) ps,
                                     without them 49.7 (5.6 to 226.0) ps (0 ends below 0, 3 below 6 ps)
   slow  partition_to_landing_hold:  slack 196.0 (92.9 to 420.9) ps, without them 83.4 (31.0 to 302.7) ps

By their instance numbers, all 12,150 buffers were inserted by the global route stage, 10,466 by
its first hold repair and 1,684 by its last, which pads ends that meet hold narrowly. The same
check, run on that stage's database with parasitics written from its global routes, shows what
the repair saw. The top's tree reached the hop registers about 50 ps later than the extracted tree
does (366 to 386 ps against 325 to 335 ps at the fast corner, 528 to 546 ps against 477 to 491 ps
at the slow one). The partition pins were spread over 180 to 237 ps at the fast corner, against
195 to 200 ps on the final wires (``u_vault1`` at 260.8 ps), where the finish stage has put them
onto the 300 ps budget with delay buffers (five on ``u_vault1`` and ``u_vault4``). The gap between
a partition's pin and its hop registers therefore shrank by 10 to 62 ps at the fast corner, and by
126 ps for ``u_vault1``, whose pin is now late:

.. csv-table:: Hops by partition, fast corner, global route against final wires
   :header: Partition, Buffers, Buffers per end, Gap at global route ps, Without buffers at global route ps (worst), Gap on final wires ps, Without buffers on final wires ps (worst)
   :widths: 10, 8, 8, 10, 14, 10, 14

   u_vault0, "1,034", 2.0, 139.2, 28.1 (19.3), 128.9, 33.9 (26.6)
   u_vault1, 376, 1.0, 194.4, 39.2 (14.1), 68.6, 156.2 (133.2)
   u_vault3, "2,686", 5.2, 145.5, -2.3 (-10.1), 131.6, 10.7 (5.6)
   u_vault4, "2,674", 5.3, 197.0, 0.6 (-28.0), 134.8, 54.9 (32.1)
   u_vault5, 634, 1.6, 167.8, 38.1 (17.7), 131.9, 75.7 (50.3)
   u_vault6, "2,783", 5.4, 168.9, -11.0 (-18.4), 130.2, 23.0 (12.8)
   u_vault7, "1,963", 3.8, 167.2, 7.9 (-1.0), 133.2, 30.9 (24.9)

``u_vault2``'s hops have no hold buffers, because its relayed drops are long enough. At global
route 1,188 of the 3,304 ends missed hold at the fast corner (worst -28.0 ps) and 265 at the
slow one (worst -21.0 ps). The repair then added 61.6 ps on the average path at the fast
corner, nearly twice the 34 ps that the worst miss and the 6 ps margin ask for. It also padded
the hops of ``u_vault0``, ``u_vault1`` and ``u_vault5``, which met hold at both corners on these
parasitics. Every one of the buffers was still in place on the final layout, since no later stage
takes hold buffers out.

The cause is therefore that the drops' hold is repaired on clock arrivals that are not yet the
final ones. Delaying the hop registers' clock would make it worse, since a later capture raises
the hold requirement by the same amount. Moving them earlier would help the hops, but the paths
that leave them keep only 11.6 ps of hold at the fast corner (39.3 ps at the slow one), and the
final arrivals need no shift at all. The partition's clock budget need not change either, as the
pins are on it on the final wires.

Recommended change
------------------

Keep the drops out of hold repair at global route, as the clock stage already does, and repair
their hold in the finish stage on the extracted wires, after the partition pins have been brought
onto their budget. On L20's final wires no hop end would miss hold without its buffers at either
corner, and three (from ``u_vault3``) would fall under the 6 ps margin at the fast corner, so
nearly all of the class would not be inserted:

.. csv-table:: Expected hold-buffer share without the hop buffers
   :header: Figure, L20, Without the 12150 hop buffers
   :widths: 40, 20, 30

   Top's own cell area, 21.85%, 11.84%
   Assembled block (limit under 7%), 6.87%, 5.30%

The hops' setup at the slow corner is 42.3 ps or more with the buffers, and it gains their delay
when they go. Each partition output then drives its whole drop, so the drops' slew, which misses
at 54 pins on L20, must be checked again on such a run.

The vault inputs are the next class. Their port delays count from the mean clock arrival with a
minimum of 0 ps, while the port registers behind their clock gates are clocked 40 to 64 ps later
(early reference 287.7 ps, late capture 328 to 352 ps at the fast corner). Clocking these
registers earlier would remove most of the class, but their setup at the slow corner has only 9.4
to 12.0 ps to spare at vaults 0 to 3 and 7 (about 31 ps at vaults 4 to 6), so that shift is not
available. A minimum input delay for the vault returns, from the sender's own clock to output,
would be needed instead.

Unchecked
---------

No layout was run with the change. The slack without buffers leaves the wires as they are and
ignores the heavier load on a partition output, so it is an estimate. The reason for the
repair's over-padding at global route was not traced further. Port paths are timed against the
reference pin that each single-corner session finds, so the port outputs' setup of -9.2 ps at
the slow corner is no sign-off figure (L20's sign-off met setup). The scan class includes a
``scan_en`` buffer whose 925 scan-enable pins are not timed in the functional mode.
