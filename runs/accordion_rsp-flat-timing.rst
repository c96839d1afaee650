Flat timing from the top's reference, and the clock report of L20
=================================================================

The flat timing of the assembled block links the top's final netlist with eight copies of the
partition's, reads the extracted wires of both levels and times the top's constraints. All figures
below are from the final netlists, parasitics and DEFs of run L20 (the layout of commit
``fe752bb``), timed by the flow's timer at the slow corner for setup and the fast corner for hold,
unless a column says otherwise.

Cause
-----

On L20 the flat session missed setup by 38.2 ps from ``vault2_data[127]`` to its port register,
where the top's sign-off met with +13.0 ps on the same path. The port delays count from the mean
clock arrival at the registers, which the constraints take from the sign-off command's helper. In
the flat session that mean covers 83,227 registers, of which 75,064 lie in the partitions, so it
came to 494.0 ps against 450.6 ps over the top's own registers. The reference was a register of
``u_vault5`` (``u_flit_assembly.assemble_follow_crc[8]``, late arrival 531.0 ps), and every input
was launched 48 ps later than the top's own timing launches it.

Fix
---

``checks/flat_timing.tcl`` now reads the constraints with the port delays counted from the clock
edge, keeps every port delay command, and gives it again from the register nearest the mean over
the top's own registers on the delay's clock, measured in the same session at its corner. That is
the reference of the integration notes (section Clock arrival at the neighbouring registers) and
of the top's sign-off. The session also finds the port registers of each interface (each vault,
the frames, APB, test and ``rst_n``), prints their mean, and reports the worst port path of each
interface. ``FLAT_PORT_REFERENCE=interface`` counts each interface from its own port registers'
mean instead. Where the worst slack is under its limit, the ends under it are sorted into port,
hop, partition and top paths.

The commands, with ``L20`` the folder that holds both levels of the layout::

    make flat-timing FLAT_TOP_NETLIST=$L20/accordion_rsp/final.v FLAT_TOP_SPEF=$L20/accordion_rsp/final.spef \
      FLAT_PARTITION_NETLIST=$L20/vault_partition/final.v FLAT_PARTITION_SPEF=$L20/vault_partition/final.spef \
      CHECKS_DIR=build/flat-h/final
    make clock-report <the same four> CLOCK_TOP_DEF=$L20/accordion_rsp/final.def \
      CLOCK_PARTITION_DEF=$L20/vault_partition/final.def CHECKS_DIR=build/flat-h/final

The slow session's references::

    INFO reference_clk: 8163 registers of the top, mid arrival 437.1 to 478.1 ps, mean 450.6 ps, reference u_landing_column2.vault[1].lane[3].flit[51]$_DFF_P_/CLK at 450.6 ps
    INFO reference_apb_clk: 164 registers of the top, mid arrival 61.4 to 62.9 ps, mean 62.2 ps, reference u_apb_registers.slverr_q$_DFF_P_/CLK at 62.2 ps
    INFO mean_arrival: clk over 83227 registers of the flat design 494.0 ps, over 8163 of the top 450.6 ps

.. list-table:: Flat timing of L20
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Setup, slow, ``func``
     - -38.2 ps over 828 ends, ``vault2_data[127]``
     - -9.2 ps over 80 ends, all frame outputs. Vault inputs +9.4 ps
   * - Hold, fast, ``func``
     - +3.9 ps, ``vault[4].u_port.ready_q`` to ``vault4_ready``
     - +8.2 ps, ``vault[2].u_port.beat_data[112]`` to ``beat_tag[3]/SI`` inside the top
   * - Setup and hold, ``shift``
     - not run
     - +686.7 ps and +8.2 ps

Agreement with the top's own timing
-----------------------------------

The flow's timer was also run on the top alone, with its final netlist and parasitics, the
partition's Liberty of the corner and the functional constraints as they stand, which take the
same reference. The flat session gives the same worst port path as the top alone to within 0.2 ps
on every interface, so the flat design changes nothing at the ports. The sign-off column holds the
per-endpoint slacks of the functional timing in the top's whole sign-off run of L20, whose timer
and extraction differ from the flow's. The last column counts each interface from its own port
registers' mean.

