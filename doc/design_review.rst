=============================
NFE-1 Design Review Record
=============================

1 Findings on the plan
======================

The plan was reviewed against the requirements by reading, before any
design work, in four independent passes: two on ordinary operation, one on
limits, errors and mode changes, and one on budgets. Each finding below has
its failing case, its severity, the fix now in the specification, and the
test or run that covers it. Findings raised by two passes are one row. Bench
runs are named by their plusarg (``+test=NAME``), and each covering case is
one step of that run, printed by the run as a NOTE line.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 38 6 29 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A bit error in a page fill's header turns sequence 6 into 7 or LUN 0
       into LUN 1. The payload lands in the wrong buffer, the NAK names the
       wrong frame, and R/B0# stays low.
     - high
     - The header carries its own CRC, checked before any payload word is
       written. A fill writes only into the buffer of a matching outstanding
       tag. ACK and NAK carry the next expected sequence number, with
       go-back-N replay.
     - ``link_errors``: header CRC errors on the sequence and LUN bits,
       a payload CRC error answered by NAK and replay, and a lost READ_REQ
       with a second one behind it, where the NAK on the gap sends the
       chip back to the lost frame. ``program``: a line error in a PROG
       payload with a READ_REQ behind it, NAK, and both frames again in
       order. Link message model (corrupted headers).
   * - R2
     - R/B# and the ONFI reset release both wait for CLK. After rst_n with
       CLK parked, R/B# never rises, so the controller never starts CLK.
     - high
     - R/B# is driven from core-clock state only. The ONFI domain leaves
       reset on the first edges after CLK starts, and the controller gives
       4 idle clocks before its first command.
     - ``basic``: rst_n with CLK parked, read with CLK stopped through tR.
       ``resets``: ONFI soft reset with CLK parked.
   * - R3
     - Staging content is not tied to its read. After a partial read, a new
       read either never gets R/B# high or outputs the old page's bytes.
     - high
     - Every staging entry carries a stream number, advanced on every
       read, column change, FFh and ONFI soft reset. The front end drops
       entries of an older stream.
     - ``basic``: partial read then a new read, column changes mid-stream.
       ``resets``: FFh and ONFI soft reset mid-stream. ``inject``: data
       output started tCCS after 05h-E0h while a position list is still
       loading, which must stall until the list ends and then give the new
       column with the list applied. The frozen RTL failed this case with
       32 bytes of the previous stream; the head hold of 96b9374 passes it
       (sign-off run 9, on the RTL and both netlists).
   * - R4
     - One end of the buffer and replay protocol is reset alone. A link
       soft reset mid-fill strands R/B0# low; FFh during a fill lets one
       page's fill be taken for another's.
     - high
     - The link soft reset aborts every outstanding request of both LUNs,
       resynchronizes with SYNC and an epoch, and the engines issue the
       requests again. FFh cancels by tag, and a cancelled tag stays
       reserved until its late answer has been discarded.
     - ``resets``: link soft reset mid-fill, FFh mid-fill then another
       page. Link message model with both resets.
   * - R5
     - The injector window refills at two positions a cycle while back to
       back words need up to INJ_COMPARATORS. A word with more positions
       than comparators loses flips.
     - high
     - S0 holds a word until the window passes it or is full. The loader
       rejects a list with more than INJ_COMPARATORS positions in one word.
     - ``workload``: fifteen positions a word, the comparator limit, from
       the first word on, in a list of 511 positions, the list limit.
       ``inject``: over-limit list rejected, and a list of 512 positions
       rejected with no injection.
   * - R6
     - Spare words are 32 bits, so flips in the spare area were lost or
       landed in the wrong word.
     - high
     - The core handles the page as 544 words of 64 bits, and spare words
       are assembled from two 32-bit reads.
     - ``inject``: flips in both halves of every spare word.
   * - R7
     - The spine carried about 320 signals on 333 tracks.
     - high
     - The select is spread along the path, one write bus is shared, BIST
       data is generated in the channels, and the spine is 120 um wide.
     - Global route of the placed design, runs ``place_02_spine`` and
       later (congestion map in the run records).
   * - R8
     - DQ, DQS and host_in_stop outputs into 5 pF miss their output delays
       when launched from the clock tree.
     - high
     - DDR output muxes beside the pads select on CLK from a short branch,
       and host_in_stop is launched by a flop beside its pad. Both are
       listed as port registers clocked apart from the tree.
     - Sign-off timing in ``func`` at slow and fast, output budgets and the
       electrical check.
   * - R9
     - Read ID went through the core and launched past tWHR, sometimes
       behind old page words.
     - medium
     - ID bytes and the signature are copied into the ONFI domain and
       driven by the front end.
     - ``basic``: FFh then Read ID in the first cycle after ready, ID right
       after a partial page read.
   * - R10
     - Entering BIST kept functional state live while March rewrote every
       SRAM.
     - medium
     - bist_mode holds all functional logic in reset, rst_n is required
       after BIST, and the position lists are empty after rst_n and BIST.
     - ``bist_pass`` and ``bist_fault``, each followed by rst_n and a read
       with injection. Gate simulation of the final netlist.
   * - R11
     - The four 256x32 macros did not fit two abreast beside the spine
       exit.
     - medium
     - One stack of two on each side of the spine exit, facing across a
       short channel.
     - Placed floorplan, its picture and ``make check-floorplan``.
   * - R12
     - INJ_COMPARATORS could be set to 4 or 16 for size alone.
     - medium
     - No change. The parameter sets the densest injection, and no logic is
       added or removed outside that function.
     - First synthesis record with the counts at 8 and at the chosen value.
   * - R13
     - R/B# and the role swap were not tied to a good fill, so a failed
       payload CRC could reach the host.
     - high
     - R/B#, the start of S0 and every swap wait for every fill of the
       operation to be accepted with a good payload CRC.
     - ``cache``: payload CRC error with tR of one tick, two-plane read with
       the second fill late and replayed.
   * - R14
     - Command and data-in crossed separately, so the last partial word
       could be written at a new column.
     - medium
     - One ordered FIFO carries command, address and data-in cycles.
     - ``program``: 85h at each offset in a word, two-plane program.
   * - R15
     - The shared read path had no credits, so one target's stall blocked
       the other.
     - medium
     - S0 issues a staging word only against the target's credit.
     - ``cache``: both targets with the controller switching every eight
       clocks. ``workload``.
   * - R16
     - The status byte crossed bit by bit, so RDY and FAIL could arrive one
       clock apart.
     - medium
     - Status and ID bytes cross as one sampled copy of the whole value
       (section 8).
     - ``program``: failed program with 70h polled every clock.
   * - R17
     - NV-DDR start-up, FFh back to SDR, FCh and the feature commands were
       missing.
     - medium
     - NV-DDR only from reset, FFh and FCh keep it, Set and Get Features
       store and return their bytes, status, ID and features repeat on both
       edges.
     - ``basic``: FFh and FCh, Set and Get Features, ID and status
       repetition.
   * - R18
     - A column change could outlast tCCS with a linear seek, and an
       underrun could not be a legal pause.
     - medium
     - Binary seek, tCCS of 500 ns in the parameter page, underrun shown
       by a held DQS and counted.
     - ``workload``: column changes at the minimum tCCS with the full
       list. ``inject``: 05h-E0h while a position list is loading, read
       once the list has ended. ``spi``: reading past the page end counts
       underruns.
   * - R19
     - DQ to DQS skew, tDQSCK and tDQSD were unbounded.
     - medium
     - The specification states the output parameters, and the constraints
       bound the DQ to DQS skew.
     - Sign-off timing in ``func`` at both corners. Every run of the bench
       checks tWB at each confirm and tDQSD and tDQSHZ at each W/R# turn.

