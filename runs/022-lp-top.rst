Run 022: release 1.1's top built again, both levels signed off
==============================================================

``make -j3 signoff-lp`` ran again in run 021's build folder, from the files
of commit 0253443. Every partition stage was up to date by its stamp (the
stamps hash the inputs' contents and the command, and none had changed since
run 021), so the partition is run 021's, built from an empty folder; its
sign-off ran again and gave the same figures. The top was built again from
synthesis, since the stage wrapper (``lp_stage.tcl``) that keeps a stage's
own case settings is an input of every top stage; its synthesis to global
route ran at commit a34c1b4 (same flow files) just before this run, and the
detailed route, closing stage, final stage, views and sign-off in this run.
The closing stage's ECO route runs at 8 threads from this run on
(``lp_top_fix.tcl``, commit 0253443). Nothing was copied in from another
build folder.

After sign-off, the flat timing check and the targets script failed on the
clock pins of the spare flops, which are tied low; the flat check was
changed to accept exactly those (commit 092c4d4, see below), and
``make check-flat-lp check-targets-lp check-power-lp`` ran again at that
commit on the same databases.

Top
---

.. image:: img/pud_top_lp_022.png
   :width: 260
   :alt: pud_top_lp after its final stage: four partitions about the spine, the spine's cells and the south-edge pins

The tree stage inserted 401 buffers in 3 nets on ``scan_en`` (run 021: 4 in
2) and ended at +10.4 ps of setup at SS. Detailed routing took 64 minutes at 8
threads, beside the partition's sign-off and a second build in another
folder (stopped later; not part of any figure), and ended at 0 violations.

The closing stage (65 minutes) repaired 3 slews, setup to its 20 ps margin
(3 cells to a faster Vt) and 56 hold endpoints, and routed 75 nets again. Its
first ECO route stopped after 10 minutes on ``u_in.entry[158]/SE``
(DRT-1231), a pin that the repair did not touch, now on a branch of the
buffered ``scan_en`` net with 9 ``SE`` pins and one buffer (``net2868``);
the second route, with that net's wires destroyed, ended after 48 minutes
at 264 router violations. From
its fifth iteration on, each pass took no time and left the count as it was.

.. code-block:: text

   [INFO RSZ-0038] Inserted 401 buffers in 3 nets.                      (tree stage)
   pud_top_lp detail_route done in 3841 s
   [INFO RSZ-0032] Inserted 56 hold buffers.
   detailed route at 8 threads
   [ERROR DRT-1231] Pin u_in.entry\[158\]$_DFFE_PP_/SE does not have access point
   routing again without the wires of net2868, which reaches u_in.entry\[158\]$_DFFE_PP_/SE
   [INFO DRT-0199]   Number of violations = 849.    (0th iteration)
   [INFO DRT-0199]   Number of violations = 267.    (3rd)
   [INFO DRT-0199]   Number of violations = 264.    (4th to 64th)
   cells added or changed 62, nets routed again 75
   pud_top_lp fix done in 3907 s
   cells 30327, 4051.2 um2, SLVT 7.9%
   SS setup: worst slack 17.5 ps, total negative slack 0.0 ps, u_llr.entry[6].value[5]$_DFFE_PP_/D
   FF hold: worst slack 11.8 ps, total negative slack 0.0 ps, part_in_data[47]$_DFF_P_/SI

The router's report (``eco_route_drc.rpt``) holds 156 metal spacing, 56
short, 36 end-of-line keep-out and 16 other markers, all in the spine. 128
of them name ``VSS`` or ``VDD``, mostly against the output net of a spine
clock gate (``u_in.skid_entry[3].entry_clk``, ``u_route.slot[8].slot_clk``)
or the first net of its tree, on M1 and M2, next to the gate's ``ICGx1``.
Those nets were not among the 75 that lost their wires and no gate moved: the
router changed them in its first passes (``u_llr.entry[1].entry_clk`` grew
from 72 to 558 nm of wire). Sign-off's routing check on this database found
0 violations, 0 shorts and 0 opens, and its DRC deck, which ran on 141 of
the die's 704 windows, found nothing; LVS passed.

A probe after the run (``runs/probes/022_marker_check.tcl``, not a flow
stage) ran the router's checker afresh on the saved ``fix.odb`` in a box 3
um around each of the 264 markers of the report, the rule of the
partition's router check: it found none of them again. 18 of the 264 boxes
showed other markers: 92 single-net markers in lines across the box (the
kind that the partition's router check documents as depending on where the
box begins) and one M2 corner spacing marker between
``clknet_3_1__leaf_u_gold.gated_clk`` and ``net6994``, which a box centred
on it shows neither in ``fix.odb`` nor in ``final.odb``. As a check of the
probe, on run 019's partition (``final.odb`` of that run) it found the M2
corner spacing marker on ``net1773`` and ``net3411`` that sign-off found
there. So the 264 markers are the ECO route's own state at its end, not
seen in the database that it wrote; they stay listed as a weakness of the
closing stage (README, open list) until the closing stage ends at 0 by its
own count.

