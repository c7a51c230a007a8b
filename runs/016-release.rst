Run 016: release 1.0
====================

``make -j4 signoff`` ran again on the clone of run 015 at commit 5fbc578,
which carries the Makefile fix of commit 37e11de. Every flow stage but the
top's GDS stream was up to date, since its inputs' contents had not
changed. The top was streamed again with the partition's layout (102.7 MB,
as in run 013), and make ran the four sign-off runs and every own check
again:

.. code-block:: text

   SIGNOFF PASS pud_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pud_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pud_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pud_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN PASS pud_part, 8 chains in 78 s
   SCAN PASS pud_top, 8 chains in 1722 s
   XRESET PASS in 43 s, no unknown control output after reset
   LATENCY PASS: 32 estimations within 1500 cycles, 430 partials within 12 cycles
   func   SS          3.4       41.4          420.5          140.5  PASS
   func   FF        181.3       16.0          674.9           45.2  PASS
   FLAT PASS
   TARGETS PASS, 9 of 9 groups pass
   make signoff: sign-off runs and first checks exit 0, flat and targets checks exit 0

Each check line above is the frozen design's. The ECO's runs of scan,
reset, latency, flat timing and targets printed the same verdicts, with
the figures of the table below.

Both hand-off sets were built from the same databases by ``make handoff
handoff-eco`` beside the sign-off runs, each with its partition and top
LEF, Liberty at SS, TT and FF, SDC of both modes, netlist, SPEF and GDS.

The databases of runs 013 and 014 and those of runs 015 and 016 are the
same, byte for byte, so the figures of those runs stand for this one. The
README's targets table gives them against the limits for both designs.

========================================= ============== ==============
Figure                                    frozen         ECO
========================================= ============== ==============
sign-off, partition and top               PASS, PASS     PASS, PASS
setup WNS at SS, partition and top        +15.2, +7.9 ps +15.2, +7.9 ps
hold WNS at FF, partition and top         +19.3, +23.7   +19.6, +23.7
                                          ps             ps
flat setup, func SS                       +3.4 ps        +3.2 ps
flat hold, func FF                        +16.0 ps       +15.9 ps
scan chains, partition (flops)            607 to 608     607 to 618
scan chains, top (flops)                  2,860 to 2,864 2,860 to 2,903
IR drop, partition and top                0.398%, 1.121% 0.398%, 1.121%
power at TT, partition and top            29.6, 125.7 mW 29.6, 125.7 mW
========================================= ============== ==============

Not reached: flat setup stays at +3.4 ps, short of the +10 ps aimed at for
later changes (run 013 gives the path and its cause).
