Sign-off: first whole runs at 56 slots
======================================

Both levels were run through the sign-off command on 2026-12-21, in a clean checkout of the
commits named with its own build folder. The partition's run took every check, the top's every
check but the testbench, coverage, mutants, gate-level simulation and DRC, which take most of the
time at the top and were run on their own or left for later.

Partition
---------

The run of commit ``8b5d637`` (``--record``, 37 minutes with eight jobs) passed 26 checks::

   PASS  slack        36 of 36 items   setup +4.722 ps, hold +8.591 ps
   PASS  clocks       10 of 10 items
   PASS  electrical   13 of 13 items
   PASS  ir           2 of 2 items
   PASS  power        3 of 3 items     40.9 mW
   PASS  drc          3 of 3 items
   PASS  lvs          7 of 7 items
   PASS  gatesim      20 of 20 items
   PASS  mutants      2 of 2 items
   FAIL  record       0 of 1 items     nothing fails under the pending row vault_partition:record

The only failure asked for the open item of the record to be removed, since the run wrote
``runs/signoff.csv``. The row is gone and the file is committed. The lock was not compared,
because the checkout had no copy of the locked limits beside it.

Top
---

The first run, on L15 (commit ``0cd2184``), passed size, design, placement, grid, macros, LVS,
routing, corners, clocks, constraints, exceptions and SDC. Its netlist named nine nets of the
ready reset chain after their buffers, which the netlist reader of equivalence, RTL, structure,
crossings, power and IR refused, and which left those nets without parasitics::

   ERROR rtl   yosys exited with 1: ERROR: Cannot add cell `\ready_reset_0' because a signal
               with the same name was already created
   FAIL  parasitics   9 of 64286 loaded nets have no or partial parasitics: ready_reset_0 ...

The nets were renamed for L16, whose run of parasitics, electrical and slack gave::

   PASS  parasitics   3 of 3 items
   FAIL  electrical   slew/func/SS: 858 pins over; worst a landing register's D, 0.6568 ns
                      port_buffers: 61 ports meet logic with no buffer or pad between
   FAIL  slack        setup/func/SS: -10.638 ps, vault4_data[94] to its port register
                      removal/shift/SS: -80.582 ps, rst_n to u_main_reset_sync.u_second/RESETN

The ``levels`` check failed on L15 as well, because the partition's own run under
``build/signoff`` must have passed on the same GDS first, which ``make signoff`` arranges.

Unchecked and failing
---------------------

The top's DRC, gate-level simulation, power and IR drop on a readable netlist have not been run.
Its slew, port buffers, setup and removal misses stand in ``signoff/pending`` with their causes.
No run of either level has given ``SIGNOFF PASS``.
