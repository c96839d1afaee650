=====================================
accordion-rsp interface specification
=====================================

accordion-rsp takes read responses from eight vaults, holds each response
until its last beat has arrived, and sends it to the link controller as one
contiguous packet. Frames of four 128-bit FLITs leave at up to one a cycle of
``clk`` (709 ps), which is 722 Gb/s. Software sets the merge weights, the
initial credit count, the link enable and the return tokens, and reads the
error counters, over APB on its own clock.

This document gives what you see at the ports and registers. You can write a
testbench from it alone. The design behind it is described in the plan.

Conventions
===========

Edges are rising edges. A port value "at edge e" is the value that edge
samples. An output launched by a register at edge e is sampled by the
receiver at edge e+1. ``clk`` and ``apb_clk`` are asynchronous to each other,
so every figure given in cycles of one clock holds only within that clock.

The slot count ``SLOTS`` is a parameter of the design, 56 by default. All
figures below are for any value in its range of 12 to 56.

Top ports
=========

The top module is ``accordion_rsp``. Index ``i`` runs from 0 to 7, one group
for each vault.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 709 ps
   * - ``rst_n``
     - in
     - 1
     -
     - Main reset, active low. Asserts asynchronously, released internally
       on ``clk``
   * - ``vault<i>_valid``
     - in
     - 1
     - ``clk``
     - A beat is offered
   * - ``vault<i>_ready``
     - out
     - 1
     - ``clk``
     - The port can take a beat. Registered, and forced low without a
       clock while ``rst_n`` is low
   * - ``vault<i>_data``
     - in
     - 128
     - ``clk``
     - Beat data
   * - ``vault<i>_check``
     - in
     - 16
     - ``clk``
     - Check bits. Bits 7:0 protect ``data[63:0]``, bits 15:8 protect
       ``data[127:64]``
   * - ``vault<i>_tag``
     - in
     - 9
     - ``clk``
     - Response tag
   * - ``vault<i>_beat``
     - in
     - 3
     - ``clk``
     - Beat index, 0 to 7
   * - ``vault<i>_last``
     - in
     - 1
     - ``clk``
     - Last beat of the response
   * - ``frame_data``
     - out
     - 512
     - ``clk``
     - Lane j in bits 128j+127:128j. Lane 0 is first on the link
   * - ``frame_valid``
     - out
     - 4
     - ``clk``
     - Bit j is set when lane j carries a FLIT
   * - ``frame_credit``
     - in
     - 1
     - ``clk``
     - High at an edge to return one frame credit
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``. It can stop between
       accesses once STATUS bit 1 is set, and must run for the reload after a
       reset of ``clk``'s logic
   * - ``apb_rst_n``
     - in
     - 1
     -
     - APB reset, active low. Forces ``apb_ready`` low at once. The rest of
       the APB logic follows two ``apb_clk`` edges later and is released on
       ``apb_clk``
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``apb_clk``
     - APB control
   * - ``apb_addr``
     - in
     - 12
     - ``apb_clk``
     - Byte address. Bits 1:0 are ignored
   * - ``apb_wdata``
     - in
     - 32
     - ``apb_clk``
     - Write data
   * - ``apb_rdata``
     - out
     - 32
     - ``apb_clk``
     - Read data, valid with ``apb_ready`` on a read
   * - ``apb_ready``
     - out
     - 1
     - ``apb_clk``
     - Ends the access phase. Registered, and forced low without a clock
       while ``apb_rst_n`` is low
   * - ``apb_slverr``
     - out
     - 1
     - ``apb_clk``
     - Error response, valid with ``apb_ready``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode. Held low in functional mode
   * - ``scan_in``
     - in
     - 12
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     -
     - Scan chain outputs

The port timing budgets and the pin order are given in the integration notes.

Vault returns
=============

Transfers
---------

A beat transfers at an edge at which ``vault<i>_valid`` and
``vault<i>_ready`` are both high. The block places no rule on ``valid`` or
the beat fields while ``ready`` is low. The vault can keep ``valid`` high, or
change the beat it offers, and nothing transfers.

