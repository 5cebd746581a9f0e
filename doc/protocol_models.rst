.. ============================================================================
.. protocol_models.rst  Murphi models of the link and read protocols
.. ============================================================================

========================
Protocol Models (Murphi)
========================

.. sectnum::

Overview
========

Two protocols of NFE-1 are checked with Murphi before the RTL of
``lun_engine`` and ``host_link`` is written. The first is the message protocol
between the LUN engines, the chip's link end and the FPGA: tags, buffer
ownership, go-back-N replay and the two resets. The second is the core read
pipeline from the grant to the staging FIFO, the head registers and the front
end, cycle by cycle, with an ONFI clock that may stop. Each model is checked
for data, ownership, order and deadlock. Every rule that the models forced
into the protocol is listed in section 5, and every counterexample is a
bench scenario in section 6.

The models run with ``make model`` from the repository root, which calls
``make -C murphi model``. The target needs the Debian package ``rumur``
(``apt-get install rumur``) and stops with a message when it is missing. The
generated verifier is compiled with ``cc -O2 -mcx16`` and run with two
threads. A model that does not finish within 300 s fails the target and must
be cut down. Outputs and logs are written to ``build/murphi``. The target
does not run in CI.

The read pipeline model is checked in two variants of the head hold, set by
the constant ``HOLD_ASYNC`` in the same file. ``make model`` runs the
variants below.

.. table:: Runs of ``make model``

   ======================  ==============  =====================================
   run                     ``HOLD_ASYNC``  passes when
   ======================  ==============  =====================================
   ``link_messages``                       no error is found
   ``read_pipeline_1_1``   true            no error is found
   ``read_pipeline_1_0``   false           the check stops on ``stale head word
                                           output``
   ======================  ==============  =====================================

The release 1.0 run fails when it finds no error, when it stops on another
error or when it runs past the limit. Its trace is written to
``build/murphi/read_pipeline_1_0.trace``. ``make -C murphi model-list`` runs
the 1.1 variant with ``LIST_RULE`` set, which checks the list load rule as
the interface specification first gave it, and fails as it should: the
specification now gives the outcome that the model found (rule 17).

Message model
=============

Contents
--------

``murphi/link_messages.m`` contains the parts below. A frame that arrives in
a state that does not expect it stops the check with an error.

.. table:: Parts of the message model

   =====================  ======================================================
   part                   modelled behaviour
   =====================  ======================================================
   LUN engines 0 and 1    page read, page program, block erase, FFh at any time
                          while busy, R/B# as the engine's idle state
   tag table              per LUN: slot state (free, outstanding, cancelled),
                          request type, generation bit
   chip sender            window of ``WINDOW`` frames, go-back-N, replay timer,
                          SYNC while the link is down
   chip receiver          expected sequence number, ACK and NAK register,
                          fill in progress with its buffer
   FPGA                   sender and receiver like the chip, answers READ_REQ
                          with FILL and PROG or ERASE_REQ with DONE
   wires                  one per direction, in order; any frame can be lost or
                          have its header corrupted (dropped), a FILL or PROG
                          payload can be corrupted (NAK)
   link soft reset        aborts every request of both LUNs, SYNC exchange,
                          engines issue again with new tags
   =====================  ======================================================

The data in a buffer is tracked as the number of the request that wrote it,
so a page that lands in the wrong buffer, or a PROG frame that carries other
data, is seen by the check. Sequence numbers carry a hidden lap bit, so a
frame taken out of order is seen even where the sequence number wraps.

Sizes
-----

The model is checked at the sizes in the table below. Sequence numbers are
counted modulo 4 with a window of 2 frames, which keeps the distinction
between a repeated frame and a gap that the 8-bit field with its window of 8
frames has.

.. table:: Message model sizes

   ===============================  =========  ===========
   item                             model      chip
   ===============================  =========  ===========
   LUNs                             2          2
   planes and buffers per LUN       1          2 and 4
   tag slots per LUN                1          4
   generation bits                  1          1
   sender window (frames)           2          8
   sequence number modulus          4          256
   frames on a wire                 1          not bounded
   operations of LUN 0 and LUN 1    2 and 1    not bounded
   link soft resets                 1          not bounded
   ===============================  =========  ===========

