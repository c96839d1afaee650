Release 1.1: ``make signoff`` from a clean checkout
===================================================

``make signoff`` was run on 2026-12-23 from 00:14 to 02:35 (141 minutes) in a fresh clone of
commit ``a3c58e1``, with an empty build folder and the environment that continuous integration
uses (no ``HOME``). It built the partition and the top of release 1.0 from synthesis to GDS, then
the ECO top of release 1.1 from the patches in ``eco/``, ran the sign-off command on the
partition, the top of release 1.0 and the ECO top, and then the project's checks of the block
assembled with the ECO top. It ended with exit status 0::

   SIGNOFF PASS vault_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS accordion_rsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS accordion_rsp_eco1: 32 passed; not applicable: antenna, faults

Each run checked its figures against ``runs/signoff.csv`` (``record``, 17, 18 and 18 items
passed). The partition and the top of release 1.0 gave exactly the figures of release 1.0, so
the ECO's changes left release 1.0's build as it was.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Partition
     - Top, release 1.0
     - ECO top, release 1.1
   * - Setup, hold at SS (sign-off)
     - +4.722 ps, +8.591 ps
     - +14.654 ps, +8.185 ps
     - +14.651 ps, +8.185 ps
   * - Power (workload)
     - 40.86 mW
     - 357.82 mW
     - 357.63 mW
   * - Mutants
     - 29 of 30
     - 28 of 30
     - 28 of 30
   * - Frozen figures
     -
     -
     - 443 cells added (bound 500), 310 removed, 0 moved (bound 0), 1,412 nets rerouted
       (bound 1,600)
   * - DRC
     - pass, 45 of 225 windows
     - pass, 716 of 3,577 windows
     - pass

The project's checks of the block assembled with the ECO top passed::

   PASS setup_slack: worst 5.3 ps, u_frame_scheduler.pointer[7] to u_frame_scheduler.quota[0]
   PASS hold_slack: worst 8.3 ps
   PASS insertion_delay: 547.4 ps (limit 650.0 ps)
   PASS skew: 69.2 ps (limit 120.0 ps)
   PASS pin_budget_u_vault0..7: -3.4 to +10.8 ps from 300.0 ps (limit 20.0 ps)
   PASS slvt_assembled: 19.42% of cells (limit 28.0%)
   PASS hold_buffers_assembled: 5.44% of cell area (limit under 7.0%)
   [sim] scan shift of both levels and the reset state, netlist and RTL, both orders: passed

These figures are those that the README gives for release 1.1. Against release 1.0 the SLVT
share rose from 19.40% to 19.42% and the skew fell by 0.1 ps.

Not run
-------

- ``make handoff`` was run in the working build folder on the ECO of commit ``b13fa2a`` (same
  RTL patch and layout), not from this clean clone. It read every view back and found the pin
  order equal to release 1.0's.
- The DRC deck ran on the windows that the sign-off command draws.
- CI was rehearsed on commit ``faf5a84``'s predecessors before the last testbench and Makefile
  changes; the parallel function step was tried with stand-in targets only.