The port takes up to one beat a cycle. ``ready`` falls while the drain reads
the banks that an incoming beat needs, so one vault alone that keeps its beat
offered is taken at 0.67 to 0.78 beats a cycle. It stays low while every slot
is in use and the next beat starts a response. Every beat that transfers is kept, and beats of one port are
processed in the order they transfer.

Responses
---------

A response is identified by its tag. Its N beats (N = 1 to 8) carry indices
0, 1, ... N-1 in that order, and the last one has ``last`` set. Beats of
different responses of one vault can interleave in any way. A response is
open from the transfer of its beat 0 until the transfer of its last beat.

A vault must not keep more than ``SLOTS`` responses open at once. A tag can be
used again as soon as the last beat of the response that used it has
transferred. A beat 0 is matched only against open responses, so a reused tag
always starts a new response, even while the earlier packet with that tag is
still waiting to leave.

Each response holds a slot from its beat 0 until its packet has been read out
of the banks. Slots are numbered 0 to ``SLOTS``-1. A beat 0 takes the first
free slot at or after the allocation pointer, in ascending order and wrapping,
and the pointer then moves to the slot after the one taken. The pointer is 0
after a reset of ``clk``'s logic.

Protocol errors
---------------

Every case in the table counts exactly one event in that vault's PROTOCOL
counter. A response closed by an error still becomes a packet. Its header
carries N = the number of its beats that were accepted into its slot, and the
protocol-error flag. Its CRC is correct over what the packet carries. A beat
that is dropped is not decoded, so it never counts as a corrected or
uncorrectable beat, and it never appears in a packet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - Rule
     - Case
     - The offending beat
     - The response
   * - a
     - A beat with a nonzero index, for an open tag, whose index is not the
       next one expected (including one with ``last`` set)
     - Transfers and is dropped
     - Closed with the beats accepted so far
   * - b
     - A beat with a nonzero index and no open response with its tag
       (an orphan)
     - Transfers and is dropped
     - None. No slot is taken and no packet is made
   * - c
     - A beat 0 whose tag is open
     - Starts a new response in a new slot, as a normal beat 0
     - Closed at once with the beats accepted so far, even if the beat 0
       then waits for a free slot
   * - d
     - Beat 7, expected, with ``last`` clear
     - Is written, so the response holds 8 beats
     - Closed with N = 8
   * - e
     - A beat 0 is next to be processed, every slot holds an open response,
       and none is complete or draining
     - Waits with ``ready`` low, then starts a new response once a slot is
       free
     - The response in the slot at the allocation pointer is closed with the
       beats accepted so far

For rule e, a response stops being open when its last beat, or the beat that
closes it, transfers ahead of the beat 0, even while that beat is still being
processed.

After a closure by rule a or rule e, later beats of that response are orphans
under rule b, and each counts once. So are the later beats of a response that
was open when ``clk``'s logic was reset alone. One vault fault can therefore
give several counts. After a reset the responses take slots 0, 1, 2 and so
on, so in a test that opens ``SLOTS`` responses from reset, rule e closes the
first response opened. A testbench that does not track the slots may accept
the closure of any one open response under rule e.

Error correction
================

Each beat carries two (72,64) SEC-DED codewords. Half 0 is ``data[63:0]``
with ``check[7:0]`` and half 1 is ``data[127:64]`` with ``check[15:8]``.
Within a half, with data d[63:0] and check bits c[7:0], data bit d[i] sits at
Hamming position p(i), the (i+1)-th integer from 3 upward that is not a power
of two (p(0) = 3, p(1) = 5, p(2) = 6, p(3) = 7, p(4) = 9 and so on to
p(63) = 71). Check bit c[k], for k from 0 to 6, is the XOR of every d[i] whose
position has bit k set. Check bit c[7] is the XOR of all 64 data bits and
c[6:0].

