Physical design
===============

Errigal-PUD is built as four copies of one hardened partition (``pud_part``)
about a north-south spine that holds the top's own logic (``pud_top``). Both
levels use the ASAP7 kit at 1.0 GHz. Setup is closed at SS (0.63 V, 100 C)
and hold at SS and FF. The partition routes on M1 to M6. The top routes
signals up to M7 and carries power on M8 and M9.

Partition floorplan
-------------------

The outline is frozen at 97.524 um by 146.340 um (14,271.66 um2), the long
side on the spine. It was sized at RTL freeze from the synthesized netlist as
it stood after the scan swap, at 53% utilization of the core, and every later
synthesis is placed on the same outline. Every ``DFFHQNx1`` becomes an
``SDFHx1``, which adds 0.0729 um2 per flop (0.3645 against 0.2916 um2). A
margin of 1.08 um (four rows) separates the core from the outline on every
side, which leaves room for the pins and the supply pins on the boundary.
The core is 95.364 um (1,766 sites of 0.054 um) by 144.180 um (534 rows of
0.27 um).

The floorplan reports the utilization that the frozen outline gives to the
netlist at hand, cells after the scan swap plus macros over the core area,
and ``scripts/check_floorplan.py`` holds it within 2 points of the
specification's 53%.

At RTL freeze the netlist had 41,422 cells and filled 53.0% of the core
(run 007). The netlist of run 009, whose synthesis maps register arrays to
flops ahead of ``synth``, gives these figures on the same outline.

=============================== ================
Quantity                        Run 009
=============================== ================
cells from synthesis            41,048
flops swapped to ``SDFHx1``     4,863
cell area from synthesis        5,409.0 um2
area added by the scan swap     354.5 um2
macro area                      1,506.6 um2
core                            13,749.6 um2
utilization at the floorplan    52.9%
=============================== ================

The 256x32 macros (8.36 um by 42 um) have every signal pin on one 42 um side
on M4, and the 32x46 macro (6.08 um by 16.8 um) likewise on its 16.8 um side.
All five are mirrored about the y axis (MY), never rotated, so that their
pins face the spine edge of an R0 partition and their M4 supply stripes stay
horizontal. Each macro is found by its master and by a fragment of its
instance name, so the same script serves any hierarchy of the RTL.

================= =============== ======== ======================================
Macro             Fragment        Column   Position
================= =============== ======== ======================================
delay profile     ``profile``     outer    north
transform line    ``fft``         outer    middle
pilots            ``pilot``       outer    south, beside the ``in_`` pins
estimate bank 0   ``bank0``       inner    north
estimate bank 1   ``bank1``       inner    south
================= =============== ======== ======================================

The outer column stands against the west core edge. The inner column starts
30 um from the outline's west edge, which leaves about 21 um between the
columns for the transform's datapath. The combiner and the port registers sit
between the inner column and the spine edge. In each column the free height
is shared equally between the gaps above, between and below the macros. A
macro's origin lies on the 48 nm grid, so its M4 pins fall on the M4 tracks.

Every macro has a halo of 3 um to the east and west and 1.5 um to the north
and south, and a placement blockage over macro and halo. The 3 um on the pin
side gives the router room to reach 77 pins on 42 um of edge (a pin every
0.53 um) and leaves space for the hold buffers that the macro inputs need.
Rows are cut around the halos before the tap cells are placed, so the taps
follow the rows as cut. Taps stand at most 25 um apart in alternate rows,
which keeps every cell within the kit's 30 um of a tap.

Partition pins
--------------

Every signal port sits on the east edge in the north-to-south order of the
interface specification. Mirroring the partition about the y axis keeps that
order, so the same abstract serves the R0 and MY copies. The clock pin is at
the middle of the edge. The outputs share the edge north of it and the
inputs the edge south of it, each group spread evenly between the clock and
a 2 um keep-out at the corner. Pins alternate between M4 and M6 and each is
centred on a track of its layer.

With 114 outputs over the northern half of a 146 um edge the pitch is about
0.6 um, so pins on one layer stand about 1.2 um apart. The 46 inputs in the
southern half stand about 1.5 um apart.

The abstract of run 009 places every signal pin on the east edge of an R0
partition (x = 97.124 um to 97.524 um, 0.4 um deep), in the order below from
north to south. Pins on M4 are 0.024 um wide and pins on M6 0.032 um. Bus
bits run from the highest index down.

