Integration notes
=================

Errigal-PUD is delivered to chip integration as one hard block, ``pud_top``,
which the SoC places twice, one instance for each 100 MHz carrier. Each
instance has its own clock pin ``clk`` (1.0 GHz), reset, scan and stream
ports, and the two instances share only the supplies. Inside, the
top's logic stands in a north-south spine between four copies of the
partition ``pud_part`` (physical design document, Top floorplan). Release
1.0 of the block, frozen and with the late change, is signed off at both
levels in run 016.

Every figure that a run measured is given once, in the table under Measured
figures, with its run. The other values below are set by the design.

Outline and pins
----------------

The views, the pin order and the bump positions below are those of the
block placed R0.

============================== =============================================
Item                           Value
============================== =============================================
outline                        219.618 um by 311.580 um (68,428.58 um2)
signal pins                    90, all on the south edge
pin layers                     M5 and M7 in turn, ``clk`` on M5
pin pitch                      0.5 um, each pin on its nearest track
                               (0.452 to 0.548 um apart)
pin size                       0.024 um (M5) or 0.032 um (M7) wide, 0.4 um deep
supply pins                    M9 straps (see Power)
layers blocked over the block  M1 to M9
============================== =============================================

The abstract blocks every layer over the block, so no SoC route crosses it.

Pin order on the south edge
---------------------------

The ``dm_`` and ``llr_`` buses sit at the foot of the spine in the order of
the interface specification (Pin order on the south edge), ``dm_`` west of
the clock pin and ``llr_`` east of it, with the scan pins outside them.
Counting from ``clk``, every second pin is on M7. The positions are pin
centres from the west edge in the abstract of run 016.

============================================== =========================================== ===== ===================
Group                                          Pins, west to east                          Count x (um)
============================================== =========================================== ===== ===================
``scan_in``                                    ``scan_in[7]`` to ``scan_in[0]``            8     87.804 to 91.280
``dm_data``                                    ``dm_data[31]`` to ``dm_data[0]``           32    91.788 to 107.280
demapper control                               ``dm_last``, ``dm_valid``, ``dm_ready``,    4     107.820 to 109.328
                                               ``dm_error``
clock                                          ``clk``, on the spine axis                  1     109.788
reset and decoder control                      ``rst_n``, ``llr_ready``, ``llr_valid``,    4     110.288 to 111.804
                                               ``llr_last``
``llr_data``                                   ``llr_data[0]`` to ``llr_data[31]``         32    112.336 to 127.788
``scan_en``                                    ``scan_en``                                 1     128.336
``scan_out``                                   ``scan_out[0]`` to ``scan_out[7]``          8     128.796 to 132.304
============================================== =========================================== ===== ===================

Port budgets
------------

A budget is the share of the clock period that a port path takes outside the
block. It counts from the mean clock arrival at the block's registers, not
from the ``clk`` pin. An input delay of 450 ps lets the SoC's path from its
launching register reach the pin 450 ps after the edge as the block's
registers see it, and the block uses the rest of the period. An output delay
of 400 ps leaves the SoC's path from the pin to its capturing register
400 ps, setup included. With minimum delays of 0, an output can change from
that edge on and an input must not change before it, so the SoC's own paths
must cover the hold of its registers and any skew between its clock and the
block's.

============================================== ====== ========== =========== =====
Ports                                          Dir    func max   shift max   min
============================================== ====== ========== =========== =====
``dm_valid``, ``dm_last``, ``dm_data``         in     450 ps     4000 ps     0
``dm_ready``, ``dm_error``                     out    450 ps     4000 ps     0
``llr_ready``                                  in     400 ps     4000 ps     0
``llr_valid``, ``llr_last``, ``llr_data``      out    400 ps     4000 ps     0
``rst_n``, ``scan_en``, ``scan_in``            in     500 ps     4000 ps     0
``scan_out``                                   out    500 ps     4000 ps     0
============================================== ====== ========== =========== =====

Every input, ``clk`` included, is driven by a ``BUFx2_ASAP7_75t_R``, and every
output carries 5 fF. Setup uncertainty is 30 ps and hold uncertainty 8 ps in
both modes.

Clock
-----

