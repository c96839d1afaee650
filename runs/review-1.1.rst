Review of release 1.1: exact CREDIT_LOST checks, other mutant draws, other DRC windows
======================================================================================

After release 1.1 (commit ``e66a994``) the testbench was strengthened, the sign-off's mutant
check was drawn again with three other seeds, and the DRC deck ran on other windows of the
released layouts. No design input changed: ``rtl/``, the RTL patch in ``eco/``, the constraints,
the flow and the layouts are those of the release, and every figure of releases 1.0 and 1.1
stands. The runs were made on 2026-12-23. DRC ran in a clean checkout of ``a3c58e1`` on the
release run's own layouts; everything else ran on the released netlists, which are byte for byte
those of that run.

Testbench
---------

The interface specification now gives, in Timing on clk, the ``clk`` edges at which a register
access acts: a read returns the value held after one of the edges c, c+1 and c+2, where c is the
first ``clk`` edge after ``apb_clk`` edge 3 of the access, a clear or TOKENS write acts at c+2 to
c+4, a loading configuration write at c+2 to c+4 counted from ``apb_clk`` edge 4, and the reload
in a stated window of three ``apb_clk`` cycles. A clear cut off by ``apb_rst_n`` acts in its
window or not at all, which replaces the 32 ``apb_clk`` cycles of release 1.1 (commit
``55a924c``).

The ECO bench's credit model (commit ``66d1566``) steps the counter at the specification's exact
take (e+7) and count (e+2) edges and judges every read, clear and load against those windows and
nothing wider. Each run prints where its accesses landed. The RTL and both netlists landed on the
middle edge of every window (reads c+1, clears, TOKENS writes and loads c+3, the reload at step
17 of its 42). ``credit_resets`` gained a clear cut off after its request has left and a TOKENS
write whose request is on its way when ``rst_n`` falls, and ``credit_lost`` checks that clearing
the error counters leaves CREDIT_LOST as it is. The saturation part (0xFFFE, 0xFFFF, 300 more,
clear, 3) was already in the release's bench.

The testbench now presents ``clk`` inputs 100 ps and APB inputs 4 ns after their edges. Before,
the APB inputs changed at the edge, and the RTL took the setup phase at the edge that drove it
while the netlists took it one edge later. Every gate-level run now prints the lines of its RTL
run. The APB reset of ``reset_apb`` moved one edge later to stay in the access phase of its
write.

