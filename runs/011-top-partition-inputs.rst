Run 011: top with buffered partition inputs
===========================================

The top of run 010 was rebuilt from the tree stage with the flow of commit
106ce37. Before its global route, every partition input slower than 60 ps
at SS (placement estimate) gets a driver one size up, and then a ``BUFx4f``
beside the pin if it is still slow. A partition output on such a net gets
one beside it too:

.. code-block:: text

   partition inputs over 60.0 ps at SS: 184 of 192
   resized drivers 134, buffers added 208

.. image:: img/pud_top_final.png
   :width: 300

The first attempt put the buffers in after the global route's parasitics
had been read, and ``insert_buffer`` stopped with ``EST-0104 inconsistent
parasitics state``. Driver sizes changed by odb's ``swapMaster`` stopped the
second attempt the same way. With ``replace_cell`` and placement estimates
ahead of the global route, the stage ran through.

Flat timing then passed every path into a partition (the ``scan_in[7]``
path of run 010 went from -15.3 ps to positive), and failed by 2.3 ps on a
top input path:

.. code-block:: text

   func   SS         -2.3       41.4          425.6          139.5  FAIL
   Startpoint: llr_ready (input port clocked by clk)
   Endpoint: u_llr.storage[3][0]$_DFFE_PP_
       49   49.0  136.7   46.1 1183.1 ^ place1712/Y (BUFx5_ASAP7_75t_L)
        1    0.6   46.0  113.2 1296.3 v _41784_/Y (NOR2x1_ASAP7_75t_R)

The top alone reads +1.2 ps on that path. Sign-off failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 87 s
           fail slew/func/SS: 8 pins over; worst partition_input_buffer9318/A 0.3438 ns (at most 0.32)
   SIGNOFF FAIL pud_top (not signed off): 28 passed; failed: electrical

The new pin buffers sit at the far end of long spine nets whose drivers
were sized on placement estimates, and eight of those nets came out over
the limit once extracted. A closing stage on the routed top
(``flow/scripts/top_extract.tcl`` and ``top_fix.tcl``, commit 12462c3) reads
its own extraction and runs ``repair_design`` with 10% slew margin and setup
repair with 20 ps of margin, with every unchanged cell locked. Its one run
changed 117 cells, routed 133 nets again and ended with 0 router
violations. It reran when the ECO's routing helper changed and was stopped
there, so its result has not reached the final stage or sign-off.

========================================= ============== ==============
Figure                                    run 010        run 011
========================================= ============== ==============
setup WNS at SS (sign-off)                +8.0 ps        +1.2 ps
hold WNS at FF (sign-off)                 +18.1 ps       +18.3 ps
sign-off verdict                          PASS           FAIL
                                                         (electrical)
flat setup, func SS                       -15.3 ps       -2.3 ps
flat hold, func FF                        +18.1 ps       +12.6 ps
flat setup, shift SS                      +2,324.7 ps    +2,287.5 ps
placed cells                              31,287         31,429
power (sign-off, TT)                      125.5 mW       125.6 mW
scan shift, 8 chains of up to 2,868 flops not run        passes
========================================= ============== ==============

``make check-scan`` on run 011 gave ``SCAN PASS pud_top, 8 chains in
2156 s``.