Left out
--------

The following are not in the model:

* two-plane and cache operations, and the second buffer of a plane, because a
  plane with one buffer already shows every ownership conflict between a fill,
  a program and a reset;
* busy timers, because they only delay R/B# and the model lets any order of
  events happen;
* framing below the frame level (valid, stop, CRC words), which is reduced to
  the three outcomes of a received frame: good, header error, payload error;
* an FPGA queue beyond its window: an FPGA that has no room for an answer
  leaves the request unacknowledged and the chip's replay brings it again;
* a reset of the FPGA's own link end, and ``rst_n`` while the FPGA keeps its
  state (the model starts with the link up and both ends at sequence 0).
* the cancel of a fill in progress: the model ends the fill at its payload
  CRC word, while the chip stops writing at once and its remaining words are
  discarded (rule 4).

The replay timer of each end expires only while both wires are empty and no
ACK or NAK is still due. This stands for the rule that ``LINK_TIMEOUT`` is
longer than the longest round trip, two fill frames (4,362 host clocks) and
an ACK. The counterexamples in section 5 were found at larger sizes (two tag
slots per LUN, two frames on a wire, no operation or reset bound), which no
longer finish within 300 s.

Read pipeline model
===================

Contents
--------

``murphi/read_pipeline.m`` steps the core clock and the ONFI clock as two
separate rules. The core clock takes at least one cycle between two ONFI
clock cycles, because 120 MHz is more than twice 50 MHz. One core cycle
writes S3, moves the words in G, S0, S1 and S2 on, grants one word, loads
one position into each injector window, takes one command from the command
FIFO, updates R/B# and registers the head hold. One ONFI cycle drops one
stale staging entry per target, shifts the hold synchronizer and carries one
controller action. The pop count of each staging FIFO reaches the core after
any delay.

The controller may stop CLK after any ONFI cycle and restart it at any time,
since every bus cycle of the model ends with the rising edge that takes it
in. Any number of core cycles may pass while CLK is stopped. A list load on
the SPI port starts and ends at any time, once per run.

The head hold is set in the core while a column change's head words are not
all written and the LUN's list is loading, and it is cleared after
head_done. The front end reads a head word as missing while its held flag is
set. The two variants differ only in how the hold reaches that flag.

.. table:: Head hold crossing of the two variants

   =============  ==============================================================
   variant        held flag in the ONFI domain
   =============  ==============================================================
   release 1.0    two-stage synchronizer of the hold on ``onfi_clk``, so the
                  flag rises and falls on the second ONFI edge
   release 1.1    set at once when the hold rises, without an ONFI edge, and
                  cleared on the second ONFI edge after the hold falls (a
                  two-stage synchronizer of the released level whose stages
                  are cleared while the hold is set)
   =============  ==============================================================

.. table:: Parts of the read pipeline model

   ======================  =====================================================
   part                    modelled behaviour
   ======================  =====================================================
   G                       grants a word of one target against its credit
                           (free staging entries less words in G to S3); head
                           words need no credit; the injector hold rule; no
                           grant while the target's list loads
   S0, S1, S2, S3          one register each, no stall
   head registers          written from S3 for the first words of each stream,
                           kept until the next stream overwrites them
   head hold               set while a column change's head words are not
                           written and the list loads, cleared after
                           head_done, crossing as in the 1.0 or 1.1 variant
   staging FIFO            per target, each entry with its stream number
   front end               outputs head words, then staging words of its
                           stream; drops entries of another stream whenever
                           the clock runs
   injector                window of 2 comparators, seek on every stream
                           start, refill of one position per core cycle
   list load               clears the window and stops tracking; a stream
                           that starts during the load seeks when it ends,
                           any other stream goes on without flips
   controller              page read, change read column, FFh, ONFI soft
                           reset, reading words, waiting for R/B# and tCCS,
                           stopping and restarting CLK between bus cycles
   ======================  =====================================================

Sizes
-----

The table below gives the model's sizes against the chip's.

