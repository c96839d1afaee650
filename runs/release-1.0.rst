Release 1.0: ``make signoff`` from a clean checkout
===================================================

``make signoff`` was run on 2026-12-22 from 14:23 to 15:30 (66 minutes) in a fresh clone of
commit ``88c7185``, whose design inputs are those of commit ``22affc5`` (layout L33), with an
empty build folder and the environment that continuous integration uses (no ``HOME``). It built
both levels from synthesis to GDS, ran the sign-off command on the partition and then on the top,
and then the project's own checks. It ended with exit status 0::

   SIGNOFF PASS vault_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS accordion_rsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs checked their figures against ``runs/signoff.csv`` (``record``, 17 and 18 items
passed), so the committed record holds. The rebuilt flows gave the figures of L33: partition
setup +4.7 ps and hold +8.7 ps at its finish stage, top +5.3 ps and +8.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Partition
     - Top
   * - Setup, hold at SS
     - +4.722 ps, +8.591 ps
     - +14.654 ps, +8.185 ps
   * - Power (workload, TT)
     - 40.86 mW
     - 357.82 mW, each partition at 40.86 mW
   * - Cell area
     - 6,806.3 um2
     - 8,076.3 um2 of the top's own cells
   * - Link rate, header latency
     - 722.1 Gb/s, 13 cycles
     - 722.1 Gb/s, 13 cycles
   * - Mutants
     - 29 of 30 caught, survivor 7
     - 28 of 30 caught, survivors 22 and 24
   * - DRC windows
     - 45 of 225
     - 716 of 3,577

The project's checks that follow passed::

   PASS setup_slack: worst 5.3 ps (limit 0.0 ps), u_frame_scheduler.pointer[7] to u_frame_scheduler.quota[0]
   PASS hold_slack: worst 8.3 ps (limit 0.0 ps)
   PASS insertion_delay: latest late arrival 547.4 ps (limit 650.0 ps)
   PASS skew: 69.3 ps (limit 120.0 ps)
   PASS pin_budget_u_vault0..7: -3.4 to +10.8 ps from 300.0 ps (limit 20.0 ps)
   PASS slvt_assembled: 19.40% of cells (limit 28.0%)
   PASS hold_buffers_assembled: 5.45% of cell area (limit under 7.0%)
   [sim] scan_shift_vault_partition passed, scan_shift_accordion_rsp passed
   [sim] reset_state, netlist and RTL, both reset orders: passed

A first attempt at 11:30 in another fresh clone passed ``SIGNOFF_RECORD=--record`` to the
target. The sign-off command refuses to write the record in that environment ("CI and releases
compare figures with the record; write it in a run of your own"), so both levels ended with an
error before any check, while the project's checks passed. The run above was started again from
a new clone without it.

``make handoff`` was run from 11:36 in a third fresh clone of the same commit, with an empty
build folder. It ended with exit status 0 and read every view back at each corner (partition
``clk`` to output, slow 429.0 ps, typical 313.2 ps, fast 249.8 ps; top 1,790.8, 1,273.9 and
996.5 ps), and wrote the clock report of each placement at the slow and fast corners.

Open and unchecked
------------------

- The worst flat setup path, the scheduler's start decision from ``pointer`` to ``quota``, has
  +5.3 ps. It is gate-bound, and no RTL change was made after the freeze
  (``runs/accordion_rsp-closure.rst``, section Scheduler paths on L33).
- Partition mutant 7 is counted as a survivor. Its proof that it changes no port is open
  (``runs/mutant-survivors.rst``).
- The DRC deck ran on the windows that the sign-off command draws, a fifth of each die.
