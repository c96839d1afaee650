Top: first full route on the 56-slot partition
===============================================

Runs L11 to L15 took the top through detailed routing, GDS and views on the 56-slot partition, in
a clean checkout of the commits named, on 2026-12-21 between 15:35 and 16:15, with four threads.
The partition grew by 2.16 um, so the top's outline became 481.68 x 722.52 um.

Placement
---------

L11 placed at -108.4 ps on ``vault5_valid`` into its port register. Synthesis had put three gates
between the pin and the register, and the placement held only registers within two gates of their
pin, so the register was left free and placed far away::

   L11 place: vault5_valid -> vault[5].u_port.beat_valid   -108.4 ps
              load_slew13856/Y 27.9 fF, 55.1 ps of wire, then four more buffers

With a search of four gates every vault's valid register stays beside its pin (1,868 ports
registered), and L12 placed at -30.9 ps, on the scheduler's start decision.

Route
-----

L12 routed with one violation, an M9 spacing of 0.28 um between the last VSS strap and a last VDD
strap that the grid added at the core's east end. The M9 straps now start 1 um in, and the
floorplan stops if any two M9 straps of different supplies stand closer than 3.8 um (seen failing
on the old offset). L14 routed with no violations in 154 s.

Partition clock pins
--------------------

The flat check of L14 read the partition clock pins 25.7 to 41.2 ps early against their 300 ps
budget, since the clock stage balances them on placement parasitics and the extracted clock wires
are faster. The finish stage now measures the pins on the extracted wires and gives each pin more
than 10 ps early delay buffers of about 14 ps (L15): 2 or 3 a pin, and 97 cells changed in all.

.. csv-table::
   :header: Run, Change, Place ps, Groute ps, Router violations, Final setup / hold ps
   :widths: 6, 40, 10, 10, 10, 14

   L11, 56-slot partition, -108.4, -28.4, -, -
   L12, valid registers held through four gates, -30.9, +3.2, 1, +6.8 / +6.8
   L14, M9 straps 1 um in, -30.9, +3.2, 0, +5.7 / +6.5
   L15, partition pins padded on the extracted wires, -30.9, +3.2, 0, +5.7 / +8.8
   L16, input buffers; reset chain nets renamed, -42.9, -, 0, -11.2 / +9.1
   L17, input buffers kept from repair, -28.5, -, 14 (final stage), failed in extraction

Input buffers
-------------

Sign-off of L15 found 62 ports that meet logic with no buffer, and no parasitics on the nine nets
of the ready reset chain, which had the names of their own buffers. L16 gives the 57 inputs that
reach a gate a buffer beside their pin and names the nets apart. It routed with no violations and
ended at -11.2 ps setup on the vault4 data inputs into their port registers, each behind up to
nine hold buffers, and +9.1 ps hold. Placement was -42.9 ps on the scheduler's start decision.

Sign-off of L16 still found 61 ports meeting logic, because setup repair had removed the new
buffers again. L17 kept them from repair: it placed at -28.5 ps, but the final stage's
incremental route left 14 violations, and extraction refused the layout (21 faults). The buffers
are left to repair again, as in L16, and the ports stand as an open item.

Checks of the assembled block on L15
------------------------------------

The flat timing and cell mix scripts (``make target-checks``) read both levels' final netlists and
extracted wires, with the partition's once for each of its eight copies::

   PASS insertion_delay: latest late arrival 545.4 ps (limit 650.0 ps)
   PASS skew: 104.5 ps (limit 120.0 ps)
   PASS pin_budget_u_vault0 .. u_vault7: -4.4 to +9.4 ps from 300 ps (limit 20.0 ps)
   FAIL setup_slack: worst -47.3 ps, vault0_data[28] to vault[0].u_port.beat_data[28]
   FAIL hold_slack (fast, func): worst -1.2 ps, vault[4].u_port.ready_q to vault4_ready
   FAIL hold_slack (fast, shift): worst -5.9 ps, rst_n to vault5_ready
   PASS slvt_assembled: 18.47% of cells (limit 28.0%)
   PASS hold_buffers_assembled: 6.19% of cell area (limit under 7.0%)
   FAIL hold_buffers_accordion_rsp: 19.26% of the top's own cell area

Before the pins were padded (L14) the same flat run read setup -10.3 ps on the same input path, hold
+7.6 ps, insertion 506.6 ps and skew 68.4 ps.

Unchecked and failing
---------------------

The flat setup and hold misses are all port paths. The flat session places the port delays from
its own mean clock arrival, which the later partition clocks move, so these figures do not yet
compare with the top's own constraints (+5.7 ps setup, +8.8 ps hold). Which of the two the
specification's port budgets mean in a flat run is not settled. The top's hold buffers take 19.26%
of its own cell area, against 6.19% of the assembled block's; the specification's limit is read here
against the assembled block. The scheduler's start decision still passes by only a few
picoseconds after repair and moved by 140 ps between placements of nearly the same netlist.