.. table:: Read pipeline model sizes

   ==================================  =========  ===========
   item                                model      chip
   ==================================  =========  ===========
   targets                             2          2
   page length (words)                 3          544
   head words                          1          4
   staging entries per target          2          8
   stream number modulus               4          16
   stages from the grant to S3         5          5
   comparators (``INJ_COMPARATORS``)   2          15
   list positions per page             3          511
   list loads                          1          not bounded
   controller commands                 3          not bounded
   ==================================  =========  ===========

The list of every page puts two positions in word 0, which fills the window,
and one in word 2, so both the full-window rule and the terminator rule are
used.

Left out
--------

Bytes within a word, DQS and the DDR output are not modelled: a word
leaves in one ONFI cycle. The time bounds (tCCS, the 5-clock first-data
bound) are not measured here, since the model has no time. The SRAM port
arbitration with the link's fills and program reads is left out: a read port
cycle that is taken by another user only delays the grant.

tCCS is modelled as the core having run enough cycles. It ends once the
column change has been taken and the head words are written or the hold is
set. With CLK running, tCCS also waits until the held flag agrees with the
hold, which stands for a tCCS that exceeds the restaging time by at least
two ONFI clocks. With CLK stopped, no such edges are given. The margin
itself is not checked here.

The model was cut from four to three controller commands (ONFI soft reset
included) when the grant stage, the head hold and the free clock stop were
added, because the 1.1 run then took over 300 s in its liveness pass. A
sequence such as read, column change, FFh and read again is therefore not
explored. The following are also left out:

* the two-cycle wait of ``column_wait`` before head_done is looked at,
  because the model clears its head_done at the command;
* metastability of the held flag, because the model sets the 1.1 flag
  between two ONFI edges and never at one;
* a new list with other positions, because the model loads the same list
  again and checks only whether a word is flipped by it;
* a list rejected by the loader.

Properties
==========

Both models check the properties in the table below.

.. table:: Checked properties

   ==================  ==========================================================
   model               property
   ==================  ==========================================================
   message             a fill is written only into the buffer of the
                       outstanding request that its tag names (ownership)
   message             a program buffer is not written before its PROG frame
                       is acknowledged (ownership)
   message             R/B# rises after a read only on a fill accepted with a
                       good payload, holding the page of that read (data)
   message             a PROG frame carries the data of its own request (data)
   message             each receiver accepts frames exactly in send order
                       (order)
   message             FILL, DONE, ACK, NAK and SYNC arrive only in states
                       that expect them
   message             every operation of each LUN can complete from every
                       reachable state (liveness, no deadlock)
   read pipeline       the staging FIFO never overflows
   read pipeline       a word of an old stream is never output as a word of
                       the current stream (data)
   read pipeline       the front end never outputs a head word of another
                       stream or column (stale read, data)
   read pipeline       each word granted while the injector tracks the list
                       carries the flips of every listed position in it (data)
   read pipeline       with ``LIST_RULE``, a stream whose list load starts
                       before its head words are staged gets the list's flips
                       (data; the earlier rule, which rule 17 replaced)
   read pipeline       R/B# of each target rises from every reachable state,
                       also with the ONFI clock stopped (liveness)
   read pipeline       every read of target 0 can complete (liveness)
   ==================  ==========================================================

Liveness is checked as Rumur's ``liveness`` property: from every reachable
state a state that meets it can be reached. Deadlock detection is set to
states without any enabled rule.

Protocol Rules
==============

The rules below were forced by the models. They are part of the
specification of ``lun_engine``, ``host_link``, ``page_store`` and
``onfi_cdc``.

Link
----

1. **Program buffer release.** After 10h, R/B# rises, and the program buffer
   is released, only when DONE for the tag has arrived and the PROG frame has
   been acknowledged. DONE alone is not enough: its ACK may be lost, and a
   replay would then send whatever the controller has written into the
   buffer. A lost ACK is repaired by the replay timer: the chip sends the
   PROG again, the FPGA sees a repeated sequence number and answers with ACK.
   The ACK alone is not enough either, because a link soft reset sends an
   acknowledged PROG again (rule 6).
2. **FFh and program frames.** FFh cannot remove a PROG frame from the
   replay window, since that would leave a gap in the sequence. The LUN's
   R/B# after FFh therefore also waits until every PROG frame of that LUN is
   acknowledged (``cancel_done`` covers it).
