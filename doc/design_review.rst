===========================
accordion-rsp design review
===========================

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Findings R1 to R8 and M1 to M3 come
from that review and S1 to S4 from a second reading of the specification.
P1 to P3 come from the protocol models, whose faulty variants also gave the
traces added to R1, R6 and S4. L1 to L6 come from a review of the landing
stages, made on the requirements and the changed plan alone. H1 comes from the
check of the hand-off views of layout run L20.

Each row gives the failing case, its severity, the fix now in the plan or the
interface specification (or the reason for none), the test or run that covers
it and the outcome of its latest run. Test names are the testbench runs
(``+test=NAME``), which last passed together in the whole sign-off run of L20
(bench 14 of 14 items). The gate-level runs of that sign-off failed because
the partition's assertions ran before a reset, and passed 20 of 20 once they
waited for one (commit ``a831918``). The protocol models and their seven
faulty variants ran with ``make model model-faults``: every configuration
found no error and every variant was caught. The four-state reset simulation
and the scan shift passed on the final netlists of L20 and again on those of
L33 (``make sim-checks``). The flat timing, clock and cell mix figures come
from the project's checks of the assembled block on L33 (``make
target-checks``, ``make clock-report`` and ``make hold-buffers``).

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - R1
     - A vault sends a beat every cycle while the drain reads both rows of an
       8-beat packet. Ingest loses its banks for two cycles, ``ready`` falls
       at the pin two cycles late, and four beats meet a two-entry buffer, so
       one is lost.
     - High
     - A four-entry input FIFO. ``vault_ready`` is registered from the FIFO
       count before the edge and the stall of the same cycle, which includes
       a beat 0 held for want of a slot. The ingest model overflows three
       entries, and also four when ``ready`` reaches the pin a cycle later.
     - ``stalls``, with an assertion that the FIFO never overflows and a
       check of one beat a cycle in steady flow. Its full slot table behind a
       stalled link holds both model traces, because the other vaults fill
       their slots with complete responses and vault 6 holds 40 open ones
     - Pass. The model variants with three FIFO entries and with a late
       ``ready`` were caught by the FIFO overflow check
   * - R2
     - With every slot starting in bank s mod 4, twelve 1-beat responses in
       slots 0, 4 and so on to 44 all lie in bank 0. The scheduler grants four
       lanes, bank 0 fills two a cycle, and lanes go out marked valid without
       a FLIT.
     - High
     - Every beat is written twice, the second copy two banks further on, so
       the drain reads two packets in one cycle. A packet is announced only
       once its reads are started and its buffer space is reserved.
     - ``short_packets`` and ``credit_starve``, with an assertion that every
       assigned lane has its FLIT, and the frame fill printed
     - Pass
   * - R3
     - One vault streams 1-beat responses after a 30-cycle credit stall. An
       8-FLIT prefetch buffer allows two reads in the four cycles from
       announcement to departure, so frames carry two lanes and the backlog
       never shrinks.
     - High
     - A 24-FLIT prefetch buffer, 16 for the four-cycle loop and 8 for one
       read.
     - ``credit_starve``, which must show full frames until the backlog has
       cleared
     - Pass
   * - R4
     - An 8-beat packet's slot is freed when its second row is read. While
       the packet waits for lanes, a stalled beat 0 takes the slot, and the
       tail is built from the new response's CRC.
     - High
     - The drain copies the header fields and the folded CRC with the
       packet's last read, before the slot is freed.
     - ``stalls``, with a full slot table and a busy link, where the
       scoreboard checks every tail's CRC and every header's tag
     - Pass
   * - R5
     - Only vault 0 waits, with packets of 3, 2, 2 and 2 FLITs. The second
       frame must hold the end of the second packet, the third and the start
       of the fourth, and a limit of two packets from one partition leaves
       lane 3 empty.
     - High
     - At most two packet starts a frame. The continuing packet and both
       starts may come from one partition.
     - ``short_packets``, with the frame fill printed
     - Pass
   * - R6
     - ``rst_n`` is held low for 40 cycles with 16 credits outstanding and
       ``apb_rst_n`` high. The returned credits are dropped, no frame is ever
       scheduled after release, and every ``ready`` stays low. The ``clk``
       copies of the configuration are lost or unknown.
     - High
     - The ``clk`` copies reset to the APB defaults. After release the
       ``clk`` side asks for a reload, the credit counter loads CREDIT_INIT,
       and ``ready`` stays low and nothing is scheduled until then. The link
       controller resets its credit state with ``rst_n``. Credits between the
       release and the reload are overwritten by it, and every credit for a
       frame sent before ``rst_n`` rises must arrive before the reload.
     - ``reset_main``, which checks that traffic resumes and makes an access
       in the first cycle after the reset. ``apb``, in which a credit that
       arrives while ``rst_n`` is low must be dropped (the model trace). The
       four-state reset simulation of the netlists
     - Pass, and the four-state simulation passed with both reset orders. The
       model variant that counts credits during a reset was caught
   * - R7
     - A counter read starts just before ``rst_n`` asserts. The reset clears
       the request on ``clk`` before it is seen, no acknowledge comes, and
       ``apb_ready`` stays low through the reset, for good if ``clk`` stops.
     - Medium
     - ``clk``'s reset state reaches ``apb_clk`` through a synchroniser that
       asserts at once. A waiting access then ends with ``apb_slverr`` and
       drops its request, and the next request waits for the acknowledge to
       fall.
     - ``reset_main`` and ``apb``, with counter reads around the reset
       checked for ``apb_slverr`` and for ending within 32 ``apb_clk``
       cycles
     - Pass
   * - R8
     - ``rst_n`` falls just before an edge while vault 3 streams. Its
       registered ``ready`` is still high, the vault hands over a beat, and
       the cleared port register drops it. ``apb_ready`` fails the same way
       on ``apb_rst_n``.
     - Medium
     - Both are gated beside the pin by their own domain's reset, on a path
       bounded to one period of their clock.
     - ``reset_main`` and ``reset_apb``, which check that nothing transfers
       while the reset is asserted
     - Pass. The bounds from the resets to ``vault<i>_ready`` and
       ``apb_ready`` met at the sign-off of L20
   * - M1
     - The port count was given as 1,872, without ``apb_clk`` and
       ``apb_rst_n``.
     - Low
     - 1,874 functional ports, and the pin pitch is derived for 1,900 pins
       with the test ports.
     - The top's pin placement, which stops if a port is missing or placed
       twice
     - Pass. L33 placed 1,900 pins, and its pin order lists 1,900
   * - M2
     - The farthest partition clock pin is over 500 um from the clock pin,
       so 250 ps at the partition pins could not be reached.
     - Low
     - 300 ps at the partition pins and about 450 ps of insertion, against
       650 ps.
     - The flat clock script, for each placement
     - Pass. On L33 every partition clock pin was within 10.8 ps of 300 ps
       at the slow corner (-3.4 to +10.8 ps, flat timing and clock report of
       L33), with the finish stage's delay buffers at the driver of each pin's
       net. On L20 ``u_vault1``'s pin was 106.8 ps late
   * - M3
     - The outline, pin pitch, channel and M7 track use, one-cycle hops,
       header latency and hold-buffer fraction were recomputed.
     - None
     - No fault was found. The plan derives each figure.
     - ``latency``, and the flat timing and clock scripts
     - Header latency 13 sampled edges, at the limit. Flat on L33, all
       passing: setup +5.3 ps, hold +8.3 ps, insertion 547.4 ps (limit 650)
       and skew 69.3 ps (limit 120), with the port delays counted as at
       sign-off
   * - S1
     - With a 355 ps output delay and 21 ps of uncertainty, a link
       controller clocked at the edge at the ``clk`` pin needs the frames at
       the pins 333 ps after that edge, before the block's own frame
       registers are clocked at about 450 ps.
     - Medium
     - The port budgets count from the mean clock arrival at the block's
       registers. The integration notes state the assumed arrival at the
       neighbouring registers for each corner, as a requirement that
       integration must confirm.
     - The port budgets in sign-off at both levels. The assumption itself is
       not checked by the block's sign-off
     - Budgets met at the sign-off of both levels, with the top's port
       registers within 30.6 ps of the mean on L20 (limit 35.5). On L33 the
       sign-off's slack and electrical run met them, and its arrivals put
       every port register within 19.3 ps of the reference. The integration
       notes give the reference measured on L33 at each corner. The
       assumption stays with integration
   * - S2
     - At power-up the reload loads the default CREDIT_INIT before software
       can write its own, and a later write waits for the next reset, so a
       link controller with fewer frame buffers is overrun.
     - High
     - The link enable resets to 0. Until the link has been enabled since
       the last reset of ``clk``'s logic, every configuration transfer loads
       the credit counter.
     - ``apb``, which sets CREDIT_INIT before enabling and reads CREDITS, and
       ``reset_main``
     - Pass
   * - S3
     - If the reload restored the token pool, or a TOKENS write that ended
       with ``apb_slverr`` still added, tokens already sent before a reset of
       ``clk``'s logic would be sent again.
     - Medium
     - The reload never carries tokens, a reset of ``clk``'s logic empties
       the pool, and a TOKENS write ending with ``apb_slverr`` adds nothing.
       The far end resets its token state with ``rst_n``.
     - ``reset_main``, with TOKENS writes around the reset and the tokens in
       the tails summed
     - Pass
   * - S4
     - After an error closure, a later beat of that response finds no open
       slot. Its outcome was not defined, so a design could hold it at the
       head of the FIFO and stall the port for good.
     - Medium
     - Such a beat is taken, counted and dropped (rule b). The beat that
       causes an error closure is dropped and is not in the packet.
     - ``errors``, whose rule e part on vault 5 follows the model trace: 49
       responses opened, a beat of the closed one and a 50th response,
       three counts in all
     - Pass, in ``errors`` and in ``slots``
   * - P1
     - Rule c restarts the response in the slot that holds it open, so a bank
       row of that slot is written twice.
     - High
     - Rule c closes the open response at once. The beat 0 allocates a new
       slot in the next decode cycle, or waits there for one.
     - ``errors``, with a beat 0 repeated on an open tag of vault 1 after one
       beat and after two
     - Pass. The model variant that restarts in place was caught
   * - P2
     - Beats of one response arrive on consecutive cycles. Decode reads the
       slot before the update of the previous beat is written, and a vault
       that keeps the protocol gets a protocol error.
     - High
     - Decode sees the slot table with the pending updates of the data and
       write stages applied.
     - ``stalls``, whose 8-beat responses on vaults 0 to 3 come with no gap,
       and the counters read at the end of every run
     - Pass. Both model variants without forwarding were caught
   * - P3
     - Every slot holds an open response and the next beat is a beat 0. It
       waits for a slot that never frees, and the port stops for good.
     - High
     - Rule e, which counts the updates in flight, closes one slot with one
       count and keeps the beat 0 at the head of the FIFO until that slot has
       drained. Later beats of the closed response are orphans.
     - ``errors``, as for S4
     - Pass, in ``errors`` and in ``slots``. The model variant without rule e
       was caught by deadlock
   * - L1
     - The announce and lane-mask hops (edges 5 to 6 and 7 to 8) still run in
       one cycle between the south edge of ``u_vault2`` and the scheduler at
       the band's west end, about 500 to 630 um. After about 95 ps of clock
       to output, the lane mask would need 465 ps for that distance.
     - High
     - None in the plan yet. No edge is left for a register on these hops.
       The scheduler's box is placed at the middle of the frame pins, and
       the global routes decide whether the hops close.
     - The top's global-route and route timing (lane masks to ``u_vault2``
       missed by 8.9 ps on the first global route with the landing stages)
     - Closed. The top of L20 met setup at its sign-off, +5.7 ps over both
       modes and every corner
   * - L2
     - Counted from the vault pins to the frame pins, the header takes 13
       cycles, the limit, so no stage can be added any more.
     - Medium
     - The plan states 12 edges from the port register and the testbench
       measures 13 sampled edges at the pins, with no margin left.
     - ``latency``
     - Pass at the limit, 13 sampled edges
   * - L3
     - The landing to merge hop has no budget. About 205 ps of fixed cost and
       450 to 650 um of bus leave little of 688 ps for skew.
     - Medium
     - The merge register is left free in placement, so that each bit settles
       between its column bus and its frame port register.
     - The top's global-route and route timing
     - Closed. Met at the sign-off of L20
   * - L4
     - A short ``rst_n`` pulse could let a FLIT launched before the reset
       through the landing and merge registers after the top leaves reset.
     - Medium
     - None needed. The landing stage ANDs each hop register with its held
       grant, and the grant pipeline is reset with the landing stage, so the
       column buses are zero until the first grant after the reset.
     - ``reset_main``, and the four-state simulation of the netlist
     - Pass, and the four-state simulation of the netlists of L20 passed
   * - L5
     - Hops from the bottom row into the landing registers have almost no
       wire, so about four buffers a bit are needed for hold at the fast
       corner, not two.
     - Low
     - The estimate in the plan is replaced by the measured share. Hold
       repair pads the drops at their landing end.
     - The cell mix script (hold-buffer area of the assembled block)
     - Pass. Hold buffers were 5.45% of the assembled block's cell area on
       L33 (cell mix check of L33, limit under 7%), against 6.87% on L20. The
       check holds the limit to the assembled block and gives the top's own
       share, 13.13% on L33 and 21.85% on L20, for information. The hops into
       the landing stages carry 3,285 of the top's hold buffers on L33
       against 12,150 on L20, because the finish stage now repairs their hold
       on extracted wires (hold buffer check of L33)
   * - L6
     - A hop register that loads only on a grant holds stale data, which the
       OR of the column would pass on.
     - Low
     - None needed. Each hop register is ANDed with its held grant before the
       OR, so a lane that no partition of the column holds is zero.
     - ``workload``, whose frames are checked FLIT by FLIT
     - Pass, 722.1 Gb/s
   * - H1
     - The top's typical and fast Liberty are written with the partition's
       slow view loaded, because the top's views take the partition's slow
       view for every corner. The arcs of ``scan_in[7:0]`` and
       ``scan_out[7:0]``, which pass through the partitions, then carry the
       partition's slow timing at the fast corner, where hold reads better
       than it is.
     - Low
     - Each corner of the top's views is now written with the partition's
       view of the same corner, where the partition has one. The functional
       ports have no arc through a partition.
     - The views' logs name the Liberty each session reads
     - Fixed. The views of L33, written by ``make handoff``, read the
       partition's slow, typical and fast view for the corner of the same
       name

