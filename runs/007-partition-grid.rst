Run 007: partition rebuilt with a denser M5 grid and checks armed after the reset pipeline
==========================================================================================

The partition was rebuilt from synthesis at commit 90c2fbe. Two changes
since run 006 reach it. The RTL assertions now arm only on a reset seen
after the first 15 cycles, since a random start state can leave the
four-stage reset pipeline asserting for up to four cycles over registers
that were never reset (commit cef13a9). The grid has M5 straps at 2.7 um in
place of 5.4 um, and ``pdngen -skip_trim`` keeps the strap pieces between
the macros long enough to reach the rows that border each halo.

.. image:: img/pud_part_final.png
   :width: 300

The drop of run 006 came from row stubs. East of estimate bank 0 the rails
began at the halo edge (x = 41.42) and met the first VDD M5 strap at
x = 44.77, so ``clkbuf_2_2_0_clk_regs`` at the end of that stub dropped
5.79 mV. Above the pilot SRAM the strap pieces started at the first M6 strap
(y = 55.83), which left the row at y = 55.35 fed only from x = 17.7.

========================================= ============== ==============
Figure                                    run 006        run 007
========================================= ============== ==============
setup WNS at SS (sign-off)                +14.4 ps       +6.4 ps
hold WNS at FF (sign-off)                 +6.8 ps        +4.4 ps
static IR drop, worst rail (limit 0.6%)   0.827% VDD     0.398% VSS
global-route WNS (flow, SS)               not kept       -5.8 ps
router violations by pass                 6768, 693,     7585, 961,
                                          268, 9, 0      518, 15, 0
placed cells                              44,574         44,477
die                                       97.416 x       97.524 x
                                          146.070 um     146.340 um
power (sign-off, TT)                      29.5 mW        29.4 mW
========================================= ============== ==============

The outline grew by 0.1 by 0.3 um because the floorplan sizes the core
from the synthesized area at 53%, and synthesis now gives 41,422 cells.
Detailed routing took 1,883 s on 4 threads, and the whole ``make part``
about 47 minutes.

``signoff run signoff/pud_part.toml --record`` failed only on three pending
rows under which nothing failed any more (gatesim, ir and record), which
were then removed, and left ``rtl`` open (527 registers and 40 SRAM inputs
without a partner, as in run 006). Its lines:

.. code-block:: text

   FAIL  gatesim      22 of 23 items passed, 344 s
   FAIL  ir           2 of 3 items passed, 438 s
           fail pending/drop/VDD: nothing fails under the pending row pud_part:ir:drop/VDD: remove the row
   OPEN  rtl          4 of 6 items passed, 563 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pud_part (not signed off): 24 passed; failed: gatesim, ir, record; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults

and from its report, ``drop/VDD 0.37114 % (at most 0.6), 2.6 mV`` and
``drop/VSS 0.39786 % (at most 0.6), 2.79 mV``, both beside the delay-line
register file.

The setup margin fell from 14.4 to 6.4 ps, and hold from 6.8 to 4.4 ps. The
denser straps take 4.4% more of M5, and the partition's hold margin is now
at the edge of the 4 to 6 ps that flat timing can lose inside a block.
