Run 023: hand-off views on the extracted clock tree, release 1.1's partition in CI
==================================================================================

The build folder of runs 016 to 022 was not on this machine, so
``make -j4 handoff handoff-lp top-eco`` and then ``make handoff-eco`` built
all three sets (frozen, ECO and 1.1) again from an empty folder, at commit
0750375, in 3 hours 42 minutes (10:48 to 14:30, no sign-off runs). Every
stage ran. The results are those of the signed-off runs: the layout picture
of each of the six levels is byte for byte the one committed with runs 016,
021 and 022, and the final reports give the same figures.

.. image:: img/pud_top_lp_022.png
   :width: 260
   :alt: pud_top_lp after its final stage, the same picture as run 022's

==================== ============== ======= ========= ============== ====================
Level                cells          setup   hold      router         same as
                                    at SS   at FF     markers
==================== ============== ======= ========= ============== ====================
``pud_part``         48,846         +15.2   -         0              run 016
``pud_top``          31,531         +19.3   +24.4     0              run 016
``pud_part_eco``     48,935         +15.2   -         0              run 016
``pud_top_eco``      31,531         +19.3   +24.4     0              run 016
``pud_part_lp``      45,804         +18.1   -         0              run 021
``pud_top_lp``       30,327         +17.5   +11.8     264            run 022
==================== ============== ======= ========= ============== ====================

Slack is the flow's final report in ps, on the flow's extraction. The
1.1 top's closing stage ended at the same 264 router markers as in run 022.
Detailed routes took 60 minutes (``pud_part``, 4 threads), 70 (``pud_part_lp``,
8 threads, with its router check), 49 (the ECO patch), 71 (``pud_top``, 4
threads) and 54 (``pud_top_lp``, 8 threads), with three flows side by side
and a CI run beside them. ``make check-flat``, ``check-flat-eco`` and
``check-flat-lp`` at that commit, on ``signoff run --only parasitics`` of each
level, gave the flat figures of runs 016 and 022 exactly (table below).

Hand-off SDC
------------

Both levels' SDC count the port budgets from the register whose clock
arrival is nearest the mean (``at_mean_arrival``), which the SDC picks when
it is read. The hand-off writer (``flow/scripts/top_views.tcl``, SDC branch)
read the SDC before any parasitics, so the pick was made on a clock tree
without wires. It now reads each corner's final SPEF first, as sign-off
does. The partition's SDC stage lists ``final.spef`` as an input. At commit
6a3f162 ``make handoff handoff-lp`` and ``make handoff-eco`` ran again on the
same databases: only the SDC and top views stages ran (and, because their
commands hold the worktree's absolute path, the top's GDS stream, whose
files differ in their timestamps only; KLayout's ``LayoutDiff`` finds the
layouts equal).

``runs/probes/023_reference_offsets.sh`` reads each written SDC on the
level's final database with its SPEF at SS and FF and gives the written
register's clock arrival against the mean of the level's registers, and the
register that the helper picks in the same session. After the change the
written register is the picked one in all twelve files.

