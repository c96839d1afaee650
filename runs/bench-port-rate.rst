One vault's port rate
=====================

The interface specification's Transfers section gave 0.67 beats a cycle for one vault alone with
1-beat responses and 0.93 with 8-beat responses. The second figure was never measured, so the
rate was measured on 2026-12-24 on the RTL of release 1.3, whose port and partition logic are
those of release 1.0.

The run was made with a copy of the testbench that adds one measurement run (``port_rate``) and a
way for the vault driver to drop ``valid`` for one cycle after each edge at which its beat was
offered and ``ready`` was low. The copy is not part of the project, so the figures below do not
rebuild from the repository. Vault 0 sent alone, from rest after the resets and the configuration
load, with CTRL 1, CREDIT_INIT 255 and each credit returned at the edge after its frame. The beats
taken were counted at the pins over 2,000 cycles that start 200 cycles after the first beat, and
the driver's own count agreed in every run. Every run ended ``BENCH PASS``, so the model checked
every packet too. A Verilator build gave the same counts, vault 5 the same figures, and longer
windows (9,600 cycles and more) the same rates.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Responses
     - ``valid`` held
     - ``valid`` dropped
     - Repeating pattern
   * - 1-beat, back to back
     - 0.666
     - 0.625
     - 10 of 15, dropped 10 of 16
   * - 8-beat, one at a time
     - 0.667
     - 0.667
     - 8 of 12
   * - Two 8-beat responses interleaved
     - 0.728
     - 0.728
     - 16 of 22
   * - Four 8-beat responses interleaved
     - 0.760
     - 0.760
     - 32 of 42
   * - Eight 8-beat responses interleaved
     - 0.781
     - 0.781
     - 64 of 82

``ready`` falls while a bank write waits for a drain read, which stalls ingest until the input
buffer holds two beats, and it passes two registers on the way to the pin, so each stall shows
as about four edges of ``ready`` low. Dropping ``valid`` costs a cycle only where ``ready`` is low
for one edge, which happens only with 1-beat responses. The specification now gives 0.67 to 0.78
beats a cycle for a vault that keeps its beat offered.

Not run: the netlists, other clock periods, mixed response lengths, vaults that leave gaps between
beats, and a vault that keeps ``valid`` low for as long as ``ready`` is low.