Change order 1 (release 1.1)
============================

Change order 1 adds CREDIT_LOST (0x018), which counts the credits that the
credit counter drops at 255. The change was reviewed by working concrete cases
through the interface specification (sections Credits, APB registers, Resets
and Concurrent requests), the RTL patch and the testbench patch of the ECO.
Both patches were applied to a copy of the sources and simulated with
Verilator at seed 1, where all twelve testbench runs passed. Three mutants of
the credit counter were made by hand, and a directed simulation drove the
reload window, a load over a full counter and a full counter in traffic. The
timing figures are taken from the ECO's run record (Change order 1: the
lost-credit counter as an ECO) and were not rerun. The sign-off of the changed
top and the gate-level runs were not run for these findings.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - C1
     - The ``apb`` run of release 1.0 lists 0x018 among the unmapped
       addresses and requires ``apb_slverr`` on a read and a write there. On
       the changed RTL both end without error, and the run fails with two
       errors.
     - High
     - The testbench patch puts 0x024 in its place, and ``apb`` now reads
       CREDIT_LOST after reset and clears it.
     - ``apb``
     - Pass with both patches. With the RTL patch alone ``apb`` failed on
       0x018, and the other nine runs of release 1.0 passed
   * - C2
     - No run has a credit arrive in the cycle of a load below 255 while the
       count is already 255. The write trials first load 0, so the count is
       about 40 when their load lands, and the reload trials start from a
       reset. A mutant without the load term of the full-count condition
       (and without the new assertion) counts that credit as lost and still
       passes ``credit_lost``, ``credit_resets`` and ``apb``.
     - Medium
     - None yet. A load trial should load 255 first and then load 40 across
       the stream of 200 credits. The credits lost plus CREDITS minus 40 must
       then equal 200, and CREDITS minus 40 must equal the first trial's
       count.
     - ``credit_lost``, to be extended with that trial
     - Open. In the directed simulation, 300 credits across a load of 16
       over a full counter gave a sum of 300 on the changed RTL and 301 on
       the mutant
   * - C3
     - As first written, the change counted a credit at an edge at which the
       count is 255 and no frame takes one, without excluding a load. After a
       load of 255 on a disabled link, a load of 16 with a credit in its
       cycle leaves 17, yet that rule counts the credit as lost. The release
       1.0 row for a credit in the cycle of a load also said that no credit
       is ever lost.
     - Medium
     - The specification now excludes a cycle with a load, gives the load of
       255 its own row, and limits the release 1.0 row to loaded values below
       255. The RTL already excluded the load.
     - ``credit_lost``, once the trial of C2 is added
     - Specification fixed. No run reaches the case yet
   * - C4
     - ``rst_n`` is released while ``apb_rst_n`` holds back the reload, and
       400 credits arrive. The count reaches 255 before the reload, so 142 of
       them are both dropped at 255, which the change counts, and
       overwritten by the reload, which it does not count.
     - Medium
     - The specification counts lost credits only from the cycle of the
       reload on. The RTL gates the count with the flag that sets when the
       configuration is loaded, and after the reload CREDIT_LOST reads 0 and
       CREDITS 16.
     - ``credit_resets``
     - Pass. A mutant without the gate fails ``credit_resets`` with two
       errors and passes ``credit_lost`` and ``apb``
   * - C5
     - The specification states that the credits returned since the last
       load equal the frames, CREDIT_LOST and CREDITS less the loaded value
       exactly. After 70,000 credits on a disabled link at 255, CREDIT_LOST
       stands at 0xFFFF and the sum falls 4,465 short. A credit lost during a
       clear that does not keep it is in neither register, so the sum is also
       short after such a clear.
     - Low
     - The rule should hold only while CREDIT_LOST is below 0xFFFF and no
       clear has overlapped a lost credit since the load.
     - A correction of the text, which no run needs
     - Open
   * - C6
     - The specification does not say which frame a credit meets in the
       counter. On the changed RTL, a credit sampled at edge e and the frame
       that the link controller samples at edge e+7 fall in one cycle of the
       counter, and CREDIT_LOST changes at edge e+2, where the specification
       says one cycle after the loss. The testbench therefore allows any
       delay from 1 to 16 edges, and a read in traffic is checked only
       against a range.
     - Low
     - The Credits section should state the seven edges, and the testbench
       model can then take that one delay. The sum at rest is exact without
       it.
     - ``credit_lost``, for reads in traffic
     - Closed after release 1.1. The Credits section states the seven
       edges and the count at e+2, Timing on clk states the edges of each
       access, and the testbench checks them (commit ``66d1566``)
   * - C7
     - A credit with and without a frame at 255 and at 254, and a credit in
       the cycle of a load of 255 and of 254, were worked through the counter
       and found consistent. A load and a frame never fall in one cycle,
       because loads stop at the first enable and the scheduler registers
       the enable.
     - None
     - No fault was found.
     - ``credit_lost``
     - Pass
   * - C8
     - A reset of each domain alone and the first access after each reset
       were worked through and found consistent. The pipelined reset clears
       the event and the count on one edge, a read in flight ends with
       ``apb_slverr``, the count survives ``apb_rst_n``, and a clear cut off
       by ``apb_rst_n`` acts or not.
     - None
     - No fault was found.
     - ``credit_resets``, ``reset_main`` and ``reset_apb``
     - Pass
   * - C9
     - A clear at the edge at which a lost credit is counted, and reads and
       clears at 0xFFFF, were worked through and found consistent. The clear
       wins, which the rule for an event during a clear allows.
     - None
     - No fault was found.
     - ``credit_lost``
     - Pass
   * - C10
     - The decode of 0x018 was found consistent. It uses counter index 3,
       which no counter address reaches because 0x10C stays unmapped, so no
       error counter is read or cleared through it. A write clears it, and
       an access while STATUS bit 0 is set ends with ``apb_slverr``.
     - None
     - No fault was found.
     - ``apb`` and ``credit_resets``
     - Pass
   * - C11
     - The new logic takes ``frame_sent`` through one gate into one new
       register, so the late frame decision gains one load.
     - None
     - No fault was found. The ECO moved no released cell, and its 17 new
       registers are scan flops linked into the chains.
     - The ECO's timing and the flat timing of the assembled block
     - Setup +5.3 ps and the start decision +5.6 ps as at release 1.0, and
       the new register inputs +77.2 ps setup and +38.8 ps hold (ECO run
       record, not rerun)

