Run 017: where the partition's power goes in release 1.0
=========================================================

The release 1.0 partition was built again from an empty build folder at
commit 5ec2b95's sources (``make part-views``, the same scripts and
settings), and sign-off's power check ran on it alone
(``signoff run signoff/pud_part.toml --only power``). It reproduced release
1.0's figure exactly:

.. code-block:: text

   figures: power_mw=29.608
   SIGNOFF PARTIAL pud_part (not signed off): 1 passed

``scripts/power_report.py`` then read sign-off's ``power/instances.tsv``
and the workload's pin activity. Its recomputed total matched the report
to 0.00%:

.. code-block:: text

   class                         cells  internal  switching  leakage  total
   flops                          4863      2.51       0.20     0.01   2.72
   clock buffers and inverters     597      0.92       1.01     0.00   1.93
   hold buffers                   6553      0.20       0.11     0.00   0.31
   repair and port buffers        2803      0.11       0.36     0.01   0.48
   other gates                   34026      1.10       0.90     0.05   2.05
   logic                        217618      4.85       2.58     0.07   7.50

   clock gate                 enable duty %  edge duty %  flops  flops mW  clock buffers  buffers mW
   u_comb.u_clock_gate.u_icg           25.6         25.6    675      0.34             82        0.19
   u_fft.u_clock_gate.u_icg            22.2         22.2   2441      1.00            272        0.50
   u_thr.u_clock_gate.u_icg            33.5         33.5   1146      0.55            145        0.38
   ungated (clk)                                            601      0.83             98        0.86

   register                    bits    mW  load duty %  clock duty %
   u_thr.energy                 152  0.06          0.5          33.5
   u_thr.floor                  128  0.05          0.0          33.5
   u_thr.threshold              120  0.05          0.0          33.5
   u_thr.cap                    104  0.04          0.0          33.5
   u_seq.back_data_2             32  0.04          6.9         100.0
   u_seq.inverse_data_2          32  0.04          2.5         100.0
   u_ramp.u_rotate.carry_q       29  0.04          3.8         100.0

   instance               internal  leakage  estimate  total  ce_in %
   u_bank0_ram.u_macro        2.69     0.13      2.00   4.82     11.3
   u_pilot_ram.u_macro        2.69     0.13      2.00   4.82     22.6
   u_profile_ram.u_macro      2.69     0.13      2.00   4.82     21.2

The free clock reaches 601 flops, in the sequencer, the ramp and the input
unit, whose banks load in a few percent of cycles, and it takes 0.83 mW
there and 0.86 mW in the 98 buffers that carry it. Inside the threshold
unit's gate the engine's results load in under 0.1% of cycles and the pilot
energies in 0.5%. Each SRAM's view charges 2.69 mW whatever its traffic.
Leakage is 0.07 mW of the logic, so the flavour mix holds little. These
figures are the written reason for the gates of release 1.1, planned in
the physical design document (Power of the logic).

The hold buffers were counted by what they drive: 5,663 of the 6,432 that
the tree stage inserted sit on scan inputs, 136 at macro inputs and 125
at register D inputs.

The run also timed the detailed route at 4 threads: 67 minutes, of which
6 in pin access, 17 in the first iteration (7,164 violations), 23 in the
second (803 left), 15 in the third (483) and 5 in the fourth (9).