.. list-table:: Encoding examples for one half
   :header-rows: 1

   * - d[63:0]
     - c[7:0]
   * - 0x0000000000000000
     - 0x00
   * - 0x0000000000000001
     - 0x83
   * - 0x8000000000000000
     - 0xC7
   * - 0x0123456789ABCDEF
     - 0x9C
   * - 0xFFFFFFFFFFFFFFFF
     - 0xFF

On decode, the syndrome s[6:0] is c[6:0] XOR the check bits recomputed from
the received data, and q is the XOR of all 72 received bits.

.. list-table::
   :header-rows: 1

   * - s
     - q
     - Result for the half
   * - 0
     - 0
     - No error
   * - 0 to 71
     - 1
     - Single error, corrected. s = 0 means c[7], a power of two means a
       check bit, and s = p(i) means d[i], which is flipped
   * - greater than 71
     - 1
     - Uncorrectable, data unchanged
   * - nonzero
     - 0
     - Double error, uncorrectable, data unchanged

Each half is corrected or passed on by its own result, and the packet carries
the data as corrected. Each beat accepted into a slot is then classed once. If
either half is uncorrectable, it is an uncorrectable beat. Otherwise, if
either half was corrected, it is a corrected beat. The class counts one event
in that vault's UNCORRECTABLE or CORRECTED counter, and sets the header's
uncorrectable or corrected flag of its packet. A beat with one uncorrectable
half and one corrected half therefore counts only as uncorrectable.

Packets
=======

A response of N beats becomes a packet of N+1 FLITs. The data is shifted half
a FLIT behind the header.

.. list-table::
   :header-rows: 1

   * - FLIT
     - Bits 127:64
     - Bits 63:0
   * - 0
     - beat 0 data[63:0]
     - header
   * - k, for 1 to N-1
     - beat k data[63:0]
     - beat k-1 data[127:64]
   * - N
     - tail
     - beat N-1 data[127:64]

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - Tag
   * - 11:9
     - Vault number
   * - 15:12
     - N, 1 to 8
   * - 16
     - A beat was corrected
   * - 17
     - A beat was uncorrectable
   * - 18
     - Protocol error, the response was closed by a rule above
   * - 63:19
     - Zero

.. list-table:: Tail
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Sequence number
   * - 20:16
     - Return tokens
   * - 31:21
     - Zero
   * - 63:32
     - CRC

The sequence number is 0 for the first packet after a reset of ``clk``'s
logic and rises by one with each packet, wrapping at 16 bits. Packets of all
vaults use the one sequence.

Each tail takes min(pool, 31) tokens from the return-token pool and carries
that number.

The CRC is CRC-32 as used by zlib and Ethernet (reflected polynomial
0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). It runs over the
header as 8 bytes, then the data of beats 0 to N-1 as 16 bytes each, then tail
bits 31:0 as 4 bytes, every field little endian. This is the link order, least
significant bit first, from FLIT 0 up to tail bit 31. In Python the CRC is
``zlib.crc32(message)``.

For example, a 1-beat response with tag 0x1A5 from vault 3, no errors and
data 0x0F0E0D0C0B0A09080706050403020100, sent with sequence number 5 and 2
tokens, has header 0x00000000000017A5 and tail 0x67A5E73F00020005.

Frames
======

Frame rules
-----------

These rules hold for every frame.

#. At most one frame is launched a cycle. A frame is a cycle with any bit of
   ``frame_valid`` set.
#. ``frame_valid`` is always 0000, 0001, 0011, 0111 or 1111. Lanes that are
   not valid carry zeros. In a cycle without a frame, ``frame_data`` is free.
#. Packets are contiguous in the sequence of valid lanes, in link order. A
   packet's FLITs come in order and no packet interleaves another. A packet
   that is started continues in lane 0 of the next frame.
#. At most two packets start in one frame.
#. A frame is launched only when a credit is available, and every frame uses
   exactly one credit (see Credits).

Full frames
-----------

A packet is waiting from the cycle in which its partition announces it to the
scheduler until its last FLIT has left. With nothing else in the block, this is
from the fifth edge after its last beat transfers. While any packet is waiting,
a credit is available, the link is enabled and the configuration is loaded
(STATUS bit 1), every frame is full (``frame_valid`` = 1111) and one is
launched every cycle. A frame with fewer lanes therefore carries the last
waiting FLITs.

