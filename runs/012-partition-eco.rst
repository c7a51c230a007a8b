Run 012: the late change as an ECO on the partition of run 009
==============================================================

The patched RTL (``eco/rtl.patch``: 10 flops for the maximum delay and one
term in the window's select) was synthesized with the frozen flow's script
and taken into the routed partition of run 009 by ``make part-eco`` at
commit b08c391, with the neighbour rule below.

``flow/scripts/eco_cones.py`` compares the frozen and patched netlists by
random simulation over the cells' functions, proves every frozen net that it
reuses equal with Yosys ``sat``, and writes the cones of the changed
registers as an odb script:

.. code-block:: text

   registers and macros: 4873 frozen, 4883 new
   new registers: 10
   changed register and port inputs: 32
   gates copied: 71

The first detailed route stopped with ``DRT-1231 Pin
u_thr.stage_valid[0]$_SDFF_PP0_/SI does not have access point``. The nets of
every frozen cell within 1 um of a new cell are now routed again as well
(1,365 cells), and the route ended with 0 violations (1228, 95, 67, 2, 2,
0 by pass). The goal on ``nets_rerouted`` was raised from 400 to 2,500
before the sign-off run, with that reason written beside it.

.. code-block:: text

   patched, before repair: SS setup 15.2 ps, SS hold 3.2 ps, FF setup 327.2 ps, FF hold -13.1 ps
   patched, after repair: SS setup 15.2 ps, SS hold 35.2 ps, FF setup 327.2 ps, FF hold 19.3 ps
   chain lengths: 608 608 608 618 608 608 608 607
   SIGNOFF PASS pud_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================================= ============== ==============
Figure                                    run 009        run 012
                                          (frozen)       (ECO)
========================================= ============== ==============
cells added, removed, resized, moved      -              123, 34, 0, 0
nets routed again (sign-off)              -              1,405
placed cells                              48,846         48,935
setup WNS at SS (sign-off)                +15.2 ps       +15.2 ps
hold WNS at FF (sign-off)                 +19.3 ps       +19.6 ps
port skew (sign-off)                      18.1 ps        17.9 ps
static IR drop (limit 0.6%)               0.398%         0.398%
power (sign-off, TT)                      29.6 mW        29.6 mW
scan shift                                passes         passes (8 chains)
========================================= ============== ==============

The ECO's bench, with the frozen cases and the 18 new ones, passed in the
sign-off run, and ``check_latency.py --source build/eco/src`` gave 1,336
cycles of estimation latency at most, as the frozen design. Not run on this
ECO: the top's ECO stage and its sign-off, and flat timing across the ECO.