2 Cases from the second review
==============================

A second reading of the plan found six cases. Each held for the plan as it
then stood, and each is fixed in the specification.

.. list-table:: Second review cases
   :header-rows: 1
   :widths: 5 38 6 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a partial read, a new read with CLK stopped cannot get a
       credit while the staging FIFO holds the old stream, so R/B# never
       rises.
     - high
     - Four head registers per target, outside the staging FIFO and its
       credits, take the first words of every stream.
     - ``basic``: partial read, then a new read with CLK stopped until R/B#
       rises. Read pipeline model.
   * - S2
     - A word with exactly INJ_COMPARATORS positions stalls the read path,
       because the window neither passes it nor holds the end.
     - high
     - S0 may also issue when the window is full.
     - ``inject``: fifteen in one word then one later, and fifteen in the last
       word. Read pipeline model.
   * - S3
     - A plain read without a status command starts output before the
       pointer synchronizer shows data.
     - high
     - The first words come from the head registers, which are stable
       before R/B# rises.
     - ``basic``: no status command, CLK stopped through tR, data from the
       third edge.
   * - S4
     - A lost last frame, or a lost NAK, hangs the link.
     - high
     - A replay timer at each end resends from the oldest unacknowledged
       frame, and duplicates are acknowledged again.
     - ``link_errors``: the only frame lost, ACK lost either way, NAK
       lost. Link message model with loss of every frame type.
   * - S5
     - After a bad header the receiver cannot find the next frame.
     - medium
     - Valid is high through a frame and low between frames, and a
       receiver waits for valid to fall after a bad header or a reset.
     - ``link_errors``: a FILL cut short inside its header (a header
       error) and one cut short inside its payload (a payload error, NAK
       and replay). ``resets``: link soft reset in mid-PROG, which cuts
       the chip's own frame short, and in mid-fill.
   * - S6
     - Falling-edge flops at the end of a chain lose a captured bit.
     - medium
     - Falling-edge flops stand at the scan-in end of their chain.
     - Scan shift simulation loading and unloading an independent value
       in every flop (``make check-scan-shift``).

