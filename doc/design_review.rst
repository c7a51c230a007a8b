Design review
=============

The plan was reviewed against the statement of work before design work
began. Each finding below was worked as a concrete case, and the plan was
corrected where the case failed. The last column names the test or run that
covers the case. Bench runs are those of the top-level testbench
(``+test=NAME``), model tests are in the reference model's test file, and
flow checks are the floorplan check and the flow stages driven by make.

First review
------------

===== ============================================================= =========== ================================================================ ===========================================================
Id    Failing case                                                  Severity    Fix                                                              Covered by
===== ============================================================= =========== ================================================================ ===========================================================
R1    A single path at tap +12 needs the ramp exp(-j 2 pi 12 / 192) serious     The ramp for offset +1 is exp(-j 2 pi d / 192) with signed d,    Bench run ``paths`` (cases ``path_p12`` and ``path_m12``)
      on subcarrier 3m + 2. With the opposite sign every estimate               and its conjugate for offset -1.                                 against the model; model test of decoded bits at d = +12
      turns by 45 degrees.                                                                                                                       and -12.
R2    At 1 PRB the strongest tap is 4 times the mean tap power, so  serious     The first threshold is scaled by Np / 64, and every later        Bench runs ``small`` (``prb1``, ``prb2``) and ``review``
      a threshold multiple of 4 or more marks every tap as noise.               comparison floor is capped at that level (case C2 below).        (``one_prb_clean``); model test of estimate error against
                                                                                                                                                 PRB count.
R3    Partition 0 receives its words 12 cycles before partition 3,  serious     The top holds 12 words of each group and releases them with      Latency script (every partial to its LLR, at most 12
      so its partial waits and the LLR comes 23 cycles after it.                the last four, so all partials cross ``pt_`` in one cycle.       cycles); bench runs ``workload`` and ``stalls``.
R4    Two floors from the all-tap mean are not three re-estimates,  moderate    The first floor comes from the pilot energy, the first           Model test that needs three re-estimates; bench run
      and a third read pass would push estimation past 1,500.                   classification runs on the transform output as it is written,    ``review`` (``floors_apart``) at low SNR, where LLRs depend
                                                                                and two read passes follow.                                      on the floors; estimation latency script at 16 PRBs.
R5    The second back transform reads windowed taps 62 and 63       moderate    The second back transform of a stream starts only after the      Bench run ``paths`` (``path_m2``, a precursor at d = -2);
      before the first back transform has written them.                         last windowed write of that stream.                              assertion in ``part_seq`` that no SRAM request is dropped.
R6    A packet that follows an allocation directly changes the      moderate    Settings travel with their data: a two-entry queue at the top    Bench run ``backtoback`` with ``llr_ready`` held low across
      clip and scaling of the earlier allocation's last elements.               and per-symbol latches in the partitions.                        the boundary.
R7    Reset with a unit's clock gate closed leaves its state, and   moderate    Every clock gate's enable is the unit's enable or the            Bench runs ``reset_transform``, ``reset_stall`` and
      reset during a stall leaves ``llr_valid`` high.                           registered reset; ``llr_valid`` is masked by the reset.          ``reset_min``; four-state simulation after reset.
R8    A pilot of (20000, 20000) turned by (1 + j) / sqrt(2)         moderate    Stripping computes (a I + b Q) / 2 with rounding, and the 1 /    Bench run ``fullscale`` against the model.
      overflows 16 bits.                                                        sqrt(2) is part of the noise conversion.
R9    Four 256x32 macros and the delay line need 184.8 um of outer  serious     Pilot and delay-profile SRAMs and the delay line on the outer    Partition floorplan and placement run, layout picture, and
      edge against 117 um.                                                      edge, the estimate banks in a second column.                     the floorplan check in CI.
R10   The outline sized before the scan swap starts at about 56%.   moderate    The outline is sized from the netlist with scan flops.           Floorplan check of utilization in CI.
R11   M6 and M8 both run horizontally, so the top's mesh meets a    moderate    Vertical M7 straps over each partition join M6 to M8, and the    Top power grid run and static drop analysis at both levels.
      partition's straps only by chance.                                        partition's drop is analysed from the M7 landing points.
R12   The spine was read as a channel between partitions, over the  not         The spine holds the top's logic and is not a channel. The row    Floorplan check of the row channel, top utilization report.
      10 um limit.                                                  accepted    channel stays at 10 um or less.
===== ============================================================= =========== ================================================================ ===========================================================

Second review
-------------

