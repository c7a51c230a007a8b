Run 018: first release 1.1 partition
====================================

The partition was built from synthesis, from the working tree that commit
9296ffc then took in with changes, with the release 1.1 RTL (the late
change's sources with ``lp/rtl.patch``), spare cells after global placement,
and a first clock tree script that hung each SRAM's gate one level above
the leaf that the tree builder gave it. Hold margins and the tree builder's
settings were still release 1.0's. Sign-off's power check ran on it alone.

.. code-block:: text

   pud_part_lp synth: cells 40854, flops 4875, 15 clock gates
   spare cells 410 in 41 groups, for 40668 placed cells
   figures: power_mw=18.689
   SIGNOFF PARTIAL pud_part_lp (not signed off): 1 passed

The logic's power fell from 7.50 to 5.54 mW, under the goal of 6.4 mW:

=============================== ============ ============
Class (mW)                      run 017      run 018
=============================== ============ ============
flops                           2.72         1.88
clock buffers and inverters     1.93         1.53
hold buffers                    0.31         0.21
repair and port buffers         0.48         0.36
other gates                     2.05         1.56
logic                           7.50         5.54
SRAM and register file views    11.96        3.00
macros with the estimates       22.11        13.15
total                           29.61        18.69
=============================== ============ ============

The gates open as the report of run 017 predicted: the sequencer 28.8% of
cycles, the ramp 11.8%, the threshold engine 7.9%, the tap pipeline 21.7%
and each pilot energy 1.5%. The free clock now reaches 124 flops. The
SRAM gates open 11.4% (banks), 22.7% (pilot) and 21.3% (delay profile) of
cycles, and the views' internal power of the four SRAMs fell from 10.76 to
1.80 mW. The view charges an edge with the enable low as much as one with
it high, so this is an upper bound of what the gates save.

The tree stage's report showed the fault of the first tap rule: one level
above the leaf was the builder's first level, so the macros were clocked
early:

.. code-block:: text

   mean register arrival 314.4 ps
   u_bank0_ram.u_macro/clk 211.8 ps, -102.6 ps from the mean
   u_bank1_ram.u_macro/clk 171.3 ps, -143.1 ps from the mean
   u_pilot_ram.u_macro/clk 242.8 ps, -71.6 ps from the mean

The script now measures the delay of each gate and its leaf buffer and
taps the net of the free tree whose arrival fits (run 019). Timing still
closed here (+23.8 ps at SS in the flow's final report), and detailed
routing took 42 minutes at 8 threads against 67 at 4 in run 017. The
database was not signed off, since the flow changed after it.