3 Findings on the floorplan of the 2,515 um outline
===================================================

The floorplan derivation of the 2,515 um outline was read against the
requirements by a reviewer who had no part in it and got only those two
documents. The findings, with their worked cases, are below. Run
``place_04`` is the first placement of this outline on the netlist with the
pair select.

.. list-table:: Floorplan findings
   :header-rows: 1
   :widths: 5 38 6 29 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The macro section still gave a 200 um spine and a column edge 55.60 um
       inside the core. With 200 um the band is 1,788.96 um wide against a
       core of 1,743.84 um, and the east column would end 80.72 um outside
       the core.
     - high
     - Text corrected to the derived 120 um spine and 27.44 um offset, which
       the script uses. The band width and side rows are in the floorplan
       report.
     - ``make check-floorplan``: 12 macros inside the core.
   * - F2
     - The stated keep-out box (381.12, 2,060.44) to (581.12, 2,260.44) um is
       not at the core's northwest corner. 132 um of it would lie outside
       the core, under the north pads.
     - high
     - The box is derived from the core corner in the script and written to
       the floorplan report, and the text gives the derived box.
     - ``make check-floorplan``: keep-out at the corner and empty.
   * - F3
     - The TopMetal1 straps start 18.9 um inside the core edge, so the rails
       of the 17.44 um side rows beside the band would float.
     - high
     - None needed. The grid generator lays a short strap over each side
       row, 6.5 um and 12.0 um inside the west and east core edges, which
       the review could not see from the text. The text now says so.
     - ``check_power_grid`` after the grid and after placement: every VDD
       and VSS shape connected.
   * - F4
     - The stated pad gaps (10.6 um) do not fit 1,875 um of pad row. With
       the real 5 um gaps DQ[3:0] lie beside the band, not between the band
       and the keep-out, and ``host_out_stop`` lies beside the keep-out.
     - medium
     - Gaps corrected (5, 8 or 9, and 28 or 29 um). DQ[3:0] stay beside the
       band with their muxes on the side rows, since the 561 um between the
       band and the keep-out holds only seven of the ten CLK, DQS and DQ
       pads. ``host_out_stop`` detours about 45 um in the ring zone.
     - Sign-off timing of ``onfi_dq[3:0]`` and ``host_out_stop`` at the
       slow corner.
   * - F5
     - The channel count took 128 read wires a channel side from the select
       that synthesis had built. With the capacity that global routing keeps
       back, one channel side would need 93 % of Metal3 and Metal5, over
       100 % beside the strap via stacks.
     - high
     - The pair select of facing banks is its own module of kit muxes in
       the RTL and stays in the channel, so a side carries 169 wires, 53 %.
     - Global route of ``place_04``: overflow and worst gcell in the
       channels.
   * - F6
     - The spine count left out the ten south signal pads that face the
       band and the tracks under the TopMetal1 straps' via stacks: about 200
       wires on 268 tracks (75 %), not 63 %.
     - low
     - Spine table corrected.
     - Global route of ``place_04`` over the spine.
   * - F7
     - A ring zone of 65 um on every side is impossible: north and south
       share 128.64 um.
     - low
     - Text gives the four depths (61.78 um to 66.86 um), and the floorplan
       report prints them.
     - ``build/pnr/1_floorplan.rpt``.
   * - F8
     - The core was centred in the pad-limited die, so a netlist 1 % larger
       moves the process monitor by about 2 and 4 um, and the probe card no
       longer carries over.
     - medium
     - The core's northwest corner is fixed on the die at (380.16,
       2,131.92) um, as far northwest as the pad ring allows, and the core
       grows south and east into the room the ring leaves. The script
       stops when a ring zone would fall under 60 um.
     - ``make check-floorplan``: core corner at the monitor's place.
   * - F9
     - The band's halo was given as 10 um on its north side against 5 um in
       the area sum, and "strips" meant the SRAMs in the requirements but
       rows beside the band here.
     - low
     - Wording corrected, the rows are called side rows.
     - None beyond this document.


