Run 021: release 1.1 from an empty build folder
===============================================

Release 1.1 was built from an empty build folder in the main checkout
(``build`` linked to a new, empty folder). ``make -j3 lp-part-views``
started at commit 60f02a0 and was stopped once its detailed route had run
7 minutes, because the router check and the top's stage wrapper were to
change; it started again at commit 29ddf7d, which holds both changes, and
found every earlier stage up to date by its stamp. ``make -j3 signoff-lp``
then ran at commit 4c83a2b, which changes only the physical design document
after 29ddf7d, and found every partition stage up to date. Every stage of
both levels therefore ran once, from the files of commit 4c83a2b, and
nothing was copied in from another build folder.

Partition
---------

.. image:: img/pud_part_lp_final.png
   :width: 240
   :alt: pud_part_lp routed, the same layout as run 019's

The partition's stages took 13 minutes to global routing and 18 minutes of
detailed routing at 8 threads (``route_threads``), with nothing else routing
on the machine. The router ended at 0 violations. The router check found
491 markers on its windows and one of them again in its own box, the M2
corner spacing marker between ``net1773`` and ``net3411`` that sign-off
found in run 019 (the build is the same cell for cell: 45,804 cells). Its
two nets were routed again in 26 minutes of incremental routing, which
ended at 0 violations.

.. code-block:: text

   route check: 491 markers of the windows checked again in 125 boxes, 1 found again
   router's check: 2 nets in markers: net1773 net3411
   [INFO DRT-0199]   Number of violations = 0.
   cells 45804, 6323.9 um2, SLVT 7.7%
   worst slack 18.1 ps, total negative slack 0.0 ps
   PASS  grid         7 of 7 items passed, 188 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  routing      6 of 6 items passed, 1132 s
   PASS  drc          3 of 3 items passed, 1423 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pud_part_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ============ ============ ============
Figure, ``pud_part``            run 017      run 019      run 021
                                (1.0)        (1.1 flow)   (1.1 release)
=============================== ============ ============ ============
sign-off                        (1.0 PASS,   FAIL (grid,  PASS
                                run 016)     IR, routing)
placed cells                    48,846       45,804       45,804
hold buffers                    6,553        3,630        3,630
clock buffers and inverters     597          402          402
logic power (mW)                7.50         5.35         5.35
  flops                         2.72         1.89         1.89
  clock network                 1.93         1.40         1.40
total power (mW)                29.61        18.50        18.50
setup slack at SS (ps)          +15.2        +17.6        +18.1
hold slack (ps)                 +19.3        +4.0         +4.1
port skew (ps)                  18.1         41.0         41.8
clock slew at TT (ps)           25.1         26.1         26.1
static IR drop                  0.398%       not judged   0.398%
=============================== ============ ============ ============

Top
---

.. image:: img/pud_top_lp_final.png
   :width: 260
   :alt: pud_top_lp after its final stage: four partitions about the spine, the spine's cells and the south-edge pins

