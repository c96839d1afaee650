Release 1.3: ``make signoff`` from a clean checkout
===================================================

``make signoff SIGNOFF_CONFIGS="vault_partition accordion_rsp_eco3" SIGNOFF_RECORD=--record`` was
run on 2026-12-24 from 02:57 to 04:19 (83 minutes) in a fresh clone of commit ``061c285``, with
an empty build folder and the environment that continuous integration uses (no ``HOME``). It
built the partition and the top of release 1.0 from synthesis to GDS, the ECO tops of releases
1.1, 1.2 and 1.3 from the patches in ``eco/``, ran the sign-off command on the partition and on
the ECO top of release 1.3, and then the project's checks of the block assembled with that top.
It ended with exit status 0::

   SIGNOFF PASS vault_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS accordion_rsp_eco3: 31 passed; not applicable: antenna, faults, record

The tops of releases 1.0, 1.1 and 1.2 were built but not signed off again in this run. ``--record``
wrote the figures of both runs to ``runs/signoff.csv``, so ``record`` did not compare them. The
partition's figures equal those of release 1.2's run, power 40.52 mW included.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Partition
     - ECO top, release 1.3
   * - Setup, hold at SS (sign-off)
     - +4.722 ps, +8.591 ps
     - +14.651 ps, +8.185 ps
   * - Power (workload)
     - 40.52 mW
     - 354.88 mW
   * - Mutants
     - 29 of 30 (survivor 7)
     - 28 of 30 (survivors 22 and 24, as in releases 1.1 and 1.2)
   * - Frozen figures
     -
     - 191 cells added (bound 225), 165 removed, 0 moved (bound 0), 612 nets rerouted (bound 700)
   * - DRC
     - pass, 45 of 225 windows
     - pass, 716 of 3,577 windows

The testbench's twelve runs took 52 s in all, against 40 s before ``reset_main`` took the
``reset_handshake`` sweeps, and the sign-off noted that gatesim and mutants run slower for it.

The project's checks of the block assembled with the top of release 1.3 passed::

   PASS setup_slack: worst 5.3 ps, u_frame_scheduler.pointer[7] to u_frame_scheduler.quota[0]   (slow func)
   PASS hold_slack: worst 22.8 ps, vault[2].u_port.beat_check[15] to vault[2].u_port.beat_data[118]/SI   (slow func)
   PASS hold_slack: worst 8.3 ps, vault[2].u_port.beat_data[12] to vault[2].u_port.beat_data[21]/SI   (fast func)
   PASS insertion_delay: 547.4 ps (limit 650.0 ps)
   PASS skew: 69.2 ps (limit 120.0 ps)
   PASS slvt_assembled: 19.41% of cells (limit 28.0%)
   PASS hold_buffers_assembled: 5.44% of cell area (limit under 7.0%)
   [sim] scan shift of both levels, the reset state (netlist and RTL, both orders) and reset_split: passed

Not run
-------

- The controls of the split capture testbench and of the ``reset_handshake`` run are not part of
  ``make signoff``. Both run in continuous integration and were run by hand in the working build,
  where each failed on its earlier RTL as it must.
- ``make handoff`` was run in the working build folder on the same layout, not from this clone.
  It read every view back and passed its corner and pin budget checks.
- CI was rehearsed on commit ``851883d`` from a clean clone with an empty ``HOME``: exit 0 in
  35 minutes.
- The DRC deck ran on the windows that the sign-off command draws.