4 Findings on release 1.0
=========================

Release 1.0 was read again after its sign-off, for the metal-only change of
release 1.1. The findings below have the same form as above.

.. list-table:: Release 1.0 findings
   :header-rows: 1
   :widths: 5 38 6 29 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - A column change while the target's list loads, CLK stopped one or
       two edges after the E0h cycle through tCCS, data output from the
       first edge after the restart. The hold reached the front end through
       a synchronizer on CLK, so the first byte pair after the restart was
       the previous column's, with the previous list's flips, on both
       targets, on the RTL and on the routed netlist.
     - high
     - The hold clears both stages of its synchronizer at once and is
       released through them on CLK (b81822e), mapped onto spare cells of
       the release 1.0 layout by the metal-only change.
     - ``+test=inject`` cases ``column_stop_*`` (38 cases, stop after 1 to
       6 edges, list ending before, during and after the restart); the
       read-pipeline Murphi model, whose release 1.0 variant finds the
       stale read and whose release 1.1 variant finds none; the release 1.1
       sign-off run.
   * - G2
     - A controller that stops CLK on the falling edge after the latching
       edge of a command leaves the command in the front end, since the
       chip takes each cycle in on the next rising edge; after 30h R/B#
       would not fall within tWB.
     - medium
     - The Interface Specification (section 2.1) now counts that edge as
       part of the cycle, as both releases need it. The bench's CLK stop
       gives it.
     - Every bench run that stops CLK.
   * - G3
     - The sign-off configuration's simulation models replaced the kit's
       sg13g2_mux2_2 in every netlist simulation (99 instances) with the
       bench's model, and the DDR mux checks failed only when all nine
       DDR instances lost their names.
     - medium
     - A formal proof of the DDR output unit's RTL holds the mux pin order,
       and a netlist check finds each of the nine muxes by name with its
       registers and clock edges. The kit's models stay in place.
     - ``make ddr-mux-proof``, ``make check-ddr-mux`` and their faulty
       cases (one mux with swapped inputs, one renamed).
   * - G4
     - Mutant 22 (the WP# synchronizer's first stage without reset) had
       neither a killing case nor a proof.
     - low
     - Formal proof that the early level never leaves the status register
       and meets no program or erase confirm.
     - ``make mutant-proofs`` (``wp_sync_reset``) and its faulty case.
   * - G5
     - A list load that starts between a read's 30h and its fill was not
       settled by the concurrent-request table.
     - medium
     - The table now says that such a list applies to that read, whose
       R/B# rises later by the load.
     - ``+test=inject`` cases ``busy_load_*``.
   * - G6
     - The integration notes said that no item was open while they
       described the stale byte pair.
     - low
     - The notes list the release 1.1 change and their open items.
     - None beyond that document.
   * - G7
     - A list load that starts after a stream's seek (a few core cycles
       after a column change's E0h, or after a read's fill is accepted)
       left the rest of the stream without flips, and the bytes staged
       before the load went out, where the table promised the new list and
       a stall. The read-pipeline model found it first (its rule 17).
     - medium
     - None in the design: the injector holds one list, so a stream cannot
       keep the old list after a load. The concurrent-request table now
       counts such a load as loaded mid-stream and gives its outcome and
       the windows where the order is free.
     - ``+test=inject`` cases ``seek_window`` (column change on both LUNs,
       busy read on LUN 0, each followed by a stream with the new list).