A testbench cannot see the announcement. You can check this rule through its
two consequences. First, in a sustained workload with credits always
available, the link carries 722 Gb/s. Second, when credits return after a
stall in which packets built up, and a credit is then available for every
frame, each frame is full up to the one that carries the last FLIT of the
packets whose last beats transferred at least 13 edges before the first of
these frames.

Link enable
-----------

While CTRL bit 0 is clear, no packet starts. A packet that has started is
finished in frames that carry only its FLITs, as credits allow. When the bit is
set again, scheduling resumes.

Merge order
-----------

Two packets of one vault with the same tag leave in the order in which their
responses were closed, which is the order in which the beats that closed them
transferred (a last beat, or the beat that caused an error closure). Any other
order between packets, within one vault or between vaults, is free. The
partition drains its oldest complete response first, so in practice a vault's
packets also leave in closure order, but a testbench must not rely on it for
different tags.

Between vaults, the merge is a weighted round robin. Each vault has a 4-bit
weight w from the WEIGHTS register, and a weight of 0 acts as 1. The scheduler
keeps a current vault p and a count of the packets started from p in its
current turn. A start is taken from p if p has a waiting packet and the count
is below w. Otherwise the turn moves to the next vault in ascending order,
wrapping, that has a waiting packet, the count restarts, and the start is
taken from that vault. After a reset of ``clk``'s logic, p is vault 0 and the
count is zero.

The exact interleaving between vaults is free, and a testbench must not check
it. What it can check is fairness. While a vault has a packet waiting, no more
packets of other vaults start before its next one than the sum of the other
vaults' weights, with a weight of 0 counted as 1 (at most 105).

Header latency
--------------

With nothing else waiting or in flight, a credit available, the link enabled
and the configuration loaded, the frame that carries a response's header is
sampled by the link controller at most 13 edges after the edge at which the
response's last beat transferred. The design launches it 12 edges after that
edge, so it is sampled at the 13th, with no edge to spare.

Credits
=======

``frame_credit`` high at an edge adds one credit. The counter is 8 bits wide
and saturates at 255, so a credit that arrives at 255 is lost.

The counter loads CREDIT_INIT when the configuration reload arrives after a
reset of ``clk``'s logic. Until the link has been enabled since that reset,
every further configuration transfer that reaches ``clk`` also loads the
counter from CREDIT_INIT, the one that sets CTRL bit 0 included. This lets
software choose the initial count before it enables the link. Once the link
has been enabled, a CREDIT_INIT write takes effect only at the next reset of
``clk``'s logic. A load replaces the count.

Credits that arrive while ``rst_n`` is low are dropped, and credits that
arrive after its release and before the cycle in which the reload loads the
counter are overwritten by that load. The link controller's credit state must
therefore be reset with ``rst_n``, and every credit for a frame sent before
``rst_n`` rises must arrive before the reload. A later one would leave one
credit too many.

From release 1.1, the CREDIT_LOST register counts the credits that the counter
drops because it is full, so that you can find a link controller that returns
too many credits. A credit is counted when it arrives at an edge at which the
count is 255, no frame takes a credit and the counter is not loaded, and when
it arrives in the cycle of a load of 255. Credits dropped while ``rst_n`` is low and credits overwritten by
the reload are not counted, even where the count reached 255 before the
reload. From the cycle of the reload on, a credit lost at 255 is also counted
before the link is enabled, although a later load replaces the count.

A credit sampled high on ``frame_credit`` at edge e meets, in the counter, the
frame that the link controller samples at edge e+7, and CREDIT_LOST counts it
at edge e+2 when it is lost, so a read that returns the value held after edge
k includes every credit sampled up to edge k-2 and lost. Timing on clk (under
APB registers) gives the edge after which a read returns its value, and the
edge at which a clear or a load acts.

A frame takes only a credit already in the count, so from a count of 0 a
credit sampled at edge e lets out the frame sampled at edge e+8 at the
earliest.

