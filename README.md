# Errigal-PUD

Errigal-PUD is a 16-stream NR PUCCH format 2 coherent demodulator in ASAP7 at
1.0 GHz. Resource elements arrive from the demapper on one valid/ready
stream. The top strips the QPSK pilot pattern and deals four streams to each
of four identical hardened partitions (`pud_part`), which estimate their
streams' channels in the delay domain and combine them coherently. The top
(`pud_top`) adds the four partials and writes two 16-bit LLRs per data
resource element to the UCI decoder.

<img src="runs/img/pud_top_final.png" width="260" alt="pud_top routed: four partitions R0 and MY about the spine, the spine's cells and the south-edge pins">

The block is **not signed off**, and release 1.0 is not made. The
partition signs off: `pud_part` gives SIGNOFF PASS (run 009), and so does
the partition with the late change, `pud_part_eco` (run 012). The top of
run 010 gave SIGNOFF PASS but missed flat timing by 15.3 ps at slow
partition inputs. Its rebuild, run 011, mends those inputs and misses
flat setup by 2.3 ps on one top input path, and sign-off fails on 8 slews
(up to 0.344 ns against 0.32 ns). A closing stage on the routed top is
written and routed clean once, but has not been through sign-off. The
figures below come from those runs, each built by make from the committed
files at the commit that its run record names. No single `make signoff`
from a clean checkout has run yet.

**RTL freeze.** The RTL is frozen at commit cef13a9, and the outline with
it: `pud_part` 97.524 um wide by 146.340 um high (14,271.66 um2, the long
side on the spine), `pud_top` 219.672 um by 311.580 um (68,445.40 um2).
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

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | partition +15.2 ps, ECO partition +15.2 ps, top +1.2 ps (sign-off) | 009, 012, 011 |
| Hold at SS and FF | no negative slack | partition +19.3 ps, ECO partition +19.6 ps, top +18.3 ps (FF) | 009, 012, 011 |
| Flat timing, both levels, SS and FF, both modes | no negative slack | **-2.3 ps** func SS (llr_ready input path); hold +12.6 ps; shift +2,287.5 ps | 011 |
| Allocation time, 16 PRBs, two symbols, 16 streams | 10,000 cycles | 8,993 cycles (`bench_alloc_cycles`), both designs | 009, 012 |
| Estimation latency | 1,500 cycles | 1,336 cycles worst, frozen and patched RTL | `check_latency.py` |
| Partial to LLR | 12 cycles | 11 cycles worst | `check_latency.py` |
| Partition cells | 52,000 ceiling (26,000 estimated) | 41,048 at synthesis, 48,846 routed (ECO 48,935) | 009, 012 |
| Top cells | 30,000 ceiling (15,000 estimated) | 23,837 at synthesis, 31,429 routed | 011 |
| Partition outline | 14,270 to 14,273 um2 | 97.524 x 146.340 um, 14,271.66 um2 | 009 |
| Top outline | at most 68,446 um2 | 219.672 x 311.580 um | 011 |
| Partition utilization at the floorplan | 53% with scan flops | 52.9% | 009 |
| Row channel | at most 10 um | 4.188 um | 010 |
| SLVT share | at most 32% of cells | partition 7.6%, top 8.4% | 009, 010 |
| Partition pins | all on the spine edge in order | in order in all four placements | 010 |
| Port skew, partition port registers | 50 ps | 18.1 ps (ECO 17.9 ps) | 009, 012 |
| Port skew, top port registers | 50 ps | 21.4 ps | 010 |
| Port skew at the spine registers, flat | 50 ps | SS at most 31.6 ps, FF at most 18.6 ps | 010 |
| Clock slew | 60 ps at TT | partition 25.1 ps, top 31.8 ps | 009, 010 |
| Slew | 0.32 ns | partition passes; top **0.344 ns** at 8 pins | 009, 011 |
| Static IR drop | 0.6% partition, 1.4% top, 2% in all | 0.398%, 1.120%, 1.518% | 009, 010 |
| DRC, LVS, routing | clean | both levels clean, 0 router violations | 009, 010, 012 |
| Scan chains | every chain shifts | partition 8 chains of 607 or 608 flops (ECO up to 618), top 8 chains of up to 2,868 | 009, 011, 012 |
| Four-state reset | no unknown control output | passes, frozen and patched RTL | `check_xreset.py` |
| Mutants | 85% of 30, 70% of 20 control | top 96.7% and 85%, partition 96.7% and 70% | 009, 010 |
| Coverage | 90% lines and branches | top 99.7% and 99.4%, partition 99.3% and 99.1% | 009, 010 |

Every miss stands in `signoff/pending` with its figure and reason.

## What is closed and what is open

Closed: the specification and interface with the late change in sections
of their own, the three review tables, the bit-exact model, the RTL
(frozen) and the ECO patch, the self-checking testbench and the ECO's
patched bench with 18 new cases, the SDC of both levels and modes, the flow
of both levels to GDS, the rtl proof of the partition (register arrays are
mapped to flops ahead of synthesis), the spine registers' skew in the flat
tree, sign-off of the frozen and the ECO partition, the ECO flow of the
partition, the hand-off rules (`make handoff`, `make handoff-eco`) and the
integration notes (`doc/integration.rst`).

Open, each in `signoff/pending`: the top's sign-off (8 slews over the
limit) and flat timing (-2.3 ps), both to be closed by the top's closing
stage, which is written and routed once but not signed off; the top's ECO
stage, its sign-off and flat timing of the ECO design on this flow's
databases (they ran only on earlier runs outside it); one clean
`make signoff` of both designs; and release 1.0. The hand-off views were
built only in a trial on runs 007 and 008. The partition's control mutants
stand exactly at the bar of 70%, and every survivor is listed in
`doc/verification.rst` with the reason that no port shows it.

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
make -k signoff                                             # both designs to GDS, sign-off and own checks (hours)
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
