Own checks
==========

The sign-off command judges each level of Errigal-PUD on its own. Scripts
of the project cover what it leaves out: a shift simulation through every
scan chain, static timing of the whole die with the parasitics of both
levels, and the floorplan and clocking targets that the command does not
measure, and for release 1.1 the drivers of the spine and the split of the
power. Each script runs on the final databases of both levels, prints one
line per result and exits with a non-zero status on any failure. An input
that is missing or cannot be read, a tool that is not installed, crashes or
runs out of time, and a report line that the script does not understand are
failures too.

================================ ==================== ==============================================================
Script                           Make target          Fails on
================================ ==================== ==============================================================
``scripts/check_scan.py``        ``check-scan``       a chain that is broken, short, long or out of its listed order,
                                                      and a scan flop that is on no chain
``scripts/check_flat_timing.sh`` ``check-flat``       negative setup or hold slack in any mode and corner, and a
                                                      loaded net without parasitics
``scripts/check_targets.py``     ``check-targets``    any target in the table under Targets
``scripts/check_spine.py``       ``check-spine-lp``   two partitions' spine inputs driven by one register
``scripts/power_report.py``      ``check-power-lp``   a total that differs from sign-off's by more than 0.5%, and any
                                                      input that is missing or cannot be read
================================ ==================== ==============================================================

Output goes to ``build/targets/``.

Scan shift
----------

``check_scan.py --level pud_part`` and ``--level pud_top`` simulate a shift
in Icarus on the final netlist of the level. At the top the partitions are
their own final netlist, so each top chain runs through the same chain of
``u_part0`` to ``u_part3`` and then through the top's segment.