The ``clk`` pin lies on the spine axis. A ``BUFx24`` root 2 um north of the
pin and a trunk of placed buffers up the spine feed the top's registers and
the four partition clock pins (physical design document, Clock trees). The
block has no other clock and no asynchronous input.

Because the budgets count from the mean arrival at the registers, the SoC's
tree must bring ``clk`` to the block's pin earlier than to the neighbouring
registers by the block's insertion delay. The timing views give the
insertion at each corner as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``. Sign-off holds every register on a
port path within 5% of the period (50 ps) of the mean arrival, and flat
timing holds the spine's registers on partition port paths to the same rule
in all four placements.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the pin like
any other input and takes the same budget, so the SoC must drive it from a
register on the instance's clock, and ``clk`` must run while it is low. The
minimum length is 4 cycles (four rising edges with ``rst_n`` low), which
covers the reset pipelines of both levels. The interface specification
(Reset) gives the ports' behaviour, in short: ``dm_ready`` and ``llr_valid``
fall in the cycle after ``rst_n`` is sampled low, and ``dm_ready`` rises 5
cycles after it is sampled high.

Scan
----

====================== ===================================================================
Item                   Value
====================== ===================================================================
chains                 8, from ``scan_in[K]`` to ``scan_out[K]``
order of chain K       ``scan_in[K]``, chain K of ``u_part0``, ``u_part1``, ``u_part2`` and
                       ``u_part3``, the top's own flops, ``scan_out[K]``
shift clock            100 MHz
``scan_en``            1 to shift, 0 in functional mode
====================== ===================================================================

``scan_en`` drives the SE pin of every scan flop and the test enable of every
clock gate, so every gate passes the clock while it is high. An ``SDFH``
flop gives QN = not SI in shift, so every stage inverts, and ``scan_out[K]``
repeats ``scan_in[K]`` after N cycles for a chain of N flops, inverted when N
is odd. The flow writes the order of each level's flops to
``build/pud_top/scan_chains.txt`` and ``build/pud_part/scan_chains.txt``, in
the format of the own checks (Scan shift). The shift simulation holds
``rst_n`` high.

The shift-mode SDC times the chains at 100 MHz with the shift budgets above.
Both modes hold ``scan_en`` constant by case analysis, so its change between
shift and capture is not timed, and capture is neither simulated nor timed
on its own.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps, which run north to south over the core. Below them an M8 mesh and
vertical M7 straps carry the supply down to the partitions' M6 straps.

============================== ================================================
Item                           Value
============================== ================================================
supply pins                    M9 straps, 1.8 um wide, 20 per net, 10.8 um
                               apart on each net, ``VDD`` from x = 6.98 um and
                               ``VSS`` from x = 4.18 um (left edges)
supply in the analysis         0.63 V (SS)
bump pitch                     43.2 um on a square grid for each rail
``VSS`` grid                   offset from the ``VDD`` grid by half a pitch in
                               both directions
bump pad                       16 um, fed along its length every 2 um
IR drop share, static          ``pud_part`` 0.6%, ``pud_top`` 1.4% (2% in all)
macro power, estimated         2.0 mW per 256x32 SRAM (16 in a block), 1.5 mW
                               per 32x46 register file (4 in a block)
============================== ================================================

Each bump lands on the nearest M9 strap of its net. In the routed top of
run 016 the bumps lie at the positions below, pad centres in block
coordinates, which ``signoff/pud_top.power.toml`` lists point by point.

====== ============================================= ===========================
Rail   Columns, x (um)                               Rows, y (um)
====== ============================================= ===========================
VDD    7.88, 51.08, 94.28, 137.48, 180.68            15.39 + 43.2 k, k = 0 to 6
VSS    37.48, 80.68, 123.88, 167.08, 210.28          36.99 + 43.2 k, k = 0 to 6
====== ============================================= ===========================

The two drops add, so the partition and the top each hold their share of the
2%. The analysis takes the bumps as ideal sources, so the SoC's own drop up
to the bumps comes on top of the block's, and bumps elsewhere need the
analysis run again.

Configuration packet after the late change
------------------------------------------

The ECO design reads W3 bits 23:16 of the configuration packet as the
maximum delay in taps, where the frozen design ignored them. Senders that
want the frozen design's results must write 0 there. A value of 31 or more
also leaves every tap in place, and a value from 1 to 30 removes the taps of
delay above it from each stream's window. The limit works on the 64-tap
grid at every PRB count, so it should lie at least 64 / Np taps, and never
less than 8 taps, above the largest path delay of the channel (interface
specification, Configuration packet). The ports, pins, outline and timing
views keep their names and places in the ECO design.