A load that acts at edge L replaces the count with the value loaded plus the
credit sampled at edge L-1, which is the credit in the cycle of the load. The
credits sampled at edge L and later are added to the loaded count.

Every credit is therefore either in the count, spent on a frame or counted as
lost. Once the link is at rest, the credits returned since the last load equal
the frames sent since that load, plus the credits counted in CREDIT_LOST since
then, plus CREDITS, minus the value loaded. This holds exactly while
CREDIT_LOST has not saturated and has not been cleared since the load, and it
is the check to use when the order of a credit and a frame in one cycle is not
known.

APB registers
=============

Protocol
--------

An access has a setup phase (``apb_sel`` high, ``apb_enable`` low) and an
access phase (``apb_enable`` high) that ends at the edge at which
``apb_ready`` is high. ``apb_ready`` and ``apb_slverr`` are registered, so
every access takes at least one wait state. An access ends within 32
``apb_clk`` cycles of its setup phase while ``clk`` runs. ``apb_rdata`` is 0
on a read that ends with ``apb_slverr``. On a write its value is free.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 14 36

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - RW
     - 0x00000000
     - Bit 0 link enable
   * - 0x004
     - WEIGHTS
     - RW
     - 0x11111111
     - Vault i weight in bits 4i+3:4i
   * - 0x008
     - CREDIT_INIT
     - RW
     - 0x00000010
     - Bits 7:0 initial credit count
   * - 0x00C
     - TOKENS
     - W adds, R
     - 0
     - A write adds ``wdata[15:0]`` to the pool, saturating at 0xFFFF. A read
       returns the pool in bits 15:0
   * - 0x010
     - STATUS
     - RO
     -
     - Bit 0 ``clk``'s logic is in reset. Bit 1 the configuration is loaded
       on ``clk``
   * - 0x014
     - CREDITS
     - RO
     -
     - Bits 7:0 the credit count
   * - 0x018
     - CREDIT_LOST
     - RO, write clears
     - 0
     - Bits 15:0 credits that the counter dropped because it was full
       (release 1.1)
   * - 0x100 + 0x10i
     - CORRECTED<i>
     - RO, write clears
     - 0
     - Corrected beats of vault i
   * - 0x104 + 0x10i
     - UNCORRECTABLE<i>
     - RO, write clears
     - 0
     - Uncorrectable beats of vault i
   * - 0x108 + 0x10i
     - PROTOCOL<i>
     - RO, write clears
     - 0
     - Protocol errors of vault i

Bits not listed read as 0 and are ignored on write. WEIGHTS reads back the
value written, and the scheduler treats a weight of 0 as 1. The counters and
CREDIT_LOST are 16 bits, in bits 15:0, and saturate at 0xFFFF. A write of any
data to a counter or to CREDIT_LOST clears it. Writes to STATUS and CREDITS
are ignored and end without error. Any other address ends with ``apb_slverr``
and read data 0, and has no effect.

STATUS bit 0 sets at the second ``clk`` edge after ``rst_n`` falls, so only
while ``clk`` runs. It reaches the APB logic through a two-flop synchroniser,
so an access sees it set from the second or third ``apb_clk`` edge after that
``clk`` edge, and clear from the fourth or fifth ``apb_clk`` edge after
``clk``'s logic leaves reset (the fourth ``clk`` edge after ``rst_n`` rises).
While ``clk`` is stopped, an access that needs ``clk`` waits until it runs.
STATUS bit 1 shows a flag on ``clk`` through a two-flop synchroniser. The flag
clears with a reset of ``clk``'s logic and sets when the reload has been
loaded.

Access rules
------------

CTRL, WEIGHTS and CREDIT_INIT live on ``apb_clk`` and are read there. A write
updates the register and then sends the whole configuration (all three
registers) to ``clk`` by a request and acknowledge handshake. The write ends
when ``clk`` has taken the configuration. Because every write sends all three
registers, the first write after a reset of ``apb_clk``'s logic also sends the
defaults of the registers not yet rewritten, so rewrite CTRL last.

