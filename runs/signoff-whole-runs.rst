Sign-off: whole runs of both levels on the relayed top
======================================================

Both levels were run through the sign-off command on 2026-12-21 in the project's own checkout
and build folder: the top first, on the layout of run L20 (commit ``fe752bb``, with ``--record``,
12 jobs, about two hours, most of it in DRC), then the partition again after the change of its
assertions (commit ``793c48d``, four jobs), then the top's failed logic checks again on their own.

Top, whole run
--------------

The run took every check. It passed 22 of them::

   PASS  slack        45 of 45 items   setup +5.748 ps, hold +8.083 ps, removal met in both modes
   PASS  clocks       16 of 16 items   port skew 30.6 ps (at most 35.5 ps)
   PASS  power        4 of 4 items     361.1 mW on the workload at TT
   PASS  drc          3 of 3 items     716 of the die's 3,577 windows
   PASS  lvs          7 of 7 items
   PASS  mutants      2 of 2 items     28 of 30 caught
   PASS  coverage     3 of 3 items     lines 99.8%, branches 98.8%
   OPEN  electrical   6 of 13 items    slew: 54 pins over at SS, worst 0.4426 ns
                                       port_buffers: 60 ports meet logic with no buffer
   FAIL  ir           1 of 2 items     drop/VDD: 1.5493% (at most 1.5), 10.8 mV at u_vault6
   FAIL  gatesim      0 of 20 items    ingest.v:107: input FIFO overflow in u_vault0
   FAIL  equiv        5 of 6 items     macros: 32 of 1,384 macro inputs differ: u_vault7/scan_in[0] ...
   FAIL  rtl          4 of 6 items     macros as in equiv; 130 registers undecided with differences elsewhere
   FAIL  crossings    9 of 10 items    8 crossings with no entry: scan_in[7] to u_vault7.scan_in[0] ...
   FAIL  levels       0 of 1 items     the partition's report says PASS, but its RTL changed since

Its record wrote the top's figures into ``runs/signoff.csv``. The failures have these causes:

- gatesim: inside the top, a partition's reset comes from the top's reset pipeline, which starts
  from a random state, so the partition's hazard assertions ran before any reset had cleared it.
  Commit ``793c48d`` makes them wait for four edges of reset, outside synthesis. The synthesized
  netlists of both levels are unchanged.
- equiv, rtl and crossings: the flow joins the partitions' scan chains through their
  ``scan_in`` pins, which the RTL ties to 0. Commit ``a831918`` lists the joints as a test-path
  crossing and holds the pins at the RTL's 0 in the functional comparison, which the partition's
  own proof with ``scan_en`` at 0 allows.
- levels: the partition's RTL changed during the run, so its earlier report no longer counts.
- ir: a new open item, whose cause is not yet analysed.

Partition and the top's logic checks again
------------------------------------------

The partition's whole run on commit ``a831918`` (its RTL of ``793c48d``, same GDS as before, with
``--record``, 75 minutes with four jobs) gave ``SIGNOFF PASS`` with 28 checks passed, and its
figures did not change::

   PASS  slack        36 of 36 items   setup +4.722 ps, hold +8.591 ps
   PASS  gatesim      20 of 20 items
   PASS  drc          3 of 3 items
   PASS  mutants      2 of 2 items
   SIGNOFF PASS vault_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's failed logic checks were then run on their own on the same layout and commit, each with
an output folder of its own::

   PASS  equiv        6 of 6 items
   PASS  crossings    11 of 11 items
   PASS  gatesim      20 of 20 items
   PASS  rtl          7 of 7 items
   PASS  levels       1 of 1 items

.. csv-table::
   :header: Check, Top whole run (fe752bb), Top on its own (a831918), Partition (a831918)
   :widths: 16, 28, 28, 28

   slack, "PASS: +5.7 / +8.1 ps", -, "PASS: +4.7 / +8.6 ps"
   electrical, "OPEN: 54 slew pins, 60 ports", -, PASS
   ir, "FAIL: VDD 1.549%", -, PASS
   drc and lvs, PASS, -, PASS
   gatesim, FAIL (0 of 20), PASS (20 of 20), PASS (20 of 20)
   equiv and rtl, FAIL (scan joints), PASS, PASS
   crossings, FAIL (scan joints), PASS, PASS
   levels, FAIL (RTL changed), PASS, -
   verdict, FAIL, PARTIAL, SIGNOFF PASS

Whole runs on L33
-----------------

Both levels were run whole again on 2026-12-22 from 03:18, side by side in the project's own
checkout and build folder, on the layout of run L33 (commit ``22affc5``; the top with eight jobs,
the partition with four), both with ``--record``. The partition gave ``SIGNOFF PASS`` (28 checks)
after 85 minutes, with figures equal to those of commit ``a831918``: setup +4.722 ps, hold +8.591
ps, 40.86 mW, IR 0.367%, DRC on 45 of 225 windows, 29 of 30 mutants caught.

The top's run started while the partition's folder was being emptied for its own run, so its
power and IR checks found no partition report and gave each partition no power (its IR script
lists ``u_vault6`` at 0.0 W), and read VDD at 0.94%. Those two checks, with ``levels``, were run
again on their own once the partition had passed (``build/signoff/accordion_rsp-power``), where
each partition counts with the 40.86 mW of its own run::

   PASS  power        4 of 4 items     each vault_partition counts with the 40.86 mW of its own run
   IR    VDD          9.60 mV, 1.37% (at most 1.5%)
   IR    VSS          7.89 mV, 1.13% (at most 1.5%)
   PASS  ir           2 of 2 items
   PASS  levels       1 of 1 items

The top's whole run passed its other 28 checks and failed ``levels``::

   PASS  slack        45 of 45 items   setup +14.654 ps, hold +8.185 ps
   PASS  electrical   13 of 13 items   no slew miss, every port buffered
   PASS  clocks       16 of 16 items
   PASS  lvs          7 of 7 items
   PASS  routing      6 of 6 items
   PASS  mutants      2 of 2 items     survivors 22 and 24
   PASS  gatesim, equiv, rtl, crossings, coverage, bench, design, sdc, constrained, exceptions,
         corners, parasitics, grid, macros, placement, structure, size, lock
   PASS  drc          3 of 3 items     716 of the die's 3,577 windows
   FAIL  levels       0 of 1 items     no run of its own has judged this GDS
   SIGNOFF FAIL accordion_rsp: 28 passed; failed: levels

The whole run took 2 hours 48 minutes, most of it in DRC. Its ``levels`` check found no
partition run that had judged the GDS, for the same reason as its power check, and passed when
run again on its own.

The exceptions check notes that the functional mode's false path into the partitions' scan
inputs (``func.sdc``, the joints between chains) is not proved by the command. The proof is the
partition's equivalence with ``scan_en`` at 0, which shows that ``scan_in`` then reaches nothing,
and the top's equivalence with those pins held at the RTL's 0.

Unchecked and failing
---------------------

The runs above left no single run of the top with ``SIGNOFF PASS``. The release run, ``make
signoff`` from a clean checkout on 2026-12-22, gave it at both levels (``release-1.0.rst``).
The DRC deck ran on a fifth of the top's windows and a fifth of the partition's, as the sign-off
command chooses.
