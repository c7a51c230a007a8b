# Errigal-PUD

Errigal-PUD is a 16-stream NR PUCCH format 2 coherent demodulator in ASAP7 at
1.0 GHz. Resource elements arrive from the demapper on one valid/ready
stream. The top strips the QPSK pilot pattern and deals four streams to each
of four identical hardened partitions (`pud_part`), which estimate their
streams' channels in the delay domain and combine them coherently. The top
(`pud_top`) adds the four partials and writes two 16-bit LLRs per data
resource element to the UCI decoder.

<img src="runs/img/pud_top_final.png" width="260" alt="pud_top routed: four partitions R0 and MY about the spine, the spine's cells and the south-edge pins">

## Releases

| Release | What it is | Built and signed off by | State |
|---|---|---|---|
| 1.0 | the frozen design and the late change (ECO) | `make signoff` | signed off at both levels in run 016 (commit 5fbc578); release commit 5ec2b95; hand-off views and flat timing from commit 6a3f162 (run 023); the tops' extra bench from commit 64e0bb6 (run 024) |
| 1.1 | power respin of 1.0 with the late change, drop-in for 1.0 | `make signoff-lp` | signed off at both levels in run 022 (flow of commit 0253443); release commit 6a3f162, the last that changes a file that the build or the own checks read; the tops' extra bench from commit 64e0bb6 (run 024); open points listed below |

Every file that release 1.0's layout stages and sign-off runs read is as
it was at commit 5ec2b95, apart from the tops' extra bench (below), and the Makefile only includes `flow/lp.mk`
besides (run 019 gives the `git diff` that shows it). The hand-off view
writer (`flow/scripts/top_views.tcl`), the flat timing check and the CI
checks changed in run 023, which also built the databases of both releases
again from an empty build folder and found the figures of runs 016 and 022
(cells, slack, layout pictures and flat timing before the change). Run 024
added a bench of its own (`tb/pud_idle_tb.sv`) to the sign-off
configurations of the three tops. The command runs it only in its mutants
and coverage checks, which passed on all three tops with the figures below,
and no layout or timing input changed. Release
1.1 is a patch on the late change's sources (`lp/rtl.patch`, applied by `make lp-src` to a copy in
`build/lp/src`) with its own settings (`flow/pud_part_lp.cfg.tcl`,
`flow/pud_top_lp.cfg.tcl`), its own stage scripts where its flow differs
(`flow/scripts/lp_*.tcl`) and sign-off configurations
`signoff/pud_part_lp.toml` and `signoff/pud_top_lp.toml`. It runs the
locked bench of release 1.0 with the late change's patch, with every run
and case.

## Release 1.0: targets and results

Figures from run 016, and flat timing from run 023 on the same databases
built again (commit 6a3f162). Slack is at SS with 5% OCV and 30 ps setup
uncertainty, hold at SS and FF with 8 ps, each level alone as sign-off
times it, and flat across both levels as `make check-flat` times it.

