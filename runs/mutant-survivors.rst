Function: the surviving mutants
===============================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic at
each level, and a mutant that no run catches and that its own short proof cannot settle counts
as a survivor. Three survived every run at 56 slots, and they survived again in the runs below:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Level
     - Mutant
     - Change
   * - top
     - 22
     - ``lane_landing.v`` line 20, bit 5 of the reset value of ``u_landing_column1.grant_sent``
       inverted
   * - top
     - 24
     - ``vault_partition.v`` line 35, ``u_vault3.vault_number[0]`` stuck at 1
   * - partition
     - 7
     - ``flit_assembly.v`` line 152, the follow tail condition inverted for ``flit_lower`` of the
       second FLIT of a bank read (``u_flit_assembly.flit_lower``)

None of them can change a port from reset, so no test can catch them. Mutant 24 forces a bit to
the value that vault 3's constant number already gives it. Mutant 22 holds the grant of vault 3,
lane 1 for one cycle after each release of the landing's reset, and the hop register then loads
that partition's output register, which the partition's reset, one edge behind the landing's,
has just cleared. Mutant 7 sets a bank source in the lower half of the second FLIT when the read
places no FLIT there, so that column is not written. It would also drop the lower half of a
follow packet's tail in that place, but a read with a follow packet always has a lead of at
least one beat and its tail first, because every response that closes holds at least one beat.

Mutants 24 and 22 are now proved equivalent at the ports from reset. Mutant 7 is proved only in the
drain's step, and its other steps gave no answer within their budgets (below). The patches in
``tests/cases/mutants/`` change the RTL as the sign-off changes Yosys's reading of it, in one
instance only, which the patch selects by the instance's constant (``vault_id == 3'd3``,
``VAULTS == 2``). For mutant 7 the equivalence tool's reference of the patched RTL differs from
that of the RTL in one multiplexer of ``flit_lower``, whose two inputs are swapped, as in the
sign-off's mutated netlist. ``make equiv-mutant-<name>`` runs one proof and ``make equiv-mutants``
all of them.

Proofs
------

