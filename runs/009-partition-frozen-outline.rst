Run 009: partition on the frozen outline, with register arrays mapped ahead of synthesis
========================================================================================

The partition was rebuilt from synthesis with the flow of commit 04b3476
on the RTL frozen at cef13a9. Three changes reach it:

* Synthesis maps every register array that has a write port to flops
  (``memory_collect`` and ``memory_map`` on ``$mem_v2`` cells with write
  ports) before ``synth`` runs. Case tables stay with ``synth``.
* The floorplan takes the frozen outline (97.524 um by 146.340 um) from the
  settings in place of sizing it from the synthesized area, and reports the
  utilization that it gives.
* Timing repair keeps 15 ps of setup margin (was 0) and 25 ps of hold margin
  (was 15) at both corners.

.. image:: img/pud_part_final.png
   :width: 300

The rtl check of run 007 had left 527 of 4,913 registers and 40 of 278
macro inputs without a partner. ``memory -nomap`` inside ``synth`` had
widened the three-word array ``energy_stream`` of ``part_thr`` and renamed
its flops, so what they feed had nothing to pair with. With the arrays
mapped first, every flop keeps its RTL name, and the check passes:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 602 s
           fail pending/*: nothing fails under the pending row pud_part:rtl: remove the row
           note: not a full proof: 141 of 15104 compare points rest on 20000 random cycles
                 (u_comb.lower_ii[10], u_comb.lower_ii[11], u_comb.lower_ii[12] and 138 more)

The 141 points are the combiner's partial products, which the proof leaves
to random runs as the command states. Once the row was removed from
``signoff/pending``, the whole run gave

.. code-block:: text

   SIGNOFF PASS pud_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_alloc_cycles=8993 synth_cells=41048 die_area_um2=14272 core_area_um2=13750
            cell_area_um2=6531.4 power_mw=29.608 setup_slack_ns=0.015154 hold_slack_ns=0.019268

The margins were raised because flat timing of run 008 read +1.4 ps of
setup and +3.4 ps of hold, with the partition's own paths at +6.4 and
+4.4 ps. Hold at 25 ps took 6,432 hold buffers in the tree stage (5,926
endpoints under the margin), and the routed partition has 4,369 more cells
than run 007. It stays under the locked ceiling of 52,000.

========================================= ============== ==============
Figure                                    run 007        run 009
========================================= ============== ==============
cells from synthesis                      41,422         41,048
utilization at the floorplan              53.0%          52.9%
setup WNS at SS (sign-off)                +6.4 ps        +15.2 ps
hold WNS at FF (sign-off)                 +4.4 ps        +19.3 ps
global-route WNS (flow, SS)               -5.8 ps        +13.2 ps
router violations by pass                 7585, 961,     7164, 803,
                                          518, 15, 0     483, 9, 0
placed cells                              44,477         48,846
port skew (sign-off, limit 50 ps)         18.0 ps        18.1 ps
clock slew (sign-off)                     31.5 ps        25.1 ps
static IR drop, worst rail (limit 0.6%)   0.398%         0.398%
power (sign-off, TT)                      29.4 mW        29.6 mW
rtl check                                 527 registers  passes
                                          unpaired
========================================= ============== ==============

Detailed routing took 2,232 s on 4 threads, and the whole ``make part``
about 50 minutes. The scan chains hold 607 or 608 flops each (4,863 in
all).