.. list-table:: Worst port path of each interface on L20, ps
   :header-rows: 1

   * - Interface and check
     - Flat
     - Top alone, flow's timer
     - Top's sign-off
     - Flat, interface reference
   * - Vault 0, 1, 2, 3, setup
     - +10.5, +10.6, +9.4, +11.3
     - +10.5, +10.6, +9.4, +11.3
     - +14.2, +14.0, +13.0, +9.2
     - -14.3, -16.2, -11.5, -6.7
   * - Vault 4, 5, 6, 7, setup
     - +31.3, +38.8, +25.5, +12.0
     - +31.3, +38.8, +25.5, +12.0
     - +32.7, +39.3, +31.5, +12.9
     - +36.3, +44.2, +35.3, +9.0
   * - Frames, setup
     - -9.2
     - -9.2
     - +35.5
     - +22.5
   * - APB, setup
     - +5773.3
     - +5773.3
     - +5777.5
     - +5773.3
   * - Vault 0, 1, 2, 3, hold
     - +33.2, +32.9, +34.6, +34.2
     - +33.4, +33.0, +34.8, +34.4
     - +29.9, +29.9, +31.3, +34.7
     - +50.3, +51.1, +48.2, +44.1
   * - Vault 4, 5, 6, 7, hold
     - +26.9, +31.0, +27.5, +24.1
     - +27.0, +31.1, +27.6, +24.2
     - +24.9, +28.8, +25.4, +21.4
     - +25.3, +29.2, +26.0, +27.5
   * - Frames, hold
     - +25.7
     - +25.9
     - +24.5
     - +26.8
   * - APB, hold
     - +10.3
     - +10.3
     - +9.9
     - +10.3
   * - Test, hold
     - +13.5
     - +13.5
     - +12.6
     - +13.8
   * - Whole design, setup
     - -9.2
     - -9.2
     - +5.7
     - -16.2
   * - Whole design, hold
     - +8.2
     - +8.2
     - +8.1
     - +8.2

The test ports have no setup path in the functional mode. The sign-off's worst setup path
(+5.7 ps) is the hop from ``vault[2].u_port.beat_data[112]`` to the pin of ``u_vault2``, timed
against the partition's Liberty. Flat, that hop runs on into the partition and keeps more than
30 ps. The worst hold path is the same top path in every column. The sign-off's clock tree is about
5 ps later than the flow's (mean 455.4 ps against 450.6 ps), from its own extraction, which
accounts for the few picoseconds between the columns on the vault inputs and on hold.

The frame outputs differ by 45 ps because the two timers count the reference differently. With the
same reference and the same parasitics, OpenSTA, which the sign-off command runs, gave
``frame_data[409]`` +33.0 ps and the flow's timer -9.2 ps. OpenSTA counts the reference register
at its late arrival (483.4 ps) in a setup check, without reconvergence credit. The flow's timer
counts it at its early arrival (417.9 ps) and credits the clock path that it shares with the
launching register (23.2 ps). Counted from the reference's mid arrival, which is what the
integration notes state, that path keeps +0.2 ps by hand. On input ports the two timers agree
(``vault2_data[127]`` +9.5 and +9.4 ps), and both launch from the late arrival.

The flow's final report of L20 (+11.8 ps on ``vault2_data[127]``) took its reference when the
constraints were read on the routed database, before the extracted wires, which was a sealer
register (``u_tail_sealer.lane[0].flit[100]``, late 481.1 ps), 2.3 ps earlier than the flat one.

Flat paths that miss
--------------------

The only misses are the 80 frame outputs in the flow's timer, worst -9.2 ps
(``u_tail_sealer.lane[3].flit[25]`` to ``frame_data[409]``, total -262.6 ps). The top alone shows
them too, and the sign-off's timer passes them, as explained above. Counted as the sign-off counts
them, they meet by 33.1 ps (section Port delays counted as at sign-off). No hop and no path inside
a partition misses in either mode at either corner. With ``FLAT_SLACK_LIMIT_PS=30`` the slow session
found 745 port ends, 114 ends inside the partitions (worst +14.2 ps,
``u_vault1/u_slot_table.cand_index[1]`` to ``cand_index[5]``) and 5 ends inside the top (worst
+19.0 ps, in the frame scheduler) under 30 ps, and no hop. At the fast corner the closest ends are
+8.2 ps inside the top and +8.7 ps inside ``u_vault0``'s prefetch buffer.

Counted from their own port registers, vaults 0 to 3 miss by up to 16.2 ps (201 ends), because
their port registers are 18 to 26 ps later than the reference (table below). The integration notes
require the reference at the neighbouring registers, not the port registers' mean, so this is no
miss, but a vault clocked with its own port registers would see it.