====== ========== ====== ========================================== ============== ================================== ==============
Set    Level      Mode   Before: written register                   offset SS, FF  After: written (= picked)          offset SS, FF
====== ========== ====== ========================================== ============== ================================== ==============
frozen pud_part   func   ``u_comb.lower_ii[3]``                     -4.83, -3.08   ``u_fft...shift.line[156]``        +0.43, -0.46
frozen pud_part   shift  ``ramp_out_q[12]``                         +13.95, +12.22 ``u_in.word_data[22]``             +0.32, -0.59
frozen pud_top    func   ``u_merge.spine[0].im_first[11]``          -11.85, -3.52  ``u_merge.spine[2].re_first[8]``   -0.96, +1.16
frozen pud_top    shift  ``active_clip_k[0]``                       +13.17, +5.66  ``u_merge.spine[0].energy_first``  -0.16, +0.02
eco    pud_part   func   ``u_comb.lower_ii[3]``                     -5.10, -3.33   ``u_fft...shift.line[342]``        +0.50, -0.52
eco    pud_part   shift  ``data_address[6]``                        -0.22, -2.02   ``u_in.word_data[10]``             +0.61, +0.17
eco    pud_top    func   as frozen                                  -11.85, -3.52  as frozen                          -0.96, +1.16
eco    pud_top    shift  as frozen                                  +13.17, +5.66  as frozen                          -0.16, +0.02
lp     pud_part   func   ``u_seq.back_data_2[10]``                  +8.02, +10.14  ``u_comb.lower_qi[19]``            +0.09, +0.14
lp     pud_part   shift  ``data_address[6]``                        +0.72, +1.29   ``data_sample[7]``                 -0.02, -0.01
lp     pud_top    func   ``u_route.spine[0].data_first[0]``         +19.04, +11.02 ``u_llr.entry[2].value[11]``       -0.11, +0.14
lp     pud_top    shift  ``u_merge.spine[2].re_first[3]``           +5.64, +3.31   ``u_merge.spine[2].energy_first``  +1.08, -1.27
====== ========== ====== ========================================== ============== ================================== ==============

Offsets are in ps against the mean of the flow's final extraction
(``u_fft...`` is ``u_fft.u_butterfly_16.shift``). The helper takes the
register with the smallest offset at its worse corner, so the top's pick
lies about 1 ps from the mean at one corner. Sign-off reads its own
extraction, one per corner, so its mean differs from these by a fraction of
a picosecond to a few.

Timing views
------------

The Liberty views were checked by writing each model again with the
parasitics read before the SDC (``runs/probes/023_liberty_order.tcl``).
Setup and hold arcs of the inputs and the clock tree arcs of ``clk`` do not
change. Every clock-to-output arc does:
``write_timing_model`` takes those arcs from the last full timing update,
and with the parasitics read after the SDC that was the update made for the
register pick, without wires. Writing the model in the old order after an
explicit ``report_worst_slack`` gives the new model exactly. On the frozen
partition, ``report_checks`` without derates puts ``pt_floor``'s arrival at
401.3 ps; the old model gives 382.2 ps at its smallest load (1.44 fF) and the
new one 404.8 ps.

====================== ============ =========================== ===================
Views                  outputs      clock-to-output, SS         FF
====================== ============ =========================== ===================
partition, every set   114          22.4 to 29.6 ps later       11.9 to 13.7 ps later
top, frozen and ECO    44           11.5 to 14.8 ps later       6.4 to 7.3 ps later
top, 1.1               44           11.4 to 15.1 ps later       6.3 to 7.4 ps later
====================== ============ =========================== ===================