============== ============================= ===== ========================= =========================
Group          Pins, north to south          Count y of first and last (um)  Layer
============== ============================= ===== ========================= =========================
``pt_floor``   ``pt_floor``                  1     144.348                   M4
``pt_valid``   ``pt_valid``                  1     143.696                   M6
``pt_energy``  ``pt_energy[33]`` to ``[0]``  34    143.100 to 122.512        odd bits M4, even bits M6
``pt_im``      ``pt_im[34]`` to ``[0]``      35    121.884 to 100.620        even bits M4, odd bits M6
``pt_re``      ``pt_re[34]`` to ``[0]``      35    99.984 to 78.800          even bits M6, odd bits M4
``scan_out``   ``scan_out[7]`` to ``[0]``    8     78.156 to 73.808          odd bits M4, even bits M6
``clk``        ``clk``                       1     73.168                    M6
``rst_n``      ``rst_n``                     1     71.632                    M6
``scan_en``    ``scan_en``                   1     70.092                    M4
``scan_in``    ``scan_in[7]`` to ``[0]``     8     68.560 to 57.708          odd bits M6, even bits M4
``in_valid``   ``in_valid``                  1     56.144                    M6
``in_kind``    ``in_kind[1]``, ``[0]``       2     54.588, 53.072            ``[1]`` M4, ``[0]`` M6
``in_last``    ``in_last``                   1     51.516                    M4
``in_data``    ``in_data[31]`` to ``[0]``    32    49.936 to 1.980           odd bits M6, even bits M4
============== ============================= ===== ========================= =========================

The 114 outputs stand about 0.62 um apart and the 46 inputs below the clock
pin about 1.55 um apart. The supply pins are the partition's M6 straps.

Partition power
---------------

The standard cells draw from M1 and M2 followpin rails. M5 straps (0.12 um
wide, 2.7 um pitch) and M6 straps (0.288 um wide, 5.4 um pitch) carry the
supply across the partition, and the M6 straps carry the partition's supply
pins, to which the top's M7 straps connect. The macros keep their M4 supply
stripes, which run east to west every 0.768 um for each net. Extra M5 straps
at a 2.16 um pitch cross each macro, so every stripe meets a via of its own
net.