A TOKENS write, a read of TOKENS, CREDITS, a counter or CREDIT_LOST, and a
clear of a counter or CREDIT_LOST are carried out on ``clk`` through a
handshake of the same kind, and end when ``clk`` has acknowledged them
(CREDIT_LOST from release 1.1). A read returns the value sampled on ``clk``
when the request arrives there. An access whose third ``apb_clk`` edge finds
STATUS bit 0 set ends with ``apb_slverr`` at its fourth ``apb_clk`` edge and
has no effect. One that is waiting when ``rst_n`` falls ends within seven
``apb_clk`` edges after the fall, while ``clk`` runs. If ``clk`` acknowledged
it before its logic was reset, it ends without error. A read then returns the
value sampled on ``clk``, and a write or a clear acted before the reset, which
then emptied the pool or the register. Otherwise it ends with ``apb_slverr``
and has no effect, because after a reset of its logic ``clk`` takes no request
until the APB logic has seen that reset. A TOKENS write that ends with
``apb_slverr`` adds nothing.

STATUS and the reads of the configuration registers are answered on
``apb_clk`` without a handshake.

Timing on clk
-------------

An access that ``clk`` carries out, and a configuration transfer, reach
``clk`` through a two-flop synchroniser, so the ``clk`` edge at which one acts
is free within the windows below. They hold at the periods of Top ports
(``clk`` 709 ps, ``apb_clk`` 10 ns), with ``rst_n`` high and the APB logic out
of reset from the access's setup phase until it ends. Number the rising edges
of ``apb_clk`` from the one that samples the setup phase (edge 1, at which
``apb_sel`` is high and ``apb_enable`` low).

- A read of TOKENS, CREDITS, a counter or CREDIT_LOST, a clear of a counter or
  of CREDIT_LOST, and a TOKENS write: let c be the first rising edge of
  ``clk`` after ``apb_clk`` edge 3. A read returns the value that the register
  holds after one of the edges c, c+1 and c+2. A clear or a TOKENS write acts
  at one of the edges c+2, c+3 and c+4. A cleared register holds 0 after that
  edge, and an event that it would have counted at that edge is not counted.
  Added tokens are in the pool after that edge.
- A configuration write that loads the counter (see Credits): let c be the
  first rising edge of ``clk`` after ``apb_clk`` edge 4. The load acts at one
  of the edges c+2, c+3 and c+4, provided that no other configuration
  transfer was under way at the write's setup phase.
- The reload after ``rst_n`` rises: number the rising edges of ``apb_clk``
  from the first one after the fourth rising edge of ``clk`` after ``rst_n``
  rises (edge 1), and let q be edge 5. Where the reload is sent after
  ``apb_rst_n`` is released (Concurrent requests), q is instead the fifth
  rising edge of ``apb_clk`` after ``apb_rst_n`` rises, if that is later.
  The reload acts at
  a ``clk`` edge after ``apb_clk`` edge q-1 and before ``apb_clk`` edge q+2.

An access cut off by ``apb_rst_n`` acts within the same window or not at all
(Concurrent requests). Simulation of the design at zero delay gives the
middle edge of each three-edge window.

Resets
======

Each domain can be reset alone. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While it is asserted
     - After it is released
   * - ``rst_n``
     - Every ``vault<i>_ready`` is low at once. No frame is launched from the
       third edge after ``rst_n`` falls. Slots, packets in the block,
       credits, counters, CREDIT_LOST (release 1.1), the sequence number, the
       token pool and the scheduler's turn are cleared, and ``clk``'s copy of
       the configuration takes the APB reset defaults
     - ``clk``'s logic asks the APB side for the configuration. The reload
       carries CTRL, WEIGHTS and CREDIT_INIT and never tokens. Until it has
       been loaded, every ``ready`` stays low and no frame is launched
   * - ``apb_rst_n``
     - ``apb_ready`` is low at once. CTRL, WEIGHTS and CREDIT_INIT take their
       defaults. ``clk``'s logic keeps its configuration, counters,
       CREDIT_LOST (release 1.1), credits and token pool and goes on working
     - ``clk``'s copy of the configuration changes only at the next
       configuration write or reload