Each new check was seen to fail on a broken copy of the released ECO RTL:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Bad input
     - New bench
     - Release 1.1 bench
   * - Clear of CREDIT_LOST two edges late
     - ``credit_lost`` and ``credit_resets`` fail ("CREDIT_LOST after a clear while credits are
       lost reads 249, but the counter held 252 ... 250")
     - passes all 12 runs
   * - Read two edges early
     - ``credit_lost`` fails ("reads 354, but the counter held 355 356 357")
     - passes all 12 runs
   * - Lost credit counted at e+4
     - ``credit_lost`` and ``credit_resets`` fail
     - passes all 12 runs
   * - ``frame_credit`` registered twice (take e+8, count e+3)
     - ``credit_lost`` and ``credit_resets`` fail
     - passes all 12 runs
   * - CREDIT_LOST saturating at 0xFFFE
     - ``credit_lost`` fails ("reads 0000fffe, expected 0000ffff")
     - fails too
   * - TOKENS request kept through ``rst_n``
     - ``credit_resets`` fails ("TOKENS after a write cut off by a short reset reads 0009,
       expected 0000")
     - not run
   * - Every counter clear also clears CREDIT_LOST (review mutant 4-92)
     - ``credit_lost`` fails ("CREDIT_LOST reads 0 after the error counters were cleared, 345
       before")
     - survived the seed 4 draw

A clear one edge late, a read one edge early and a count at e+3 pass, because each returns what a
conforming design returns at another edge of the same window. No port check can tell them apart.

Mutant draws
------------

``signoff run signoff/CONFIG.toml --only mutants --seed N`` was run with seeds 2, 3 and 4 for each
configuration, each with its own ``--out``: first on the release's bench ("before"), then on the
bench of commit ``e413e17`` ("after"). The bar is 26 of 30 over all modules and 14 of 20 in
control logic.

.. list-table::
   :header-rows: 1
   :widths: 20 8 18 18 36

   * - Configuration
     - Seed
     - Before, all / control
     - After, all / control
     - Survivors after
   * - vault_partition
     - 2
     - 29 / 20
     - 30 / 20
     - none
   * - vault_partition
     - 3
     - 29 / 19
     - 30 / 19
     - control 92
   * - vault_partition
     - 4
     - 27 / 17
     - 29 / 18
     - 0; control 103, 107
   * - accordion_rsp
     - 2
     - 26 / 20
     - 29 / 20
     - 28
   * - accordion_rsp
     - 3
     - 22 / 18 (fails)
     - 23 / 18 (fails)
     - 1, 6, 9, 13, 17, 22, 30; control 100, 101
   * - accordion_rsp
     - 4
     - 25 / 19 (fails)
     - 27 / 19
     - 2, 5, 25; control 102
   * - accordion_rsp_eco1
     - 2
     - 28 / 20
     - 29 / 20
     - 28
   * - accordion_rsp_eco1
     - 3
     - 23 / 19 (fails)
     - 24 / 20 (fails)
     - 1, 6, 9, 17, 22, 30
   * - accordion_rsp_eco1
     - 4
     - 26 / 18
     - 28 / 19
     - 2, 5; control 103

The draws of seed 3 at the top still fall short of the bar. The sign-off's own draw passes at
every configuration (below).

Fates of the survivors
~~~~~~~~~~~~~~~~~~~~~~

Caught by new parts of existing runs (a draw names the first run that fails, which may come
before the aimed one): partition 2-29, 3-15 and 4-12 by the slot pointer walked once round the
table with rule e closing the oldest response at every position (``slots``); partition 4-91 and
top 3-107 by backlogs of one length on each vault alone (``short_packets``); top 2-11 by every
other slot freed and refilled (``slots``; the draw's first failure is ``workload``); top 2-25 by
each credit count one bit off 255 loaded and counted on (``apb``); top 4-1, 4-11 and 3-19 by a
single error at every position of a beat and a flagged beat 0 in every slot (``errors``); ECO
4-92 by the counter clears in ``credit_lost``. Top 2-17 (caught by ``workload``) and partition
4-22 (by ``apb``) are caught only because the traffic moved, not by an aimed test. Top control
mutant 100 (the same change as 101) was caught by ``stalls`` before and survives after, for the
same reason.

Proved equivalent: ECO 2-28 (``make equiv-mutant-accordion_rsp_eco1-s2-28``, 110 s) and top 2-28,
which is the existing case ``accordion_rsp-24`` (67 s). The sign-off replaces a mutant only on its
own proof, so the draws still list both. The proofs of partition 4-103 and 4-107 gave no answer
within their budgets (1,140 s and 1,223 s) and stay as open cases, so ``make equiv-mutants``
fails on them.

Analysed, not caught:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Mutant
     - Change
     - Finding
   * - Top 3-13
     - ``request_crossing.v`` line 42, ``armed`` stuck at 1
     - A TOKENS write cut off by an 8-cycle ``rst_n`` adds its tokens. The ECO bench catches it
       (``credit_resets``); release 1.0's bench has no reset shorter than 40 cycles
   * - Top 3-6, 3-101, 4-2
     - ``frame_scheduler.v`` lines 259 and 260, the weighted merge of one vault pair
     - Traffic on that vault pair alone catches each in a scratch test. Not yet in the bench
   * - Top 4-5
     - WEIGHTS bit 20 inverted at the transfer
     - Changes only the order between vaults, which the specification leaves free
   * - Top 4-25, 3-1
     - Error counter increment and limit of one counter
     - Need 64,000 events on one counter. A test that saturated every PROTOCOL counter caught
       4-25, but the errors run then took 12 to 20 s, too long for the 40 s of all runs
   * - Top 3-9, 3-22, 4-102/103; partition 3-92, 4-0
     - Follow tail select, reset synchroniser clock, reset values of carry and column enables,
       carry bank
     - Cannot change a port, by reasoning from the RTL (a reset value written again before use,
       a release inside the reload window, two equal bank values). No proof was run
   * - Top 3-17
     - A beat gate enable stuck at 1
     - The extra loads are not read, so by reasoning it changes no port
   * - Top 3-30
     - ``we_in`` of one bank stuck at 1
     - Caught with the project's SRAM model, which gives unknown data while writing, but not with
       the model that the sign-off's mutant bench compiles, which returns the old row

Sign-off function checks
------------------------

``signoff run signoff/CONFIG.toml --only lock,design,bench,gatesim,coverage,mutants --record``
on commit ``e413e17`` passed for all three configurations: bench 13 of 13, 14 of 14 and 16 of 16
items, gatesim 20, 20 and 24, coverage and mutants (default draw) 2 of 2. The workload run now
takes 8,869 cycles at release 1.0's configurations and 9,067 on the ECO top (before 8,390 and
8,503), which the record wrote to ``runs/signoff.csv``. Link rate (722.1 Gb/s) and header latency
(13) are unchanged. The default draw left the release's survivors: partition 7 (29 of 30) and
top 22 and 24 (28 of 30), all proved. Coverage stands at 100% of lines and branches at the
partition, 99.8% and 98.9% at the top and 100% and 99.3% on the ECO top. All twelve RTL runs of
the ECO top took 27.7 s together alone, and 33.9 s in this run on a machine loaded with the other
draws (limit 40 s).

DRC on other windows
--------------------

``signoff run signoff/CONFIG.toml --only drc --seed N`` ran on the released layouts, each with its
own ``--out``. The window counts of the union come from each window's position in its layout
and are good to about 1%.

.. list-table::
   :header-rows: 1
   :widths: 20 8 22 14 36

   * - Configuration
     - Seed
     - Windows
     - Verdict
     - Markers in rules that stock blocks break too, not judged
   * - vault_partition
     - 2
     - 45 of 225
     - pass, 0
     - 29,988 in 10 rules
   * - vault_partition
     - 3
     - 45 of 225
     - pass, 0
     - 31,006 in 11 rules
   * - accordion_rsp
     - 2
     - 716 of 3,577
     - pass, 0
     - 663,091 in 16 rules
   * - accordion_rsp
     - 3
     - 716 of 3,577
     - pass, 0
     - 661,983 in 16 rules
   * - accordion_rsp_eco1
     - 2
     - 716 of 3,577
     - pass, 0
     - 663,826 in 16 rules
   * - accordion_rsp_eco1
     - 3
     - 716 of 3,577
     - pass, 0
     - 662,317 in 16 rules

With the release's own draw, the three draws cover 88 of the partition's 225 windows and about
1,400 of the top's 3,577 (both tops draw the same windows). No judged rule has a marker, so
nothing stands in ``signoff/pending``. A top run took 106 to 116 minutes at four threads.

Not run
-------

- No whole sign-off run and no layout check other than DRC: the layouts did not change.
- DRC ran on three of the top's draws of 716 windows, not on the whole die.
- The hand-made mutant copies ran on release 1.0's RTL only, not on the netlists.
- ``reset_state_tb.sv`` and ``scan_shift_tb.sv``, the project's own gate-level checks, still
  change their inputs at the clock edge; ``make sim-checks`` was not rerun.
- The base runs whose resets are timed against an access (the counter reads around ``rst_n`` in
  ``apb``) were not re-timed for the added wait state. They still cut accesses off and pass.
