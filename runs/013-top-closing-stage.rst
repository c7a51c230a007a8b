Run 013: top with its closing stage
===================================

The top of run 011 went through the closing stage of commit 12462c3 and the
final stage again. The stage reads its own extraction of the routed top,
runs ``repair_design`` with 10% slew margin, setup repair with 20 ps of
margin and hold repair in both modes, holds every unchanged cell in place
and routes again only the nets whose pins changed:

.. code-block:: text

   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
   [INFO RSZ-0051] Resized 15 instances: 1 up, 0 up match, 0 down, 14 VT
   [INFO RSZ-0032] Inserted 95 hold buffers.
   cells added or changed 117, nets routed again 133
   [INFO DRT-0199]   Number of violations = 0.

The stage took 2,573 s, most of it in the incremental detailed route,
whose first pass left 883 violations that the later passes cleared.

Sign-off passed every check. Its verdict was still FAIL, because the
pending row for the 8 slews of run 011 had nothing left under it:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 347 s
           fail pending/*: nothing fails under the pending row pud_top:electrical: remove the row
   slew/func/SS  0 pins over; worst partition_input_buffer9229/A 0.2897 ns (at most 0.32)

The row was removed. Flat timing (``check_flat_timing.sh``, on sign-off's
netlists and extraction of runs 009 and 013) passes at both corners and in
both modes:

.. code-block:: text

   mode   corner   setup_ps    hold_ps crossing_setup  crossing_hold
   func   SS          3.4       41.4          420.5          140.5  PASS
   func   FF        181.3       16.0          674.9           45.2  PASS
   shift  SS       2287.8       41.4         5513.9          195.7  PASS
   shift  FF       3858.3       16.0         5681.3           87.3  PASS
   FLAT PASS

Flat setup stays short of the +10 ps aimed at. The worst path is the
same one as in run 011, from ``llr_ready`` (400 ps input budget) through
two hold buffers (57 ps) and the output FIFO's write select, whose
``BUFx5`` drives 49 loads at a 136 ps slew, to
``u_llr.storage[3][13]``. The hold buffers serve the input's hold at FF
with the flow's 25 ps margin. The flow's own extraction reads this path at
+19.3 ps, sign-off's at +7.9 ps and flat timing at +3.4 ps, so the closing
stage's 20 ps margin, judged on the flow's extraction, left about 16 ps
less in flat timing. Flat hold, +16.0 ps at FF on the partial paths from
``u_part3`` into ``u_merge``, meets the +5 ps aimed at.

========================================= ============== ==============
Figure                                    run 011        run 013
========================================= ============== ==============
sign-off setup WNS at SS                  +1.2 ps        +7.9 ps
sign-off hold WNS at FF                   +18.3 ps       +23.7 ps
worst slew at SS                          0.344 ns       0.290 ns
port skew at the top's port registers     21.4 ps        19.9 ps
clock slew at TT                          31.8 ps        35.6 ps
flat setup, func SS                       -2.3 ps        +3.4 ps
flat hold, func FF                        +12.6 ps       +16.0 ps
placed cells                              31,429         31,531
power (sign-off, TT)                      125.6 mW       125.7 mW
static IR drop                            1.120%         1.121%
router violations                         0              0
========================================= ============== ==============

Scan shift and the targets script were not run on this database here.
They run in the release run on the same flow.
