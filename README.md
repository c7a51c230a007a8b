# Errigal-PUD

Errigal-PUD is a 16-stream NR PUCCH format 2 coherent demodulator in ASAP7 at
1.0 GHz. Resource elements arrive from the demapper on one valid/ready
stream. The top strips the QPSK pilot pattern and deals four streams to each
of four identical hardened partitions (`pud_part`), which estimate their
streams' channels in the delay domain and combine them coherently. The top
(`pud_top`) adds the four partials and writes two 16-bit LLRs per data
resource element to the UCI decoder.

<img src="runs/img/pud_top_final.png" width="260" alt="pud_top routed: four partitions R0 and MY about the spine, the spine's cells and the south-edge pins">

This is **release 1.0**. `make signoff` on a clean checkout rebuilt the
frozen design and the late change at both levels to GDS (run 015). That
pass found one fault in the Makefile: the top's GDS was streamed without
the partition's layout, so the top failed drc and lvs. With the fix
(commit 37e11de), `make signoff` ran again on the same clone (run 016,
commit 5fbc578). It streamed the top's GDS again, found every other stage
up to date, and gave SIGNOFF PASS for `pud_part`, `pud_top`, `pud_part_eco`
and `pud_top_eco`. Every own check passed on both designs: scan shift
through every chain, the four-state reset simulation, flat timing across
both levels, the targets script and the latency script. The figures below
are those of run 016. Runs 013 and 014 built the same databases, byte for
byte, from the same inputs. The release commit is tagged `v1.0`.

**RTL freeze.** The RTL is frozen at commit cef13a9, and the outline with
it: `pud_part` 97.524 um wide by 146.340 um high (14,271.66 um2, the long
side on the spine), `pud_top` 219.618 um by 311.580 um (68,428.58 um2).
Both outlines are goals in the locked limits, and the partition floorplan
takes its outline as given.

**Late change.** The window also zeroes every tap beyond a maximum delay
that W3 bits 23:16 of the packet carry (specification, Maximum delay). It
is taken as an ECO on the frozen partition: the RTL, model and bench changes
are patches in `eco/` that `make eco-src` applies to a copy, and the flow
copies the changed registers' cones into the frozen routed database
(`make part-eco`, `make top-eco`). Its review is the third table of
`doc/design_review.rst`.

## Targets and results

Figures from run 016. Slack is at SS with 5% OCV and 30 ps setup
uncertainty, hold at SS and FF with 8 ps, each level alone as sign-off
times it, and flat across both levels as `make check-flat` times it.

| Target | Limit | Frozen design | Late change (ECO) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `pud_part` PASS, `pud_top` PASS | `pud_part_eco` PASS, `pud_top_eco` PASS |
| Setup at SS, 1.0 GHz | no negative slack | partition +15.2 ps, top +7.9 ps | partition +15.2 ps, top +7.9 ps |
| Hold at SS and FF | no negative slack | partition +19.3 ps, top +23.7 ps | partition +19.6 ps, top +23.7 ps |
| Flat setup, func SS | no negative slack | +3.4 ps | +3.2 ps |
| Flat hold, func FF | no negative slack | +16.0 ps | +15.9 ps |
| Flat shift mode, SS and FF | no negative slack | setup +2,287.8 ps, hold +16.0 ps | setup +2,289.4 ps, hold +15.9 ps |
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

Flat setup stays under the +10 ps that the closure aimed at. The worst
path runs from `llr_ready` (400 ps input budget) through two hold buffers
and the output FIFO's write select, and the flow's own extraction reads it
about 16 ps better than flat timing (run 013). Paths through the SRAM and
register-file macros, the power and the IR drop rest on typical-only macro
views, so they are estimates.

## What is closed and what is open

Closed: the specification and interface with the late change in sections
of their own, the three review tables, the bit-exact model, the RTL
(frozen) and the ECO patch, the self-checking testbench and the ECO's
patched bench with 18 new cases, the SDC of both levels and modes, the
flow of both levels to GDS with the top's closing stage, the ECO flow at
both levels, sign-off of both designs at both levels, flat timing, the
hand-off views of both designs (`make handoff`, `make handoff-eco`) and the
integration notes (`doc/integration.rst`).

Open: `signoff/pending` is empty, but three points stay open. No single,
uninterrupted `make signoff` from an empty build folder has run at the
release commit: run 015 started empty and failed on the top's GDS stream,
and run 016 reused its databases after the fix. Flat setup (+3.4 ps) is
under the +10 ps margin aimed at for later changes. The partition's
control mutants stand exactly at the bar of 70%, and every survivor is
listed in `doc/verification.rst` with the reason that no port shows it.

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
make eco-src part-eco top-eco                               # the late change on the frozen databases
make handoff handoff-eco                                    # hand-off views of both designs
make -j3 signoff                                            # both designs to GDS, four sign-off runs and own checks (hours)
bash .ci/run                                                # the test command of continuous integration
```

`build/` holds every result and is never committed.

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
| `doc/` | specification, interface, physical design, integration notes, review table |
| `runs/` | run table and run records with layout pictures |