| Target | Limit | Frozen design | Late change (ECO) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `pud_part` PASS, `pud_top` PASS | `pud_part_eco` PASS, `pud_top_eco` PASS |
| Setup at SS, 1.0 GHz | no negative slack | partition +15.2 ps, top +7.9 ps | partition +15.2 ps, top +7.9 ps |
| Hold at SS and FF | no negative slack | partition +19.3 ps, top +23.7 ps | partition +19.6 ps, top +23.7 ps |
| Flat setup, func SS | no negative slack | +15.2 ps | +15.2 ps |
| Flat hold, func FF | no negative slack | +16.0 ps | +15.9 ps |
| Flat shift mode, SS and FF | no negative slack | setup +2,303.7 ps, hold +16.0 ps | setup +2,308.8 ps, hold +15.9 ps |
| Allocation time, 16 PRBs, two symbols, 16 streams | 10,000 cycles | 8,993 | 8,993 |
| Estimation latency | 1,500 cycles | 1,336 | 1,336 |
| Partial to LLR | 12 cycles | 11 | 11 |
| Partition cells | 52,000 (26,000 estimated) | 41,048 synthesized, 48,846 routed | 41,073, 48,935 |
| Top cells | 30,000 (15,000 estimated) | 23,837 synthesized, 31,531 routed | unchanged |
| Partition outline | 14,270 to 14,273 um2 | 97.524 x 146.340 um | unchanged |
| Top outline | at most 68,446 um2 | 219.618 x 311.580 um | unchanged |
| Partition utilization at the floorplan | 53% with scan flops | 52.9% | unchanged floorplan |
| Row channel | at most 10 um | 4.188 um | unchanged |
| SLVT share | at most 32% of cells | partition 7.6%, top 7.8% | partition 7.6%, top 7.8% |
| Partition pins | spine edge, spine order | in order in all four placements | unchanged (frozen) |
| Port skew, port registers | 50 ps | partition 18.1 ps, top 19.9 ps | partition 17.9 ps, top 19.9 ps |
| Spine register skew, flat | 50 ps | SS at most 33.6 ps, FF 20.4 ps | SS at most 33.5 ps, FF 20.4 ps |
| Clock slew at TT | 60 ps | partition 25.1 ps, top 35.6 ps | partition 33.0 ps, top 35.6 ps |
| Slew, capacitance | 0.32 ns, Liberty limits | pass, worst slew 0.290 ns (top) | pass |
| Static IR drop | 0.6% partition, 1.4% top, 2% in all | 0.398%, 1.121%, 1.518% | 0.398%, 1.121%, 1.519% |
| DRC, LVS, routing | clean | clean, 0 router violations | clean, 0 router violations |
| Scan shift | every chain | partition 8 chains of 607 or 608, top 8 of 2,860 to 2,864 flops | partition 8 chains of 607 to 618, top 8 of 2,860 to 2,903 flops |
| Four-state reset | no unknown control output | pass | pass |
| Mutants | 85% of 30, 70% of 20 control | top 96.7% and 85%, partition 96.7% and 70% | top 96.7% and 85%, partition 96.7% and 70% |
| Coverage | 90% lines and branches | top 99.7% and 99.4%, partition 99.3% and 99.1% | the same |
| Power at TT (estimate) | none | partition 29.6 mW, top 125.7 mW | partition 29.6 mW, top 125.7 mW |

The flat check counted the top's port budgets from a register picked on
the clock tree without wires until run 023, which put the `llr_ready` path
(400 ps input budget, through the output FIFO's write select) worst at
+3.4 ps; with the budgets counted from the register that sign-off picks,
the worst flat path lies inside a partition's transform at +15.2 ps, the
partition's own worst slack. Paths through the SRAM and
register-file macros, the power and the IR drop rest on typical-only macro
views, so they are estimates.

### What is closed and what is open in release 1.0

Closed: the specification and interface with the late change in sections
of their own, the three review tables, the bit-exact model, the RTL
(frozen) and the ECO patch, the self-checking testbench and the ECO's
patched bench with 18 new cases, a bench of its own for an allocation that
comes long after a reset (`tb/pud_idle_tb.sv`, run 024, which catches a
fault in the reset value of `gold_start` that the testbench misses), the SDC of both levels and modes, the
flow of both levels to GDS with the top's closing stage, the ECO flow at
both levels, sign-off of both designs at both levels, flat timing, the
hand-off views of both designs (`make handoff`, `make handoff-eco`) and the
integration notes (`doc/integration.rst`).

Open: the partition's timing views (below, and the one row of
`signoff/pending`), and three more points. No single,
uninterrupted `make signoff` from an empty build folder has run at the
release commit: run 015 started empty and failed on the top's GDS stream,
and run 016 reused its databases after the fix (run 023 built the
databases again from an empty folder at commit 0750375, without the
sign-off runs). The partition's
control mutants stand exactly at the bar of 70%, and every survivor is
listed in `doc/verification.rst` with the reason that no port shows it.

## Release 1.1: targets and results

