Run 019: release 1.1 partition with its flow, and sign-off
===========================================================

The partition was built again from synthesis in a second checkout at the
flow of commit be8f2a3: each SRAM gate taps the free tree where the arrival
fits after its delay is measured, the tree is built without dummy loads,
and scan inputs take a hold margin of 12 ps while register inputs keep
25 ps. ``make signoff-part-lp`` then ran sign-off.

.. code-block:: text

   u_bank0_ram.u_macro behind u_bank0_ram.u_clock_gate.u_icg: gate and buffer 73.7 ps, tap delaynet_11_clk at 230.8 ps for 240.4 ps
   u_pilot_ram.u_macro behind u_pilot_ram.u_clock_gate.u_icg: gate and buffer 71.1 ps, tap clk_regs at 251.0 ps for 242.9 ps
   [INFO RSZ-0032] Inserted 2363 hold buffers.
   [INFO RSZ-0032] Inserted 1198 hold buffers.
   SIGNOFF FAIL pud_part_lp (not signed off): 25 passed; failed: grid, routing, ir
   FAIL  grid         6 of 7 items passed
           fail pins: 656 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_3_3/VDD, ...
   ERROR ir           0 of 1 items passed
           error run: the current of spare_3_3, spare_3_2, spare_3_5 and 325 more cannot be counted, since their supply pins are on no supply net
   FAIL  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net1773 and net3411 at 95.247 70.803 um
   PASS  goals        4 of 4 items passed
   figures: power_mw=18.498 logic_power_mw=5.3505 setup_slack_ns=0.017649 hold_slack_ns=0.003981

Every other check passed: timing at every corner and mode, electrical,
LVS, DRC, gatesim, equivalence, bench, coverage (99.3% and 99.1%) and
mutants (96.7% and 70%), and the goals, logic power included.

Three faults came from the flow and were fixed at their cause:

- Spare gates are held with ``dont_touch``, and ``global_connect`` passes
  over held cells, so the 328 spare gates had no supply. The spare script
  now connects supplies before it holds the gates (commit 7e97b25).
- Sign-off's run of the router's checker found one M2 corner spacing
  marker at the spine edge, between a ``scan_en`` buffer net and a
  neighbour, after the router had ended at 0 violations. Release 1.1's
  detailed route stage now runs the same checker over the die and routes
  the nets of any marker again (commit e2ab04f).
- Without sign-off's view of the spare cells' current, the IR drop could
  not be judged; it follows from the first fault.

============================== ============ ============ ============
Figure                         run 017      run 018      run 019
                               (1.0)        (1.1 first)  (1.1 flow)
============================== ============ ============ ============
placed cells                   48,846       48,571       45,804
hold buffers                   6,553        6,141        3,630
clock buffers and inverters    597          653          402
logic power (mW)               7.50         5.54         5.35
  flops                        2.72         1.88         1.89
  clock network                1.93         1.53         1.40
  hold buffers                 0.31         0.21         0.14
  repair and port buffers      0.48         0.36         0.36
  other gates                  2.05         1.56         1.55
total power (mW)               29.61        18.69        18.50
setup slack at SS (ps)         +15.2        +23.8 flow   +17.6
hold slack (ps)                +19.3        -            +4.0
port skew (ps)                 18.1         -            41.0
clock slew at TT (ps)          25.1         -            26.1
============================== ============ ============ ============

The macros are clocked 30 to 37 ps after the registers' mean at SS once
the tree is repaired, against 70 to 143 ps before it in run 018. The port
skew rose from 18.1 to 41.0 ps (limit 50): the port registers of
``part_in`` stay on the free clock while most registers now sit behind a
gate, which moves the mean. The worst hold path at SS runs from
``scan_in[7]`` into a scan input (+4.0 ps), the margin that shift mode
needed; flat timing has not yet run on release 1.1.

Detailed routing time
---------------------

The router's log of runs 017 and 018 was read for where the hour goes.
Pin access is 9% of the stage, and every pin has an access point
(``#stdCellPinNoAp = 0``, ``#macroNoAp = 0``). The spine edge is not the
cause: its pins alternate M4 and M6, and a band of the die routed alone
showed fewer markers per area at the spine (44 per 100 um2) than in open
logic (64). Three passes reroute every net whatever is left, and each
costs one to one and a half CPU hours, because M2 and M3 carry 77% of the
wire (43 to 45% of their capacity) across the whole core. Eight threads
route in 1.57 times less time than four (43 against 68 minutes), and two
routes on the machine at once slow each other by up to a third, so the
release target routes one level at a time. Other layer adjustments (M2
0.65, M3 0.5) moved the first pass's time by 17% and gave it back in the
second, so the settings stay.

Release 1.0 unchanged
---------------------

Release 1.1 keeps to files of its own, so every file that release 1.0's
stages and sign-off runs read is as it was at commit 5ec2b95. This command
lists no change at commit be8f2a3 (the stage scripts and own scripts are
those that commit 5ec2b95 holds):

.. code-block:: text

   git diff --stat 5ec2b95 -- rtl tb/pud_tb.sv tb/probe eco tests models model designs design.json \
       flow/platform.cfg.tcl flow/pud_part.cfg.tcl flow/pud_top.cfg.tcl flow/pud_part_eco.cfg.tcl \
       flow/pud_top_eco.cfg.tcl flow/pud_part.sdc flow/pud_top.sdc flow/eco.mk flow/eco_flow.mk flow/handoff.mk \
       $(git ls-tree --name-only 5ec2b95 flow/scripts/ scripts/) signoff/pud_part.toml signoff/pud_top.toml \
       signoff/pud_part_eco.toml signoff/pud_top_eco.toml signoff/pud_part.limits.toml \
       signoff/pud_top.limits.toml signoff/pud_top.power.toml signoff/pending

The Makefile differs from commit 5ec2b95 by one line, which includes
``flow/lp.mk``. Run 017 built release 1.0's partition again from these files and
reproduced its power exactly; its top and its sign-off runs were not run
again.
