.. ============================================================================
.. dft_05_shift_grading.rst  Undetected faults graded through the shift
.. ============================================================================

==============================================
Run dft_05: faults graded through the shift
==============================================

Release 1.2 left 6,914 collapsed faults not detected, 6,881 of them in the
scan-enable network. The generator's chain-test analysis reads the shift in
the good machine only, so where a faulty scan enable makes a flop take its
functional input during the shift, it cannot tell the first deviation:
6,866 faults carried the cause "first shift deviation unknown".

Method
======

``dft/sequence.py`` and ``dft/sequence_sim.cpp`` simulate the pattern file
itself, vector by vector, with the fault present. The vectors are those of
``scripts/stil_vectors.py``, the same that the pattern bench applies:
``test_setup``, the chain test and the first patterns with the load that
unloads the last of them. Each vector takes its events in the order of the
file's timing: the rising edges of the pulsed clocks at 0 ns (each flop
takes its next state, clock gate and reset included, from the values before
the edge), the inputs at 5 ns, the falling edges at 25 ns and the strobe at
45 ns. Asynchronous clears settle after every event.

Every flop starts unknown, and the SRAM outputs stay unknown throughout.
The DQ read-back is unknown in every vector that pulses ``onfi_clk``. A
fault is detected only at a compare where its faulty value is a definite 0
or 1 opposite to the file's L or H; an unknown never detects. Each 64-bit
word carries 63 faults and the good machine, which must agree with every
expected value of the file: a definite disagreement stops the run. Detected
faults are dropped and the rest repacked every 256 vectors. The results are
the same at 3 and 8 threads.

The generator calls the grading for every fault that it leaves not
detected, after it has written the pattern file, on the chain test and
patterns 0 to 7 (``--sequence-patterns``). A fault on a clock path is not
graded, since it would add or stop edges.

Release 1.2's file
==================

The grading ran on release 1.2's netlist, pattern file and fault list
(``python3 dft/sequence.py``, 8 threads). Its good machine matched all
103,054 compares of the chain test and patterns 0 to 7, with no unknown
value.

========================  ===================  ===========  =========
Patterns after the chain  Detected, collapsed  Uncollapsed  Run time
========================  ===================  ===========  =========
4                         5,656                7,385        133 s
8                         5,680                7,418        180 s
16                        5,694                7,438        334 s
========================  ===================  ===========  =========

Each further pattern costs about 10 s and finds about three faults, so the
generator grades on eight. The table gives the classes at eight patterns.

=========================================  ======  ==================================
Cause in release 1.2                       Faults  Result of the grading
=========================================  ======  ==================================
Scan enable, first shift deviation         6,866   5,647 detected (4,269 in the chain
unknown                                            test, 1,372 at a pattern unload,
                                                   6 at a capture), 1,219 not
Scan enable, other causes                  15      14 detected, 1 not
Pattern rejected by simulation             19      19 detected in the chain test
Aborted at the solver's conflict limit     14      none: the faulty machine equals
                                                   the good one
=========================================  ======  ==================================

With them counted, release 1.2's file has a test coverage of 97.04 % over
collapsed faults (94.81 % uncollapsed). Of the 1,234 faults still not
detected, 1,194 of the scan-enable faults reach a flop with a value that
differs from the good machine's, but only as an unknown at every compare,
mostly through the SRAMs' unknown outputs and the unknown state before the
first load. 40 never change a flop or a compared output in these vectors.

Cross-check and faulty case
===========================

``scripts/fault_crosscheck.py`` draws a further group of at least 50 faults
that the grading detects and runs each in the bench from ``test_setup``
through the unload where the grading saw it, and requires a definite
mismatch. On release 1.2's files, with the grading's classes, the check
passed: 100 other detected faults failed, 50 graded faults gave definite
mismatches, 50 undetectable and 50 untestable faults passed, and 49 of 50
faults still not detected failed (354 bench runs, 21 minutes at 8 jobs). A
tied fault relabelled as detected by the grading made the check fail.

The faulty case of ``make check-sequence-selftest`` inverts one L or H of
the chain test's first unload. The grading's good machine must contradict
it, and does ("good machine mismatch: vector 44 (chain test) pin
host_out_data[4]").

Weaknesses
==========

- The bench's flop models treat a change of a gated clock from 0 to unknown
  as an edge and an unknown reset as inactive, so the bench can show a
  definite mismatch where the three-valued grading sees an unknown. This is
  why 49 of 49 sampled scan-enable faults failed the bench in release 1.2's
  record, while the grading detects 82 % of them. The release 1.2 estimate
  of about 97.4 % rested on that optimism. A bench failure of a graded
  fault therefore confirms the grading less strongly than it seems.
- The SRAM outputs stay unknown in the grading, which may hide some
  detections.
- A fault that stays equal to the good machine through eight patterns may
  still show later in the file; it is not simulated further.