3. **Cancelled tags.** FFh marks every outstanding tag of its LUN as
   cancelled, not free. A cancelled tag stays reserved until its answer
   (FILL or DONE) arrives. That answer is checked like any other frame,
   acknowledged in sequence (NAK on a bad payload), its payload discarded,
   and the slot is then free. An engine that finds no free slot waits. A FILL
   or DONE whose tag is neither outstanding nor cancelled with the same
   generation cannot occur in a correct system; it is acknowledged in
   sequence, discarded and counted as a header error.
4. **Fill in progress.** A fill that is being written when its tag is
   cancelled stops writing at once and its remaining words are discarded, so
   ``cancel_done`` does not wait for its payload CRC word. The buffer content
   is undefined. A fill with a bad payload CRC leaves the buffer undefined,
   the tag stays outstanding and the replayed FILL writes the buffer again.
5. **Link epoch.** SYNC carries a link epoch in bit 0 of its sequence field.
   The chip inverts the epoch on a link soft reset that finds the link up. A
   soft reset while the link is still down keeps the epoch. The FPGA resets
   its sequence numbers, its replay window and all answers not yet sent on
   every SYNC, and answers with a SYNC of the same epoch. The chip takes the
   link up only on a SYNC with its own epoch. Until then it ignores every
   other frame, and while the link is up it ignores SYNC.
6. **Requests after a link reset.** All slots are free after a link soft
   reset, because the FPGA discards its answers on SYNC. Once the link is
   up, the engines issue every outstanding request again, an acknowledged
   PROG included, each with a new generation of its slot. The generation
   bits are cleared by ``rst_n`` and BIST, never by the link soft reset. A
   program or erase may so be carried out twice on the FPGA, which is
   harmless.
7. **Replay timer.** On expiry the sender sends again from the oldest
   unacknowledged frame. While the link is down the chip sends SYNC again.
   ``LINK_TIMEOUT`` must be longer than the longest round trip.
8. **Repeated frame or gap.** A frame with a good header whose sequence
   number is up to ``WINDOW - 1`` ahead of the expected one is a gap and gets
   NAK(expected). Any other wrong number is a repeated frame and gets
   ACK(expected).
9. **Answer room at the FPGA.** The FPGA may leave a request unacknowledged
   while it has no room for the answer. The chip's replay brings the request
   back.

Read pipeline
-------------

10. **S3 stream check.** S3 writes a word into the head registers or the
    staging FIFO only if its stream number equals the target's current
    stream in the core. Otherwise the word is dropped, which also returns its
    credit.
11. **ONFI soft reset.** The core side of the ONFI soft reset
    (``onfi_core_rst_n``) also clears the valid bits of S0 to S3 of both
    targets, the head registers and the injector windows. Stream numbers
    start again at 0 after this reset, so a word still in flight would carry
    the number of the next stream.
12. **Head words and R/B#.** Head words need no credit, and R/B# after a
    read waits only for the head words, the busy timer and the fills. R/B#
    therefore rises with the ONFI clock stopped and the staging FIFO full of
    entries of the old stream. The front end drops those entries once the
    clock runs, while it outputs the head words.
13. **Injector terminator.** The terminator is loaded into the window like a
    position. S0 issues a word when the window reaches past it, holds the
    terminator, or is full.
14. **Grant during a list load.** The grant stage gives no word of a LUN
    while its list loads. A column change whose head words are not all
    written when the load starts therefore cannot finish its restaging
    within tCCS, and the head hold stops the front end instead.
15. **Head hold crossing.** The held flag in the ONFI domain must be set
    without an ONFI edge as soon as the hold rises, and may clear on the
    second ONFI edge after the hold falls (release 1.1). A synchronizer that
    needs ONFI edges to set the flag (release 1.0) lets the first data edge
    after a CLK restart read the old head word, because CLK may stop after
    the E0h cycle for the whole of tCCS.
16. **tCCS margin.** With CLK running, tCCS must exceed the restaging time,
    or the time until the hold is set, by at least two ONFI clocks, so that
    the held flag has settled before data output begins.
