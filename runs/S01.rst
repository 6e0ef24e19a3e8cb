.. ===========================================================================
.. S01.rst  First sign-off runs of both levels, function and constraints
.. ===========================================================================

===
S01
===

1 Runs
======

The sign-off command was run on both levels with the checks that need no
routed layout: lock, design, bench and mutants on the RTL, and the early run
on each level's placed DEF (partition run G07, top run T01a). The layout,
timing, power and deck checks were not run, because no level is routed yet.
The partition was at first tested only where it stands, through the top's
bench, which left it at 25 of 30 caught mutants over all modules, below the
bar of 85%. Its own bench (``cla_part_tb``) was then added as an extra bench,
and the top's bench gained tests for the top's survivors.

2 Results
=========

The table gives the verdicts of the last runs.

.. table:: Sign-off checks run

   =========================  ===============  =====================================
   Check                      cla_part         cla_top_a
   =========================  ===============  =====================================
   lock                       pass             pass
   design                     pass, 14 of 14   pass, 14 of 14
   bench                      pass, 15 runs    pass, 12 runs
   mutants, over all modules  90% (27 of 30)   90% (27 of 30)
   mutants, control logic     80% (16 of 20)   95% (19 of 20)
   early: taps                pass             pass
   early: sdc                 pass, 20 of 20   pass, 21 of 21
   early: constrained         pass, 19 of 19   pass, 19 of 19
   early: exceptions          pass, 3 of 3     pass, 3 of 3
   =========================  ===============  =====================================

Some lines of the reports::

   PASS  bench        15 of 15 items passed, 42 s
           note: tested through a level above, as cla_tb.dut.u_part0, ...
   PASS  mutants      2 of 2 items passed, 156 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   figures: bench_row_pass_cycles=128 bench_drain_latency_cycles=11
   PASS  sdc          21 of 21 items passed, 91 s
   figures: timed_endpoints=21602 exceptions=8 excepted_endpoints=72 max_delays_ns=2.0202

3 Open
======

The partition's mutant figure over all modules is 83.3% by the top's bench
alone, which is the figure that binds at a release, because the extra bench
does not count there. The surviving mutants change only macro reads that no
output uses, reset values that the next first-write overwrites, or a queue
entry that latency pacing never fills; the testbench records list each with
its reasoning. No layout check has been run at either level.