Release 1.2
===========

Release 1.2 synchronises ``clk``'s reset state on ``apb_clk`` before the APB
logic uses it, and times flat hold at the slow corner too. The findings were
worked through the RTL of release 1.1 cycle by cycle, with one register of the
APB logic made to keep the value that it would have had without the reset
state at the edge where that state arrives. That modelled split is what a
slower data path or a metastable flop does.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - D1
     - The caught reset state changes at a time set by ``clk`` and is data
       in 16 APB registers. A CREDITS read waiting when ``rst_n`` falls ends
       with ``apb_slverr`` but leaves ``access_request`` high, so the
       receiver on ``clk`` never arms again and the next CREDITS and STATUS
       reads hang. A CTRL write about to be sent leaves ``config_request``
       high with the link idle, so the reload is never taken and every
       ``vault<i>_ready`` stays low.
     - High
     - A ``sync_cell`` after the catch flops, so that the APB logic reads the
       reset state two ``apb_clk`` edges later and all its registers take it
       at one edge. The crossing waiver is narrowed to the catch flops' reset
       pins. No other signal of one clock that asserts without a clock is
       used as data in the other clock's logic.
     - ``reset_split_tb``, cases 1 and 2, and its control on release 1.1's
       RTL
     - Pass on release 1.2. Both cases fail on release 1.1
   * - D2
     - Flat hold was timed only at the fast corner, although the targets ask
       for hold met at SS and FF.
     - Medium
     - Every flat session checks setup and hold at its own corner.
     - Flat timing script
     - Pass. Flat hold +22.8 ps at SS and +8.3 ps at FF on release 1.2