The clock checks of the slow session fail, and these are misses for the layout owner:

.. list-table:: Clock checks of L20, slow corner
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - ``pin_budget_u_vault1``
     - +106.8 ps (406.8 ps)
     - within 20 ps of 300 ps
     - FAIL
   * - ``skew``
     - 166.3 ps, 68.5 ps without ``u_vault1``
     - 120 ps
     - FAIL
   * - ``insertion_delay``
     - 646.3 ps
     - 650 ps
     - PASS by 3.7 ps

Clock report
------------

``make clock-report`` wrote the report at both corners, and ``make handoff`` copied it (run with
the hand-off's other prerequisites taken as made). Part of the slow corner's report::

    Partition clock pins (budget 300.0 ps, limit +/-20.0 ps at the slow corner)
    partition  pin_mid   offset pin_late |  flops earliest     mean   latest | bank_min bank_mean bank_max |     skew latest_late
    u_vault0     301.2     +1.2    321.3 |   9383    466.9    479.0    490.9 |    474.9    480.5    485.3 |     24.0    528.0
    u_vault1     406.8   +106.8    432.3 |   9383    579.5    591.5    603.5 |    587.5    593.0    597.9 |     24.0    646.3
    u_vault2     308.4     +8.4    329.1 |   9383    481.6    493.7    505.6 |    489.6    495.1    500.0 |     24.0    543.7
    u_vault3     296.6     -3.4    316.5 |   9383    461.4    473.5    485.4 |    469.4    475.0    479.8 |     24.0    522.2
    u_vault4     299.6     -0.4    319.6 |   9383    473.5    485.6    497.5 |    481.5    487.0    491.9 |     24.0    535.0
    u_vault5     305.8     +5.8    326.1 |   9383    478.5    490.5    502.4 |    486.4    492.0    496.8 |     24.0    540.1
    u_vault6     307.5     +7.5    328.2 |   9383    472.4    484.5    496.4 |    480.4    486.0    490.8 |     24.0    534.1
    u_vault7     305.2     +5.2    325.6 |   9383    479.3    491.4    503.3 |    487.3    492.9    497.7 |     24.0    541.3

    Registers of the top by group
    group                           clock     count earliest     mean   latest   spread latest_late
    vault port registers            clk        1280    441.0    460.5    478.1     37.1    512.2
    frame port registers            clk         517    443.0    451.5    459.1     16.1    491.2
    landing stages                  clk        4192    439.6    451.0    457.2     17.6    491.1
    scheduler, packer and sealer    clk        1643    438.5    444.1    451.3     12.9    482.1
    APB registers                   apb_clk     164     61.4     62.2     62.9      1.5     68.3
    resets, crossings and counters  clk         531    437.1    443.6    468.0     30.9    499.0

    Port registers by interface (offset is the mean less the reference)
    interface clock     ports  count earliest     mean   latest   offset
    vault0    clk         159    159    461.3    474.6    476.3    +23.9
    vault1    clk         159    159    461.5    476.3    478.1    +25.7
    vault2    clk         159    159    468.8    471.4    473.2    +20.8
    vault3    clk         159    159    462.0    468.5    469.5    +17.9
    vault4    clk         159    159    444.7    446.2    462.2     -4.4
    vault5    clk         159    159    444.9    446.0    446.9     -4.7
    vault6    clk         159    159    442.5    447.7    448.6     -2.9
    vault7    clk         159    159    441.6    453.8    455.0     +3.2
    frame     clk         517    517    443.0    451.5    459.1     +0.9

    Latest of each kind
       646.3    603.5    432.3    214.1 flop  204.0, 608.3       u_vault1/u_prefetch_buffer.g_row[1].g_column[5].flit[10]$_DFF_P_/CLK
       638.1    597.9    432.3    205.9 bank  285.7, 632.3       u_vault1/u_reorder_banks.g_bank[3].u_bank.u_ram/clk
       512.2    478.1        -        - flop  14.8, 601.8        vault[1].u_port.beat_data[34]$_DFF_P_/CLK

    Clock path to u_vault1/u_prefetch_buffer.g_row[1].g_column[5].flit[10]$_DFF_P_/CLK
        late    delay x, y um               step  stage
       207.3     28.4 246.9, 564.0          69.3  clkbuf_6_0_0_clk (BUFx12f_ASAP7_75t_SL)
       234.7     27.4 184.9, 573.5          71.4  partition_clock_delay55201 (BUFx4f_ASAP7_75t_SL)
       261.3     26.6 185.4, 573.5           0.4  partition_clock_delay55202 (BUFx4f_ASAP7_75t_SL)
       313.6     52.3 182.8, 718.7         147.8  partition_clock_delay55203 (BUFx4f_ASAP7_75t_SL)
       366.8     53.2 185.8, 573.5         148.2  partition_clock_delay55204 (BUFx4f_ASAP7_75t_SL)
       423.9     57.1 175.3, 718.7         155.8  partition_clock_delay55205 (BUFx4f_ASAP7_75t_SL)
       462.7     38.8 180.5, 646.4          77.5  u_vault1/clkbuf_0_clk (BUFx24_ASAP7_75t_SL)

At the fast corner the eight pins arrive at 209.0 to 278.1 ps (mid), seven of them 84 to 91 ps
before the 300 ps budget, the whole tree has 109.7 ps of skew and 440.2 ps of insertion delay, and
the reference is 309.4 ps.

Latest sinks
------------

The ten latest sinks of the flat tree are all flops of ``u_vault1``'s prefetch buffer, row 1,
column 5, behind its clock gate, at 646.0 to 646.3 ps. The latest bank clock pin (``u_vault1``'s
bank 3, 638.1 ps) and the latest flop of the top (``vault[1].u_port.beat_data[34]``, 512.2 ps)
come before them. Of the 646.3 ps, 432.3 ps are spent before ``u_vault1``'s clock pin and 214.1 ps
inside the partition. The inside share is the partition's own tree, because the same flop takes
205.7 to 215.7 ps in the other seven placements. The pin's share is not, because the other pins
take 316.5 to 329.1 ps (late).

The clock path shows why. Five delay buffers feed ``u_vault1``'s pin, and two of them
(``partition_clock_delay55203`` and ``55205``) were placed at the die's north edge, 148 to 156 um
from the others, so the chain runs to that edge and back twice. Those three stages take 52 to
57 ps each where the abutting ones take 27 ps, about 80 ps in all, which is most of the pin's
106.8 ps over budget. Without it the latest sink would be the same flop in ``u_vault2`` at
543.7 ps.

Port delays counted as at sign-off
----------------------------------

``checks/flat_timing.tcl`` no longer gives the port delays with ``-reference_pin``. It gives each
one against the ideal clock, with the clock arrival of the reference register added as a number:
the late arrival for a ``-max`` delay and the early arrival for a ``-min`` delay, measured in the
session. That is how the sign-off's timer counts the reference, and its reports show it. At the
fast corner ``apb_wdata[30]`` is launched at 36.9 ps, the early arrival of its reference (mid
40.0 ps). At the slow corner ``vault3_data[30]`` is launched at 488.6 ps and ``apb_ready`` is
required against 67.1 ps, both late arrivals (mids 455.4 and 61.7 ps). No report shows an
output's ``-min`` delay, but another arrival would move those slacks by 65.5 ps, and they agree
below. The slow session's references::

    INFO reference_clk: 8163 registers of the top, mid arrival 437.1 to 478.1 ps, mean 450.6 ps, reference u_landing_column2.vault[1].lane[3].flit[51]$_DFF_P_/CLK, late 483.4 ps, mid 450.6 ps, early 417.9 ps
    INFO reference_apb_clk: 164 registers of the top, mid arrival 61.4 to 62.9 ps, mean 62.2 ps, reference u_apb_registers.slverr_q$_DFF_P_/CLK, late 67.6 ps, mid 62.2 ps, early 56.7 ps

A path delay to an output port subtracts the port's output delay value in both timers. In a
session that moved the port delays alone, the functional bound from ``rst_n`` to ``vault0_ready``
met by +624.6 ps flat against +139.2 ps at sign-off. The session therefore holds the path delays back while
it reads the constraints and gives each one again less the arrival in the output delays that it
names, after which that path meets by +141.2 ps. A path delay that could reach a port delay without
naming it fails the run (user guide of the checks, section Port references).

The runs, on the same four files of L20 as above, with the clock report to confirm that it reads
the design as before (its report is unchanged)::

    make flat-timing <the same four> CHECKS_DIR=build/flat-n/final
    make clock-report <the same four and two DEFs> CHECKS_DIR=build/flat-n/final

The slow ``func`` session now passes setup at +9.4 ps (``vault2_data[127]``) and fails only its
clock checks, which are unchanged. The other three sessions pass. The tables give the worst port
path of each interface. Before is the run above, after is this one, and the sign-off is the top's
whole sign-off run of L20 (its slack at every endpoint, at ``SS`` and ``FF``).

.. list-table:: Worst port path of each interface, functional mode, ps
   :header-rows: 1

   * - Interface
     - Setup, slow, before
     - Setup, slow, after
     - Setup, ``SS``, sign-off
     - Hold, fast, before
     - Hold, fast, after
     - Hold, ``FF``, sign-off
   * - Vault 0, 1, 2, 3
     - +10.5, +10.6, +9.4, +11.3
     - +10.5, +10.6, +9.4, +11.3
     - +14.2, +14.0, +13.0, +9.2
     - +33.2, +32.9, +34.6, +34.2
     - +33.2, +32.9, +34.6, +34.2
     - +29.9, +29.9, +31.3, +34.7
   * - Vault 4, 5, 6, 7
     - +31.3, +38.8, +25.5, +12.0
     - +31.3, +38.8, +31.1, +12.0
     - +32.7, +39.3, +31.5, +12.9
     - +26.9, +31.0, +27.5, +24.1
     - +26.9, +31.0, +27.5, +24.1
     - +24.9, +28.8, +25.4, +21.4
   * - Frames
     - -9.2
     - +33.1
     - +35.5
     - +25.7
     - +25.7
     - +24.5
   * - APB
     - +5773.3
     - +5773.7
     - +5777.5
     - +10.3
     - +10.3
     - +9.9
   * - Test
     - no path
     - no path
     - no path
     - +13.5
     - +13.5
     - +12.6

.. list-table:: Worst port path of each interface, shift mode, ps
   :header-rows: 1

   * - Interface
     - Setup, slow, before
     - Setup, slow, after
     - Setup, ``SS``, sign-off
     - Hold, fast, before
     - Hold, fast, after
     - Hold, ``FF``, sign-off
   * - Vault 0, 1, 2, 3
     - +686.7, +696.1, +722.3, +747.7
     - +752.2, +761.6, +787.9, +813.2
     - +750.2, +760.4, +788.2, +812.9
     - +33.2, +32.9, +34.6, +30.6
     - +33.2, +32.9, +34.6, +34.2
     - +29.9, +29.9, +31.3, +34.7
   * - Vault 4, 5, 6, 7
     - +763.4, +751.3, +763.8, +703.4
     - +828.9, +816.8, +829.4, +769.0
     - +830.8, +816.2, +829.6, +769.3
     - +22.5, +18.2, +12.1, +24.1
     - +26.9, +31.0, +27.5, +24.1
     - +24.9, +28.8, +25.4, +21.4
   * - Frames
     - +2636.8
     - +2679.1
     - +2681.5
     - +25.7
     - +25.7
     - +24.5
   * - APB
     - +907.6
     - +918.5
     - +919.6
     - +10.3
     - +10.3
     - +9.9
   * - Test
     - +1333.0
     - +1385.2
     - +1427.8
     - +13.5
     - +13.5
     - +12.6

The shift setup paths of the vaults run from ``rst_n`` to ``vault<i>_ready``, port to port. The
same paths were the worst hold paths of vaults 3 to 6 before, about 44 ps short of the sign-off,
and now meet by +55.7 to +74.3 ps against +55.7 to +74.8 ps at sign-off. Each session now also reports the other side of its corner, which had no before figures:

.. list-table:: Worst port path of each interface, the other side of each corner, ps
   :header-rows: 1

   * - Interface
     - Hold, slow, flat
     - Hold, ``SS``, sign-off
     - Setup, fast, ``func``, flat
     - Setup, ``FF``, ``func``, sign-off
     - Setup, fast, ``shift``, flat
     - Setup, ``FF``, ``shift``, sign-off
   * - Vault 0, 1, 2, 3
     - +102.2, +108.6, +94.6, +103.6
     - +93.6, +102.6, +88.0, +101.0
     - +192.5, +192.8, +191.6, +193.2
     - +194.9, +195.7, +192.6, +190.3
     - +842.2, +848.9, +864.9, +884.0
     - +839.9, +847.4, +864.7, +883.2
   * - Vault 4, 5, 6, 7
     - +63.6, +79.7, +63.8, +68.6
     - +61.3, +76.6, +60.7, +64.3
     - +197.8, +201.0, +198.8, +193.1
     - +198.4, +200.9, +198.6, +192.6
     - +894.1, +897.0, +905.1, +873.0
     - +894.2, +896.7, +905.2, +873.2
   * - Frames
     - +93.3
     - +91.5
     - +182.7
     - +184.3
     - +2828.7
     - +2830.3
   * - APB
     - +37.8
     - +36.5
     - +5884.0
     - +5885.7
     - +949.2
     - +949.8
   * - Test
     - +48.7
     - +47.0
     - no path
     - no path
     - +2189.3
     - +2200.6

Hold at the slow corner is the same in both modes, in both timers. The flat figures agree with the
sign-off to within 4.3 ps, except for these interface figures:

- The hold of vaults 0, 1 and 2 at the slow corner is 8.6, 6.0 and 6.6 ps higher flat, on
  ``vault<i>_valid`` into the enable of the vault's beat clock gate. The same paths agree to
  3.4 ps at the fast corner.
- The shift setup of the test ports is 42.6 ps lower flat at the slow corner (11.3 ps at the fast
  corner), on ``scan_out[2]``. The sign-off starts that path at ``u_vault2/scan_out[3]`` in the
  partition's timing view, and the flat session at the last register of the chain inside
  ``u_vault2``, so this compares the view with the partition's netlist, not the port count. It was
  not examined further.

Every port end was also compared on its own, where both timers gave the same startpoint as the
worst, about 1,880 ends for each side, corner and mode. At the fast corner 5 of them in the
functional mode and 16 in shift differ by more than 5 ps, all but three on scan and ``rst_n`` ends.
At the slow corner 161 setup and 372 hold ends of the functional mode differ by 5 to 11.3 ps, and
all but two of them come out with the slower data path flat (less setup slack, more hold slack,
the medians -2.1 and +3.0 ps). The worst are ``frame_valid[1]`` (setup -11.3 ps) and the lane 0 and
lane 3 frame outputs. The sign-off extracts the layout's wires itself. Its clock tree is about 5 ps
later, as above, and the leaf net that clocks ``u_vault0``'s beat clock gate, for one, holds 7.7 fF
against 7.1 fF in the flow's extraction. The scan ends (``scan_out[8]`` hold +20.3 ps,
``scan_out[10]`` and ``scan_out[9]`` setup -15.8 and -15.1 ps in shift) and the ends of ``rst_n``'s
long paths into the reset pipelines (setup -23.3 to +15.7 ps in shift) differ the most, all with
hundreds of picoseconds to spare. No port path misses in either timer.

