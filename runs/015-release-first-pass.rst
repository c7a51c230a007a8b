Run 015: make signoff from a clean checkout, first pass
=======================================================

``make -j3 signoff`` ran on a clean clone of commit ca1c0b6 with an empty
build folder, from 21:12 to 00:05. Commits b2a767c (the top ECO sign-off's
frozen start) and 53d99e1 (the pending list) were taken into the clone
before the sign-off runs that read them began. Every database came out
byte for byte as in runs 009, 012, 013 and 014: ``final.def`` and
``final.v`` of ``pud_part``, ``pud_part_eco``, ``pud_top`` and
``pud_top_eco`` compare equal.

.. code-block:: text

   XRESET PASS in 43 s, no unknown control output after reset
   LATENCY PASS: 32 estimations within 1500 cycles, 430 partials within 12 cycles
   SIGNOFF PASS pud_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pud_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN PASS pud_part, 8 chains in 73 s
   SIGNOFF FAIL pud_top (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

The top failed on its GDS alone:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 67 s
           fail gds/cells: 1 cells differ between the GDS and the database: pud_part is not drawn as in its library

The Makefile named the partition's GDS for the top's stream with a
``wildcard``, which make reads when it starts. In the incremental builds
the partition's GDS was already there, but in a clean build it was not, so
the top was streamed with ``pud_part`` as an empty black box (38.5 MB
against 102.7 MB). Commit 37e11de names the file outright, which the
dependency of ``top-final`` on ``part-views`` makes safe. The run was then
stopped, with the top ECO's sign-off and both top scan runs unfinished,
and run 016 went on from the same clone.

No other check failed in this run. The top's sign-off passed every check
but ``drc`` and ``lvs``, the bench and mutants included.