Release 1.3
===========

Release 1.3 makes the register handshakes between the APB logic and ``clk``'s
logic give the documented outcome wherever ``clk``'s logic is reset relative to
the APB logic's late view of that reset. Each of E1 to E3 failed at zero delay
on the RTL of release 1.2 in a sweep of the fall of ``rst_n``. The sweeps are
the testbench's ``reset_handshake`` run, which ``reset_main`` also runs, and
``make reset-handshake-control-accordion_rsp_eco3`` checks that it fails on
release 1.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - A CREDITS read that ``clk`` has acknowledged meets a reset of
       ``clk``'s logic. The request crossing clears the result and the
       acknowledge while the acknowledge is still crossing, and the APB logic
       takes the acknowledge before the reset state, so the read ends without
       ``apb_slverr`` and returns 0.
     - High
     - Both acknowledges and the access result stay until the request falls,
       through a reset too. A waiting access drops its request when it sees
       the reset and waits one more edge for an acknowledge that may trail it.
     - ``+test=reset_handshake``, case 1
     - Pass on release 1.3, 0 of 32 rounds. 30 of 32 fail on release 1.2
   * - E2
     - A TOKENS write starts just before a short reset of ``clk``'s logic.
       The APB logic raises the request after the reset is over but before it
       sees the reset, and the receiver arms as soon as it sees the request
       low, so ``clk`` adds the tokens to the emptied pool and the write then
       ends with ``apb_slverr``.
     - High
     - ``clk``'s logic keeps a reset notice that every reset sets unequal to
       the APB logic's reply, and the receivers serve only a request that
       rose while the two were equal. The APB logic answers at once and
       raises no request at that edge.
     - ``+test=reset_handshake``, case 2, and ``+test=credit_resets``
     - Pass on release 1.3, 0 of 32 rounds. 20 of 32 fail on release 1.2
   * - E3
     - The reload of one reset is raised after a second short reset, which
       the APB logic has not yet seen. ``clk`` takes it as the second reset's
       reload, loads the old CREDIT_INIT and enables the link before the
       reload window, and a CREDIT_INIT written during the second reset never
       reaches the counter.
     - High
     - As for E2, for the configuration receiver.
     - ``+test=reset_handshake``, case 3
     - Pass on release 1.3, 0 of 24 rounds. All 24 fail on release 1.2
   * - E4
     - The testbench's token model let a TOKENS write that spans a reset of
       ``clk``'s logic land after the reset, which is the fault of E2. It
       therefore expected the tokens of such a write that ends without error,
       and ``+test=credit_resets`` failed release 1.3, where a write that
       ``clk`` acknowledged just before the reset ends without error and
       leaves the pool empty.
     - Medium
     - The model adds nothing after a reset for a write in flight, as the
       interface specification's table of concurrent requests gives.
     - ``+test=credit_resets``
     - Pass on release 1.3
