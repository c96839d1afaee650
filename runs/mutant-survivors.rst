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

All three are now proved equivalent at the ports from reset, mutant 7 in seven steps (below). The
patches in ``tests/cases/mutants/`` change the RTL as the sign-off changes Yosys's reading of it,
in one instance only, which the patch selects by the instance's constant (``vault_id == 3'd3``,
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
prover (SymbiYosys, with ABC's PDR or with k-induction in Yices) shows that what the shadow
passes on never differs once the reset has been held. Each proof is a list of steps, checkers in
``tb/formal/`` and lemmas of the equivalence tool, of which a later one may take what an earlier
one shows as given.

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

The steps stand for the mutant design because what the shadow copies feeds nothing that feeds it.
The landing feeds only the merge, which feeds only the sealer and the ports. So the top with
mutant 22 and the RTL give the merge the same lanes from the sixth edge on, and the lemma, with
the reset of the following three edges, makes their frame ports and token pool agree from the
ninth. A single step from mutant 22 to the frame ports, with copies of the merge and the sealer
in the shadow, ran 2,400 s without an answer, and the same with the landing's lanes taken as
given ran 1,800 s.

Mutant 7
~~~~~~~~

The assembly feeds only the prefetch buffer, which feeds the FLIT ports and the pop count that
returns to the drain. The steps below show, in this order, that every response that closes holds
a beat, in the ingest pipeline and then in the completion queue; that a read therefore has the
shape that keeps a follow tail out of the second FLIT; that the mutant's assembly then writes the
same columns as the RTL's; that the lanes read only FLITs written since the reset; and that a
second buffer, fed the RTL's column enables, rows and tails and the mutant's FLITs, drives the same
ports and pop count as the RTL's buffer. The pop count is compared from the first edge on, so
that the drain sees the same one in both designs, and the rest from the third, once the
partition's reset register has been low for an edge.

The steps gave no answer before because each needed an invariant over many entries at once (the
slot table's count of every written slot, the queue's entries between its pointers, and the
buffer's entries between the read and the write position), which the prover did not find, and
because the buffer's step held both assemblies and both buffers in one model. The checkers now
write these invariants out and check them with the property in one assertion, so that it is
inductive as it stands:

- The response step marks the slots written since the reset, and checks that each holds a count
  of at least one and that stage 2 matches only such slots.
- A new dequeue step shows that the drain dequeues never more than the queue holds, never three,
  and queues only a closing response. This rule was taken as given before.
- The queue step marks the entries written since the reset. Until the tail first wraps, the
  entries written are those below it and the occupancy is its distance from the head. After
  that every entry has been written, so an overflow of the occupancy can do no harm and is no
  longer taken as given.
- The drain step also checks that a read spans at most four banks, so that it places at most six
  FLITs.
- The buffer's step is split in three. The assembly's step runs the mutant beside the RTL's
  assembly from the same power-up and compares their registers, the lower sources only where a
  column is written. The window step, on the RTL's buffer alone, marks the entries written since
  the reset and shows that the read position, the count held and the assembly's write position
  stay aligned, so that lanes read only marked entries. The buffer step compares the marked
  entries of both buffers and their ports.

k-induction closes the queue, assembly, window and buffer steps in minutes, where PDR was still
adding frames when it was stopped after one to eight minutes. The queue and window steps run it to
a depth of 20 steps, which passes the reset. The two shadow steps run to a depth of 4, because
their base case slows with depth. On the buffer pair it had not finished step 18 of 20 after four
minutes. The assembly's step cuts the CRC advance of both copies and takes them as one function of
their input, since they are the same module, and the buffer step cuts the assembly's placement
rather than its column registers, which then still change only at a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Step
     - Shows
     - Before
     - Now
   * - ``response_lemma``
     - every response that the ingest pipeline closes holds a beat
     - no answer in 1,500 s
     - PASS, 15 s, PDR
   * - ``dequeue_lemma``
     - the drain dequeues at most the entries held, never three, and queues only a closing
       response
     - taken as given
     - PASS, 7 s, PDR
   * - ``queue_lemma``
     - given both, the first two entries of the completion queue hold a beat
     - no answer in 1,500 s
     - PASS, 67 s, k-induction
   * - ``drain_lemma``
     - given those, a read with a follow packet has a lead of at least one beat and its tail, and
       a read spans at most four banks
     - PASS, 22 s, without the span
     - PASS, 7 s, PDR
   * - ``assembly_shadow``
     - given that, the mutant's assembly writes the same columns as the RTL's
     - no answer in 1,500 s, with the buffers
     - PASS, 151 s, k-induction
   * - ``window_lemma``
     - given the same, lanes read only FLITs written since the reset
     - not a step
     - PASS, 32 s, k-induction
   * - ``buffer_shadow``
     - given both, a second buffer on the mutant's columns drives the same ports and pop count
     - not a step
     - PASS, 262 s, k-induction

The figures in the last column are from one run of ``make equiv-mutant-vault_partition-7`` on the
RTL of commit ``634679e``, each step on one pinned core of a machine that was busy with other
work. It ended::

   [vault_partition-7] shadow: buffer_shadow: proved (262 s)
   [vault_partition-7] shadow: PASS: every checker agrees
   [vault_partition-7] mutant equivalence passed in 541 s, log build/equiv-mutants/vault_partition-7.log

Seen failing
------------

Three patches that do change a port run with the proofs and must fail them, so each of their
targets passes only on a difference. The equivalence tool found a difference at ``vault3_ready``
in 36 s on ``accordion_rsp-ready`` (``vault_ready`` of ``u_vault3`` stuck at 0). Run as if it
were expected equivalent, the target failed::

   [accordion_rsp-ready] mutant: FAIL: the mutant differs from the RTL (38 s), see ...
   make: *** [tools/equiv_mutants.mk:51: equiv-mutant-accordion_rsp-ready] Error 1

The prover found a counterexample in 46 s on ``accordion_rsp-22-held`` (bit 5 of the reset value of
``grant_held`` inverted, which passes an unreset hop register to the merge). On
``vault_partition-7-fourth`` (the same inversion as mutant 7 on the fourth FLIT, where a follow
tail does fall) PDR found one in the assembly's step in 464 s, in frame 27, where the lower half of
a written column differs (``make equiv-mutant-vault_partition-7-fourth``, run beside the one
above). The earlier form of that checker, which compared the ports, found one at step 21 in
1,412 s. The lemma ``merge_stage`` with one edge of reset in place of three failed at
``frame_data[0]`` in 22 s, because an unreset lane register then shows its power-up value. A first
control on the vault number, bit 2 stuck at 1, which changes every header of vault 3, gave the
equivalence tool no answer in 753 s. The tool finds only differences that show within a few cycles
of the reset, so that control was replaced.

Every checker of mutant 7 that is new or was rewritten also failed once on a copy with one
deliberate fault, through ``make equiv-mutant-vault_partition-7`` with the copy as its only step:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Checker
     - Fault in the copy
     - Result
   * - ``response_lemma``
     - a closing response must not hold exactly one beat
     - counterexample, 13 s, PDR frame 19
   * - ``dequeue_lemma``
     - the drain must never dequeue two entries
     - counterexample, 7 s, PDR frame 11
   * - ``queue_lemma``
     - a queued response need not hold a beat
     - counterexample, 21 s, base case step 15
   * - ``drain_lemma``
     - a read must span at most three banks
     - counterexample, 8 s, PDR frame 17
   * - ``window_lemma``
     - no grant rule
     - counterexample, 16 s, base case step 15
   * - ``buffer_shadow``
     - no window lemma, with a base case of 20 steps
     - counterexample, 40 s, base case step 17

The assumptions of the four k-induction steps also admit traffic, so none of them holds by
contradiction. A copy of each with one false claim added (the queue never holds two entries, no
column is written, no lane is read, no FLIT leaves the buffer) gave a trace: the queue step at
base case step 17 in 19 s, the assembly's step with PDR in frame 23 in 156 s, the window step at
step 19 in 20 s, and the buffer step at step 19 in 20 s, the last with the claim alone as its
assertion.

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
- The window step takes one rule of the partition's interface as given, which the buffer's own
  assertion checks in every bench run but which no proof here covers: a lane is granted only for
  a FLIT in the prefetch buffer. Without it a lane can read an entry from before the reset. The
  queue's rules are no longer taken as given, since the dequeue step proves one and the queue
  step no longer needs the other.
- The assembly's step starts the mutant's registers from the RTL's, as two designs that power up
  alike, and takes the CRC advance of both copies as one function. The buffer step needs no
  common start.
- The base case of the assembly's and the buffer's step covers four steps, and their induction
  the rest, so each proof is complete. A fault that shows only after the reset would end there
  as no answer, not as a trace, which is why their seen-failing runs searched deeper.
- ``make equiv-mutants`` is not part of ``make ci``, whose steps the Makefile lists, and it was not
  run in full after these changes. Its budget per step is now 1,500 s, down from 1,800 s, and the
  equivalence tool's runs above used the earlier budget.
- The prover writes no traces. An earlier run of ``accordion_rsp-22-held`` found its
  counterexample at step 11 in 8 s, but the replay of the trace through the whole design did not
  end in 1,800 s. The run on ``vault_partition-7-fourth`` ends with the witness converter
  stopping on a cut wire after PDR's counterexample, and the script counts the engine's own
  FAIL.