============================ ======================================================
Input                        Default
============================ ======================================================
netlist of the level         ``build/LEVEL/final.v``
chain list of the level      ``build/LEVEL/scan_chains.txt``
partition, for the top       ``build/pud_part/final.v``, ``build/pud_part/scan_chains.txt``
cells                        the kit's Verilog models, with ``empty.v`` for taps, fillers and decaps
macros                       ``models/*.v``
============================ ======================================================

The chain list of each level holds, for each of the chains 0 to 7, a header
line ``chain K: ENTRY, N flops, scan_out[K]`` and then the level's own flops
from the entry to ``scan_out[K]``, one instance a line. The entry is
``scan_in[K]`` in the partition and ``u_part3/scan_out[K]`` at the top, where
the chain comes from ``scan_in[K]`` through chain K of ``u_part0`` to
``u_part3`` in turn, as the RTL connects them. The partition's list gives
that part of the order.

The kit has RVT models only. LVT and SLVT cells have the same function, so
the netlists are copied under ``build/targets/scan/`` with every cell named
as its RVT twin. The testbench (``tb/probe/scan_tb.v``) holds ``scan_en``
and ``rst_n`` high, leaves the functional inputs open and clocks at 100 MHz
with zero delays. Each chain gets its own pseudo-random sequence of L + 48
bits, where L is the longest chain of the level.

With ``SE`` high an ``SDFHx1`` gives ``QN`` = not ``SI``, so every stage
inverts. Flop i of a chain (0 nearest ``scan_in``) holds the bit sent i + 1
cycles earlier, inverted when i is even, and ``scan_out`` repeats
``scan_in`` after N cycles for a chain of N flops, inverted when N is odd.
The polarity follows from the list alone, so an inverting cell in the
stitching fails the check.

The script fails when:

* a line cannot be read, a listed name is not a scan flop of the netlist, a
  flop is listed twice, a scan flop of the netlist is on no chain, or a
  header's count differs from the list;
* ``scan_out`` never repeats ``scan_in`` (broken chain), or repeats it after
  a lag other than the listed length (short or long chain), or inverted;
* in any of 32 snapshots taken once the longest chain is full, a flop does
  not hold the bit of its listed position (reordered chain or wrong list).

Each flop is read in 32 snapshots, so a flop out of place passes only where
two 32-bit windows of the random sequence agree, which has odds of about
2^-32 for each pair. The check covers shift only. Capture is not simulated,
and the timing of the chains is left to static timing in shift mode.

Flat timing
-----------

``check_flat_timing.sh`` runs OpenSTA once for each mode (``func``,
``shift``) and corner (``SS``, ``FF``), on the layouts as the sign-off
command extracted them.

============================ =====================================================
Input                        Default
============================ =====================================================
top netlist                  ``build/signoff/pud_top/layout/final.v``
partition netlist            ``build/signoff/pud_part/layout/final.v``
top parasitics               ``build/signoff/pud_top/parasitics/CORNER.spef``
partition parasitics         ``build/signoff/pud_part/parasitics/CORNER.spef``
============================ =====================================================

Each session reads the corner's cell libraries in all three flavours and the
macro libraries, reads the partition netlist and then the top netlist, and
links ``pud_top``. Every ``u_partN`` must link to the partition netlist. The
top's SDC is read with ``MODE`` set and ``clock_tree_built`` set, so clocks
are propagated and the top's port budgets count from the mean clock arrival
over the registers of both levels. The top's parasitics are read after the
SDC, because the SDC sets port loads, and the partition's parasitics are
read once for each copy with ``-path u_partN``. The SDC is then read once
more, so that the register that the port budgets count from is picked on
the extracted clock tree, as sign-off picks it. The session prints that
register and the mean clock arrival.

A session fails on a cell without a model (physical cells excepted), a
warning from the SPEF reader, a loaded net without parasitics or a partly
annotated net (``report_parasitic_annotation``), and a design in which no
path crosses into a partition (through the ``in_`` pins in functional mode,
the ``scan_in`` pins in shift mode). In functional mode ``check_setup`` must
be clean, except for the clock pins of release 1.1's spare flops: a pin is
left out only if its cell is named as a spare cell (``spare_N_M``), its
clock net is driven by one ``TIELO`` cell and no output of the cell has a
load, and the count left out is printed (378 in run 022). On a copy of run
022's top netlist with one spare flop renamed, the check failed on that
flop's clock. In shift mode the D pins and the functional outputs are held by
case analysis and are left out, but a scan input (``SI``) without a timed
path fails. The script prints the worst setup and hold slack of each run and
the worst slack of the paths that cross into a partition, and fails on any
negative slack. The 20 worst paths are kept in ``setup_MODE_CORNER.rpt`` and
``hold_MODE_CORNER.rpt``.

The partitions' port budgets play no part here, since every path is timed
whole. The macros have a typical view only, so these figures are estimates
as much as the sign-off timing is.

Targets
-------

``check_targets.py`` prints one line per target in the form ``TARGET name
value limit PASS|FAIL``, with a note in parentheses, and a target whose input
is missing prints ``-`` for its value and fails.

======================================= ====================== ===============================================
Target                                  Limit                  Measured on
======================================= ====================== ===============================================
``slvt_LEVEL_pct``                      at most 32             final netlist of each level, the share of SLVT
                                                               cells among all cells other than taps, fillers
                                                               and decaps
``utilization_pud_part_floorplan_pct``  53 within 2 points     ``build/pud_part/scan.def``, cells and macros
                                                               over the core, after the scan swap
``utilization_spine_floorplan_pct``     the top's              ``build/pud_top/scan.def``, the top's own cells
                                        ``spine_utilization``  without taps over the rows, which the floorplan
                                        within 2 points        cuts to the spine
``pin_order_u_partN_ORIENT``            no fault               partition pins of ``build/pud_part/final.def``,
                                                               moved by each copy's place and orientation
                                                               (``R0`` or ``MY``) in ``build/pud_top/final.def``
``pin_order_pud_top_south``             no fault               pins of ``build/pud_top/final.def``
``row_channel_SIDE_um``                 at most 10             ``build/pud_top/final.def``, between the rows of
                                                               partitions, west and east
``port_skew_u_partN_CORNER_ps``         50                     flat timing in functional mode at SS and FF
======================================= ====================== ===============================================

A partition copy's pins pass when every pin lies within 1 um of the edge that
faces the spine and they run from north to south in the order of the
interface specification (Partition pin order on the spine edge), with no pin
missing and none extra. The top's pins pass when the buses and the clock and
reset pins lie on the south edge from west to east in the order of the
interface specification (Pin order on the south edge), ``scan_in`` west of
them and ``scan_en`` and ``scan_out`` east of them.

The skew target follows the sign-off command's rule for registers on port
paths on ASAP7: each must be clocked within 5% of the period, or 30 ps if
that is more, of the mean arrival. The session of the flat timing script is
run in functional mode once for each corner, on the same inputs, and every
register on a path through a partition's ``in_``, ``pt_`` or ``rst_n`` pin
is taken, on the spine side and inside the partition. The mean is that of
every register of the die, without the SRAM clock pins. An
``ARRIVAL`` line gives, for each copy and corner, the mean arrival (insertion
delay) at the partition's port registers and at its spine registers, and the
spread between the earliest and the latest. The scan pins are left out,
because they are timed only in shift mode, where the same rule allows 500 ps.

Mutants and coverage
--------------------

The sign-off command draws mutants of the RTL and runs the top-level
testbench on each. A run of the bench on the frozen RTL with the default
draw catches 29 of 30 mutants (96.7%, two more proved equivalent) and 14 of
20 control mutants (70%) at the partition, where the bar for control
mutants is exactly 14. At the top the bench catches 29 of 30 and 17 of 20.
Line and branch coverage are 99.7% and 99.4% at the top and 99.3% and 99.1%
at the partition in run 016, with the same figures for the late change.

Each survivor of the partition's draw was applied to a copy of the RTL, and
every bench test was run on it with the ports of the top and of a partition
traced in every cycle. The top's ports are the same as on the frozen RTL in
every cycle, and a partition's ports differ only for ``part_comb.v:179``, in
cycles where they are undefined. None of the survivors below changes an
output that the interface specification defines, so a test cannot catch
them, and each stays listed here with its reason.

============================== ========= ==================================================================
Survivor                       Level     Reason
============================== ========= ==================================================================
``part_fft_butterfly.v:67``    top       the changed drain count still gives 16 cycles that are not zero,
                                         and the count is only compared with zero (proved by enumeration)
``part_fft.v:36``              top       the transform's clock gate stays open longer after reset, which
                                         changes power only
``part_thr.v:273``             top       the skip decision reads a count that every written pass rewrites
                                         before it is used
``part_seq.v:350``             top       the tag is equal for every sample of a block, and blocks never
                                         interleave at the ramp
``part_fft.v:34``              partition the transform's clock gate stays open when no block is in flight.
                                         Registers that then take new values are behind a valid flag or
                                         restarted by the next block's first sample, so only power changes
``part_in.v:92``               partition ``prb_count`` follows each packet's word 0 at once instead of the
                                         first pilot. It is read only by the inverse transforms and the first
                                         floors of an estimation, and the next packet reaches a partition only
                                         after the allocation's last data word, which the top accepts only
                                         after that estimation
``part_seq.v:279``             partition the hold never decides a launch. In the first pair the second window
                                         starts before the first window's last write is counted. In the
                                         second pair a window waits for two read passes of 64 cycles and the
                                         floor engine, so the first pair's second back transforms have ended
                                         at least 9 cycles earlier
``part_thr.v:226``             partition ``engine_step`` is cleared on every idle cycle of the floor engine
                                         instead of at the end of a pass. Passes end at least 64 cycles apart
                                         and the engine works for at most 25 of them, so at least 39 idle
                                         cycles have cleared the step before a pass ends
``part_in.v:101``              partition ``pilot_write`` is high during reset and for one cycle after it.
                                         Estimation reads only pilot SRAM words that the next symbol's pilots
                                         or windowed taps have rewritten, and the energy of stream 0 restarts
                                         at that stream's first pilot
``part_comb.v:179``            partition ``pt_re`` also loads between partials, in cycles where neither
                                         ``pt_valid`` nor ``pt_floor`` is high and the interface
                                         specification leaves it undefined
``part_comb.v:70``             partition ``stage_valid`` is not cleared by reset, but it shifts in the low
                                         ``data_valid`` of every reset cycle. The top clears the words in
                                         flight two cycles before a partition enters reset, so a partial left
                                         in the pipeline reaches ``pt_re`` while reset still holds
                                         ``pt_valid`` low, and none follows the reset
============================== ========= ==================================================================

On the release 1.1 RTL (``build/lp/src``, ``signoff run
signoff/pud_part_lp.toml`` and ``pud_top_lp.toml`` with ``--only
lock,design,bench,mutants,coverage``) the bench catches 29 of 30 mutants
(96.7%) and 14 of 20 control mutants (70%) at the partition, and 27 of 30
(90%) and 17 of 20 (85%) at the top. Coverage is 99.3% of lines and 99.1%
of branches at the partition and 99.7% and 99.4% at the top. The new
code brought the survivors below. The bench cannot reach inside the
design, and none of them changes a port, so no bench test can catch them.

============================== ========= ==================================================================
Survivor (release 1.1)         Level     Reason
============================== ========= ==================================================================
``part_thr.v:63``              partition the tap pipeline's gate is held open, which changes power only
``part_thr.v:165``             partition a pilot energy also loads when its gate opens for reset. The value is
                                         overwritten at that stream's first pilot, before it is read
``pud_clock_gate.v:8``         top       a new gate's test enable is inverted, so the gate is held open
                                         outside scan shift, which changes power only
``pud_sram_256x32.v:17``       top       an SRAM's gate is held open, which changes power only: the model's
                                         read data is then unknown after cycles without an access, and no
                                         reader takes it then
``part_thr.v:316``             top       the first count is also written at the later passes' floors. The
                                         skip decision reads it in the same cycle as the first read pass
                                         writes it, so it still sees the written pass's count, and nothing
                                         reads it again before the next symbol's written pass
``part_seq.v:359``             top       as ``part_seq.v:350`` above, the tag is equal for every sample of a
                                         block
``part_fft_butterfly.v:67``    top       as in release 1.0, the drain count is only compared with zero
============================== ========= ==================================================================

The survivors of release 1.0 that stay in the draw keep their reasons.

Each reader of an SRAM in release 1.1 asserts that it takes read data only
in the cycle after an enabled read, since a gated macro clock no longer
turns late read data unknown. ``tb/unit/run_sram_read.sh`` drives
``part_seq`` and ``part_comb`` on their own with the SRAM wrappers and
macro models: a correct sequence fires no assertion, and one bad input for
each of the four assertions (a pilot write in an inverse read cycle, a
window write during a back transform read, a transform tap during a pass
read, an estimate write into a bank in its read cycle) fires that
assertion and no other new one. The script fails when any of the four is
removed from a copy of the RTL.

``scripts/check_spine.py`` reads the synthesized top and follows each
partition's ``rst_n``, ``in_valid``, ``in_kind``, ``in_last`` and
``in_data`` pins back through buffers and inverters to a register. It fails
when two partitions' bits come from one register, as they do in release
1.0's netlist, where synthesis merged five of the 37 bits.

Code that no input reaches: the transform's last ``else`` branch (its clock
runs only when it is busy, outside scan shift), the saturation arms of
``saturate18`` in ``part_seq`` (no pilot pattern pushes a tap past 16 bits),
the unused state code of ``part_thr`` and the negative saturation arms in
``top_llr`` and ``top_merge`` (rounding only adds, and the noise is at least
32).

Reset followed by an idle input
-------------------------------

Every reset of the top-level testbench is followed at once by a packet, so
no run checks an allocation that comes long after a reset. A fault that
sets ``gold_start`` while reset holds (``top_cfg.v`` line 70) passes all of
its runs: after each reset ``top_gold`` starts an advance of its own, with
the settings of the last packet taken before the reset, and raises
``ready`` when it ends. A packet that arrives later than that has its
first pilots stripped with the old pattern until the packet's own start
restarts the advance. When the packet follows the reset at
once, as in the top-level testbench, its own start comes before the old
advance ends, which takes at least 50 cycles.

``tb/pud_idle_tb.sv`` is a bench of its own for ``pud_top`` with one run,
``idle_after_reset``, which each top configuration lists under
``[[extra_bench]]``. It reads the same case files and checks every LLR
word against them. After case ``prb1`` it applies a reset of the minimum
length, keeps the input idle for 300 cycles (more than the longest advance,
120 cycles) and runs ``one_symbol``. It then starts ``prb1`` again, resets
while its data waits for the estimates, idles for 300 cycles and runs
``tiny_energy``. No LLR word may appear while the input is idle, and
``dm_ready`` must be high at the end of it. The first pilot signs (a, b)
are (-1, +1) for ``prb1``, (+1, +1) for ``one_symbol`` and (-1, -1) for
``tiny_energy``, so a pilot stripped with the older pattern changes the LLR
words. Cases whose first signs agree, such as ``prb1`` and
``one_prb_clean``, do not show the fault.

The sign-off command counts an extra bench for mutants and coverage, but
not in its bench check and not at a release, where the top-level testbench
alone binds. ``runs/probes/024_gold_start_reset.sh`` builds both benches in
Verilator on the RTL and on a copy with the fault. On the frozen RTL and
on the sources of the late change and of release 1.1, the new run passes
without the fault and fails with it, at LLR word 0 of ``one_symbol``,
while every run of the top-level testbench passes with the fault (eleven
runs, and twelve with the late change's patch; run 024). The
mutants that the sign-off command draws at the top do not include this
line, so its figures do not move.
