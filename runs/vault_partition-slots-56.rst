Partition: 56 slots
===================

Trial synthesis gave about 250 cells a slot, so even the largest slot count of the specification
(56) leaves the partition under its estimate of 36,000 cells, and 56 became the default. Runs 1
to 4 were made on 2026-12-21 between 13:45 and 15:00, in a build folder of their own, with four
threads. Each ran the partition's flow from synthesis to its final stage.

Run 1 changed only the slot count and missed by 6.0 ps at the final stage. Its worst path ended at
an output pin through an inverter after the port register, because the scan flop has only an
inverted output::

   run 1 final: u_prefetch_buffer.pkt_flit[122] -> pkt_flit[122]   -6.0 ps
                _51084_/Y (INVx6) 10.0

The output port registers now hold the complement of their port, with their reset values
inverted, so the pins are driven straight from the flops.

Run 2 then missed by 17.8 ps at global route on ``vault_valid`` into the input FIFO's write
pointer: a hold buffer, an inverter, an AO332 and the reset gate. Folding the reset into the
register alone did not help, because synthesis built an enable flop again. Run 3 gave the port's
valid a plain register of its own (``arrived``). The pointer and count take the beat one cycle
later and add it back, so the FIFO's fill, ``full``, the head and ``ready`` are unchanged in every
cycle, which the equivalence check and the testbench confirm. ``vault_valid`` then reaches only
``arrived`` and the ``ready`` register.

Run 4 took run 3's RTL with the 70 fF load on the south-edge outputs, which the top's drops to
its landing stages call for.

.. csv-table::
   :header: Run, Cells (synthesis), Place, Clock, Global route, Route, Final, Router DRC
   :widths: 24, 10, 11, 11, 11, 11, 11, 8

   1: 56 slots, 30554, +10.3 / +19.8, -12.8 / +0.7, -11.5 / +6.0, -7.6 / +6.0, -6.0 / +7.5, 0
   2: complement port registers, 28780, +9.0 / +19.5, -4.1 / +5.1, -17.8 / +1.7, -15.1 / +5.3, -13.3 / +5.2, 0
   3: ``arrived`` register, 28726, +31.5 / +19.1, +0.3 / +2.9, +3.6 / +6.2, +5.2 / +1.7, +5.2 / +8.2, 0
   4: run 3 with 70 fF outputs, 28726, +26.4 / +24.3, +0.1 / +6.0, +2.9 / +6.8, -0.9 / +6.3, +4.7 / +8.7, 0

Figures are setup WNS / hold WNS in ps from the flow's own timing. The core grew from 138.24 to
140.40 um (die 142.56 um), utilization is 63.5% at the final stage, SLVT 18.8% of 36,498 cells,
and hold repair added 2.1% of the cell area at the clock stage and 1.1% at global route. On run
4's final layout, the sign-off command's slack, clocks and electrical checks passed (setup +4.72
ps, hold +8.59 ps). The testbench, moved to 56 slots, passed all runs (722.1 Gb/s, 13 sampled
edges of header latency), and the equivalence check passed.

Unchecked and failing
---------------------

The FIFO entry input paths end at +4.7 ps, and run 2 showed that hold repair can push them to -13
ps. Coverage, mutants and gate-level simulation were not run on this RTL in these runs.