.. code-block:: text

   markers in the report: 264
   marker 0 M1 (104.6520 16.7490): box shows 0 markers, 0 at the ECO marker
   marker 10 M1 (105.3180 66.4290): box shows 8 markers, 0 at the ECO marker
   found again: 0
   (run 019's partition)  marker 0 M2 (95.2370 70.7930): box shows 1 markers, 1 at the ECO marker
   (run 019's partition)  found again: 1

A trial outside the flow (not committed as a stage) ran the same closing
stage with a full route in place of the ECO route: all wires destroyed, a
new global route (no overflow) and a detailed route at 8 threads. It ended
at 0 router violations in about 50 minutes and no DRT-1231, but the new
routes leave +5.7 ps of setup at SS in the flow's own extraction (against
+17.5 ps here) and +8.0 ps of hold at FF, since the repairs were made on the
old routes. It shows the cause is the ECO route's, not the design's.

Top's sign-off
--------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 238 s
   PASS  slack        30 of 30 items passed, 241 s
   PASS  lvs          7 of 7 items passed, 837 s
   PASS  routing      6 of 6 items passed, 876 s
   PASS  power        3 of 3 items passed, 982 s
   PASS  ir           2 of 2 items passed, 1052 s
   PASS  mutants      2 of 2 items passed, 3840 s
   PASS  drc          3 of 3 items passed, 4539 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=78.991 ... setup_slack_ns=0.017529 hold_slack_ns=0.011754 ... logic_power_mw=4.9956
   SIGNOFF PASS pud_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pud_part_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's sign-off gave run 021's figures again (``runs/signoff.csv``
unchanged for ``pud_part_lp``).

======================================= ============== ============== ==============
Figure, ``pud_top``                     run 016 (1.0,  run 021 (1.1,  run 022 (1.1)
                                        late change)   faulty top)
======================================= ============== ============== ==============
sign-off                                PASS           FAIL           PASS
                                                       (electrical)
cells after the final stage             31,531         29,910         30,327
buffers on ``scan_en``, tree stage      not recorded   4              401
logic power at TT (mW)                  7.22           4.99 (sum of   5.00
                                                       the table)
  clock network                         2.92                          2.25
  sequential                            2.94                          1.63
  combinational                         1.35                          1.11
total power at TT (mW)                  125.65                        78.99
setup slack at SS (ps)                  +7.9                          +17.5
hold slack (ps)                         +23.7                         +11.8 (FF)
port skew (ps)                          19.9                          17.9
clock slew at TT (ps)                   35.6                          36.6
static IR drop, top                     1.121%                        0.700%
mutants, all and control                96.7%, 85%     90%, 85%       90%, 85%
coverage, lines and branches            99.7%, 99.4%                  99.7%, 99.4%
router violations left by the flow      0              260            264
======================================= ============== ============== ==============

The top's logic by class, from ``make check-power-lp`` (``power_report.py``
on sign-off's tables): flops 1.63 mW (3,481), clock buffers and inverters
2.23 mW (523), repair and port buffers 0.34 mW, hold buffers 0.22 mW
(4,681), other gates 0.56 mW, spare cells 0.00 mW (275); 40 clock gates.

Checks
------

.. code-block:: text

   SPINE PASS: 37 spine input bits, each partition's from a register of its own (build/pud_top_lp/synth.v)
   LATENCY PASS: 32 estimations within 1500 cycles, 430 partials within 12 cycles
   XRESET PASS in 72 s, no unknown control output after reset
   SCAN PASS pud_part, 8 chains in 102 s          (609 or 610 flops)
   SCAN pud_top: 22981 flops on 8 chains, longest 2875, 2923 shift cycles
   SCAN PASS pud_top, 8 chains in 2053 s

.. code-block:: text

   FLAT SPARE CLOCKS func SS 378 spare flops' clock pins tied low, left out of check_setup
   FLAT CHECK_SETUP func SS 0 lines, untimed SI pins 0
   mode   corner   setup_ps    hold_ps crossing_setup  crossing_hold
   func   SS         17.5       20.2          528.2          128.1  PASS
   func   FF        220.7        7.5          763.4           34.2  PASS
   shift  SS       2725.7       20.2         5607.1           76.0  PASS
   shift  FF       4090.9        7.5         5720.7           69.5  PASS
   FLAT PASS
   TARGET port_skew_u_part1_SS_ps 42.7 50 PASS  (u_part1/reset$_DFF_P_/CLK at 462.2 ps)
   TARGET ir_drop_total_pct 1.098 2.0 PASS  (partition 0.398% plus top 0.700%, as sign-off measured them)
   TARGETS PASS, 9 of 9 groups pass
   Recomputed total 78.991 mW against the report's 78.991 mW (0.00%, limit 0.5%).

Flat setup at SS is +17.5 ps (release 1.0: +3.2 ps), on the top's own path
from ``u_llr.limit[0]`` to an output FIFO entry, the same path and slack as
the top's sign-off. The ``llr_ready`` path of finding F3 is not among the 20
worst flat setup paths at SS, the 20th of which has +22.4 ps. Flat hold at
FF is +7.5 ps (release 1.0: +15.9 ps), from ``u_fft.stage3_q[5]`` to
``u_thr.stage_first[0]`` inside the partitions.

The flat check failed in the release run, before any slack was read:
``check_setup`` listed 378 unclocked register pins, the clock pins of the
spare flops of both levels (50 at the top, 82 in each partition), which the
spare cell step ties low with their data. The targets script's port skew
reads the same session and failed with it. The check now leaves out exactly
the clock pins of spare flops: named as spare cells, clock on a net that one
``TIELO`` cell drives, and no output with a load, and prints how many it
left out. On a copy of the top's final netlist with one spare flop renamed
(``spare_0_1`` to ``extra_0_1``), the check left out 377 pins and failed on
the renamed flop's clock (``check_setup is not clean``).

Release 1.0 unchanged
---------------------

The flat check's script is read by release 1.0's ``make check-flat`` too.
Release 1.0 has no instance named ``spare_*`` at either level, so its
``check_setup`` report passes through the change as it was; release 1.0 has
not been rebuilt from an empty folder since this change, which the README
lists as open. Every other release 1.0 file is as at commit 5ec2b95 (the
command of run 019's record lists only ``scripts/check_flat_timing.tcl``).
