Release 1.2: ``make signoff`` from a clean checkout
===================================================

``make signoff SIGNOFF_CONFIGS="vault_partition accordion_rsp_eco2" SIGNOFF_RECORD=--record`` was
run on 2026-12-23 from 22:29 to 23:56 (86 minutes) in a fresh clone of commit ``0f25ae7``, with
an empty build folder and the environment that continuous integration uses (no ``HOME``). It
built the partition and the top of release 1.0 from synthesis to GDS, the ECO top of release 1.1
and then that of release 1.2 from the patches in ``eco/``, ran the sign-off command on the
partition and on the ECO top of release 1.2, and then the project's checks of the block
assembled with that top. It ended with exit status 0::

   SIGNOFF PASS vault_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS accordion_rsp_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The top of release 1.0 and the ECO top of release 1.1 were built but not signed off again in
this run. No file that their sign-off reads has changed since release 1.1's run on commit
``a3c58e1`` (``release-1.1.rst``). ``--record`` wrote the figures of both runs to
``runs/signoff.csv``, so ``record`` did not compare them. The partition's power came out at
40.52 mW against 40.86 mW in release 1.1's run on the same GDS, and its other figures were equal.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Partition
     - ECO top, release 1.2
   * - Setup, hold at SS (sign-off)
     - +4.722 ps, +8.591 ps
     - +14.651 ps, +8.185 ps
   * - Power (workload)
     - 40.52 mW
     - 354.88 mW
   * - Mutants
     - 29 of 30
     - 28 of 30 (survivors 22 and 24, as in release 1.1)
   * - Frozen figures
     -
     - 4 cells added (bound 6), 0 removed, 0 moved (bound 0), 6 nets rerouted (bound 8)
   * - DRC
     - pass, 45 of 225 windows
     - pass, 716 of 3,577 windows

The project's checks of the block assembled with the top of release 1.2 passed::

   PASS setup_slack: worst 5.3 ps, u_frame_scheduler.pointer[7] to u_frame_scheduler.quota[0]   (slow func)
   PASS hold_slack: worst 22.8 ps, vault[2].u_port.beat_check[15] to vault[2].u_port.beat_data[118]/SI   (slow func)
   PASS hold_slack: worst 8.3 ps, vault[2].u_port.beat_data[12] to vault[2].u_port.beat_data[21]/SI   (fast func)
   PASS insertion_delay: 547.4 ps (limit 650.0 ps)
   PASS skew: 69.2 ps (limit 120.0 ps)
   PASS pin_budget_u_vault0..7: -3.4 to +10.8 ps from 300.0 ps (limit 20.0 ps)
   PASS slvt_assembled: 19.42% of cells (limit 28.0%)
   PASS hold_buffers_assembled: 5.44% of cell area (limit under 7.0%)
   [sim] scan shift of both levels, the reset state (netlist and RTL, both orders) and reset_split: passed

Not run
-------

- The split testbench's control on release 1.1's RTL is not part of ``make signoff``. It ran in
  the CI rehearsal below and failed there as it must.
- ``make handoff`` was run in the working build folder on the same layout, not from this clone.
  It wrote the clock report of each placement and read every view back.
- CI was rehearsed on commit ``0f25ae7`` from a clean clone with an empty ``HOME``: exit 0 in
  27 minutes.
- The DRC deck ran on the windows that the sign-off command draws.
