Run 006: partition rebuilt with its own leaf buffer per macro clock pin
=======================================================================

The whole partition was rebuilt from synthesis with the RTL of commit
cbccd27 (assertions armed by the first reset) and one change to the clock
tree: the six macro clock pins are taken off before the tree is built, and
each macro then gets a leaf buffer of its own, fed from the net of the
nearest leaf buffer of its tree. In run 004 the 25 fF SRAM clock pins had
been hung on existing leaf nets, and three write-data registers of the
delay-profile SRAM on one of those nets saw 67.9 ps of clock slew at TT.

.. image:: img/pud_part_final.png
   :width: 300

========================================= ============== ==============
Figure                                    run 004        run 006
========================================= ============== ==============
setup WNS at SS (sign-off)                +1.6 ps        +14.4 ps
hold WNS at FF (sign-off)                 +9.9 ps        +6.8 ps
clock slew at TT (limit 60 ps)            67.9 ps        passes
router violations by pass                 6541, 614,     6768, 693,
                                          259, 0         268, 9, 0
global-route overflow                     0              0
placed cells                              44,972         44,574
static IR drop, VDD (limit 0.6%)          0.507%         0.827%
========================================= ============== ==============

Detailed routing took 1,839 s on 4 threads and about 12 GB. The whole
``make part`` from synthesis took 41.6 minutes.

Sign-off verdict: FAIL on ``ir`` (VDD 0.827% at 5.79 mV, at the clock buffer
``clkbuf_2_2_0_clk_regs`` at (42.0, 86.67) east of the estimate bank 0
halo), with gatesim, rtl and record open. The drop comes from the grid, not
the placement: the nearest VDD M5 strap to that row end stands at x = 44.77,
so the buffer draws through about 3 um of followpin, and the rail just above
the pilot SRAM's halo gets no M5 via west of x = 17.8. Run 004 passed only
because no strong cell landed there. The fix is M5 straps that reach the
row ends beside the macro halos.

gatesim still stops in the run ``test=reset_min,seed=3`` from random start 1,
at the ``top_merge`` assertion that a floor set completes while the noise
engine is busy, on both netlists. The run applies a minimum-length reset
after random traffic. It was not diagnosed in this session. The likely
cause is partition outputs from before the partition's reset crossing the
spine registers after the top has left reset.
