Run 014: the late change at both levels
=======================================

The ECO of run 012 was built again by ``make top-eco`` on the frozen
partition of run 009 and the frozen top of run 013, at commit 53d99e1. The
partition's patch stage ran again because its stamp had been removed, and
gave the database of run 012 byte for byte (the same cells, nets and
chains):

.. code-block:: text

   patched, before repair: SS setup 15.2 ps, SS hold 3.2 ps, FF setup 327.2 ps, FF hold -13.1 ps
   patched, after repair: SS setup 15.2 ps, SS hold 35.2 ps, FF setup 327.2 ps, FF hold 19.3 ps
   cells: 85 from the patch, 38 from repair (35 for hold), 34 removed of 51266
   nets routed again: 1697, new nets: 1820
   chain lengths: 608 608 608 618 608 608 608 607

.. image:: img/pud_part_eco_final.png
   :width: 200

The top's ECO stage (``flow/scripts/eco_top.tcl``) checks that the patched
abstract equals the frozen one in outline and pins, and times the frozen
routed top with the patched partition's views at SS and FF. No corner fell
below 0, so the top took no repair round:

.. code-block:: text

   SS setup: worst slack 19.3 ps, total negative slack 0.0 ps, u_llr.product[60]$_DFFE_PP_/D
   FF hold: worst slack 24.4 ps, total negative slack 0.0 ps, u_gold.x2[27]$_DFF_P_/D
   no repair: the frozen top's netlist, placement and routing stand

The top's ECO sign-off configuration starts its ``[frozen]`` comparison at
the frozen top after the closing stage (``fix.odb``), since the closing
stage of run 013 now sits between detailed routing and fill. Both sign-off
runs pass:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 90 s
   goals cells_added 0 (at most 0)
   goals nets_rerouted 0 (at most 0)
   SIGNOFF PASS pud_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pud_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. image:: img/pud_top_eco_final.png
   :width: 300

Flat timing of the ECO design (``make check-flat-eco``) and the targets
script on it (``make check-targets-eco``) pass:

.. code-block:: text

   func   SS          3.2       41.3          421.1          140.6  PASS
   func   FF        181.2       15.9          675.2           45.3  PASS
   shift  SS       2289.4       41.3         5513.6          195.8  PASS
   shift  FF       3860.2       15.9         5681.2           87.4  PASS
   TARGETS PASS, 9 of 9 groups pass

========================================= ============== ==============
Figure                                    frozen         ECO
                                          (009, 013)     (014)
========================================= ============== ==============
partition cells added, removed, resized   -              123, 34, 0
partition nets routed again (sign-off)    -              1,405
top cells and nets changed                -              0
partition setup WNS at SS (sign-off)      +15.2 ps       +15.2 ps
partition hold WNS at FF (sign-off)       +19.3 ps       +19.6 ps
top setup WNS at SS (sign-off)            +7.9 ps        +7.9 ps
top hold WNS at FF (sign-off)             +23.7 ps       +23.7 ps
flat setup, func SS                       +3.4 ps        +3.2 ps
flat hold, func FF                        +16.0 ps       +15.9 ps
spine register skew, flat SS, worst       33.6 ps        33.5 ps
IR drop, partition and top                0.398%, 1.121% 0.398%, 1.121%
power at TT, partition and top            29.6, 125.7 mW 29.6, 125.7 mW
========================================= ============== ==============

The top's power rises by 0.08 mW, four times the partition's 0.02 mW. Scan
shift through the ECO's chains was not run here. It runs in the release
run on the same databases.