5 Findings on release 1.1
=========================

Release 1.1 was read again for the production test of release 1.2. The
findings below have the same form as above.

.. list-table:: Release 1.1 findings
   :header-rows: 1
   :widths: 5 38 6 29 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - No capture cycle was timed or simulated. The chip had scan chains
       and a shift check but no capture constraints, test patterns or
       fault coverage, so a tester could not screen it.
     - high
     - The capture mode (constraints, sign-off mode, crossing entries for
       rst_n and the chain ends), the project's pattern generator and fault
       simulator, and the pattern bench on the routed netlist.
     - Run dft_01 (capture timing on release 1.1's layout), run dft_02
       (patterns, classes, cross-check), sign-off run 12 (run dft_04),
       which signed off release 1.2.
   * - T2
     - Every GDS write stamped the date into each library and structure
       record, so no rebuild gave a release GDS byte for byte and a mask
       shop's checksum could not be reproduced.
     - medium
     - The last GDS step writes every date as zero. Release 1.0's rebuild
       keeps its date-free checksum.
     - Two builds of the patched GDS from one commit with equal SHA-256
       (run dft_03), and the same SHA-256 again in sign-off run 12 (run
       dft_04).
   * - T3
     - The head hold's asynchronous set meets front-end registers only
       outside a registered data-output cycle of its target. The design
       specification argued this, but nothing checked it.
     - medium
     - The assertion ``hold_set_outside_output`` in the front end, on in
       every bench run. No run fires it.
     - Every bench run; ``make hold-assert-case`` (the column_stop cases
       with CLK running through tCCS), where it fires for both targets.
   * - T4
     - The spare groups hold no flip-flop, so a fix that needs a new state
       bit cannot be made metal-only.
     - low
     - None in release 1.2, whose base layers are release 1.0's. Named
       among the integration notes' open items for the next all-layer
       release.
     - None beyond that document.

6 Findings on release 1.2
=========================

Release 1.2's production test was read again for release 1.3, which
changes the patterns and their checks only. The findings below have the
same form as above.

.. list-table:: Release 1.2 findings
   :header-rows: 1
   :widths: 5 38 6 29 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - U1
     - 6,881 faults of the scan-enable network stayed not detected,
       because the generator read the shift in the good machine only and
       could not tell a faulty machine's first deviation.
     - high
     - Every fault that the generator leaves not detected is simulated
       through the chain test and patterns 0 to 7 with the fault present,
       three-valued, and counts as detected only at a definite mismatch.
     - Run dft_05 (release 1.2's file), the release run (run dft_08), the
       cross-check's group of graded faults, and
       ``make check-sequence-selftest``.
   * - U2
     - The SRAMs' shadow logic (5,322 faults) was untestable, since the
       macros were modelled with unknown outputs.
     - high
     - SRAM captures with three core clock pulses, the macros modelled as
       the kit's model behaves, and the macro pins timed in the capture
       mode.
     - Run dft_06, run dft_01's section on SRAM captures, the release run,
       and the bench on the first SRAM captures in CI.
   * - U3
     - The capture constraints hold rst_n and scan_en constant, which
       rests on both moving only in vectors that pulse no clock. Nothing
       checked it.
     - medium
     - The pattern bench asserts both rules on every vector.
     - Every bench run; the faulty cases ``patterns_rst_n_moves`` and
       ``patterns_scan_en_moves`` in CI.
   * - U4
     - The one-domain assertion looked at one vector at a time, so two
       clocks pulsed in separate vectors of one capture passed.
     - medium
     - The bench gathers the clocks over each capture.
     - The faulty case ``patterns_two_domains`` in CI.
   * - U5
     - The compaction could drop a detection ("lost in compaction"), and
       kept more patterns than needed.
     - low
     - A greedy cover of the detected faults, a pass that drops patterns
       whose faults others detect, and any missed fault's pattern put
       back.
     - Run dft_07.
   * - U6
     - The bench's flop models take a change of a gated clock from 0 to
       unknown as an edge and an unknown reset as inactive, so the bench
       can show a definite mismatch where a three-valued simulation sees an
       unknown. Release 1.2's estimate of the scan-enable faults rested on
       that.
     - low
     - None in release 1.3: the coverage counts only the three-valued
       grading. Listed among the integration notes' open items.
     - Run dft_05, section on weaknesses.

7 Findings on release 2.0
=========================

Release 2.0's plan (the power recovery and the spare flops, section 7.1 of
the design specification) was reviewed twice against the requirements by
reading: once while the plan was made (rows P1 to P5), and once by a
reviewer with no part in it, who had only the requirements and the plan
(rows R1 to R9). The table has the same form as above.

.. list-table:: Release 2.0 findings
   :header-rows: 1
   :widths: 5 38 6 29 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - In bist mode the functional logic is held in reset, so a gate that
       follows a functional enable stays closed and BIST reads stale data.
     - high
     - Every gate between the BIST controller, the macros and the
       comparison is opened by the synchronized bist mode (the lanes and
       the controller), and no other gate was added on that path.
     - The BIST runs of the testbench on the RTL, the BIST pass and fault
       on the routed netlist, and the bist mode timing of the gates, in
       run 14.
   * - P2
     - A test enable from test_mode would hold every gate open in capture,
       so the enable logic's faults could not be detected.
     - medium
     - The test enable of every gate is scan_en alone.
     - The pattern run of run 14, with the faults of the new gates by
       class in its record (run route_06).
   * - P3
     - Gating the link could reach the host port registers or stop
       host_out_clk, and ACK and NAK frames use both directions.
     - medium
     - The link is not gated at all in release 2.0 (see R2).
     - Sign-off timing of the host port budgets and the bench's link runs
       in run 14.
   * - P4
     - A mutant that ties a new gate enable to 1 changes only power, and
       no test of the locked testbench can be added for it.
     - medium
     - Every power rule is an assertion in the RTL, which the bench's runs
       check.
     - The mutant check of run 14, whose survivors the design
       specification names with their proofs or assertion (section 8.2),
       and ``make power-assert-case`` in CI.
   * - P5
     - Downsizing after routing raises the antenna ratio of long nets that
       end on smaller receivers.
     - low
     - Downsizing runs at global route, before the antennas and the
       detailed route.
     - The antenna check of run 14.
   * - R1
     - If the SPI shift gate closes when the chip select rises, the cycle
       that clears the bit count gets no clock, the count stays at 24 and
       every later transfer is lost; a control register gate on "a write
       transfer" can miss the write itself.
     - high
     - The shift gate is open while the synchronized chip select is low
       and in the first cycle after it rises, and the control registers'
       gate is the write strobe itself. The assertion allows the clock in
       that first cycle.
     - The bench's SPI runs, and the proof ``spi_cs_rise`` run again on the
       gated RTL.
   * - R2
     - The link gated while both directions idle never sends a queued
       READ_REQ, never replays a frame whose ACK was lost and never resends
       SYNC, and its wake would cross from host_clk into a core_clk gate
       unsynchronized.
     - high
     - The link is not gated. Its idle power stays listed as open.
     - Not applicable; the link's RTL is release 1.3's.
   * - R3
     - A busy timer value of 0 counts one tick. If the gate followed a
       nonzero count, loading 0 would stop the timer and R/B# would stay
       low.
     - medium
     - The timer's gate is open on its load and while its running flag is
       set, which covers the prescaler and the value 0.
     - The bench's runs with timer values written over SPI, and the
       assertion on the timer's gate.
   * - R4
     - Downsizing by slack could shrink the DDR output muxes, spare cells
       and clock cells, and spend slack that detailed routing needs.
     - medium
     - The DDR muxes and the clock network are held under dont_touch, the
       port branch registers and the spare groups for the call, and a
       setup margin is kept. The routed ECO repairs what extraction
       still finds.
     - The DDR mux netlist check, the slew and skew checks and the setup
       and hold checks of run 14.
   * - R5
     - The spare flops could trip checks that read every flop: the scan
       chain check, the clock slew and skew scripts, the unconstrained
       endpoints, and the fanout of each group's tie net.
     - medium
     - The spare flops carry the spare groups' name prefix, which every
       such script exempts by name, and the spare check reports them.
     - Run 14's project checks, and the CI flow check.
   * - R6
     - With RESET_B tied high a spare flop's output stays unknown in
       netlist simulation, and section 8.4 said the groups needed no new
       cell.
     - low
     - RESET_B is tied low with the other inputs, so Q is a known 0.
       Section 8.4 is corrected, and section 7.1 gives the steps of a
       metal-only use.
     - The four-state reset simulation of the release netlist.
   * - R7
     - The expected gains were overstated, and one line was labelled with
       the SPI clock, which does not exist.
     - medium
     - The gains are taken from run 13's power of the flops concerned less
       what a gated flop and a new gate still draw, and the label is
       corrected.
     - Run power_02, which gives each gain as measured.
   * - R8
     - A bank address gate enabled from the arbiter's grant would bring
       back the 0.97 ns spine path, and a select behind the same gate
       would keep the macro selected.
     - low
     - The gate's enable is the channel copy of the bank's access enable,
       and only the 72 address flops sit behind it.
     - The setup check of run 14.
   * - R9
     - A BIST gate opened by the raw bist_mode pin can pass a runt edge.
     - low
     - The gates use the synchronized bist mode.
     - The crossing check of run 14.

8 Findings on release 2.1
=========================

Release 2.1 mends seven faults of release 2.0's RTL that directed cases at
the pins showed (section 8.1 of the design specification lists them). Its
plan, the sampled status and ID copies, the ready level and stream start in
the front end, the program buffer held until DONE, the link receiver and tag
changes and the DQ driver gates, was read by a reviewer with no part in it,
who had only the requirements and the plan. The table has the same form as
above.

.. list-table:: Release 2.1 findings
   :header-rows: 1
   :widths: 5 38 6 29 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - 70h, then a program with 10h and a data-output cycle 100 ns after
       the confirm with no new 70h: the output stays in status mode, and
       the byte shows the status from before the confirm although R/B# is
       low.
     - high
     - No change in the design. The interface specification (section 3.4)
       gives how current a status byte is, counted from the data-output
       cycle, and a status read begun with 70h or 78h tWB after the
       confirm shows the confirm's effect.
     - The status rule of the testbench's pin checks, on every status
       byte of every run, and the cases of the repairs run.
   * - S2
     - With three equal samples the copy is current only four edges after
       a change, so 70h on the first edge after a restart with data output
       two edges later still shows the old byte, and the case at tWB has
       2 ns of margin.
     - high
     - Two equal neighbouring samples are taken, which the plan's own
       argument shows to be a value that was published, and the copy bits
       are bounded to 3 ns from their register to their first stages.
     - The repairs run (CLK stopped after the confirm and after the 70h)
       and the constraint in the sign-off timing.
   * - R1
     - Set features sent while R/B# is low, 10 ns before it rises: the
       front end drops the parameters while the engine, seeing the LUN
       ready 50 ns later, takes the command and goes busy for tFEAT.
     - medium
     - Every address cycle carries the front end's ready level into the
       command FIFO, and the engine takes a get or set features only where
       that level shows the LUN ready. The interface specification leaves
       a command sent less than 60 ns before R/B# rises free to be taken
       or ignored, as a whole.
     - The repairs run (set features while busy) and the bench's feature
       cases.
   * - R2
     - FFh cancels an acknowledged PROG that waits for its DONE, and a link
       soft reset follows; an acknowledged erase waits at a link soft
       reset.
     - medium
     - No change. FFh releases every buffer of its LUN once the link has
       no PROG frame of it in the window, so the PROG is neither kept nor
       issued again, and an erase is issued again like every outstanding
       request.
     - The resets and program runs.
   * - R3
     - W/R# falls 9 ns after the 70h edge and the drivers come on at once,
       while the interface said that the chip drives from a rising edge,
       so a controller could still drive DQ.
     - medium
     - The interface specification (section 3.1) says that the controller
       releases DQ before it lowers W/R#, and the bench's controller does.
     - The DQ driver checks of the testbench (tDQSD, tDQSHZ and the
       drivers' agreement).
   * - T1
     - Found while writing the testbench: a controller that raises W/R# in
       the clock after the last data-output cycle, as the interface allowed,
       turns the drivers off before the falling-edge byte of the last pair,
       so 15 of 16 bytes arrive, and it takes the released DQS for one more
       byte.
     - high
     - The interface specification (section 3.1) has the controller keep
       W/R# low for two clocks after the last data-output cycle, which
       tDQSHZ, measured from W/R#, needs once the drivers follow it; the
       bench's controller does so and gives up a launch once it has raised
       W/R#.
     - The existing check that the drivers stay on through the last byte's
       window, on every output of every run.
   * - L1
     - After SYNC the FPGA could resend FILL or DONE frames of old tags,
       which would count as header errors without a fault.
     - low
     - No change. The FPGA drops every answer not yet sent on SYNC
       (protocol rule 5). The sentence of the interface specification that
       read as a resend after SYNC gives the order of the chip's own
       frames and now says so.
     - The link_errors run and the link soft reset cases of the repairs
       run.
   * - L2
     - The reset table said that the link soft reset clears the tags.
     - low
     - The table names the tag states, and the generation bits are cleared
       by rst_n and BIST alone.
     - The repairs run (generation after a link soft reset).
   * - L3
     - The interface still freed a program buffer at its ACK.
     - low
     - Section 4.5 and protocol rule 1 give the ACK and the DONE.
     - The repairs run (cache program across a link soft reset).