17. **List load after the seek.** The injector clears its tracking at the
    load start and searches again at the load end only for a seek that came
    during the load, so a load that starts after the stream's seek leaves
    the rest of the stream without flips. The interface specification first
    applied a list to a stream whose load started before its head words were
    staged. It now counts a load that starts after the stream began as
    loaded mid-stream, with the rest of the stream carrying no flips, and
    gives the windows where the order is free (section 6).

Bench Scenarios
===============

Each counterexample is a bench scenario below. Scenarios 1 to 4 come from
counterexamples 1 to 4 of the message model, and scenario 5 from
counterexamples 5 and 6 of the read pipeline model (section 7). Scenarios 6
and 7 were not counterexamples, but they are the cases that the read pipeline
model shows to be safe only because of rules 10 to 12. Scenarios 8 and 9
come from counterexamples 7 and 8.

1. **FFh before the PROG acknowledgement.**

   a. LUN 0: 80h, address, data A, 10h.
   b. The FPGA model receives the PROG frame and does not send its ACK.
   c. FFh to LUN 0 before ``LINK_TIMEOUT`` expires.
   d. Check that R/B0# stays low until the replayed PROG has been
      acknowledged, and that the FPGA has seen the PROG data A only.
   e. 80h, address, data B, 10h to LUN 0, and check that B is programmed.

2. **DONE before the PROG acknowledgement.**

   a. LUN 0: 80h, address, data A, 10h.
   b. The FPGA model accepts the PROG, drops its ACK and sends DONE.
   c. Check that R/B0# stays low after DONE, rises only after the replayed
      PROG is acknowledged, and that the FPGA does not program twice.
   d. Program data B into the same plane and check B on the FPGA.

3. **Link soft reset with a repeated SYNC.**

   a. Link soft reset. The FPGA model holds its SYNC answer until the chip
      has sent SYNC a second time (replay timer), then answers both.
   b. LUN 1: 80h, address, data, 10h as soon as STATUS shows the link up.
   c. A second link soft reset right after the PROG frame is sent.
   d. Check that the chip ignores the late SYNC answer and the FPGA's ACK for
      the old PROG, comes up on the SYNC of the new epoch, sends the PROG
      again with sequence 0, and that the program completes once.

4. **Late fills after repeated FFh.**

   a. The FPGA model holds every FILL.
   b. On LUN 0, nine times: 00h, address of page k, 30h, then FFh.
   c. 00h, address of page C, 30h.
   d. The FPGA model sends the held FILLs in order, then the fill of page C.
   e. Check that the late FILLs are acknowledged and discarded, that the last
      read waits for a free slot, and that the data out is page C.

5. **ONFI soft reset with words in flight.**

   a. Target 0: 00h, address of page A, 30h.
   b. Set the ONFI soft reset bit in CTRL at each core cycle offset from the
      first S0 issue of page A to the last head word, one run per offset.
   c. Target 0: 00h, address of page B, 30h, wait for R/B0#, read the page.
   d. Check that every byte equals page B with its flips.

6. **New read with the clock stopped.**

   a. Target 0: read page A and stop after 2,000 bytes.
   b. 00h, address of page B, 30h, then stop ``onfi_clk``.
   c. Check that R/B0# rises with the clock stopped.
   d. Start the clock, give status and 00h, and check that the first data
      launch comes within the 5-clock bound and that all bytes are page B.

7. **Column change with old entries staged.**

   a. Target 1: read page A, take 64 bytes.
   b. 05h, column 2,048, E0h, wait tCCS, read 256 bytes.
   c. FFh, then 00h, address of page B, 30h, and read the whole page.
   d. Check the bytes against page A from column 2,048 and then page B,
      with the flips at the densest list.

8. **List load during a column change, CLK stopped.**

   a. Target 0: read page A and take 64 bytes.
   b. Start a position list load on LUN 0 and keep it open.
   c. 05h, column 2,048, E0h, give the rising edge that takes E0h in, then
      stop ``onfi_clk`` for tCCS.
   d. Restart the clock and begin data output on the first rising edge.
   e. Check that the output stalls until the list ends and then gives page
      A from column 2,048 with the new list's flips, never the head words of
      column 0.

