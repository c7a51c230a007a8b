Run 008: top rebuilt on the partition of run 007, with the scan segment last
============================================================================

The top was rebuilt from synthesis at commit 0abe01b on the views of run
007. Against the top of run 005 it has the denser M7 to M9 grid (M7 at
5.4 um, M8 and M9 1.8 um wide at 10.8 um), delay buffers for port
registers more than 30 ps before the mean arrival, 20% slew margin in
repair_design, and the top's scan segment at the end of each chain. Its
sign-off run read the bump feed points of the routed top from
``signoff/pud_top.power.toml``.

.. image:: img/pud_top_final.png
   :width: 300

The whole sign-off run of the rebuilt top of run 005 (same flow, older
partition) had failed five checks. Each has its fix in this run:

========================= ============================================ ============================
Check                     Miss before                                  Run 008
========================= ============================================ ============================
gatesim                   reset_min, random start 3: part_comb         passes (checks arm after
                          assertion before any real reset              the reset pipeline)
equiv, rtl (macros)       u_part0/scan_in[0..7] driven by a top flop   pass (segment after u_part3)
rtl (registers)           35 registers c_init_second[17..30]           passes
clocks (port skew)        51.6 ps, 5 of 318 port registers             34.1 ps
electrical (slew)         5 pins up to 0.354 ns (limit 0.32)           passes
========================= ============================================ ============================

========================================= ==============
Figure                                    run 008
========================================= ==============
setup WNS at SS (sign-off)                +12.5 ps
hold WNS at FF (sign-off)                 +3.4 ps
global-route WNS (flow, SS)               +7.0 ps
router violations by pass                 4867, 727,
                                          368, 15, 0
placed cells                              29,246
die                                       219.672 x 311.580 um
power (sign-off, TT, partitions 29.45 mW  124.4 mW
each)
static IR drop at the bumps (limit 1.4%)  1.114% VSS, 1.104% VDD
========================================= ==============

Detailed routing took 1,968 s on 4 threads, and the top from synthesis to
GDS about 46 minutes.

The first sign-off run (``signoff run signoff/pud_top.toml --record``)
started while the partition's own run was emptying its folder, so it found
no partition run: ``levels`` failed with ``no run of its own has judged this
GDS``, and the partitions counted with no power (``power_mw=6.568``, IR drop
0.91%). ``power``, ``ir`` and ``levels`` were run again once the partition's
report stood:

.. code-block:: text

   PASS  power        3 of 3 items passed, 124 s
           note: each pud_part counts with the 29.45 mW of its own run
   PASS  ir           2 of 2 items passed, 217 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail pud_part: build/signoff/pud_part/report.json says OPEN [open: listed at the block's level]

with ``drop/VDD 1.104 % (at most 1.4), 7.73 mV at u_part1`` and
``drop/VSS 1.1139 % (at most 1.4), 7.8 mV at u_part2``. Every other check of
the first run passed, DRC included (1,216 s on 141 of 704 windows). A
second whole run with ``--record``, once the partition's report stood, gave

.. code-block:: text

   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN pud_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=124.35 period_ns=1 setup_slack_ns=0.012462 hold_slack_ns=0.003356 ...

and runs/signoff.csv holds its figures.

``make check-scan`` shifted every chain of both levels in Icarus:
``SCAN PASS pud_part, 8 chains in 117 s`` and ``SCAN PASS pud_top, 8 chains
in 2129 s``, the top's chains 2,864 to 2,868 flops long through all four
partitions.

Flat timing (``scripts/check_flat_timing.sh`` on both final netlists and
their SPEF):

.. code-block:: text

   mode   corner   setup_ps    hold_ps crossing_setup  crossing_hold
   func   SS          1.4       26.9          469.5           70.3  PASS
   func   FF        204.2        3.4          680.9            8.3  PASS
   shift  SS       2900.8       26.9         5541.1          131.4  PASS
   shift  FF       4206.9        3.4         5704.2           62.1  PASS
   FLAT PASS

The flat setup margin (1.4 ps) is much smaller than either level's alone,
because paths inside the partition see the partition's clock as the top
delivers it. ``scripts/check_targets.py`` passes every target but the port
skew at the spine registers in the flat tree:

.. code-block:: text

   ARRIVAL u_part1 SS mean of all registers 408.4 ps, partition port registers 411.7 (143), spine registers 380.0 (143), spread 75.6 ps
   TARGET port_skew_u_part1_SS_ps 54.5 50 FAIL  (part_in_data[40]$_DFF_P_/CLK at 353.9 ps)
   TARGET port_skew_u_part3_SS_ps 56.3 50 FAIL  (u_merge.spine[3].re_first[3]$_DFF_P_/CLK at 352.2 ps)

The tree stage balanced the partition pins plus the views' insertion (428.2
ps) against the top's own registers (423.0 ps), but after routing the
spine's registers on partition port paths sit about 30 ps before the
partitions' registers. The next top run should balance the spine's port
registers to the partitions' mean arrival in place of the top's own.
