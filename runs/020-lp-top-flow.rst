Run 020: release 1.1 top on the partition of run 019
=====================================================

The top of release 1.1 was built from synthesis in the second checkout, on
the views of run 019's partition, with the flow of commit be8f2a3. A first
attempt on the partition of run 018 showed two faults that were fixed
before this run: the floorplan widened the spine to 22.518 um, because the
new gates raised the top's cell area by 20 um2, so release 1.1 keeps the
spine at release 1.0's 22.410 um (utilization 60.4%); and the gated spine
stages were clocked up to 68.6 ps after their partitions' registers at SS,
against the 50 ps that the spine allows, so each late spine gate now moves
to a net of the top's free tree that arrives earlier by its registers'
lateness.

.. code-block:: text

   die 219.618 x 311.580 um
   spine x 98.604 to 121.014, 22.410 um wide
   top cells 3378.4 um2 with scan flops, spine utilization 60.4%
   spare cells 250 in 25 groups, for 24082 placed cells
   round 0: u_route.spine\[0\].u_second_gate.u_icg 67.2 ps late, tap net2694 at 355.5 ps for 340.1 ps
   round 1: u_route.spine\[0\].u_second_gate.u_icg 29.2 ps late, tap delaynet_4_clk at 322.8 ps for 335.3 ps
   SS u_part0: 143 spine registers, -13.6 to 8.6 ps from the partition's registers
   SS u_part3: 143 spine registers, -14.4 to 25.1 ps from the partition's registers
   [INFO RSZ-0032] Inserted 601 hold buffers.
   [INFO RSZ-0032] Inserted 2902 hold buffers.
   cells 30275, 4047.9 um2, SLVT 7.9%
   SS setup: worst slack 4.9 ps, total negative slack 0.0 ps, u_merge.noise_nonzero[40]$_DFFE_PP_/D
   FF hold: worst slack 12.0 ps, total negative slack 0.0 ps, u_llr.product[16]$_DFFE_PP_/SI

The outline and the partitions' places are release 1.0's. The spine
registers lie within -18.1 to +25.1 ps of their partitions' registers at
the tree stage, against at most 33.6 ps in release 1.0's flat tree. The
top has 30,275 cells at global routing against 31,531 routed in release
1.0. Detailed routing took 44 minutes at 8 threads and ended at 0
violations; the closing stage was still routing at this record's commit.

This top rests on run 019's partition, whose spare gates have no supply,
and its own spare gates have the same fault, so it is a measurement of the
flow and not a candidate for sign-off. Its power and sign-off were not
run.

Timing of the top against sign-off's (finding F3)
-------------------------------------------------

The routed top before its closing stage (``detail_route.odb``, with the
flow's own extraction) was timed in several sessions, changing one thing at
a time. The port budgets count from the register whose clock arrival is
nearest the mean, which the SDC helper picks when the SDC is read. The
top's stages read the SDC right after the database, before any parasitics,
so the mean is 321.98 ps at SS instead of 425.86 ps, and the pick is a
register that arrives 21.4 ps after the real mean. Sign-off reads the
parasitics first and picks within 0.1 ps of the mean.

=============================================== ============== ============
Session, at SS (ps)                             ``llr_ready``  worst setup
=============================================== ============== ============
flow's order (SDC first), SS and FF             +20.63         +16.00
parasitics first, SS and FF                     +42.66         +16.00
parasitics first, SS only                       +42.60         +16.00
parasitics first, sign-off's mended Liberty     +42.60         +16.00
SDC read again after the parasitics             +42.66         +16.00
=============================================== ============== ============

The order alone moves every port path by 22 ps at SS (input hold at FF by
12.2 ps); one corner against two moves it by 0.06 ps and the mended clock
gate arcs not at all. This fits release 1.0's gap (flow +19.3 ps, sign-off
+7.9 ps on the ``llr_ready`` path), where the arbitrary pick fell the other
way. The fix is to read the SDC again in release 1.1's stage wrapper once
every corner has its extraction. It was tried in a timing session only,
not in the closing stage's repair session, so it is not in the flow yet.
Sign-off's own timing of this top was not run.