Release 1.1 cuts the logic's power at its cause: registers that load in
few cycles, the spine's stages and each SRAM get clock gates of their own,
the clock tree is built without dummy loads, and scan inputs take the hold
margin that shift mode needs. Both levels carry spare cells. The plan, with
the measurements that it rests on, is in `doc/physical.rst` (Power of the
logic), and its review is the fourth table of `doc/design_review.rst`.

Release 1.1 is signed off at both levels: `pud_part_lp` and `pud_top_lp`
give SIGNOFF PASS with both power goals met, and every own check passes
(run 022, commit 0253443; the targets script at commit 092c4d4, flat
timing and the hand-off views at commit 6a3f162 in run 023). The partition
was built by `make signoff-lp` from an empty build folder in run 021 (commit 4c83a2b); run 022 ran `make signoff-lp` again in
that folder, found every partition stage up to date by its content stamp,
built the top again from synthesis after a fix to its stage wrapper, and
signed off both levels. Figures below are run 022's unless another run is
named (`runs/022-lp-top.rst`, `runs/023-handoff-views.rst`). Release
commit: 6a3f162; the commits after it change documents, run records and
the tops' extra bench (commit 64e0bb6, run 024).

| Target | Limit | Release 1.0 with the late change (run 016) | Release 1.1 (run 022) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `pud_part_eco` PASS, `pud_top_eco` PASS | `pud_part_lp` PASS (28 passed), `pud_top_lp` PASS (29 passed) |
| Logic's power at TT (`power_mw - macro_power_mw`) | 6.4 mW partition, 6.2 mW top | partition 7.50 mW, top 7.22 mW | partition 5.35 mW, top 5.00 mW |
| Power at TT | 29.6 mW partition, 125.7 mW top | partition 29.6 mW, top 125.7 mW | partition 18.50 mW, top 78.99 mW |
| Setup at SS, 1.0 GHz | no negative slack | partition +15.2 ps, top +7.9 ps | partition +18.1 ps, top +17.5 ps |
| Hold at SS and FF | no negative slack | partition +19.6 ps, top +23.7 ps | partition +4.1 ps, top +11.8 ps |
| Flat setup and hold, func (run 023) | no negative slack | +15.2 ps at SS, +15.9 ps at FF | +17.5 ps at SS, +7.5 ps at FF |
| Flat shift mode, SS and FF (run 023) | no negative slack | setup +2,308.8 ps, hold +15.9 ps | setup +2,654.3 ps, hold +7.5 ps |
| Allocation time | 10,000 cycles | 8,993 | 8,993 |
| Estimation latency, partial to LLR | 1,500 and 12 cycles | 1,336 and 11 | 1,336 and 11 (`check-latency-lp`) |
| Four-state reset | no unknown control output | pass | pass (`check-reset-lp`) |
| Partition cells | 52,000 | 41,073 synthesized, 48,935 routed | 40,854 synthesized, 45,804 routed with 451 spare and tie cells |
| Top cells | 30,000 | 23,837 synthesized, 31,531 routed | 24,002 synthesized, 30,327 routed with 275 spare and tie cells |
| Outline | partition 14,270 to 14,273 um2, top at most 68,446 um2 | 97.524 x 146.340 um, 219.618 x 311.580 um | the same (sign-off: 14,272 and 68,429 um2) |
| Utilization at the floorplan | 53% partition | partition 52.9%, spine 59.9% | partition 52.8%, spine 60.4% |
| Row channel | at most 10 um | 4.188 um | 4.188 um |
| Pins and pin order | spine edge, spine order | in order in all four placements | in order in all four placements and at the top's south edge |
| Port skew, port registers | 50 ps | partition 17.9 ps, top 19.9 ps | partition 41.8 ps, top 17.9 ps |
| Spine register skew, flat | 50 ps | SS at most 33.5 ps, FF 20.4 ps | SS at most 42.7 ps, FF 29.8 ps |
| Clock slew at TT | 60 ps | partition 33.0 ps, top 35.6 ps | partition 26.1 ps, top 36.6 ps |
| Static IR drop | 0.6% partition, 1.4% top, 2% in all | 0.398%, 1.121%, 1.519% | 0.398%, 0.700%, 1.098% |
| SLVT share | at most 32% | partition 7.6%, top 7.8% | partition 7.7%, top 7.9% |
| DRC, LVS, routing | clean | clean, 0 router violations | sign-off clean at both levels; the top's closing stage leaves 264 router markers (open list) |
| Scan shift | every chain | partition 8 chains of 607 to 618, top 8 of 2,860 to 2,903 flops | partition 8 chains of 609 or 610, top 8 of 2,871 to 2,875 flops |
| Mutants | 85% of 30, 70% of 20 control | partition 96.7% and 70%, top 96.7% and 85% | partition 96.7% and 70%, top 90% and 85% |
| Coverage | 90% lines and branches | partition 99.3% and 99.1%, top 99.7% and 99.4% | the same |
| Spine drivers | one register per partition | 5 of 37 bits shared | 37 of 37 own (`check-spine-lp`) |
| Spare cells | about 1% of cells | none | partition 410 cells and 41 ties, top 250 cells and 25 ties |

