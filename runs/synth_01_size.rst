.. ============================================================================
.. synth_01_size.rst  First synthesis count and the size parameter
.. ============================================================================

==========================================
Run synth_01: size and INJ_COMPARATORS
==========================================

The first synthesis of the complete RTL was made at the planned
INJ_COMPARATORS = 8 and then repeated over the parameter's range, at the
slow corner with high effort (``make synth INJ_COMPARATORS=N``). The counts
include pads and SRAM macros. Logic is every cell other than buffers,
inverters, ties, pads and macros. The synthesis log lines are kept in
``tools/excerpts/synth_01_first.txt``.

The table gives the count at each value.

=============== ========= ======= ========= =========
INJ_COMPARATORS Instances Buffers Registers Logic
=============== ========= ======= ========= =========
4               25,971    1,285   8,300     22,339
8 (planned)     27,319    1,277   8,450     23,789
12              28,970    1,420   8,600     25,177
14              29,970    1,521   8,672     26,032
15              30,255    1,560   8,708     26,406
16              32,197    1,872   8,744     26,582
=============== ========= ======= ========= =========

At the planned value of 8 the design is 3,681 instances (12%) under the
estimate of 31,000. The difference lies in the units, not in the
comparators: the LUN engines came to about 1,800 cells each against 5,000
planned, and the injectors to about 2,550 against 5,000, while the ONFI
crossings and the link came out above their estimates because of their FIFO
storage. Each comparator costs about 470 instances.

INJ_COMPARATORS was set to 15, which comes nearest 31,000 instances
(30,255, 2.4% under). At 16 the design is 32,197, 3.9% over, because high
effort then kept more buffers. No logic was added or removed to reach the
size. With 15 comparators the chip accepts up to 15 flipped bits in each
64-bit word, so the densest injection is 15 flips in each of 34 consecutive
words of a 511-position list.

After the reset synchronizer's selects were made kit muxes and the status
mirror's compare was registered, the design synthesized to 30,015 instances
at INJ_COMPARATORS = 15 (8,710 registers), with the synthesis estimate
0.09 ns short of the core clock at the slow corner.

At 15 comparators the injector then fell behind the output at the densest
injection, because its window refilled only after S0 had issued the word it
held: 12 core cycles a word against a word slot of 9.6, and the bench's
workload underran. The injector now collects the positions of the word that
S0 waits on as they arrive, so the list SRAM's two positions a cycle set the
pace: 7.5 cycles a word at 15 comparators and 8.0 at 16, measured in a unit
test. This adds two 64-bit registers and brings the design to 30,698
instances (8,838 registers), 1.0% under the estimate.
