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
