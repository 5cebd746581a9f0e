=====================================
Run ci_01: CI time on an idle machine
=====================================

CI runs on every landing and aims at 20 minutes. Release 2.0's only timed
CI run passed 6 of 6 steps in 2,610 s, but it ran while sign-off run 14 and
a second layout build loaded the same machine, so it said little about CI
itself. This run timed CI once on a machine with nothing else running.

Run
===

``.ci/run`` ran in a fresh clone of commit 49da04b (release 2.0 with its
records) with an empty HOME and a new build folder, on the 15-core machine,
before any other work of the day started. Each step is a ``make`` target of
``scripts/ci.mk`` at 4 threads; ``test-front``, which reads only the RTL,
runs beside the five others.

==============  =======  ============================================================
Step            Time     Content
==============  =======  ============================================================
test-flow       61 s     synthesis, layout through global placement, floorplan check
test-equiv      68 s     equivalence of the placed netlist, DDR mux netlist check
test-early      69 s     the sign-off command's early check on the placed design
test-patterns   430 s    pattern generator with a small solver budget, pattern bench
                         on the first patterns, their faulty cases
test-cases      181 s    the faulty cases of the project's checks, mutant and DDR mux
                         proofs
test-front      1,069 s  lock, design, bench, coverage and mutants on the RTL
whole run       1,072 s  6 of 6 passed
==============  =======  ============================================================

CI took 17.9 minutes, within the 20 minutes aimed at, and the five steps
beside test-front took 809 s together, so test-front sets the time. Its
sign-off run builds the bench in Verilator three times at once (bench,
coverage, mutants), which took 12.5 minutes for the bench, and then runs the
drawn mutants, which ended at 17.8 minutes::

  PASS  bench        16 of 16 items passed, 751 s
          note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 796 s
  PASS  mutants      2 of 2 items passed, 1068 s

Release 2.1
===========

The same CI ran once more at the end of the day on release 2.1's commit
5f5e4ad, in a fresh clone with an empty HOME and a new build folder, on the
idle machine. The five steps beside test-front passed: test-flow 87 s,
test-equiv 67 s, test-early 61 s, test-patterns 510 s and test-cases 155 s.
test-front's sign-off run finished the bench at 1,226 s (20.4 minutes) and
coverage at 1,246 s, and its mutants were still running when the run was
stopped at 24.5 minutes, for the end of the session. Release 2.1's CI
therefore misses the 20 minutes aimed at. The bench's Verilator build takes
most of it, about 20 minutes against 12.5 for release 2.0, with twelve runs
instead of eleven and the larger RTL; no check was eased, and the time stays
an open item.

CI of commit aee6e37 (release 2.1 as signed off by sign-off run 17, with
its records) ran to its end in a fresh clone with an empty HOME, on this
machine with no other run going, and passed 6 of 6 in 1,886 s (31.4
minutes): test-flow 24 s, test-equiv 66 s, test-early 87 s, test-patterns
592 s, test-cases 183 s and test-front 1,886 s. test-front sets the time
again, so release 2.1's CI misses the 20 minutes aimed at by 11 minutes.