When both resets are asserted together, as at power-up, the reload completes
once both have been released, in either order.

An access in the first cycle after a reset is released behaves as follows. A
beat offered in the first ``clk`` cycle after ``rst_n`` rises is not taken
until the reload has been loaded, because ``ready`` stays low. An APB access
whose setup phase falls in the first ``apb_clk`` cycle after ``apb_rst_n``
rises is served normally once the APB logic has left reset, with more wait
states.

``rst_n`` must stay low for at least 8 ``clk`` cycles with ``clk`` running,
and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles with ``apb_clk``
running, because the flops behind the synchronisers are reset on the clock.

Concurrent requests
===================

The table gives the outcome wherever two requests meet on one address or
resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two tails in one frame
     - The lower lane gets the lower sequence number, and takes its tokens
       from the pool first
   * - Two starts in one frame
     - Both are allowed. The first in link order is the one the merge order
       picks first
   * - A tail takes tokens in the cycle a TOKENS write is applied
     - The tail takes min(pool, 31) from the pool as it was before the write,
       and the written amount is then added, saturating at 0xFFFF. No token is
       lost or counted twice
   * - WEIGHTS write during traffic
     - The new weights apply from the cycle the configuration reaches
       ``clk``. Whether the turn in progress ends with its old or new weight
       is free
   * - CTRL write during traffic
     - As in Link enable. The first frame to see the change is free
   * - CREDIT_INIT write during traffic
     - No effect on the count once the link has been enabled since the last
       reset of ``clk``'s logic. Otherwise it loads the counter, as in Credits
   * - Configuration write at whose third ``apb_clk`` edge STATUS bit 0 is
       set, or waiting when that reset asserts
     - Updates the APB register and ends without error. The value reaches
       ``clk`` with the reload
   * - Configuration write while the reload is being sent
     - The two transfers are sent one after the other. ``clk`` ends with the
       APB registers' final values
   * - ``apb_rst_n`` asserts while the reload is being sent, or ``clk``'s
       logic asks for it
     - The APB logic still works at the first two ``apb_clk`` edges after
       ``apb_rst_n`` falls. A reload that it sends at either carries the
       values from before the APB reset, and ``clk`` keeps them, as for
       ``apb_rst_n`` alone. Otherwise the reload is sent after ``apb_rst_n``
       is released, with the APB registers' values at that time
   * - Counter or CREDIT_LOST read or clear, TOKENS or CREDITS access,
       during a reset of ``clk``'s logic
     - See Access rules. CREDIT_LOST from release 1.1
   * - Counter read or clear while an event of that counter occurs
     - A read includes the events counted up to the edge after which it
       returns its value, and a clear wipes those counted before the edge at
       which it acts (Timing on clk). Every later event is counted
   * - CREDIT_LOST read or clear while a credit is lost (release 1.1)
     - As for a counter. A read that returns the value held after edge k
       includes every credit sampled up to edge k-2 and lost. A clear that
       acts at edge k leaves out every credit sampled up to edge k-2. Every
       credit sampled from edge k-1 on and lost is counted
   * - Configuration or TOKENS write when ``apb_rst_n`` asserts during the
       access
     - The access is abandoned. ``clk`` gets either the whole written value or
       nothing (the previous configuration, or no tokens added), never a part
       of it and never the APB defaults
   * - Counter or CREDIT_LOST clear when ``apb_rst_n`` asserts during the
       access
     - The register is either cleared or left as it is. A clear that acts
       does so within the window of Timing on clk, counted from the access's
       setup phase as if it had not been cut off, and may act after
       ``apb_ready`` has fallen. CREDIT_LOST from release 1.1
   * - TOKENS write during a reset of ``clk``'s logic
     - See Access rules. The pool is empty after that reset in any case
   * - Credit in the cycle in which a frame takes one
     - Both count, so the count is unchanged. No credit is lost, even at 255
   * - Credit in the cycle of a load of the counter
     - Added to the loaded count. No credit is lost when the loaded value is
       below 255
   * - Credit in the cycle of a load of 255 (release 1.1)
     - The count is 255 and the credit is lost. CREDIT_LOST counts it
   * - Credit during a reset of ``clk``'s logic
     - Dropped (see Credits). From release 1.1, not counted in CREDIT_LOST
   * - Drain reads a bank that an incoming beat must be written to
     - The read goes first. The beat waits, ``ready`` may fall, and no beat is
       lost or reordered
   * - Tag reused while the earlier packet with that tag waits to leave
     - A new response in a new slot. The two packets with that tag leave in
       the order their responses were closed
   * - Beat 0 for a tag that is still open
     - Rule c