The equivalence tool proved mutant 24 equivalent at the top's ports in 149 s, from a reset held
for six rounds of both clocks, with ``u_vault3`` kept whole and the other seven partitions as
boxes. It gave no answer for the other two, because it could not relate the registers of the two
designs: mutant 7 ran 852 s from any start of the mutant and 559 s from the reset, and mutant 22
ran 589 s from the reset. For these two the open prover stands in with a shadow proof. The
patched module runs beside the RTL's in one design, on the same signals of the RTL, and the
prover (SymbiYosys with ABC's PDR) shows that what the shadow passes on never differs once the
reset has been held. Each proof is a list of steps, checkers in ``tb/formal/`` and lemmas of the
equivalence tool, of which a later one may take what an earlier one shows as given.

.. list-table::
   :header-rows: 1
   :widths: 14 22 46 18

   * - Mutant
     - Step
     - Shows
     - Result
   * - 22
     - ``landing_shadow``
     - the column's merged lanes agree from the sixth edge of an eight-edge reset
     - PASS, 352 s
   * - 22
     - ``reset_window``
     - the merge and the sealer are held in reset at the seventh, eighth and ninth edge
     - PASS, 21 s
   * - 22
     - lemma ``merge_stage``
     - the merge and the sealer, against themselves from any two power-ups, agree after three
       edges of reset on the same inputs
     - PASS, 4 s
   * - 7
     - ``response_lemma``
     - every response that the ingest pipeline closes holds a beat
     - no answer in 1,500 s
   * - 7
     - ``queue_lemma``
     - so do the first two entries of the completion queue
     - no answer in 1,500 s
   * - 7
     - ``drain_lemma``
     - given both, a read with a follow packet has a lead of at least one beat and its tail
     - PASS, 22 s
   * - 7
     - ``assembly_shadow``
     - given that, the buffer's lanes and pop count agree with the RTL's
     - no answer in 1,500 s

The steps stand for the mutant design because what the shadow copies feeds nothing that feeds it.
The landing feeds only the merge, which feeds only the sealer and the ports. So the top with
mutant 22 and the RTL give the merge the same lanes from the sixth edge on, and the lemma, with
the reset of the following three edges, makes their frame ports and token pool agree from the
ninth. For mutant 7 the pop count that the buffer returns to the drain is compared from the first
edge on. A single step from mutant 22 to the frame ports, with copies of the merge and the sealer
in the shadow, ran 2,400 s without an answer, and the same with the landing's lanes taken as
given ran 1,800 s.

Mutant 7 is still open, and ``make equiv-mutant-vault_partition-7`` fails with no answer. The
whole partition beside the mutant ran 2,400 s in one step without an answer. Each of the three
steps that are not proved needs an invariant over many entries at once: the slot table's count
of every open slot, the completion queue's entries between its pointers, and, for the buffer, the
entries between the read and the write position, which alone are read. Two earlier forms of the
buffer's step failed, at step 17 and 21 of the prover, with no trace written. The checker allowed
two things there that the current form rules out, and they are the likely causes, not seen ones:
without the grant rule a lane can be granted from an empty buffer, whose unreset entries the two
copies start apart, and with the read description cut but no common start a read can use a row or
the carry that no read has loaded. Checkers with these invariants written out, proved by
induction, are the next step.

Seen failing
------------

Three patches that do change a port run with the proofs and must fail them, so each of their
targets passes only on a difference. The equivalence tool found a difference at ``vault3_ready``
in 36 s on ``accordion_rsp-ready`` (``vault_ready`` of ``u_vault3`` stuck at 0). Run as if it
were expected equivalent, the target failed::

   [accordion_rsp-ready] mutant: FAIL: the mutant differs from the RTL (38 s), see ...
   make: *** [tools/equiv_mutants.mk:51: equiv-mutant-accordion_rsp-ready] Error 1

The prover found a counterexample in 46 s on ``accordion_rsp-22-held`` (bit 5 of the reset value of
``grant_held`` inverted, which passes an unreset hop register to the merge), and in 1,412 s, at
step 21, on ``vault_partition-7-fourth`` (the same inversion as mutant 7 on the fourth FLIT, where
a follow tail does fall). The lemma ``merge_stage`` with one edge of reset in place of three failed
at ``frame_data[0]`` in 22 s, because an unreset lane register then shows its power-up value. A
first control on the vault number, bit 2 stuck at 1, which changes every header of vault 3, gave
the equivalence tool no answer in 753 s. The tool finds only differences that show within a few
cycles of the reset, so that control was replaced.

Sign-off runs
-------------

Both levels ran ``design,bench,coverage,mutants,gatesim`` on the RTL of commit ``dd71bf5``, with
three jobs, each with its own output folder. ``rtl/prefetch_buffer.v`` already holds its overflow
and underflow assertions until four edges of reset, since commit ``793c48d``, like the other
partition assertions, so it was not changed and the synthesized netlists are as before. The
gate-level simulation passed from three random starts and from all ones at both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Partition
     - Top
   * - bench
     - PASS, 13 of 13 items, 773 s
     - PASS, 14 of 14 items, 719 s
   * - coverage
     - PASS, lines 100% (527 of 527), branches 100% (176 of 176)
     - PASS, lines 99.8% (1,219 of 1,221), branches 98.9% (437 of 442)
   * - mutants, all
     - 29 of 30 caught, survivor 7, 1 set aside and redrawn
     - 28 of 30 caught, survivors 22 and 24, 1 set aside and redrawn
   * - mutants, control
     - 20 of 20 caught
     - 20 of 20 caught, 1 proved equivalent, 2 set aside
   * - gatesim
     - PASS, 20 of 20 items, 1,900 s
     - PASS, 20 of 20 items, 902 s
   * - verdict
     - ``SIGNOFF PARTIAL``, 5 passed
     - ``SIGNOFF PARTIAL``, 5 passed

The figures are those of the earlier runs: link 722.1 Gb/s, 8,390 cycles, header latency 13. The
sign-off still counts the three as survivors, because it replaces a mutant only on its own
proof, so the mutant figures stay at 28 and 29 of 30.

Unchecked and weak
------------------

- Every proof holds ``scan_en`` and ``test_mode`` at 0 and begins with the resets held, six
  rounds of both clocks for the equivalence tool, six or eight edges of ``clk`` for the prover.
  The equivalence tool may pick what a register without a reset holds after the reset, as the
  testbench's random start allows.
- The top's proofs keep only ``u_vault3`` whole. The other partitions are boxes, whose outputs
  may take any value, and the shadow proofs cut the wires that ``tools/equiv_mutants.mk`` names
  to any value in every cycle. Both can only add behaviour.
- The partition's shadow takes two rules of the partition's interface as given, which the
  design's own assertions check in every bench run but which no proof here covers: a lane is
  granted only for a FLIT in the prefetch buffer, and the completion queue is neither filled
  beyond 56 entries nor emptied beyond the entries it holds.
- ``make equiv-mutants`` is not part of ``make ci``, whose steps the Makefile lists. It fails
  today on the open steps of mutant 7, after the first one's budget of 1,800 s.
- The runs of mutant 7's steps and of ``vault_partition-7-fourth`` used the script before it
  turned off the prover's traces, and the single steps of mutant 7 ran one by one with a budget
  of 1,500 s. An earlier run of ``accordion_rsp-22-held`` found its counterexample at step 11 in
  8 s, but the replay of the trace through the whole design did not end in 1,800 s, which is why
  traces are off.