The top's views, which only the hand-off reads, now read the SPEF first and
update timing before the model is written; the hand-off sets hold the new
ones (TT moves by 8.2 to 10.1 ps). The partition's views are an input of
every top stage, so mending ``views.tcl`` builds each top again and needs
its sign-off again; it stands open in ``signoff/pending`` and the README.
To size it, ``runs/probes/023_top_with_model.tcl`` timed each routed top at
SS with the flow's partition views and with the corrected ones: the worst
setup and hold do not move (frozen and ECO +7.90 and +44.08 ps, 1.1 +17.53
and +22.24 ps on the flow's extraction), and paths through partition
outputs go from +616.1 to +586.9 ps of setup (1.1: +629.1 to +600.2 ps).

Flat timing
-----------

``scripts/check_flat_timing.tcl`` read the top's SDC before the SPEF, so its
port budgets also counted from a register picked without wires. It now reads
the SDC, and in shift mode sets the budgets again, once more after the
parasitics, and prints the register that the budgets count from.

.. code-block:: text

   FLAT REFERENCE func SS u_part1/u_thr.energy[0][31]$_DFFE_PP_/CLK mean clock arrival 405.95 ps   (frozen)
   FLAT REFERENCE func SS u_merge.spine[3].energy_first[2]$_DFF_P_/CLK mean clock arrival 406.05 ps (ECO)
   FLAT REFERENCE func SS u_part2/u_thr.noise_sum[30]$_DFFE_PP_/CLK mean clock arrival 419.49 ps  (1.1)

=========================== ==================== ==================== ====================
Flat figure (ps)            frozen, before/after ECO, before/after      1.1, before/after
=========================== ==================== ==================== ====================
func setup at SS            +3.4 / +15.2         +3.2 / +15.2         +17.5 / +17.5
func hold at FF             +16.0 / +16.0        +15.9 / +15.9        +7.5 / +7.5
func setup at FF            +181.3 / +200.4      +181.2 / +199.6      +220.7 / +218.4
shift setup at SS           +2,287.8 / +2,303.7  +2,289.4 / +2,308.8  +2,725.7 / +2,654.3
shift hold at FF            +16.0 / +16.0        +15.9 / +15.9        +7.5 / +7.5
=========================== ==================== ==================== ====================

In release 1.0 the worst flat path was the ``llr_ready`` input path at +3.4
ps. Counted from the register that sign-off picks it is no longer the
worst, and the worst path lies inside a partition's transform
(``u_part0/u_fft.stage2_q[9]`` to ``u_fft.u_twiddle_64.u_rotate.sum_q[21]``,
+15.2 ps, the partition's own slack). Part of the 11 to 16 ps by which the
flow's extraction read that path better than flat timing (run 013) was this
pick. In 1.1 the worst path stays ``u_llr.limit[0]`` to
``u_llr.entry[6].value[5]``.

Release 1.1's partition in CI
-----------------------------

CI now builds ``pud_part_lp`` to global placement, where its spare cells
are added, and runs the flow checks, the floorplan check and
``signoff run signoff/pud_part_lp.toml --early`` on it (``make ci-flow-lp``,
in the background beside release 1.0's steps). On that placement the flow
checks found only the 82 tied clock pins of the spare flops, and the
floorplan check rejected every flop without scan; both now recognize a spare
flop by its name and its tie cell, and nothing else is relaxed.

Each new step was seen to fail on bad inputs that
``runs/probes/023_bad_spares.tcl`` made from the real placement:

.. code-block:: text

   real placement:   spare flop clock pins left out of check_setup: 82 / flow checks passed
                     flops 4875 scan, 82 spare with inputs tied, 0 without scan / floorplan check passed
                     SIGNOFF PARTIAL pud_part_lp (not signed off): 5 passed
   spare_0_2/VDD off its net:
                     FAIL supply pin spare_0_2/VDD is unconnected
   spare_0_0/CLK off its tie net:
                     FAIL check_setup: unclocked spare_0_0/CLK (81 left out)
                     FAIL 1 flops without scan, such as spare_0_0 (DFFHQNx1_ASAP7_75t_L)
                     fail registers: 1 registers are clocked in no mode: spare_0_0/CLK
                     SIGNOFF FAIL pud_part_lp (not signed off): 4 passed; failed: constrained

The early sign-off does not judge supply pins, so the first bad input passes
there; the flow checks catch it. ``.ci/run`` on a clean clone of commit
c92cdb5 with an empty HOME passed every step in 1,574 s, with the three
builds of this run on the machine beside it, and at commit 6a3f162 in 1,594
s beside this run's probes. At commit 7360655, on an otherwise idle machine,
it took 998 s and failed one step, the function checks of ``pud_top``, on
the sign-off command's own runner:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 121 s
           error run: the bench did not start: prlimit: failed to execute
           /work/ci_clone/build/signoff/pud_top/mutants/bench0/test=small.sh: Text file busy

The mutant check writes one script per bench run and starts the runs from
parallel threads; a script executed while another thread is starting a
process can fail so. The same step passed in the two runs before, on the
same bench and RTL.

Not run
-------

The sign-off runs of the six levels did not run again (only their
extraction, ``--only parasitics``, for the flat check); the databases are
those that runs 016, 021 and 022 signed off, as the pictures and figures
above show. The targets, scan, reset and power checks did not run again.
