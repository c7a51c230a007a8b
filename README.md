# Errigal-PUD

Errigal-PUD is a 16-stream NR PUCCH format 2 coherent demodulator in ASAP7 at
1.0 GHz. Resource elements arrive from the demapper on one valid/ready
stream. The top strips the QPSK pilot pattern and deals four streams to each
of four identical hardened partitions (`pud_part`), which estimate their
streams' channels in the delay domain and combine them coherently. The top
(`pud_top`) adds the four partials and writes two 16-bit LLRs per data
resource element to the UCI decoder.

<img src="runs/img/pud_top_final.png" width="260" alt="pud_top routed: four partitions R0 and MY about the spine">

The block is **not signed off**. Both levels are routed to GDS at 1.0 GHz
and have run through every sign-off check. The partition (run 007) passes
every check but the rtl proof, which is open, so its verdict is SIGNOFF
OPEN. The top (run 008) passes every check of its own, and its levels check
waits for the partition, so its verdict is SIGNOFF OPEN. Flat timing across both levels passes at SS and FF
in both modes. The own target checks miss the port skew at the spine
registers of two placements in the flat clock tree (54.5 and 56.3 ps against
50 ps).

**RTL freeze.** The RTL is frozen at commit cef13a9. Later RTL changes need
a reason from a report, a review or a failing test, written in the commit.
The frozen outline: `pud_part` 97.524 um wide by 146.340 um high
(14,271.66 um2, the long side on the spine), `pud_top` 219.672 um by
311.580 um (68,445.40 um2). The floorplan sizes the partition from the
synthesized area at 53%, so a change of synthesis must pin it to this
outline.

## Targets and results

Partition figures come from run 007 (commit 90c2fbe, sign-off run again
unchanged at commit 0abe01b), top figures from run 008 (commit 0abe01b),
and the flat and target figures from `make check-flat` and
`scripts/check_targets.py` on those two databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | partition +6.4 ps, top +12.5 ps (sign-off); flat +1.4 ps | 007, 008 |
| Hold at SS and FF | no negative slack | partition +4.4 ps (FF), top +3.4 ps (FF); flat +3.4 ps (FF) | 007, 008 |
| Shift mode at 100 MHz | no negative slack | flat setup +2,900.8 ps, hold +3.4 ps; every SI timed | 008 |
| Allocation time, 16 PRBs, two symbols, 16 streams | 10,000 cycles | 8,993 cycles (`bench_alloc_cycles`) | bench `workload` |
| Estimation latency | 1,500 cycles | 1,336 cycles worst | `scripts/check_latency.py` |
| Partial to LLR | 12 cycles | 11 cycles worst | `scripts/check_latency.py` |
| Partition cells | 26,000 estimated | 41,422 at synthesis, 44,477 routed | 007 |
| Top cells | 15,000 estimated | 23,816 at synthesis, 29,246 routed | 008 |
| Partition utilization at the floorplan | 53% with scan flops | 53.0% | 007 |
| Partition aspect | 1.5:1, long side on the spine | 97.524 x 146.340 um (1.501) | 007 |
| Row channel | at most 10 um | 4.188 um | 008 |
| SLVT share | at most 32% of cells | partition 7.4%, top 8.9% | 007, 008 |
| Partition pins | all on the spine edge in order | in order in all four placements | 008 |
| Port skew, partition port registers | 50 ps | 18.0 ps (sign-off) | 007 |
| Port skew, top port registers | 50 ps | 34.1 ps (sign-off) | 008 |
| Port skew at the spine registers, flat | 50 ps | SS: u_part0 45.6, u_part1 **54.5**, u_part2 48.1, u_part3 **56.3** ps; FF at most 37.6 ps | 008 |
| Clock slew | 60 ps at TT | partition 31.5 ps, top 38.8 ps | 007, 008 |
| Static IR drop | 0.6% partition, 1.4% top | partition 0.398%, top 1.114% at the bumps | 007, 008 |
| DRC, LVS, routing | clean | both levels clean, 0 router violations | 007, 008 |
| Scan chains | every chain shifts | partition 8 chains of 608 or 609 flops, top 8 chains of up to 2,868 flops through all levels (`make check-scan`) | 007, 008 |
| Mutants | 85% of 30, 70% of 20 control | top 96.7% and 85%, partition 96.7% and 70% | 007, 008 |
| Coverage | 90% lines and branches | top 99.7% and 99.4%, partition 99.3% and 99.1% | 007, 008 |

Every miss stands in `signoff/pending` with its figure and reason.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table, the
bit-exact model and its vectors, the RTL (frozen), the self-checking
testbench with mutants and coverage, the SDC for both levels and modes, the
flow of both levels to GDS with the partition's hand-off views, the sign-off
runs of both levels, flat timing, and the own checks of scan, reset and
targets.

Open: the rtl proof of the partition (synthesis widens a small register
array and renames its flops, so 527 registers find no partner; mapping
register arrays to flops ahead of `synth` passes the proof on the
synthesized netlists of both levels, but the levels have not been rebuilt
with it); the top's levels check, which follows the partition; and the
port skew of the spine registers in the flat tree, where the spine's
registers arrive about 30 ps before the partitions' registers. The cell
counts are about 60% above the plan's estimates (run 001).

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
make -k signoff                                             # every level to GDS, sign-off and own checks (hours)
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
| `doc/` | specification, interface, physical design, review table |
| `runs/` | run table and run records with layout pictures |