The M5 pitch is set by the rows that end at a macro halo. A row there is fed
from one side only, so its rail runs from the halo to the first M5 strap
without relief. At 5.4 um that stub reached 5 um, and a clock buffer at the
end of one dropped 5.8 mV (0.83%, against the partition's share of 0.6%).
pdngen also trims strap pieces between macros to the span of the M6 straps
that they meet, which left the first row above the pilot SRAM's halo without
a via for 16 um. The grid is therefore built with ``pdngen -skip_trim``, and
the M5 pitch of 2.7 um holds every stub under 2.7 um.

Top floorplan
-------------

The top places the partitions in two rows. The west partitions (``u_part0``
north, ``u_part2`` south) are R0 and the east partitions (``u_part1`` north,
``u_part3`` south) are MY, so all four spine edges face the spine. The
partition origins lie on the 0.192 um grid, the least common multiple of the
M4 and M6 pitches, so every partition pin lies on a track of the top. The
north row ends on the top row edge of the core, whose height is chosen on
whole rows so that the north row's origin also falls on that grid. The south
row then sits as high as the least channel of 4 um allows, well within the
10 um limit, and the strip below it (at least 8 um) carries the ``dm_`` and
``llr_`` buses into the spine.

The spine holds the top's own cells, after the scan swap, at 60% utilization
over the full core height, plus a 2.16 um halo on each side, and it is at
least 20 um wide. The rows are cut to the spine between the halos, and
placement blockages cover the partitions and everything else west and east
of the spine, so the top's cells stay in the spine. The partitions stand
against the core edges to the north, west and east.

=============================== ================
Quantity                        Run 016
=============================== ================
top cells from synthesis        23,837
outline                         219.618 um by 311.580 um
spine                           22.410 um wide, 18.1 um of rows between the halos
row channel                     4.188 um
=============================== ================

The top's pins sit on the south edge in the order of the interface
specification. The clock pin is on the spine axis, with the ``dm_`` bus and
``scan_in`` to the west and the ``llr_`` bus, ``scan_en`` and ``scan_out`` to
the east, at a pitch of 0.5 um on alternate M5 and M7 tracks.

Top power
---------

The spine's cells use M1 and M2 rails and M5 and M6 straps as in the
partition. Vertical M7 straps (0.544 um wide, 5.4 um pitch) run over the
whole die and join the partitions' M6 supply pins to the M8 mesh, since M6
and M8 both run east to west. M8 and M9 straps are 1.8 um wide at a 10.8 um
pitch. The vias between M6 and M7 use a cut pitch of 0.078 um and those
between M8 and M9 a cut pitch of 0.114 um, because pdngen's default arrays
break the kit's via spacing rules above M6.

The SoC feeds the block from bumps on a square grid of 43.2 um for each rail,
with the VSS grid offset by half a pitch in both directions. Each bump lands
on the nearest M9 strap of its net and feeds it along its 16 um pad, so the
top's final stage writes one feed point every 2 um along that length. The
points go to sign-off as ``[power] sources`` in ``signoff/pud_top.power.toml``,
which ``make top-sources`` copies from the routed top and ``make signoff-top``
compares with it. The partition's IR-drop share is 0.6% and the top's 1.4%
of the supply, since the two drops add.

Power of the logic
------------------

The power figures are those of sign-off's power check: the final netlist
with its extracted parasitics at TT, on the activity of the bench's workload
run at 1.0 GHz. Sign-off adds the specification's estimate of each macro's
own power (2.0 mW per 256x32 SRAM, 1.5 mW per 32x46 register file, and for
a partition at the top the partition's own figure) to the internal power of
the macro's view. The logic's power is the total less the macros'
(``power_mw - macro_power_mw``). ``scripts/power_report.py`` splits it by
cell class, by unit and by register bank, and gives the duty of every clock
gate and the access duty of every macro, from sign-off's
``power/instances.tsv`` and the workload's pin activity. The load duty of a
register bank is the mean number of output toggles of its flops per cycle.

In release 1.0 the partition's logic drew 7.50 mW (run 017):

=============================== ======= =========
Class                           Cells   mW
=============================== ======= =========
flops                           4,863   2.72
clock buffers and inverters     597     1.93
hold buffers                    6,553   0.31
repair and port buffers         2,803   0.48
other gates                     34,026  2.05
=============================== ======= =========

Three clock gates stood in each partition, for the transform (22.2% of
cycles open), the threshold unit (33.5%) and the combiner (25.6%). The 601
flops outside them, in the sequencer, the ramp and the input unit, drew
0.83 mW and the 98 buffers that clock them 0.86 mW, though their banks load
in a few percent of cycles (the ramp's rotation 3 to 9%, the sequencer's
data registers 1 to 11%). Inside the threshold unit's gate, the floors,
caps, thresholds and first counts (380 flops) load in under 0.1% of cycles,
and the four pilot energies (152 flops) in 0.5%, while their clock runs in
33.5%. Every 256x32 SRAM drew 2.69 mW of view internal power whatever its
traffic, since its clock hung on the free tree, though the banks are
accessed in 11.3% of cycles and the pilot and delay-profile SRAMs in 22.6%
and 21.2%. The top's logic drew 7.22 mW (run 016): 2.94 mW in its 3,451
flops, 2.92 mW in the clock network and 1.35 mW in other cells. Its spine
registers and the input skid buffer ran on the free clock, and its spine
nets carried new data every cycle whether or not a word was valid.

Release 1.1 gates these registers. Every new gate is a ``pud_clock_gate``,
whose enable includes the level's registered reset and whose test enable
is ``scan_en``. Each enable comes from registers, and each register keeps
its exact load select at its D input, so no port or near-critical path
reaches a gate's enable in the same cycle.

===================== =================================== ========== ===================================
Unit                  Registers behind the gate            Flops      Enable (with the registered reset)
===================== =================================== ========== ===================================
``part_seq``          the whole unit                      258        estimating, start or floor request
``part_ramp``         the whole unit                      229        a tap in any of its four stages
``part_thr`` engine   floors, caps, thresholds, engine    550        engine busy, a pass or the energy
                                                                     done, or a pass's first tap
``part_thr`` taps     tap pipeline, noise sum, window     265        a tap in the pipeline
``part_thr`` energy   each stream's pilot energy          4 x 38     that stream's energy being added
each 256x32 SRAM      the macro's clock                   macro      the SRAM's access enable
``top_route`` spine   each partition's two data stages    8 x 35     a word released, or held in stage 1
``top_merge`` spine   each partition's second stage       4 x 104    a partial or a floor sum in stage 1
``top_in``            each skid buffer entry              4 x 40     that entry being written
``top_llr``           each output FIFO entry              7 x 33     a result, at that write pointer
``top_llr``           the output word                     32         a stored word or a result
===================== =================================== ========== ===================================

The flops whose reset or valid must follow every cycle (each unit's valid
bits, the spine's valid and reset stages) stay on the unit's clock. In the
output FIFO the enables are a result in the last stage and the write
pointer, both registers, while the load selects that ``llr_ready`` takes
part in stay at the entries' inputs, so the paths from ``llr_ready`` keep
their release 1.0 timing.

Each SRAM's gate sits beside the macro and drives a leaf buffer at its
clock pin, since an ``ICGx1`` alone would give the pin about 200 ps of
transition. The clock tree script first hangs the gate on the leaf net that
the tree builder gave it, measures the delay of the gate and its buffer, and
then moves the gate to the tree net, among those driven within 40 um of
the macro, whose arrival is earlier than the registers' mean by that delay.
Hold at the macro pins is then repaired with the gate in the path. The
register file keeps its free leaf buffer, because its enables are tied high
and it already sits behind the transform's gate. The view charges a clock
edge with the enable low as much as one with it high, so the view power
that an SRAM gate removes is an upper bound of its saving. It is reported
apart from the logic's power.

At the top, a gate ahead of a spine stage clocks those registers later by
its own delay, which no delay buffer can take back. Once the tree stands,
each gate whose spine registers are late against their partition's
registers moves to the net of the top's free tree that arrives earlier by
the middle of their lateness, in up to three rounds, before the early spine
registers get their delay buffers. The top's outline stays release 1.0's:
the spine keeps its width of 22.410 um, and its utilization at the
floorplan rises from 59.9% to 60.4%.

The flow takes two further measures. The tree is built without the
builder's dummy loads, 255 inverters in release 1.0 that only switch. Hold
repair gives the scan inputs, whose hold buffers (88% of the partition's)
switch with the functional data of the flop before them, the margin that
shift mode needs (12 ps), and every other register input release 1.0's
25 ps.

Spare cells
-----------

Both levels carry spare cells for later changes in the metal layers. After
global placement the flow divides the core into tiles of 12 um, ranks them
by the number of placed cells and puts one group at the centre of the cells
of each of the busiest tiles, as many groups as make 1% of the placed cells.
A group holds two ``DFFHQNx1_ASAP7_75t_L``, two each of ``NAND2x1``,
``NOR2x1`` and ``INVx1`` and one each of ``AO21x1`` and ``OAI21x1`` (RVT),
with every input tied low by a ``TIELOx1`` of its own. The gates are held
against repair with ``dont_touch``. The flops are left free, because a held
flop stops the tree builder, and their clock pin is tied low, so they are on
no clock and no scan chain. The spare cells count in every cell figure, and
in the power at their leakage.

Clocking and scan
-----------------

The clock enters each partition at the middle of its spine edge. Clock gates
are the ``pud_clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``, instantiated
by the RTL and kept as they are. Synthesis maps every register to
``DFFHQNx1``. ``DFFHQx4`` is never used, because it has no scan twin. After
the floorplan a script swaps each ``DFFHQN`` flop for the ``SDFH`` flop of the
same drive and flavour. Both have D, CLK and an inverting QN output, and SDFH
gives QN = not D while SE is low, so the swap keeps the function. SE joins the
``scan_en`` port and SI loops back to the flop's own QN until the chains are
stitched after placement.

At the top, chain K runs from ``scan_in[K]`` through chain K of ``u_part0``
to ``u_part3`` in turn, as the RTL connects them, and then through the top's
own flops to ``scan_out[K]``. The top's flops are stitched only after
placement. Putting them at the end of the chain leaves the ``scan_in`` of
every partition connected as in the RTL, so the equivalence check sees a
change at ``scan_out`` alone. Each chain takes one column of the spine, west
to east in the order of the ``scan_out`` pins. It leaves ``u_part3`` near the
middle of the south row, runs north to the end of the column through the half
nearer ``u_part3`` and back south through the other half, then goes on south
to a buffer beside its pin.

Clock trees
-----------

In the partition, the SRAM and register-file clock pins come off the clock
net before the tree is built, because the tree builder would give the macros
a tree of their own, clocked well apart from the flops. Once the register
tree stands, each macro gets a ``BUFx12f`` leaf buffer beside its clock pins,
fed from the net of the nearest leaf buffer, so a macro is clocked like the
registers around it. The SDC is then read again with the clock built, and
timing is repaired at SS and FF.

At the top, the four partition clock pins also come off the net while the
builder balances the spine's registers and clock gates. A ``BUFx24`` root
stands 2 um above the clock pin, and a trunk of placed buffers runs up the
spine axis: one between the rows and one in each row between its two
partitions' clock pins. The partitions' views give the insertion delay inside
the partition, and delay buffers go into the trunk or the register root
until the partition pins plus that insertion lie within 10 ps of the mean
arrival at the spine's registers. Registers on top port paths that arrive
more than 12 ps before the mean get a delay buffer on a leaf of their own,
since sign-off holds port registers within 50 ps of the mean. The spine
registers that talk to a partition are then held to that partition's
registers, whose arrival is the partition pin's arrival plus the insertion
of its view: one more than 10 ps early gets a delay buffer of its own, in
up to three rounds. In the flat tree of run 016 they lie at most 33.6 ps
from the mean at SS and 20.4 ps at FF, against 54.5 ps at SS in run 008.

Routing and hand-off views
--------------------------

The partition routes signals on M2 to M6 and the clock on M4 to M6, and the
top routes up to M7. Global routing reduces the capacity of M2 by half and of
M3 to M7 by 20% to 30% to leave room for pin access. After detailed routing,
the final stage inserts fill, extracts parasitics at each corner, and writes
the database, DEF, netlist and SPEF, and KLayout streams the GDS from the
routed DEF.

The top has a closing stage between detailed routing and the final stage
(``top_extract.tcl`` and ``top_fix.tcl``). It extracts the routed top in a
session of its own, because extraction drops the router's patches, and then
repairs slew with a 10% margin, setup with 20 ps of margin and hold in both
modes on that extraction. Every cell that keeps its master stays locked
while the new and resized cells are legalized, and only the nets whose pins
changed lose their wires and are routed again. In runs 013 and 015 it added or
changed 117 cells and routed 133 nets again, which took the 8 slews of the
long spine nets into the partition pin buffers under the limit and flat
setup from -2.3 ps to +3.4 ps. The flow's own extraction reads the worst
setup path about 16 ps better than flat timing does, so its 20 ps margin
leaves +3.4 ps in flat timing.

Release 1.1 adds two steps. In run 019, sign-off's check found an M2
corner spacing marker in the partition after the router had ended at zero
violations, so the partition's route stage runs the router's own checker
again over the die, on windows of 25 um because the whole die at once takes
24 GB. On a window the checker also reports markers in lines across it that
depend on where the checked box begins: 491 markers on run 019's database,
where sign-off found one. Each marker is therefore checked again in a box
that reaches 3 um past it, which shows none of the line markers and still
shows the real one (125 boxes, 8 minutes, only the marker on ``net1773``
and ``net3411`` left). The nets of the markers that are found again lose
their wires and are routed again; the check is not repeated after that,
and sign-off's check judges the result.

Once the tree is built, the SDC counts the port budgets from the register
whose clock arrival is nearest the mean, and picks that register when it is
read. Release 1.0's top stages read the SDC right after the database,
before any parasitics, so the pick was made on clocks without wires: on run
020's routed top the mean read 321.98 ps at SS instead of 425.86 ps, and
every port path moved by 22 ps against sign-off, which reads the
parasitics first (finding F3). Release 1.1's stage wrapper
(``lp_stage.tcl``) reads the SDC again after each estimate of the
parasitics once the tree is built, and once the extraction of both repair
corners is read; on run 020's routed top this gives ``llr_ready`` +42.66 ps
at SS, as in a session that reads the parasitics first, against +20.63 ps.
The SDC also sets ``scan_en`` by case analysis, which a stage lifts to
repair ``scan_en``'s own net and sets to 1 for shift mode's hold repair,
so the wrapper keeps each case setting that the stage makes and applies it
again after every read. Without that, run 021's tree stage repaired
``scan_en`` as a constant and left its 3,521 loads unbuffered.

Release 1.1's detailed routes run at 8 threads (``route_threads``), the
others at 4. The top's closing stage is release 1.0's script, which sets 4
threads; in run 021 its ECO route took 36 and 97 minutes, the longest step
of the release run, so ``lp_top_fix.tcl`` runs that script unchanged with
only its ``detailed_route`` calls at 8 threads (from run 022).

``make part-views`` writes the partition's hand-off views from its final
database: the abstract LEF with the pins in the spine's order, the netlist,
the SPEF, the SDC, and a Liberty timing model for SS, TT and FF. Each Liberty
file is written in an OpenROAD session of its own, because with several
corners loaded every view takes the slow corner's clock-to-output delay and
hides hold misses at the top. The timing models come from the SDC without
``set_driving_cell``, so that the clock port's driver is not counted into
every arc. The top uses these views for all four placements.

``write_timing_model`` takes its clock-to-output arcs from the last full
timing update. The partition's views read the parasitics after the SDC,
whose register pick for the port budgets makes that update on the clock tree
without wires, so every clock-to-output arc of the partition's views is 22 to
30 ps early at SS and 12 to 14 ps early at FF (run 023). This stands open in
``signoff/pending``, because the views are an input of every top stage. The
top's views (``make handoff``) read the parasitics first and update timing
before the model is written, and the hand-off SDC of both levels reads the
parasitics before the SDC, so that the budgets count from the register that
sign-off picks.

Flat timing
-----------

``make check-flat`` times both levels as one design in OpenSTA: the top's
final netlist with each partition copy linked to the partition's final
netlist, the top's SPEF and each copy's SPEF read with its instance path, at
SS and FF in both modes. It fails on negative slack, on an unannotated net,
on a cell without a model, and on any endpoint that ``check_setup`` finds
untimed. In shift mode the case analysis on ``scan_en`` moves to the scan
flops' SE pins, because OpenSTA passes no clock edge through an ICG whose SE
is held at 1. The shift-mode port budgets are then set again against the
mean arrival of all registers.

Constraints
-----------

The SDC of each level (``flow/pud_part.sdc``, ``flow/pud_top.sdc``) serves
both modes through the Tcl variable ``MODE``, or else the environment
variable ``SIGNOFF_MODE``. Times are in ps and loads in fF.

=================== ============ ============
Item                func         shift
=================== ============ ============
``clk`` period      1000         10000
setup uncertainty   30           30
hold uncertainty    8            8
``scan_en``         0            1
=================== ============ ============

Cells and nets are derated by 0.95 early and 1.05 late. The SRAM macros have
a typical view only, so their delays are derated by 0.90 early and 1.10
late, and their checks by 1.10 late. ``scan_en`` is held by case analysis.

Top ports take the budgets below, counted from the mean clock arrival at the
registers (``at_mean_arrival``), with a ``BUFx2_ASAP7_75t_R`` driver and a
5 fF load. Every minimum delay is 0.

============================================== ============ ============
Ports                                          func         shift
============================================== ============ ============
``dm_valid``, ``dm_last``, ``dm_data`` in      450          4000
``dm_ready``, ``dm_error`` out                 450          4000
``llr_ready`` in                               400          4000
``llr_valid``, ``llr_last``, ``llr_data`` out  400          4000
``rst_n``, ``scan_en``, ``scan_in`` in         500          4000
``scan_out`` out                               500          4000
============================================== ============ ============

Partition budgets
-----------------

Every ``in_`` input of a partition comes from a top spine register and goes
straight into a partition register. Every ``pt_`` output leaves a partition
register and goes straight into a top spine register. The top places each
partition's spine registers beside that partition's pins, so the wire from
register to pin is the same in the R0 and MY copies and in both rows. A
partition port path therefore has two short halves, and each level gets half
the period.

At SS an ``in_`` path needs, on the top's side, the spine register's clock to
output (about 90 ps with the 5% derate), a buffer and up to 100 um of wire to
the pin (about 60 ps) and 30 ps for the residual skew between the two
levels' registers, or about 180 ps. On the partition's side it needs an input
buffer and the wire to the input register (about 40 ps), setup (about 25 ps)
and the 30 ps uncertainty, or about 95 ps. A ``pt_`` path needs about the
same on each side. With 500 ps on each side, both levels keep more than
300 ps in every placement.

The hold budget follows from the fastest change at a partition pin. The
spine register's clock to output at FF is about 29 ps, or 27 ps with the
early derate, and 7 ps are left for residual skew, so inputs take a minimum
delay of 20 ps. A spine register needs its data held about 5 ps after the
edge at FF, and 10 ps are added for skew, so outputs take a minimum delay of
-15 ps.

============================== ====== ========== =========== ======== =========================================
Ports                          Dir    func max   shift max   min      Reason
============================== ====== ========== =========== ======== =========================================
``pt_floor``, ``pt_valid``,    out    500 ps     5000 ps     -15 ps   Half the period. Each output leaves a
``pt_energy``, ``pt_im``,                                             partition register and goes straight to
``pt_re``                                                             a spine register, which must hold its
                                                                      data about 5 ps after the edge at FF.
                                                                      With 10 ps for skew, the output must not
                                                                      change before 15 ps after the edge.
``in_valid``, ``in_kind``,     in     500 ps     5000 ps     20 ps    Half the period. Each input comes from a
``in_last``, ``in_data``                                              spine register and goes straight to a
                                                                      partition register. The earliest change
                                                                      at the pin is the spine register's clock
                                                                      to output at FF, about 27 ps with the
                                                                      early derate, less 7 ps of skew.
``rst_n``                      in     500 ps     5000 ps     20 ps    As the ``in_`` inputs, since the top's
                                                                      second reset register drives it and the
                                                                      partition registers it at the pin.
``scan_in``                    in     500 ps     5000 ps     20 ps    As the ``in_`` inputs. In shift mode a
                                                                      chain enters from the top's pin or from
                                                                      the previous partition's ``scan_out``.
``scan_out``                   out    500 ps     5000 ps     -15 ps   As the ``pt_`` outputs. A chain goes on
                                                                      to the next partition's ``scan_in`` with
                                                                      no spine register between, so the two
                                                                      hold figures meet on one net.
``scan_en``                    in     500 ps     5000 ps     20 ps    Held by case analysis in both modes (0 in
                                                                      func, 1 in shift), so the budget times
                                                                      no path.
``clk``                        in     none       none        none     The clock, at the middle of the edge.
============================== ====== ========== =========== ======== =========================================

Synthesis merges the four equal spine registers of ``in_valid``,
``in_kind``, ``in_last`` and ``rst_n``, so one register drives those inputs
of all four partitions over nets that reach both rows. The views carry no
slew limit on the partition inputs, so the top's global-route stage gives
every partition input slower than 60 ps at SS a stronger driver, or a
``BUFx4f`` beside the pin (run 011). Flat timing of run 016 gives the paths
that cross into a partition 420.5 ps of setup slack at SS and 45.2 ps of
hold slack at FF in functional mode, and 87.3 ps of hold slack at FF in
shift mode.

The partition's inputs are driven by a ``BUFx2_ASAP7_75t_R`` and its outputs
carry 10 fF, the spine wire and a register pin. The driving cell is left out
when the timing views are written (the Tcl variable ``timing_views`` is set),
because ``write_timing_model`` would count its delay into every arc of the
view.

Flow
----

The flow is one Tcl script a stage, driven by make. Each stage reads the
previous stage's database from ``build/LEVEL`` and writes its own with a
short report. A stage runs again only when the content of its script,
settings, constraints or the previous stage's stamp has changed. The stamp
(``build/LEVEL/STAGE.stamp``) holds the sha256 of those inputs and of the
command line.

================================= ===========================================
Target                            Stages
================================= ===========================================
``part-synth``                    Yosys, SS libraries, ``synth.v``
``part-floorplan``                outline, rows and tracks
``part-scan``                     scan swap
``part-macros``                   macros, halos, blockages, rows cut, taps
``part-pins``                     pins on the spine edge
``part-pdn``                      power grid
``part-global-place``             timing-driven global placement
``part-place``                    port buffers, repair, detailed placement,
                                  setup repair, report and picture
``part-stitch``                   scan chains stitched by location
``part-cts``                      clock tree, macro clock leaves, repair
``part-route``                    global and detailed routing
``part-final``                    fill, extraction, reports, GDS, picture
``part-views``                    abstract LEF, Liberty at SS, TT and FF
``top-synth`` to ``top-final``    the same for the top, with the partition
                                  as a hardened block, and the closing stage
                                  between detailed routing and the final
                                  stage
``part-eco``, ``top-eco``         the late change on the frozen databases
``handoff``, ``handoff-eco``      hand-off views of both levels
``signoff``                       both designs from a clean checkout, the
                                  four sign-off runs and the own checks
``ci-flow``                       the partition through global placement,
                                  its flow checks and the floorplan check
``ci-flow-lp``                    the same for release 1.1's partition, with
                                  its spare cells
================================= ===========================================

``make ci-flow`` fails on an SDC warning or error in either mode (a name that
matches nothing), on an unconstrained endpoint or a port without a delay in
functional mode, on a macro that is unplaced, off its grid, outside the core
or overlapping another, and on a supply pin without its net or a grid that
does not reach every cell. ``scripts/check_floorplan.py`` holds the placed
partition to the utilization (53% within 2 points), the aspect ratio, the
halos and blockages, the macro orientation, the pin order of the interface
specification, the routing layers and the scan swap.

Release 1.1's partition gets the same checks after the global placement
that adds its spare cells (``make ci-flow-lp``). A spare flop is the only
register that may stand without a clock or without scan. The flow checks
leave out of ``check_setup`` the clock pins of flops named ``spare_N_M``
whose clock net is driven by one ``TIELO`` cell and whose output has no
load, and print their count (82). The floorplan check counts apart from the
scan flops those named ``spare_N_M`` whose every input is on a net driven by
one ``TIELO`` cell and whose output has no load. Any other unclocked or
unscanned flop fails both.

Settings per stage are in ``flow/pud_part.cfg.tcl`` and
``flow/pud_top.cfg.tcl``, and the kit's files in ``flow/platform.cfg.tcl``.
Every OpenROAD run uses four threads.

Results
-------

The figures below are those of run 016, as ``signoff`` and ``make
check-flat`` measured them on the databases that run 015 built from a clean
checkout. Setup is at SS with 5% OCV and 30 ps uncertainty, hold at SS and
FF with 8 ps. The macros have typical views only, so paths through them,
the power and the IR drop are estimates.

=============================== ============ ============ ============ ============
Figure                          ``pud_part`` ``pud_part`` ``pud_top``  ``pud_top``
                                             ECO                       ECO
=============================== ============ ============ ============ ============
cells from synthesis            41,048       41,073       23,837       23,837
cells after routing             48,846       48,935       31,531       31,531
utilization at the floorplan    52.9%        52.9%        59.9% of the 59.9% of the
                                                          spine rows   spine rows
SLVT share after routing        7.6%         7.6%         7.8%         7.8%
worst setup slack, alone        +15.2 ps     +15.2 ps     +7.9 ps      +7.9 ps
worst hold slack, alone         +19.3 ps     +19.6 ps     +23.7 ps     +23.7 ps
port skew, sign-off             18.1 ps      17.9 ps      19.9 ps      19.9 ps
clock slew at TT                25.1 ps      33.0 ps      35.6 ps      35.6 ps
worst slew at SS                under limit  under limit  0.290 ns     0.290 ns
static IR drop, worst rail      0.398%       0.398%       1.121% at    1.121% at
                                                          the bumps    the bumps
power at TT                     29.6 mW      29.6 mW      125.7 mW     125.7 mW
                                                          in all       in all
sign-off verdict                PASS         PASS         PASS         PASS
=============================== ============ ============ ============ ============

Flat timing of both levels gives +15.2 ps of setup at SS and +16.0 ps of
hold at FF in functional mode, and +15.2 ps and +15.9 ps with the late
change (run 023, on run 015's databases built again). The worst setup path
lies inside a partition's transform (``u_fft.stage2_q`` to the twiddle
rotation). In the flat tree the spine
registers on partition port paths lie at most 33.6 ps from the mean at SS
and 20.4 ps at FF.

Release 1.1's partition (run 021, SIGNOFF PASS) has 45,804 cells after
routing, 451 of them spare cells and their ties, against 48,935 in release
1.0 with the late change, because scan inputs now take 3,630 hold buffers
instead of 6,553 and the tree has no dummy loads. Its setup slack at SS is
+18.1 ps, its hold slack +4.1 ps, its port skew 41.8 ps and its clock slew
at TT 26.1 ps. Its logic draws 5.35 mW and the whole partition 18.50 mW at
TT.

Release 1.1's top (run 022, SIGNOFF PASS) has 30,327 cells after routing,
275 of them spare cells and their ties, against 31,531 in release 1.0. Its
tree stage puts 401 buffers on ``scan_en``. Its setup slack at SS is +17.5
ps, its hold slack +11.8 ps at FF, its port skew 17.9 ps and its clock slew
at TT 36.6 ps; its logic draws 5.00 mW and the whole top, with the four
partitions, 78.99 mW at TT. Flat timing gives +17.5 ps of setup at SS and
+7.5 ps of hold at FF in functional mode. The top's closing stage ended its
ECO route at 264 router markers in the spine, mostly between a spine clock
gate's output net and the rails on M1 and M2, which the router stopped
working on after its fourth pass and which sign-off's routing, DRC and LVS
checks do not find, nor the router's own checker run afresh on the saved
database in a box around each of them; a full route after the closing stage's repairs ended at
0 markers in a trial outside the flow (run 022 record).

The cell counts exceed the first estimates (26,000 and 15,000) by about 60%,
which is why the partition outline is larger than the first estimate of
80.5 um by 121 um.