The check still fails on a real miss. With ``frame_credit`` given ``-min -30`` in a copy of the
functional constraints, the fast ``func`` session, which passes otherwise, failed with exit code 1::

    FAIL hold_slack: worst -4.3 ps (limit 0.0 ps), total -4.3 ps over 1 ends, frame_credit to u_credit_counter.credit_pulse$_DFF_P_/D
    INFO misses_port: 1 ends, worst -4.3 ps, total -4.3 ps, frame_credit to u_credit_counter.credit_pulse$_DFF_P_/D

With the frame outputs at ``-max 395``, 40 ps over the budget, the slow session failed setup by
-6.9 ps over 41 ends, and a ``set_max_delay 700 -to [get_clocks clk]`` added to the constraints
stopped the run with ``FAIL path_delay``.

Not checked and open
--------------------

- The flat check now counts the reference register as the sign-off does. The top's own flow still
  times its port delays with ``-reference_pin`` in the flow's timer, which left the frame outputs
  at -9.2 ps on L20, 44.7 ps short of the sign-off.
- At the slow corner one port end in seven differs from the sign-off by 5 to 11 ps, and scan and
  ``rst_n`` ends by up to 27 ps (section Port delays counted as at sign-off).
- The port registers of vaults 0 to 3 arrive 18 to 26 ps after the reference at the slow corner.
  The integration notes give the reference as the requirement, which the vault inputs meet.
- At the fast corner the partitions' clock pins arrive about 88 ps before the 300 ps that the
  partition's constraints state for every corner.
- Hold at the slow corner and setup at the fast corner were not timed flat.
- The flat sessions warn that the partition's parasitics hold several entries for 24 nets, which
  are summed. These were not examined.
- ``report_clock_arrivals`` in the flow's final stage lists no port registers at the top, because
  it looks for ports named ``vault_*``, ``pkt_*`` and ``event_*``, which are the partition's.
- The hand-off was run with its netlist, extraction and read-back prerequisites taken as made,
  so only its clock report lines were exercised.
