Run 010: top on the partition of run 009, spine registers balanced to the partitions
=====================================================================================

The top was rebuilt from synthesis with the flow of commit 04b3476 on the
views of run 009. Against run 008 it has three changes, all in the tree
stage and its settings:

* Spine registers that talk to a partition are held to that partition's
  registers, whose arrival is the partition pin's arrival plus the insertion
  that the partition's view gives (the mean of its shortest and longest
  clock tree paths). A spine register more than 10 ps early gets a delay
  buffer on a leaf of its own, in up to three rounds. The registers are
  found by query, from the fan-in of every ``in_`` and ``rst_n`` pin and the
  fan-out of every ``pt_`` pin of each partition.
* Top port registers more than 12 ps (was 30 ps) before the mean get a delay
  buffer.
* Hold repair keeps 25 ps of margin (was 15).

The tree stage reported, from placement estimates:

.. code-block:: text

   SS u_part0: 143 spine registers, -10.0 to 23.7 ps from the partition's registers
   SS u_part1: 143 spine registers, -9.5 to 9.6 ps from the partition's registers
   FF u_part0: 143 spine registers, -18.3 to 5.7 ps from the partition's registers

with 61 spine delay buffers in the routed netlist. Sign-off passed:

.. code-block:: text

   SIGNOFF PASS pud_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=125.52 setup_slack_ns=0.007982 hold_slack_ns=0.018132 ...

The targets script on the extracted databases of both levels passed every
group, the spine registers included (``TARGETS PASS, 9 of 9 groups pass``):

===================================== ============== ==============
Flat skew at the port and spine       run 008        run 010
registers, SS (limit 50 ps)
===================================== ============== ==============
``u_part0``                           45.6 ps        31.4 ps
``u_part1``                           54.5 ps        14.9 ps
``u_part2``                           48.1 ps        31.6 ps
``u_part3``                           56.3 ps        19.9 ps
mean of the spine registers, SS       377.8 to       409.2 to
                                      385.7 ps       411.3 ps
mean of the partition port            404.6 to       401.4 to
registers, SS                         411.7 ps       405.4 ps
worst at FF                           37.6 ps        18.6 ps
===================================== ============== ==============

Flat timing failed in functional mode at SS:

.. code-block:: text

   func   SS        -15.3       37.9          419.5          114.4  FAIL
   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: u_part0/u_comb.sum_energy[33]$_DFFE_PP_
        1   25.7  173.8  104.1 1102.5 ^ place2508/Y (BUFx2_ASAP7_75t_L)
        1    0.6   19.4  111.5 1214.0 ^ u_part0/hold4994/Y (BUFx2_ASAP7_75t_R)

A ``BUFx2`` drives 25.7 fF of spine wire to the pin of ``u_part0``, and the
slow edge (174 ps) costs the partition's first hold buffer 111 ps. The top
alone did not see it, because the partition's Liberty view was written with
a sharp edge at its inputs and carries no slew limit on them, so the top's
repair had nothing to fix. A query of every partition input on the routed
top found 184 pins over 60 ps at SS, up to 460 ps where one partition's
``scan_out`` runs across the die to the next partition's ``scan_in`` with no
buffer at all. The merged spine registers of ``in_valid``, ``in_kind``,
``in_last`` and ``rst_n`` (synthesis keeps one copy for all four partitions)
drive four partitions from one ``INVx3`` at up to 414 ps.

The fix went into the top's global-route stage, ahead of its repair: a
partition input slower than 60 ps at SS first gets a driver one size up
(buffers and inverters on the spine), then a ``BUFx4f`` beside the pin if it
is still slow, and a partition output on such a net gets one beside it too.
Run 011 is the top rebuilt from the tree stage with that change.

========================================= ============== ==============
Figure                                    run 008        run 010
========================================= ============== ==============
setup WNS at SS (sign-off)                +12.5 ps       +8.0 ps
hold WNS at FF (sign-off)                 +3.4 ps        +18.1 ps
port skew (sign-off, limit 50 ps)         34.1 ps        21.4 ps
clock slew (sign-off)                     38.8 ps        31.8 ps
router violations by pass                 4867, 727,     5369, 737,
                                          368, 15, 0     451, 4, 1, 1, 0
placed cells                              29,246         31,287
static IR drop at the bumps (limit 1.4%)  1.114%         1.120%
IR drop of both levels (limit 2%)         1.512%         1.518%
power (sign-off, TT)                      124.4 mW       125.5 mW
flat setup, func SS                       +1.4 ps        -15.3 ps
flat hold, func FF                        +3.4 ps        +18.1 ps
========================================= ============== ==============

Detailed routing took 2,487 s on 4 threads.
