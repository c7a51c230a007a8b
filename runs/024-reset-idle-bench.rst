Run 024: a bench for an allocation that comes long after a reset
================================================================

A one-line fault in ``rtl/top_cfg.v`` line 70, which gives ``gold_start``
the value 1 instead of 0 while reset holds, passed every run of the
top-level testbench. No RTL, layout or database changed in this run, and
no stage of the flow ran.

Cause
-----

With the fault, ``gold_start`` is high in the first cycle after each reset.
``top_gold`` takes it as a start: it loads ``x2`` with ``c_init_first`` and
advances by ``crb_first``, both left from the last packet taken before the
reset (the packet registers are not reset), and raises ``ready`` 50 to 120
cycles later. Pilots leave the skid buffer whenever ``ready`` is high, so
the pilots of a packet that arrives after that are stripped with the old
pattern until the packet's own start, 14 cycles after its W1 reaches
``top_cfg``, clears ``ready`` and loads the right pattern. The sequence
steps only after stream 15 of a pilot, so the damage is the first pilot of
the streams that pass in those cycles, and it changes the LLR words only
where the old and new patterns differ in their first signs (a, b).

Every reset of the top-level testbench (``reset_transform``,
``reset_stall``, ``reset_min`` and the late change's ``eco`` run) offers
the next case's first word throughout the reset, so the packet follows it
at once and its own start comes before the old advance can end. The
top-level testbench is kept as it is, so the missing case went into a bench
of its own.

Trace of the faulty RTL in the first version of the new bench, which ran
``prb1``, a reset, 300 idle cycles and then ``one_prb_clean`` (cycle, from
a monitor outside the repository)::

    3021 ready -> 1                       (advance of prb1's settings started by the reset)
    3249 take_w1=1 ready=1                (W1 of one_prb_clean)
    3263 start=1                          (its own start)
    3264 ready -> 0

That version passed on the fault, because ``prb1`` and ``one_prb_clean``
both begin with signs (-1, +1). The bench now follows ``prb1`` with
``one_symbol`` (+1, +1) and ``tiny_energy`` (-1, -1), whose first signs
differ from it in a and in b, as the model's ``pilot_signs`` gives them.

The bench
---------

``tb/pud_idle_tb.sv``, run ``idle_after_reset``: reset of 10 cycles,
``prb1``; reset of 4 cycles (the minimum), 300 idle cycles, ``one_symbol``;
``prb1`` again up to its first symbol's pilots and 100 cycles more, reset
of 4 cycles, 300 idle cycles, ``tiny_energy``. Every LLR word is checked
against the case files, no LLR word may appear while the input is idle,
and ``dm_ready`` must be high after it. ``signoff/pud_top.toml``,
``pud_top_eco.toml`` and ``pud_top_lp.toml`` list it under
``[[extra_bench]]``. The sign-off command runs an extra bench in its
mutants and coverage checks (as ``bench1``), not in its bench check, and
does not count it at a release.

Seen failing
------------

``runs/probes/024_gold_start_reset.sh [RTL [TESTBENCH]]`` builds the new
bench and the top-level testbench in Verilator on the RTL and on a copy
with the fault, and runs every run with ``+verilator+seed+1``. On the
frozen RTL::

    idle bench, RTL: BENCH PASS
    idle bench, gold_start set during reset: cycle 5237: case one_symbol: LLR 0 is 00b2ffda (I 178, Q -38, last 0),
        expected 00e2ff21 (I 226, Q -223, last 0) BENCH FAIL
    top-level testbench test=workload, gold_start set during reset: BENCH PASS
    ...
    top-level testbench test=review, gold_start set during reset: BENCH PASS

================================= ========================= ============================ ===========================
RTL                               new bench, RTL            new bench, fault             top-level testbench, fault
================================= ========================= ============================ ===========================
frozen (``rtl``)                  pass                      fail, LLR 0 of one_symbol    11 of 11 runs pass
late change (``build/eco/src``)   pass                      fail, LLR 0 of one_symbol    12 of 12 runs pass
release 1.1 (``build/lp/src``)    pass                      fail, LLR 0 of one_symbol    12 of 12 runs pass
================================= ========================= ============================ ===========================

With the ``one_symbol`` step taken out (a copy outside the repository), the
reset in mid-traffic alone also fails on the fault, at LLR 0 of
``tiny_energy``. The bench passed with Verilator seeds 1, 2, 3 and 7 on
the frozen RTL and failed with each of them on the fault. The run takes
0.07 s.

Sign-off function checks
------------------------

``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage``
with the extra bench, for the three tops:

================ ====== ====== ================ ================= ==================
Top              bench  lines  branches         mutants, all      mutants, control
================ ====== ====== ================ ================= ==================
``pud_top``      pass   99.66% 99.36%           29 of 30 (96.7%)  17 of 20 (85%)
``pud_top_eco``  pass   99.66% 99.36%           29 of 30 (96.7%)  17 of 20 (85%)
``pud_top_lp``   pass   99.66% 99.36%           27 of 30 (90%)    17 of 20 (85%)
================ ====== ====== ================ ================= ==================

::

    PASS  mutants      2 of 2 items passed, 222 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
            note: all: 96.7% by the design's own bench alone, which is what binds at a release

The figures equal the README's: the command's default draw at the top does
not hold ``top_cfg.v`` line 70, and the new bench catches no survivor of
it. The mutants and coverage logs list ``bench1/test=idle_after_reset``
beside the top-level testbench's runs.

Not run: the gate-level, layout and timing checks, which the extra bench
does not enter; the partition's checks, since the fault is in the top. No
``[[fault]]`` entry was added for it, so a whole sign-off run does not
plant it again; the probe script repeats it.

CI (``.ci/run``) on a clean clone of commit 9e186e0 with an empty HOME
passed 20 of 20 steps in 881 s; its ``pud_top`` and ``pud_top_lp``
function checks ran the new bench as ``bench1`` in their mutants check.