Release 1.1
-----------

Release 1.1 is a power respin of release 1.0 with the late change, built
from synthesis. It drops in for release 1.0: the outline, the pins and
their order, the port budgets, the scan ports and the chain count are those
of release 1.0 at both levels, and it reads the configuration packet as the
ECO design does. Inside, registers that load in few cycles, the spine's
stages and each SRAM run on clock gates of their own, and both levels carry
spare cells (physical design document, Power of the logic and Spare cells).
``make handoff-lp`` writes its views into ``build/handoff/lp/``, as the
other sets. Release 1.1 is signed off at both levels (run 022), and run 022
built its hand-off set. The partition's figures are those of runs 021 and
022 (the same build), the top's those of run 022, beside release 1.0's with
the late change (run 016; the partition's logic power is the frozen
partition's of run 017, which the late change moves by under 0.1 mW):

================================================= ============ ============
Figure, ``pud_part``                              1.0          1.1
================================================= ============ ============
power at TT                                       29.6 mW      18.5 mW
logic's power at TT                               7.5 mW       5.35 mW
setup slack at SS, alone                          +15.2 ps     +18.1 ps
hold slack, alone                                 +19.6 ps     +4.1 ps
port register skew about the mean                 17.9 ps      41.8 ps
clock slew at TT                                  33.0 ps      26.1 ps
mean clock arrival at the registers, SS           -            285.5 ps
================================================= ============ ============

================================================= ============ ============
Figure, ``pud_top``                               1.0          1.1
================================================= ============ ============
power at TT, partitions included                  125.7 mW     79.0 mW
logic's power at TT                               7.22 mW      5.00 mW
setup slack at SS, alone                          +7.9 ps      +17.5 ps
hold slack, alone                                 +23.7 ps     +11.8 ps
flat setup at SS, func                            +15.2 ps     +17.5 ps
flat hold at FF, func                             +15.9 ps     +7.5 ps
port register skew about the mean                 19.9 ps      17.9 ps
spine register skew, flat, SS                     33.5 ps      42.7 ps
clock slew at TT                                  35.6 ps      36.6 ps
mean clock arrival at the registers, SS           -            426.9 ps
static IR drop, worst rail                        1.121%       0.700%
================================================= ============ ============

The partition's port registers now sit 41.8 ps from the mean arrival at
most (limit 50 ps), since most registers sit behind a gate and the port
registers do not, so the top's spine registers are balanced against a
mean that moved; flat, the spine registers on partition port paths lie at
most 42.7 ps from it at SS (limit 50 ps). The top's closing stage leaves
router markers in the spine that sign-off does not find (README, open
list); chip integration sees the same sign-off-clean layout either way.

Views
-----

``make handoff`` first brings the frozen flow up to date through
``part-views`` and ``top-final``, then writes the views of both levels and
copies them with the layouts into ``build/handoff/frozen/``. ``make
handoff-eco`` collects the same files from the ECO's databases into
``build/handoff/eco/``. The ECO is taken on the frozen partition with its
outline and pins unchanged. The views are built, not committed.

============================== ================================ ====================================
Set                            Databases                        Run
============================== ================================ ====================================
``build/handoff/frozen/``      ``build/pud_part/``,             databases of run 015, views of
                               ``build/pud_top/``               run 016
``build/handoff/eco/``         ``build/pud_part_eco/``,         databases of run 015, views of
                               ``build/pud_top_eco/``           run 016
============================== ================================ ====================================

Each set holds the files below for ``pud_part`` and for ``pud_top``, with
their checksums in ``SHA256SUMS``.

============================== ================================================================
File                           Content
============================== ================================================================
``LEVEL.lef``                  abstract with the pins as placed and the level's layers blocked
                               (M1 to M6 in the partition, M1 to M9 in the top)
``LEVEL_SS.lib``,              timing model at each corner in functional mode, each written
``LEVEL_TT.lib``,              in an OpenROAD session of its own and without the port drivers,
``LEVEL_FF.lib``               so that the SoC's own driver is counted once
``LEVEL_func.sdc``,            constraints of each mode as written by OpenROAD, drivers and
``LEVEL_shift.sdc``            loads included; the budgets refer to the clock pin of the
                               register nearest the mean clock arrival with the final
                               extraction read, as sign-off picks it, so they need the
                               level's netlist and parasitics
``LEVEL.v``                    final netlist without taps and fill; ``pud_top.v`` instantiates
                               ``pud_part``, whose netlist is ``pud_part.v``
``LEVEL.spef``                 parasitics of the final stage's extraction, for the level's own
                               nets; a partition's are read once for each copy
``LEVEL.gds``                  layout; the top's holds the partitions', and the SRAM and
                               register-file macros are empty cells in both
============================== ================================================================

The partition's LEF and Liberty come from ``make part-views`` and the top's
from ``make handoff``, which also writes both levels' SDC of each mode. The
top reads the partitions through the partition views of the same set.

The partition's Liberty gives every clock-to-output arc 22 to 30 ps early at
SS and 12 to 14 ps early at FF, because it is written from a timing update
made before the parasitics are read. This stands open in the sign-off list.
The top's Liberty and the SDC of both levels are written with the extraction
read.

Estimates
---------

The SRAM (``fakeram7_256x32``) and register-file (``fakeregfile_32x46``)
macros have one typical Liberty view, which every corner uses, with their
delays derated by 0.90 early and 1.10 late and their checks by 1.10 late.
The following rest on it and are estimates:

* every setup and hold slack of a path that starts or ends at a macro, and so
  the worst slacks of the partition, the top and flat timing;
* the clock trees of the partition, whose leaves load the macro clock pins
  with the typical view's capacitance, and the insertion delays that follow;
* the power figures and the IR drop, which take the estimated macro powers
  above.

The port paths of both levels start and end at registers, so the arcs of the
timing views between a port and ``clk`` pass through no macro.

Measured figures
----------------

Flat timing is ``make check-flat`` and ``make check-flat-eco``, and the
spine register skew comes from the targets script, in run 016. Sign-off
figures are those of each level's own sign-off run in run 016.

================================================= ======================= ======================= =====
Figure                                            Frozen                  ECO                     Run
================================================= ======================= ======================= =====
mean clock arrival at the registers, flat, SS     405.9 ps after the      406.0 ps                016
                                                  ``clk`` pin
port register skew about the mean, ``pud_top``    19.9 ps (limit 50 ps)   19.9 ps                 016
port register skew about the mean, ``pud_part``   18.1 ps (limit 50 ps)   17.9 ps                 016
spine register skew, flat, SS                     ``u_part0`` 33.5,       33.4, 19.7, 33.5,       016
                                                  ``u_part1`` 19.8,       19.7 ps
                                                  ``u_part2`` 33.6,
                                                  ``u_part3`` 19.8 ps
spine register skew, flat, FF                     at most 20.4 ps         at most 20.4 ps         016
setup slack at SS, ``pud_top`` alone              +7.9 ps                 +7.9 ps                 016
hold slack at FF, ``pud_top`` alone               +23.7 ps                +23.7 ps                016
flat setup slack at SS, functional mode           +15.2 ps                +15.2 ps                023
flat hold slack at FF, functional mode            +16.0 ps                +15.9 ps                023
flat setup slack at SS, shift mode                +2,303.7 ps             +2,308.8 ps             023
flat hold slack at FF, shift mode                 +16.0 ps                +15.9 ps                023
scan chain length, ``pud_top``                    2,860 to 2,864 flops    2,860 to 2,903 flops    016
scan chain length, ``pud_part``                   607 or 608 flops        607 to 618 flops        016
static IR drop, ``pud_part``                      0.398% (VSS),           0.398% (VSS),           016
                                                  0.371% (VDD)            0.371% (VDD)
static IR drop at the bumps, ``pud_top``          1.121% (VSS),           1.121% (VSS),           016
                                                  1.112% (VDD)            1.113% (VDD)
power at TT, ``pud_part``                         29.6 mW                 29.6 mW                 016
power at TT, ``pud_top`` with four partitions     125.7 mW                125.7 mW                016
bumps                                             35 for each rail, 5     unchanged               016
                                                  columns by 7 rows
================================================= ======================= ======================= =====