Vault partition ports
=====================

The partition ``vault_partition`` is placed eight times, as ``u_vault0`` to
``u_vault7``, and takes one vault port. Its ports face the top only. They are
listed here because each copy is signed off on its own, against these ports.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline
   * - ``vault_id``
     - in
     - 3
     - Vault number, tied at the top
   * - ``vault_valid``
     - in
     - 1
     - A beat is presented. The top has already qualified it with the pin's
       ``ready``
   * - ``vault_data``, ``vault_check``, ``vault_tag``, ``vault_beat``,
       ``vault_last``
     - in
     - 128, 16, 9, 3, 1
     - The beat, from the top's port registers
   * - ``vault_ready``
     - out
     - 1
     - Registered from the input FIFO count before the edge and the stall of
       the same cycle. Set only when the FIFO held at most one beat and
       nothing stalls ingest (a write waiting for its banks, or a beat 0
       waiting for a slot)
   * - ``pkt_start``
     - out
     - 2
     - Packets announced this cycle. Bit 1 is set only with bit 0, and bit 0
       is the earlier packet
   * - ``pkt_length0``, ``pkt_length1``
     - out
     - 4, 4
     - FLIT count of each announced packet, 2 to 9
   * - ``pkt_lanes``
     - in
     - 4
     - Lanes this partition fills in the next frame
   * - ``pkt_flit``
     - out
     - 512
     - Lane j in bits 128j+127:128j, zero in lanes not set in ``pkt_valid``
   * - ``pkt_valid``
     - out
     - 4
     - Lanes that carry a FLIT
   * - ``pkt_tail``
     - out
     - 4
     - Lanes that carry a tail FLIT
   * - ``event_corrected``, ``event_uncorrectable``, ``event_protocol``
     - out
     - 1 each
     - One-cycle pulse for each event to count
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs

Every port is registered inside the partition, in both directions, so every
path between the partition and the top runs from a register to a register in
one cycle.

A beat presented at edge e is in the partition's input FIFO at edge e+1.
``vault_ready`` comes straight from a register. The top registers it again,
and that register drives the pin, so up to three beats still arrive after the
partition lowers ``vault_ready``. The FIFO has four entries for this reason.

``pkt_start`` and the lengths are registered. If the top samples an
announcement on ``pkt_start`` at edge a, the partition can sample lanes for it
on ``pkt_lanes`` from edge a+2. The top never
gives a partition more lanes than the FLITs it has announced and not yet
sent. A lane mask presented on ``pkt_lanes`` at edge t is answered on
``pkt_flit`` and ``pkt_valid`` at edge t+2. The partition fills the lanes set
in the mask in ascending lane order with its next FLITs in link order, and
those FLITs are always ready.

The header FLIT leaves the partition complete. In a tail FLIT, bits 63:0 hold
the last beat's high half, bits 95:64 are zero, and bits 127:96 hold the CRC
state after the header and the data, advanced over 32 zero bits, before the
final inversion. In Python it is ``~zlib.crc32(bytes(4), zlib.crc32(message))
& 0xFFFFFFFF``, where ``message`` is the header and data bytes. For the
example under Packets it is 0x9DB28A70. The top fills in the sequence number
and tokens, XORs in the state that tail bits 31:0 give from a zero state, and
inverts the result.