===== ============================================================= =========== ================================================================ ===========================================================
Id    Failing case                                                  Severity    Fix                                                              Covered by
===== ============================================================= =========== ================================================================ ===========================================================
C1    The partitions' floor sums arrive at different times when one serious     ``top_merge`` latches each partition's floor sum on its own      Bench run ``review`` (``floors_apart``: one partition skips
      partition skips a read pass, so a merge that adds them in one             ``pt_floor`` and forms the noise only when all four have         its second read pass and the others don't).
      cycle adds stale values.                                                  arrived.
C2    At 1 PRB with clean pilots and a threshold multiple of 10,    serious     Every comparison floor after the first is capped at the first    Bench run ``review`` (``one_prb_clean``); model test of the
      main-lobe leakage raises each later floor until the window                floor times Np / 64. The uncapped floor is sent for LLR          same case.
      removes every tap.                                                        scaling.
C3    The packet's LLR scaling was never applied, so weak           serious     The LLR is the saturated, rounded product of the scaling, the    Bench run ``review`` (``weak``); model test of the share of
      allocations round almost every LLR to zero.                               gain and the partial, with the scaling applied before rounding.  nonzero LLRs against the scaling.
C4    Stripping a pilot of (-32768, -32768) with a = b = -1 gives   moderate    Both stripped components saturate to 32767 after rounding.       Bench run ``fullscale`` (every sign pair at negative full
      +32768, which wraps to -32768.                                                                                                             scale); model test of the four sign pairs.
===== ============================================================= =========== ================================================================ ===========================================================

Review of the late change
-------------------------

The late change (a maximum delay in the window, specification section
Maximum delay) was reviewed in the same way before its patch was written.
The bench runs below are those of the ECO's patched testbench
(``+test=eco`` with the named case), on the ECO design.

===== ============================================================ =========== ================================================================ ===========================================================
Id    Failing case                                                 Severity    Fix                                                              Covered by
===== ============================================================ =========== ================================================================ ===========================================================
E1    Packets written today do not all carry zero in W3 23:16,     moderate    The interface defines the field for the ECO. Senders write 0 for Every frozen case against its frozen LLR file on the ECO
      which the frozen interface left open (``fullscale`` has                  the frozen results, and values of 31 and above keep them too.    design; ``eco_workload_32_65_128`` and
      0xA5, ``backtoback`` 0x3C). ``workload`` with 0x05 there                 The integration notes say so.                                    ``eco_workload_129_193_255`` replay ``workload`` bit for
      changes all 256 LLR words.                                                                                                                bit.
E2    A field that holds one more than the maximum delay removes a moderate    The field carries the maximum delay D itself, and taps of delay  ``eco_path_p12``: the field at 11 removes the path at +12,
      path at +12 when the sender writes 12, so 122 of 256 bits                D < d <= 31 are zeroed. A window of tap 0 alone cannot be        12 and 13 keep it. Model test of the largest delay kept.
      are wrong.                                                               programmed.
E3    At 1 PRB a path spreads over 16 taps on each side, so a      moderate    Hardware unchanged, since the limit is asked for in taps. The    ``eco_spread`` (1, 8 and 16 PRBs, limits 1 to 16, a path
      limit of 1 cuts its main lobe: the estimate falls to 0.57 of             specification and interface say that a limit needs at least 64 / between taps); model test of the margin's cost.
      its size and 2 of 16 bits are wrong.                                     Np taps, and at least 8, beyond the largest path delay.
E4    Counting the taps removed by the limit as noise changes the  not         The floor stays that of the frozen design. A path beyond the     ``eco_beyond`` (paths at 0 and +12, limit 8) and
      floor even when only noise lies beyond the limit (124 of 128 accepted    limit becomes interference that the floor leaves out, which the  ``eco_noise_beyond``; model test that every floor and the
      LLR words in one case).                                                  specification states.                                            noise equal the frozen values.
E5    A compare on the low bits of the field turns 0x41 into a     minor       The partition folds the field to 5 bits at capture (0 when bits  ``eco_workload_*`` (fields 0x20, 0x41, 0x80, 0x81, 0xC1,
      limit of 1 and zeroes 31 taps.                                           23:21 are set), 10 flops in all.                                 0xFF) against ``workload.llr``; ``eco_limit1_*`` and
                                                                                                                                                ``eco_limit31_*``.
E6    The plan gave the new registers no reset value and left the  minor       Both copies reset to 0 (no limit). The ECO script stitches the   Bench run ``reset_min`` and the reset step of
      scan chains that hold them undescribed.                                  new flops into a chain and rewrites the chain lists.             ``+test=eco``; scan shift of the ECO databases at both
                                                                                                                                                levels.
E7    The plan did not say where the model, the cases and the      minor       RTL, model and bench changes are patches in ``eco/`` that make   ``make eco-src`` and the ECO's bench in CI; the frozen
      documents of the change go.                                              applies to a copy. The documents describe the change in sections bench unchanged.
                                                                               of their own.
===== ============================================================ =========== ================================================================ ===========================================================

The review found the choice of precursors sound: a tap of negative delay
cannot be told apart from one of delay above 31, so only positive delays are
bounded. It also found that the floors, the skip of read pass 2, the
estimation latency and ``pt_floor`` stay those of the frozen design, and
that a packet that follows an allocation cannot reach the earlier window,
because the field is latched with ``thr_mult`` at the first pilot of each
symbol (``eco_backtoback``, limits 4, 0 and 12 with ``llr_ready`` held low
across each boundary).

Review of release 1.1
---------------------

The power plan of release 1.1 (physical design document, Power of the logic)
was reviewed in the same way, across ordinary operation, limits and mode
changes, and the budgets, by reading the plan, the specification, the RTL and
the run records of release 1.0. The review of release 1.0 as built added
the findings F1 to F4. The bench runs below are those of the locked bench
with the late change's patch, on the release 1.1 RTL.

===== ============================================================ =========== ================================================================ ===========================================================
Id    Failing case                                                 Severity    Fix                                                              Covered by
===== ============================================================ =========== ================================================================ ===========================================================
P1    The output FIFO's entries never load while ``llr_ready``     serious     No new gate's enable depends on a port or a near-critical path   Flat timing and the top's sign-off at SS on release 1.1
      stays high, so a gate on them would take ``out_free``, the               in the same cycle. The FIFO's gates open on a result in the      (run 022: both +17.5 ps; ``llr_ready`` is not among the
      worst path, to the gate's earlier clock pin and lose about               last stage at the write pointer, both registers, and the load
      28 ps of flat setup.                                                     selects stay at the entries' inputs.                             20 worst flat paths, the 20th at +22.4 ps).
P2    A mutant that holds a new gate open changes no port, and the serious     New tests go into benches of their own. Each reader of an SRAM   Mutants at both levels on the release 1.1 RTL (CI);
      macro model no longer makes late read data unknown once the              asserts that it takes read data only in the cycle after an       ``tb/unit/run_sram_read.sh``, whose bad inputs fire each
      clock is gated, so a late reader goes unseen.                            enabled read of that SRAM.                                       assertion and which fails when one is removed.
P3    An ``ICGx1`` at a 256x32 clock pin gives about 203 ps of     moderate    Each SRAM gate sits beside its macro and drives a leaf buffer,   Gate taps in the tree stage's report, clock slew at TT in
      transition against the 60 ps clock slew limit, and the                   and taps the tree earlier by the delay of both. The register     the targets script, the electrical check and hold at the
      register file's two pins exceed its 46 fF limit. A gate on               file gets no gate.                                               macro pins in the partition's sign-off.
      the register file saves nothing.
P4    Goals on the total power were met by the SRAM gates alone,   moderate    Goals on the logic's power (``power_mw - macro_power_mw``), 6.4  Goals of ``pud_part_lp`` and ``pud_top_lp`` (run 022: 5.35
      by removing view clock energy that sits on top of the                    and 6.2 mW, and the total no higher than release 1.0's. The      and 5.00 mW, both PASS); the SRAM gates' saving apart
      specification's macro estimate.                                          SRAM gates' saving is reported apart, as an upper bound.         in the README.
F1    The README named a release tag that the repository does not  minor       The README names each release's commit.                          The README.
      hold.
F2    Synthesis merged the four partitions' spine registers for    moderate    Those registers are kept per partition at synthesis.             ``scripts/check_spine.py`` on the synthesized top (CI),
      ``in_valid``, ``in_kind``, ``in_last`` and the reset, and                                                                                 which fails on release 1.0's netlist.
      release 1.0 buffered the partition inputs afterwards.
F3    The flat worst path runs from ``llr_ready`` through two hold moderate    The SDC picked the budgets' reference register before the top's  Run 020's timing sessions (``llr_ready`` +42.66 ps at SS
      buffers to a buffer with 49 loads, and the flow's own                    stages read their parasitics, which moved every port path. The   with the fix, as with parasitics first, against +20.63 ps);
      extraction reads it 11 to 16 ps better than sign-off.                    top's stages read it again once parasitics are in (commit        run 022's flat timing, +17.5 ps at SS, with ``llr_ready``
                                                                               29ddf7d). ``llr_ready`` has 4 loads at synthesis in release 1.1. off the 20 worst paths (the 20th at +22.4 ps).

F4    Neither level has spare cells, so no later change can be     moderate    Both levels carry spare gates and flops, 1% of the placed cells, Spare cell lists of both levels' flows; cell and power
      made in the metal layers alone.                                          at the busiest tiles, inputs tied.                               figures of release 1.1 (run 022: 451 and 275 spare and
                                                                                                                                                tie cells, in every figure).
===== ============================================================ =========== ================================================================ ===========================================================