Paths through the SRAM and register-file macros, the power and the IR drop
rest on typical-only macro views, so they are estimates.

### Where the power goes

By sign-off's categories, at TT on the bench's workload run (mW):

| Category | `pud_part` 1.0 (run 017) | `pud_part` 1.1 (runs 021, 022) | `pud_top` 1.0 (run 016) | `pud_top` 1.1 (run 022) |
|---|---|---|---|---|
| clock | 1.93 | 1.41 | 2.92 | 2.25 |
| sequential | 2.72 | 1.89 | 2.94 | 1.63 |
| combinational | 2.84 | 2.05 | 1.35 | 1.11 |
| logic (the three above) | 7.50 | 5.35 | 7.22 | 5.00 |
| of which leakage | 0.08 | 0.08 | 0.04 | 0.05 |
| macros, with the specification's estimates | 22.11 | 13.15 | 118.43 | 74.00 |
| total | 29.61 | 18.50 | 125.65 | 78.99 |

The SRAM gates took the views' internal power of the four SRAMs from 10.76
to 1.80 mW per partition (runs 017 and 019). The view charges a clock edge
with the enable low as much as one with it high, so this is an upper bound
of what the gates save, and it is left out of the goals, which are on the
logic alone. At the top, each partition counts with its own run's power.

### What is closed and what is open in release 1.1

Closed: the power report (`scripts/power_report.py`) and the plan that it
supports; the RTL patch (`lp/rtl.patch`) with the SRAM read assertions and
their bench (`tb/unit/run_sram_read.sh`); the locked bench on the release
1.1 RTL with every run, mutants and coverage at both levels; one spine
register per partition at synthesis (F2, `scripts/check_spine.py`); spare
cells at both levels (F4); the README names release commits (F1); F3, with
flat setup at +17.5 ps at SS against the +10 ps aimed at (the `llr_ready`
path is not among the 20 worst flat paths, the 20th at +22.4 ps); the flow
of both levels (`flow/lp.mk`) and the make target `signoff-lp`; sign-off of
both levels with the power goals met (run 022); flat timing, scan shift
through every chain of both levels, the four-state reset, latency, spine
and targets checks, and the power report (run 022); the hand-off views of
release 1.1 (`make handoff-lp`), with the SDC's budgets counted from the
register that sign-off picks and the top's timing views written on the
extraction (run 023); CI builds release 1.1's partition to global placement
with the flow checks, the floorplan check and its early sign-off (run 023).