9. **List load during the seek of a read.**

   a. Target 1: 00h, address of page A, 30h.
   b. Start a position list load on LUN 1 at each core cycle offset from
      30h to the last head word staged, one run per offset.
   c. Wait for R/B1# and read the page.
   d. Check each byte against the outcome of the concurrent-request table:
      the new list's flips where the load started before the fill was
      accepted, else the read loaded mid-stream (rule 17). The bench's
      ``seek_window`` cases of the inject run sweep these offsets.

Results
=======

The figures below were measured with ``make model`` and
``make -C murphi model-list`` on two threads. A run that stops on an error
reports the states explored until then, which vary with the order in which
the threads work (187,726 and 579,657 states were seen for the 1.0 variant).

.. table:: Model runs

   ========================  ============  ===============  ========  ============================
   run                       states        rules fired      time      result
   ========================  ============  ===============  ========  ============================
   ``link_messages``         13,178,707    66,317,198       164 s     no error
   ``read_pipeline_1_1``     2,546,620     11,274,996       60 s      no error
   ``read_pipeline_1_0``     187,726       554,463          1 s       stale head word output, as
                                                                      expected (counterexample 7)
   ``read_pipeline_list``    785           1,533            0 s       word misses the flips of its
                                                                      list (counterexample 8, rule 17)
   ========================  ============  ===============  ========  ============================

Before the cut to three commands, the 1.1 variant explored about 8.9 million
states in 90 s and was stopped at 300 s in its liveness pass.

The 1.0 counterexample runs as follows. Target 1 reads a page, so its head
register holds word 0 of that stream. A list load starts on LUN 1 and the
controller sends 05h-E0h for column 1. The core takes the column change
while the list loads, so the grant gives no head word, and the head hold
rises one core cycle later. No ONFI edge follows before the controller stops
CLK, and tCCS ends with the clock stopped. On the first edge after the
restart the held flag is still clear, since its synchronizer has not been
clocked, and the front end outputs word 0 of the old read as word 1 of the
column. The 1.1 variant sets the flag as the hold rises, and the same step
reads the word as missing. The trace of one run has 21 steps after the start
state, the last ones below.

.. code-block:: text

   Rule "list load starts", t: 1 fired.
   Rule "R/B# seen", t: 1 fired.
   Rule "controller change read column", t: 1 fired.
   Rule "core clock", pick: 2 fired.
   Rule "core clock", pick: 2 fired.
   Rule "controller stops the clock" fired.
   Rule "tCCS elapsed with the clock stopped", t: 1 fired.
   Rule "controller restarts the clock" fired.
   Rule "controller reads a word", t: 1 fired.

The list rule counterexample is shorter. Target 0 reads a page, the core
takes the read and seeks. A list load starts and ends before the first
grant. No seek came during the load, so the injector does not track the
list, and word 0 is granted without its two flips.

The counterexamples below were found by the first runs, each with the length of its trace.

.. table:: Counterexamples found

   ====  ===============  ====================================================
   no.   model            first failure
   ====  ===============  ====================================================
   1     link_messages    program buffer written before its PROG was
                          acknowledged (FFh during program), 5 steps
   2     link_messages    program buffer written before its PROG was
                          acknowledged (ACK lost, DONE delivered), 11 steps
   3     link_messages    acknowledgement outside the window after two link
                          soft resets and a stale SYNC answer, 18 steps
   4     link_messages    fill lands in another request's buffer after two
                          FFh and a reused tag, 17 steps
   5     read_pipeline    old stream data output as new stream word: a word
                          in S3 during an ONFI soft reset is written after
                          it, 22 steps
   6     read_pipeline    the same with the S3 stream check: the word in S2
                          carries stream 1, which the next read uses again
                          after the reset, 26 steps
   7     read_pipeline    stale head word output in release 1.0: the hold
                          rises while CLK is stopped through tCCS, and the
                          first edge after the restart reads the old head
                          word, 19 to 22 steps by run
   8     read_pipeline    word misses the flips of its list: a list load
                          between the seek and the first grant leaves the
                          stream untracked, 6 steps (rule 17)
   ====  ===============  ====================================================