The top's stages ran on this partition's views: global placement 4
minutes, the tree 8, global routing 4, detailed routing 79 minutes at 8
threads (the partition's sign-off ran beside it) to 0 violations.

The closing stage read the SDC again once both corners' extraction was in,
which moved the mean clock arrival to 426.28 ps at SS. It repaired three
slews, setup to its 20 ps margin (worst slack with the margin from 9.4 to
20.3 ps, five cells swapped to a faster Vt) and 43 hold endpoints. Its ECO
route then stopped after 36 minutes on a pin without an access point
(DRT-1231, a scan enable pin that the patch did not touch), as in run 020,
and started again with the wires of ``scan_en`` destroyed; after its first
pass that route stood at 2,577 violations. The stage routes at release
1.0's four threads, since its scripts are release 1.0's, and it was still
routing 95 minutes into the stage, and its second ECO route ran 97
minutes (6 CPU hours at 4 threads) and ended at 260 violations, unchanged
over its last iterations up to the 64th. The flow's closing stage does not
stop on violations that its router leaves, so the final stage ran and
``make signoff-lp`` went on to the top's sign-off, which must fail its
routing check on this database.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 260.
   [INFO DRT-0267] cpu time = 06:13:06, elapsed time = 01:37:25, memory = 10542.86 (MB), peak = 11887.82 (MB)
   pud_top_lp final: cells 29910, 3991.9 um2, SLVT 8.0%
   SS setup: worst slack 20.7 ps, total negative slack 0.0 ps, u_llr.entry[4].value[5]$_DFFE_PP_/D
   FF hold: worst slack 11.3 ps, total negative slack 0.0 ps, u_llr.scaled_im[40]$_DFFE_PP_/D

The router's report (``eco_route_drc.rpt``) holds 248 metal spacing
markers, 9 shorts and 3 others, all in the spine (x from 100 to 120 um),
on M1 and M2. 215 of them name ``VSS`` or ``VDD`` against a signal, most
often the first net of a gated spine clock (``clknet_0_u_in.skid_entry[0]``,
``clknet_0_u_route.slot[11]`` and others). The closing stage changed only 5
masters (four ``OA211x2`` and one ``BUFx2`` to SLVT) and added 46 cells, so
the markers come from the second route after ``scan_en``'s wires were
destroyed, which reroutes a net that reaches every flop of the spine. In
release 1.0 the same stage routed clean; in run 020 it was still in this
second route at the stop.

Top's sign-off, and the fault behind it
---------------------------------------

The top's sign-off passed routing (the router's leftover markers are not
among sign-off's), LVS, timing at every corner and mode, power, IR drop,
the bench, coverage and gatesim, and failed the electrical check: 3,530
scan enable pins over the slew limit at every corner, the worst at
146.6 ns. Its DRC had not ended at this record's commit.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 527 s
   FAIL  electrical   7 of 13 items passed, 587 s
           fail slew/func/SS: 3530 pins over; worst threshold[9]$_SDFFCE_PP1P_/SE 146.6 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 587 s
   PASS  power        3 of 3 items passed, 1005 s
   PASS  ir           2 of 2 items passed, 1228 s

The final netlist has all 3,521 of the top's ``SE`` pins on the
``scan_en`` port's own net. The tree stage repairs that net with its case
analysis lifted (``unset_case_analysis``, ``estimate_parasitics``,
``repair_design``), and the stage wrapper that fixes F3 read the SDC again
after that estimate, which set the case back to 0, so ``repair_design``
saw a constant: it inserted 4 buffers in 2 nets, where run 020's tree
stage, without the wrapper, inserted 401 buffers in 3 nets. The
unbuffered net is also the likely cause of the closing stage's trouble: its
first route stopped on an ``SE`` pin of that net and its second route
rerouted the whole net. The wrapper now keeps the case settings that a
stage makes and applies them again after each read of the SDC; run on this
run's ``stitch.odb``, the tree stage with it inserted 401 buffers in 3 nets
again. The top must be built again; its stages all rerun, since the
wrapper is an input of each.

Sign-off's power check on this top passed. Its ``power/instances.tsv``,
summed over the top's own 89,551 instances (the four partitions count with
their own run's 18.50 mW in sign-off's total), gives 4.99 mW for the top's
logic, against the goal of 6.2 mW and release 1.0's 7.22 mW. This is a sum
of sign-off's table on a database that cannot sign off, not sign-off's
figure; the 401 ``scan_en`` buffers that the fixed tree stage adds are
constant in the workload and add only their leakage.

.. code-block:: text

   pud_top_lp cts: cells 29567, SS setup: worst slack 10.5 ps, FF hold: worst slack 11.8 ps
   pud_top_lp global_route: cells 29864, 3988.6 um2, SLVT 8.0%
   SS setup: worst slack 7.6 ps, total negative slack 0.0 ps, u_merge.noise_nonzero[40]$_DFFE_PP_/D
   FF hold: worst slack 12.0 ps, total negative slack 0.0 ps, u_llr.product_carry_register[27]$_DFF_P_/SI
   port budgets counted again after the extraction of SS and FF: mean clock arrival at SS 426.28 ps
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |    9.435 |     -959.2 |        0.0 |     20 | u_llr.entry\[4\].value\[5\]$_DFFE_PP_/D
       final |       0 |       5 |        0 |      0 |     0 |    +0.0% |   20.293 |     -959.2 |        0.0 |      0 | u_llr.entry\[4\].value\[5\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 43 hold buffers.
   [ERROR DRT-1231] Pin u_in.entry\[21\]$_DFFE_PP_/SE does not have access point
   routing again without the wires of scan_en, which reaches u_in.entry\[21\]$_DFFE_PP_/SE

Checks of the run so far
------------------------

.. code-block:: text

   SPINE PASS: 37 spine input bits, each partition's from a register of its own (build/pud_top_lp/synth.v)
   XRESET PASS in 67 s, no unknown control output after reset
   LATENCY PASS: 32 estimations within 1500 cycles, 430 partials within 12 cycles
   SCAN PASS pud_part, 8 chains in 117 s
   SCAN pud_top: 22981 flops on 8 chains, longest 2875, 2923 shift cycles
   SCAN PASS pud_top, 8 chains in 2157 s

The top's scan shift ran on the database that failed the electrical check;
shift simulation does not see slew, so it shows the chains' order and
connection only. A rebuild of the top with the fixed wrapper was started
in the same build folder after this run; its tree stage inserted 401
buffers in 3 nets and reports +10.4 ps of setup at SS (29,962 cells). It
is not part of run 021's figures.

Release 1.0 unchanged
---------------------

At commit 4c83a2b the command of run 019's record over release 1.0's
files lists no change against commit 5ec2b95, and the Makefile still
differs by the one line that includes ``flow/lp.mk``. Sign-off's lock
check passed on the partition (3 of 3 items).