Open:
- The top's closing stage leaves 264 router markers in the spine (156
  metal spacing, 56 shorts, 36 end-of-line keep-out and 16 others, on M1
  to M5, many between a spine clock gate's output net and the rails),
  which its ECO route stops working on after its fourth pass. Sign-off's
  routing check finds 0 violations and 0 shorts on the same database and
  its DRC deck, run on 141 of 704 windows, finds nothing, and LVS passes;
  the router's checker run afresh on the saved database in a box around
  each of the 264 markers finds none of them (probe in run 022's record).
  The closing stage still does not end at 0 by its own router's count. A
  trial outside the flow with a full route after the closing stage's repairs ended at 0 router
  violations in about 50 minutes with +5.7 ps of setup at SS in the flow's
  extraction; making that the closing stage needs a repair pass on the new
  routes (run 022 record).
- No single `make signoff-lp` from an empty build folder has run at the
  release commit. The partition's stages ran from empty in run 021 and
  were reused by content stamp in run 022, whose top stages ran in full.
  From the stage times of runs 021 and 022 such a run takes about six
  hours: the partition about 75 minutes to its views, the top's detailed
  route 64 minutes and its closing stage 65 minutes (two ECO routes after
  DRT-1231 on an `SE` pin), and the top's sign-off 75 minutes (DRC). This
  is not "well within a session" yet.
- Every clock-to-output arc of the partition's timing views (114 outputs)
  is 22 to 30 ps early at SS and 12 to 14 ps at FF, in all three sets
  (run 023, `signoff/pending`): `flow/scripts/views.tcl` reads the
  parasitics after the SDC, and `write_timing_model` takes those arcs from
  the timing update made before them. The views are an input of every top
  stage, so the mend builds each top again and needs its sign-off again.
  Timed with corrected views, each routed top keeps its worst setup and
  hold at SS (paths through partition outputs keep at least 587 ps of
  setup), and flat timing does not read the views.
- The flat timing check and the hand-off views changed in run 023, and
  release 1.0's `make check-flat` and `make handoff` read the same scripts.
  Run 023 built release 1.0's databases again from an empty folder (commit
  0750375) with run 016's figures and ran its flat check before and after
  the change, but release 1.0's four sign-off runs have not run again
  since.
- The partition's hold slack alone is +4.1 ps at SS on a scan input, with
  the 12 ps margin that scan inputs take; flat hold is +7.5 ps at FF (1.0:
  +15.9 ps), on a path inside the partition's FFT-to-threshold stage.
- The partition's control mutants stand at the bar of 70% on release 1.1
  too. The new survivors change power only or are equivalent, and are
  listed in `doc/verification.rst`.

## Running it

The sign-off command `signoff` is a required tool, together with Yosys,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy
and pytest, and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

```
python3 -m pytest -q model                                  # model tests
python3 -m model.gen_cases                                  # regenerate tests/cases
signoff run signoff/pud_top.toml --only lock,design,bench   # bench at the top
signoff run signoff/pud_part.toml --only lock,design,bench  # bench at the partition
python3 scripts/check_latency.py                            # latency targets
make part-place top-place                                   # flow to detailed placement
make ci-flow                                                # partition to global placement, with checks
make ci-flow-lp                                             # release 1.1 partition to global placement, with checks
make eco-src part-eco top-eco                               # the late change on the frozen databases
make handoff handoff-eco                                    # hand-off views of both designs
make -j3 signoff                                            # release 1.0: both designs to GDS, four sign-off runs and own checks (hours)
make lp-src                                                 # release 1.1 sources in build/lp/src
make signoff-lp                                             # release 1.1: both levels to GDS, sign-off and own checks (hours)
make handoff-lp check-power-lp                              # release 1.1 hand-off views and power report
bash .ci/run                                                # the test command of continuous integration
```

`build/` holds every result and is never committed.

`signoff`'s mutant check writes a script for each bench run and starts the
runs from parallel threads, and one start can fail with "Text file busy"
(`prlimit: failed to execute .../test=small.sh`). It was seen once in the
three CI runs of run 023 (commit 7360655). It is a fault of the command's runner,
not of the bench, and the step passes when CI runs again.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `models/` | simulation models of the two macros |
| `model/` | bit-exact reference model, its tests and the vector generator |
| `tb/` | top-level testbench, latency probe, unit benches |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `flow/` | settings, SDC and one script per flow stage |
| `signoff/` | sign-off configurations and the locked limits |
| `eco/` | the late change as patches of the RTL, model and bench |
| `lp/` | release 1.1 as a patch of the late change's RTL, and its design files |
| `doc/` | specification, interface, physical design, integration notes, review table |
| `runs/` | run table and run records with layout pictures |
