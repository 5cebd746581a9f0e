===============================
NFE-1 Design Specification
===============================

1 Design
========

NFE-1 poses as a two-target NV-DDR NAND device to an SSD controller on an
emulation board. An FPGA behind it holds the array image and exchanges pages
with the chip over a 16-bit host link. The chip keeps the page and cache
registers of both targets in SRAM, runs the NAND command set, drives R/B#
from programmable busy timers and flips programmed bits on data output.

Each target holds one LUN with two planes. LUN 0 answers on CE0# and R/B0#,
LUN 1 on CE1# and R/B1#. The bus works in NV-DDR only, from reset on, so the
board sets up the controller for NV-DDR. What is seen at the pins and in the
registers is specified in the NFE-1 Interface Specification. This document
specifies the structure behind it.

The chip is built in IHP SG13G2 as one flat core inside a ring of 81 pads,
with seal ring and fill. The core holds about 31,000 cell instances and
twelve SRAM macros.

2 Clocks and resets
===================

2.1 Clock domains
-----------------

The three clock sources are mutually asynchronous. Every crossing goes
through a synchronizer, a sampled copy or an asynchronous FIFO with
Gray-coded pointers. The table lists the clock names used in the constraints.

============ ==================== ========== =================================================
SDC clock    Source               Period     Logic
============ ==================== ========== =================================================
core_clk     pin core_clk         8.333 ns   LUN engines, page store, injectors, link core
                                             side, SPI, BIST
onfi_clk     pin onfi_clk         20 ns      front end, read side of the staging FIFOs, write
                                             side of the command FIFO; both edges carry data
host_clk     pin host_in_clk      10 ns      link receiver and transmitter
host_out_clk port host_out_clk    10 ns      generated from host_clk, forwarded with the data
============ ==================== ========== =================================================

Setup uncertainty is 3% of each period (0.25, 0.60 and 0.30 ns) and hold
uncertainty 50 ps.

2.2 Crossings
-------------

Every signal that passes between clock domains uses one of the structures
below.

=============================== ============= ==================== ========================================
Crossing                        From          To                   Structure
=============================== ============= ==================== ========================================
command, address, data-in       onfi_clk      core_clk             async FIFO, 16 x 19 bits
staging words, per target       core_clk      onfi_clk             async FIFO, 8 x 68 bits
head words, per target          core_clk      onfi_clk             static registers, read only after R/B#
                                                                   rises, tCCS has passed or the head
                                                                   hold has fallen
head hold, per target           core_clk      onfi_clk             two stages cleared at once by the hold,
                                                                   released in two ONFI clocks
status bytes of both LUNs       core_clk      onfi_clk             sampled copy, 16 bits
read ID bytes                   core_clk      onfi_clk             sampled copy, 40 bits
ready level, per LUN            core_clk      onfi_clk             two-stage synchronizer
stream start, per target        core_clk      onfi_clk             static registers, as the head words
underrun events                 onfi_clk      core_clk             toggle and synchronizer
inbound link words              host_clk      core_clk             async FIFO
outbound link words             core_clk      host_clk             async FIFO
WP#, SPI pins, bist_mode        pins          core_clk             two-stage synchronizer
resets                          rst_n, soft   each domain          asynchronous assertion, two-stage
                                resets                             synchronous release
=============================== ============= ==================== ========================================

A sampled copy carries a value that the ONFI domain must show as it stands
now, whether CLK has run all along or has just restarted. The core side
republishes the value into one register whenever it differs, at most once
in 3 core cycles (25 ns). Each bit passes a two-stage synchronizer on every
rising CLK edge, and one more register keeps the sample before. The front
end takes the newest sample when it equals the one before, and otherwise the
value last taken. A sample caught while the register changes may mix old and
new bits. The constraints bring every bit to its first stage within 3 ns, so
a sample can catch a change only within about 3 ns after it, and two changes
25 ns apart can never both be caught by two samples 20 ns apart. Two equal
neighbouring samples are therefore always a value that the register held.
Only where CLK stops between two samples can both be caught, and they then
agree only if every changed bit of both resolves alike.

A value published before rising edge n-2 is shown by a data-output cycle at
edge n, which reads the samples taken at edges n-2 and n-1. No update waits
for an edge while a newer value stands in the core. From a confirm taken in
at 20 ns, the status register changes at about 70 ns and is published by
95 ns at the latest, so a status read begun tWB (100 ns) after the confirm
shows it, because its data-output cycle comes at least two edges after the
command.

The head words are the only data read across clocks without a pointer.
They are written only while the target's R/B# is low, within tCCS of a
column change, or while the target's head hold is set. The controller reads
them only after R/B# rises or tCCS has passed, and the front end takes none
while its held flag is set. The hold sets that flag without an ONFI clock
edge, and the flag falls two ONFI clocks after the hold, which itself falls
at least one core cycle after the last head word is written.

2.3 Resets
----------

The chip has one reset pin, rst_n, which asserts asynchronously in all three
domains and is released through a two-stage synchronizer in each domain. Two
soft resets in the SPI CTRL register reset one domain alone. Each soft reset
is a pulse of exactly 32 core cycles, asserted asynchronously into the
synchronizers of the logic it clears.

================= ============================================= ============== ==========================================
Reset             Asserted by                                   Minimum length What it clears
================= ============================================= ============== ==========================================
core_rst_n        rst_n                                         200 ns         memory BIST
func_core_rst_n   rst_n, bist_mode                              200 ns         LUN engines, page store, injectors, SPI
onfi_rst_n        rst_n, bist_mode, ONFI soft reset             32 core cycles front end, read side of staging FIFOs,
                                                                               write side of the command FIFO
onfi_core_rst_n   rst_n, bist_mode, ONFI soft reset             32 core cycles core side of the ONFI FIFOs, head
                                                                               registers, stream numbers
host_rst_n        rst_n, bist_mode, link soft reset             32 core cycles link receiver and transmitter
link_core_rst_n   rst_n, bist_mode, link soft reset             32 core cycles link protocol, sequence numbers, tag
                                                                               states (the generation bits are cleared
                                                                               by func_core_rst_n)
================= ============================================= ============== ==========================================

The minimum length of rst_n, 200 ns, covers 24 core cycles, 20 host clocks
and 10 ONFI clocks where CLK runs. Assertion is asynchronous, so every flop
clears even with a clock stopped. The ONFI domain is released on the second
CLK edge after CLK starts, so the controller gives 4 CLK cycles with both CE#
high before its first command. The 32-cycle soft reset pulse outlasts the
two-stage release of the core side (2 cycles). It also outlasts the five-cycle read path: the LUN engine
stops its streams for as long as the ONFI soft reset lasts, and the staging
FIFOs' write side is held in reset, so no word that was in flight when the
reset began can be staged after it with a stream number that the restarted
count uses again.

The RESET command (FFh or FCh) is a functional reset of one LUN. It cancels
the LUN's outstanding link requests by tag, advances its stream number and
keeps R/B# low until tRST has passed and the link has released the LUN's
buffers.

2.4 Modes
---------

The modes func, shift, capture and bist are selected by test_mode, scan_en
and bist_mode, as the NFE-1 Interface Specification gives. Sign-off times each
mode at the slow corner (1.08 V, 125 C) with 5% on-chip variation and checks
hold at the fast corner as well. In test mode every reset synchronizer passes
rst_n straight through, and scan_en opens every clock gate. While bist_mode
is high the functional logic of all three domains is held in reset, so R/B#
stays low and host_in_stop stays high. BIST overwrites every SRAM, so rst_n
must be pulsed after leaving BIST, and the position lists are then empty
until they are loaded again.

2.5 Clock trees
---------------

Each clock pad drives one sg13g2_buf_16 on the core edge in front of it, and
the tree of its domain starts from that buffer. The registers that time the
ONFI ports, the DDR output mux selects and the host_in_stop flop hang on
branches of a single buffer below their root instead of on the tree, so
that their clock arrivals differ only by the wires of one branch.

The DQ and DQS pad drivers take their enable from gates on the W/R# and
CE# pins rather than from a register, because W/R# may fall up to 9 ns after
a rising edge and a registered enable would then come on up to a whole CLK
period later, past tDQSD (18 ns). The gates also take one register of the
front end that comes out of reset high, so the drivers stay off while the
ONFI domain is in reset. The constraints bound the path from each pin to the
pads at every corner.

The ONFI port registers must stand within 0.6 ns of the mean arrival of the
whole ONFI domain. The clock input pad passes the falling CLK edge later
than the rising one, by 0.59 ns at the slow corner, 0.38 ns at typical and
0.25 ns at fast, a property of the pad cell itself. The falling-edge port
registers take that later edge through an inverter branch, and each
rising-edge branch starts with four lightly loaded sg13g2_buf_1, 0.41 ns at
the slow corner, so that both edges' registers sit near the domain's mean at
every corner.

The constraints hold every pin of a clock network, from the core side of its
pad on, to a transition of 0.23 ns at every corner. The value follows from
the figures below, all read from the kit's slow, typical and fast Liberty.

============================================= =========================================
Figure                                        Value
============================================= =========================================
Input transition range of the clock cells'    0.0186 to 2.5074 ns, with index points at
tables (sg13g2_buf_*, scan flops, clock gate)  0.174 and 0.329 ns
Clock-to-output of the scan flop against      0.44 ns per ns at the slow corner (0.435
clock transition                              to 0.469 ns from 0.097 to 0.174 ns)
Buffer output transition, slow over typical   1.54 (sg13g2_buf_8, 0.312 pF, 0.174 ns in)
Clock pin transition at the typical corner    150 ps, which sign-off requires at every
                                              register clock pin
Skew aim of the trees                         0.15 ns
============================================= =========================================

A limit L at the slow corner corresponds to L / 1.54 at the typical corner,
so L must stay at or below 1.54 x 150 ps = 0.231 ns for the register clock
pins to meet sign-off's typical figure. Between leaves at the fastest
transition, about 0.05 ns, and leaves at L, the flops' clock-to-output
differs by 0.44 x (0.23 - 0.05) = 0.079 ns, which is half the skew aim. The
limit also lies between two characterized points of every clock cell's
tables, so no delay of the tree is extrapolated. The tree builder aims its
leaves at 0.20 ns, below the limit, so that the routed wires fit. After the
tree is built, every tree buffer whose loads see more than 60 % of the limit
on estimated wires is sized up, or gets a repeater where it is already an
sg13g2_buf_16, before any hold repair, since extracted wires read up to 1.3
times the estimate's transition on long tree nets. The
board's driver sets the transition at the clock ports and the pads' outside
pins, so these are outside the limit.

3 Units
=======

The core contains the units below, one module per file. SRAMs, clock gates,
synchronizers and pads sit behind wrappers. The cell figures are the plan's
estimates, which add up to 31,000 instances.

================== ========= ==================================================================== =====
Unit               Domain    Function                                                             Cells
================== ========= ==================================================================== =====
onfi_frontend      onfi      bus decode, data in, DDR data out with DQS, status, ID and feature     2,500
                             output from ONFI-domain copies
onfi_cdc           onfi/core command FIFO, two staging FIFOs (8 x 64 bits), head registers,         3,000
                             status and ID mirrors
lun_engine x2      core      command sequencer, addresses, busy timers, status, buffer roles,       5,000
                             link requests
page_store         core      ten SRAMs, write arbitration, read path G, S0 to S3, parameter page   6,000
error_injector x2  core      position list SRAM, window of INJ_COMPARATORS positions, flip mask     5,000
host_link          host/core framing, CRC-16, ACK and NAK with replay, tags, async FIFOs            5,000
spi_regs           core      SPI slave oversampled in core_clk, register file                       2,500
mbist              core      March C- of all twelve SRAMs through their BIST ports                  1,500
clk_rst, pads      all       reset synchronizers, clock gates, test muxes, pad wrappers               500
================== ========= ==================================================================== =====

The size parameter INJ_COMPARATORS (4 to 16, planned 8) sets the comparators
per 64-bit word and with it the densest injection that the chip supports.
Its value is set after the first synthesis to come nearest 31,000 instances,
and the run records give the counts.

4 Memories and data path
========================

4.1 Buffers
-----------

Twelve single-port SRAMs are used, all with their BIST ports driven by
mbist.

=============================== ===== ===================================================
Macro                           Count Use
=============================== ===== ===================================================
RM_IHPSG13_1P_512x64_c2_bm_bist 8     page and cache register of each LUN and plane,
                                      4,096 bytes each
RM_IHPSG13_1P_256x32_c2_bm_bist 2     spare areas of one LUN, four of 256 bytes
RM_IHPSG13_1P_256x32_c2_bm_bist 2     error positions of one LUN, two 16-bit positions a
                                      word
=============================== ===== ===================================================

A page of 4,352 bytes is handled as 544 words of 64 bits, 512 main words and
32 spare words. A physical buffer is named {LUN, plane, phys}. Its main words
sit in one 512x64 macro, and its spare words in one quarter of the LUN's
spare macro, two 32-bit entries a word. A spare word is assembled from two
reads, so the whole page follows one word format.

The page and cache roles of a plane's two buffers swap on a cache operation
instead of copying. Each LUN engine keeps one role bit per plane. A fill
from the link writes into the buffer that the chip's own outstanding request
names, matched by tag. A buffer that holds program data is not reused until
the FPGA has acknowledged its PROG frame and answered it with DONE, so that
the PROG can be sent again with its data after a link soft reset. A cache
program therefore frees its cache buffer for the next 15h only when the
program before it has its DONE.

4.2 Write bus
-------------

All writes share one arbitrated 64-bit write bus with byte enables: program
data from both LUN engines and page fills from the link. The LUN engine
gathers the byte pairs of data input into whole words, so a word write
carries up to 8 bytes. One SRAM access per core cycle serves at most 0.1
writes per cycle of data input, 0.21 of fill, 0.21 reads of staging for both
targets and 0.21 of program read-out, which leaves ample margin.

4.3 Read path
-------------

The read path has a grant stage and four stages over six core cycles. The
SRAM's clock-to-output is 6.4 ns at the slow corner, so its output register
sits at the macro pins and nothing else shares that cycle. The macro
registers its own inputs as well, so the access stage S1 takes two cycles:
the macro's own input register, then the output register. The stages are
given below.

===== ====== ================================================================ ===========================
Stage Cycles Work                                                             Place
===== ====== ================================================================ ===========================
G     1      arbitration; the grant and its access fields registered in one   arbiter in the merge
             copy for each channel, one for the spare macros and one for the  region, copies at the spine
             merge region; write data and byte enables registered             exit
S0    1      address and control registered at the macro inputs from the      channel
             channel's copy; flip mask of the word taken from the injector
S1    2      SRAM access, then the per-macro output register; flip mask       channel; merge region
             carried along
S2    1      2:1 select of each facing pair, bank select over the pairs, the  channel, spine, merge
             two spare assemblers and the parameter page, and XOR with the    region
             mask, into the merge register
S3    1      write into the head registers or the staging FIFO of the         west, beside the front end
             target, or into the link's program read buffer
===== ====== ================================================================ ===========================

One round-robin arbiter grants one SRAM access per core cycle among six
requesters: program data of each LUN, page fills, the two targets' streams and
the program read. A requester sees its grant as ready in the same cycle, and
the grant of a stream is the issue of its injector. A spare word holds the
port for two cycles, so any requester waits at most 10 cycles.

The grant is registered before it goes down the spine. Each channel, the
spare macros and the merge region have their own copy of it, and the
registers at the macro inputs load from their own channel's copy alone, so
the spine carries only registered signals. Without the copies the arbiter's
decode reached all ten page and spare macros over about 1,000 um of spine in
the same cycle, and the placed design missed the core clock by 0.97 ns (run
place_03). The copies add one core cycle between grant and access. The
placed timing with the copies has not been measured yet. The grant
registers are listed below (registers of u_core.u_page_store).

============ ============================================ ===================================
Group        Registers                                    Loads
============ ============================================ ===================================
channel C1   g_channel[0].enable_q (one bit a bank),      page macro inputs of banks 0, 1, 4
             g_channel[0].write_q, g_channel[0].address_q and 5
channel C2   g_channel[1].enable_q, g_channel[1].write_q, page macro inputs of banks 2, 3, 6
             g_channel[1].address_q                       and 7
spare        spare_enable_q, spare_write_q,               spare macro inputs of both LUNs
             spare_address_q
merge region slot0_q, slot0_inject_q, slot0_rom_index_q   read slot, flip mask and ROM index
write bus    write_grant_q, write_data_q, write_be_q      din_q and be_q at the macro inputs
============ ============================================ ===================================

A spare word is two accesses of the spare macro in consecutive cycles, the
second made by the spare macros' own registers from the first. The arbiter
grants nothing in the cycle after a spare word, so every copy is empty while
the second access is set up, and the injector's mask, taken in S0 with the
lower half, is still that of the spare word.

The select is spread along the path so that the spine carries one read bus.
Facing SRAMs of one column share bit positions, so their 2:1 select sits at
the pins in the channel, and each side of a channel sends 64 wires into the
spine. Each channel then merges its west and east halves at the spine, and
channel C1's result meets C2's at the spine junction of C2.

The 2:1 select of each pair is a module of its own, bank_pair_select, made
of one sg13g2_mux2_1 per bit. Synthesis keeps library cells that the RTL
places, so the pairs survive as written. Left to synthesis, the select
paired a west bank with an east bank in its first gates and took 128 wires
from each side of a channel into the spine (run place_03). Each pair select
has its own register, which takes the read enable of the pair's odd bank
one cycle later, so the select net stays in the channel. The pairs are
listed below with their cells.

==== ===== ======= ============================================
Pair Banks Place   Cells
==== ===== ======= ============================================
0    0, 1  C1 west u_core.u_page_store.g_pair[0].u_select.g_bit[0..63].u_mux
1    2, 3  C2 west u_core.u_page_store.g_pair[1].u_select.g_bit[0..63].u_mux
2    4, 5  C1 east u_core.u_page_store.g_pair[2].u_select.g_bit[0..63].u_mux
3    6, 7  C2 east u_core.u_page_store.g_pair[3].u_select.g_bit[0..63].u_mux
==== ===== ======= ============================================

4.4 Streams, head registers and credits
---------------------------------------

Every read, column change, cache read step, parameter page read, RESET and
ONFI soft reset starts a new stream of the target. Both the front end and the
LUN engine count streams with a 4-bit number per target, advanced on the same
commands (30h, 31h, 3Fh, E0h, ECh, FFh, FCh) and cleared by the ONFI soft
reset, so no stream number crosses the clock boundary.

The first four words of every stream go into four head registers of the
target, which are clocked by core_clk and placed beside the front end. The
front end outputs them without a synchronizer, because R/B# rises, or tCCS
passes, only after they are written. Words 4 onward pass through the staging
FIFO, each entry tagged with its stream number. The front end pops and drops
entries of an older stream whenever CLK runs.

This keeps two cases working that a FIFO alone cannot serve. A new read while
the FIFO is full of an abandoned stream's words and CLK is stopped would
otherwise never get R/B# high, because only the front end can drain the FIFO.
A read whose controller starts data output on the third CLK edge after
restarting the clock, with no status command between, would otherwise
underrun while the write pointer is still being synchronized. The head
registers hold 16 CLK cycles of data, which covers the drain of eight stale
entries and the pointer synchronization.

A staging word of a target is granted only against a credit, which is the
target's free staging entries less its words in flight from grant to S3, so
one target never blocks the other. Head words need no credit. R/B# rises after a read only
when the busy timer has expired, every page fill of the operation (both
planes of a two-plane read) has been accepted with a good payload CRC, and
the head registers hold the stream's first words. Reads are granted and
roles swap only after those fills too.

The LUN engine alone decides whether a command is taken, since only it knows
whether its LUN is busy. It writes the start of every stream, the first word,
the byte pair within it and whether the stream is the parameter page, into
static registers of the target beside the head registers, under the same
rule, and the front end takes the output position from them. A column change,
a read or a parameter page read that comes while the LUN is busy then still
starts a new stream in both units, but from the position of the busy read's
own stream, as the engine restages it. The front end judges the address
cycle of read ID, get features and set features by each LUN's ready level,
which reaches it through a two-stage synchronizer, and ignores the cycle and
the set features parameters that follow where the level shows the LUN busy.
The level that the front end reads as it takes an address cycle in was
sampled on the command's own edge. R/B# had risen before a command that
waited for it, and after a confirm the next command comes only tWB later,
when the level has already fallen. Only a command sent while R/B# is low
and within two CLK edges of its rise sees a level that the engine no longer
has, so every address cycle carries the level into the command FIFO, and
the engine takes a get or set features only where it shows the LUN ready.
00h returns the output to page data at its own edge, busy or not, because
data output may follow on the next edge, where the level is not yet current.

A column change raises no R/B#, and a position list that is still loading
holds back its head words past tCCS, because the injector grants no word
while it loads. The LUN engine then sets the target's head hold, from the
E0h or from the start of the load, until the read sequencer reports every
head word of the new stream written. The front end treats a held head word
as missing, so the output underruns and counts in the UNDERRUN register
until the list ends and the head words are restaged. The hold is set only
for a column change with R/B# high, because R/B# already covers every other
stream.

The controller may stop CLK through tCCS and start data output on the first
edge after it, so the hold must reach the front end without an ONFI clock
edge. It clears both stages of its synchronizer (``sync_assert``) at once,
and the front end's held flag is the inverted second stage. When the hold
falls, the stages take the released level in on two ONFI clocks, as a reset
synchronizer does, so the flag falls in step with CLK. In test mode only the
reset clears the stages. The hold rises only between the E0h and the last
head word, while the controller does not read that target, so its
asynchronous edge never meets a front-end register that takes a byte. An
assertion in the front end fails in simulation where the held flag rises
outside a reset while the target is in page output mode and one of its
data-output cycles is registered, that is from the rising CLK edge that takes
in W/R# low with CLE, ALE and the target's CE# asserted to the next rising
edge. Only in that cycle do the output registers, the output position, the
staging pop and the underrun count load from the flag.

A page streams out in 2,176 ONFI clocks without a pause. An underrun is a
failure, since the controller sets the byte count by the clocks it gives. The
front end then holds DQS, so the failure shows as a pause at the pins, and
counts it in the UNDERRUN register.

4.5 Error injection
-------------------

Each injector keeps a window of the next INJ_COMPARATORS positions of its
list. Each comparator matches position[15:6] against the word index and sets
mask bit position[5:0]. Word w may be granted once the window, after dropping
positions of earlier words, holds a position past word w, holds the list's
end, or is full. A full window holds every position of word w, because the
loader rejects a list with more than INJ_COMPARATORS positions in one word.
The list SRAM gives two positions a cycle against a word slot of 9.6 core
cycles, so even 16 positions a word keep pace. On every start of data output
and every column change the injector finds the first position at or after
the column by binary search over the list, within tCCS together with the
restaging of the head words.

5 Host link
===========

The host link carries framed requests from the chip (READ_REQ, PROG,
ERASE_REQ) and answers from the FPGA (FILL, DONE), with ACK, NAK and SYNC in
both directions. The frame format, sequencing and replay rules are given in
the NFE-1 Interface Specification, section 4.

The receiver checks the header CRC before any payload word is written, so a
corrupted header can never direct a fill into the wrong buffer. A page fill
writes only into the buffer of the matching outstanding request tag.
Acknowledgements name the receiver's next expected sequence number, a NAK
makes the sender replay from that frame on (go-back-N), and a replay timer at
each end resends the oldest unacknowledged frame when no answer comes, so the
loss of any single frame, ACK and NAK included, is recovered. Frames are
delimited by valid alone, so after a bad header or a reset the receiver waits
for valid to fall before it looks for a header. Its copy of valid comes out
of reset high, so that a reset inside a frame is not taken for a gap. A FILL
or DONE in sequence whose tag is neither outstanding nor cancelled is
acknowledged, discarded and counted as a header error.

The link soft reset aborts every outstanding request of both LUN engines and
resynchronizes the sequence numbers with SYNC. The engines issue the aborted
requests again once the link is up, so operations complete normally. A PROG
that the FPGA had acknowledged is issued again too, because the FPGA drops its
unsent DONE on SYNC, and its buffer still holds the data. The generation bits
of the tags are cleared by rst_n and BIST alone, so every request issued
again carries a new generation. FFh cancels its LUN's requests by tag, and R/B# rises only after the link has
released that LUN's buffers.

The buffer ownership between the LUN engines and the link, and the frame
order with replay, are checked by the protocol models described in the NFE-1
Protocol Models document.

6 Floorplan
===========

The die is square. The eight 512x64 macros form a band across the south of
the core in two columns of four rows, LUN 0 in the west column and LUN 1 in
the east column. Rows 1 and 2 hold plane 0 and face each other across channel
C1, rows 3 and 4 hold plane 1 and face each other across channel C2. Rows 1
and 3 are flipped (MX), rows 2 and 4 are not. No macro is rotated, since the
SRAM supply pins run upright on Metal4 and are strapped by Metal5. The spine
between the columns carries the read bus north and the write bus, addresses
and controls south.

================== ====================================== =================================================
Region             Place                                  Contents
================== ====================================== =================================================
page store band    south, full width                      eight 512x64 SRAMs, channels C1 and C2, spine
merge region       above the spine exit                   merge and mask registers, comparators, arbiter
small macros       above the band, a stack of two on each spare and position SRAMs, facing across a short
                   side of the spine exit                 channel that opens toward the merge region
ONFI front end     west, between band and keep-out        front end, head registers, FIFOs
host link          east (receiver), northeast (sender)    link, CRC, FIFOs
control            centre north                           LUN engines, SPI, BIST, reset synchronizers
================== ====================================== =================================================

A 200 x 200 um keep-out at the core's northwest corner holds the process
monitor of the previous part. It blocks placement and Metal1 to Metal5, and
only the TopMetal1 and TopMetal2 grid crosses it. Signals route on Metal1 to
Metal5. The derivation of the die, core and channel sizes is in the NFE-1
Floorplan document.

7 Power
=======

Core VDD and VSS each have five pads spread over all four edges. The grid
uses Metal5, TopMetal1 and TopMetal2, with a core ring on TopMetal1 and
TopMetal2 and Metal5 straps across every SRAM's Metal4 supply pins. TopMetal2
lines wider than 5 um keep 5 um apart where they run side by side for over
50 um.

Static drop must stay within 2% per rail at 1.25 times the peak workload.
Static drop is linear in current, so sign-off holds each rail to 1.6% at the
peak workload itself. The peak workload is interleaved cache reads on both
LUNs at the densest injection while the link refills the other planes, which
is the testbench's workload run. Decap fills every row gap that fits one, and
tied-off spare-cell groups lie within 150 um of every logic instance.

7.1 Power at the peak workload
------------------------------

Release 1.3 draws 46.94 mW at the peak workload (sign-off run 13, mode
func, typical corner), of which the pads take 21.47 mW and the core
25.47 mW. The core part is split below by kind and by cause. The figures
come from the sign-off command's table of instance power for that run,
grouped by ``scripts/power_breakdown.py``, with each flop placed behind its
clock gate or clock root by ``scripts/clock_gating_report.tcl``.

===================================  ========  =========================================
Part of the core power               mW        Where it goes
===================================  ========  =========================================
Flops on free core_clk branches      11.2      2,226 flops at about 5.0 uW each, most of
                                               them holding their value
Flops on other free branches         1.2       406 flops of the ONFI and host clocks
Flops behind clock gates             1.8       6,440 flops
Clock tree buffers                   8.3       3,043 buffers, of which the 414 core leaf
                                               buffers take 3.5 mW
Clock gates                          0.4       219 gates
SRAMs                                1.3       eight 512x64, four 256x32
Logic, repair buffers and leakage    1.2
===================================  ========  =========================================

A flop whose clock runs costs about 5 uW at 120 MHz whether or not its data
changes, and the leaf buffer that drives it about 1 uW more. Most of the
core power therefore goes to registers that are clocked every cycle and
load a new value rarely. The fixes below answer those lines in order of
their gain. Each gate is a ``clock_gate`` wrapper (a latch-based gate) whose
test enable is ``scan_en`` alone.

====  ==========================================  ==============================================  ==========
Fix   Cause in release 1.3                        Change                                          Expected
====  ==========================================  ==============================================  ==========
P-1   326 SPI flops (control registers, timer     gates for the control registers and list word   1.6 mW
      values, identity bytes, event counters,     (a write transfer), the shift registers (chip
      shift registers) clocked every cycle, but   select low), the event counters (an event or a
      loaded only by an SPI transfer or an event  read) and the soft reset pulses
P-2   about 310 BIST flops (12 SRAM lanes and     one gate per lane and one for the controller,   1.5 mW
      the controller) clocked in every mode,      opened by bist mode, through the reset and for
      idle outside bist mode                      four cycles after the mode falls
P-3   the eight page banks' address registers     a gate per bank, opened by that bank's access   0.3 mW
      (72 flops) clocked every cycle, loaded
      only for an access of their bank
P-4   the two busy timers (42 flops) clocked      a gate per timer, open while it runs or loads   0.2 mW
      while they do not run
P-5   leaf buffers of the free core_clk branches  follows from P-1 to P-4: 748 sinks leave the    0.8 mW
                                                  free tree, which frees about 139 of its 414
                                                  leaf buffers, less the leaves that the new
                                                  gated branches need
P-6   cells sized for slack that timing no        downsizing of cells with slack before the       0.1 mW
      longer needs                                final detailed routing
====  ==========================================  ==============================================  ==========

Each expected gain is the run 13 power of the flops concerned (P-1 1.68 mW
for 326 flops, P-2 1.60 mW for 308, P-3 0.34 mW for 72, P-4 0.22 mW for 42)
less what a gated flop still draws (about 0.28 uW) and what each new gate
draws on its free clock (about 1.7 uW). The sum is about 4.5 mW, against the
3.82 mW that takes the core power to 85 % of release 1.3's (21.65 mW).

The gates follow the work of their registers as below.

==========================  ===================================================
Gate                        Enable
==========================  ===================================================
SPI shift registers         synchronized chip select low, or in the first cycle
                            after it rises, which clears the bit count and MISO
SPI control registers       the write strobe (chip select rising after 24 bits
                            of a write)
SPI event counters          an underrun, header or payload event, or the read
                            of a counter
SPI soft reset counters     a control write that starts a pulse, or a pulse
                            running
BIST controller             synchronized bist mode, and four cycles after reset
                            or after the mode falls
BIST lanes (12)             the controller's lane clock flag, the same term one
                            cycle later, on the free clock so that it can fall
Bank address (8)            the channel copy of the bank's access enable, the
                            same term that sets the bank's select
Busy timers (2)             the timer's load, or its running flag, which stays
                            set through the prescaler until the count expires
==========================  ===================================================

The ONFI port registers and DDR output muxes, every host link port register,
``host_in_stop`` and the ``host_out_clk`` forwarding path, every synchronizer
stage and every register of a crossing's handshake stay on free branches.
So do the SPI pin synchronizers, their edge registers, the list load
strobes and each bank's select and write enable, which must see every
cycle. The link is not gated, because its idle state would need every
queued request, unacknowledged frame and pending reply as a wake term.

Downsizing (P-6) runs after the repair at global route and before the
antennas, decap and detailed routing. It keeps a margin of setup slack, and
leaves out the clock network, the DDR output muxes, the port registers, the
spare groups and every cell that the layout holds with dont_touch.

Every spare group gains one ``sg13g2_sdfrbpq_1``, the design's own flop,
with every input on the group's tie-low net. Its clock pin is tied low, so
no tree or chain reaches it, and RESET_B is tied low too, which holds Q at a
known 0. A metal-only change that takes the flop moves its clock pin to the
nearest leaf net of the right domain and RESET_B to that domain's reset,
and then runs the clock slew, skew and four-state checks again.

Every power rule is also an assertion in the RTL, which the testbench's
runs check: the SPI shift registers get no clock after the first deselected
cycle, the event counters none without an event or a read, the soft reset
counters none without a pulse to time, a busy timer none while it neither
runs nor loads, and the BIST controller and lanes none six cycles after
reset or after bist mode falls. The lanes take no reset, so they are
clocked through the reset, as in release 1.3, and leave it cleared.

8 Verification
==============

The specification, the SystemVerilog reference model and the protocol
models come before the RTL. The self-checking testbench has an NV-DDR
controller model, an FPGA link model with an array image, CRC errors and
replay, and an SPI model. Its workload run prints three figures, which the
sign-off limits bound.

================================ ================================================= =====
Figure                           Meaning                                           Bound
================================ ================================================= =====
FIGURE page_out_onfi_clocks      ONFI clocks from the first to the last data       2,176
                                 launch of one 4,352-byte page, inclusive
FIGURE page_fill_host_clocks     host clocks from the first word of a FILL frame   2,300
                                 to its CRC word
FIGURE first_data_onfi_clocks    ONFI clocks from the 00h capture edge that ends   5
                                 status output to the first data launch
================================ ================================================= =====

Scan uses eight chains stitched by location after the first global
placement, each within one clock domain, with falling-edge flops at the
scan-in end of their chain. The project's own scripts measure utilization,
clock skew and insertion delay, spare-cell distance, decap coverage,
clock-tree slew, TopMetal2 spacing and the 1.25 times IR margin. A scan shift
simulation loads and unloads an independent value in every flop of every
chain, a four-state simulation shows no unknown control output after reset,
and a BIST pass is simulated on the final netlist.

8.1 RTL freeze
--------------

The RTL was frozen at commit 911245e. A change after it names its reason
from a sign-off report, a run record or a review finding, in its commit
message and in the run record that follows it. The changes since the freeze
are listed below.

========  ===============================================  ============================================
Commit    Change                                           Reason
========  ===============================================  ============================================
990647c   DQS leaves through a tri-state output pad, and   sign-off run 4: DQ to DQS window -4.114 ns,
          ``onfi_dqs`` is an output                        no clock traced through the bidirectional
                                                           DQS pad, whose receive side was unused
a433998   the first read select pairs the facing banks     run place_03: 128 wires from each channel
          of one column in kit muxes that synthesis keeps  side entered the spine
0f8db2c   the read grant is registered once per channel,   run place_03: core_clk -0.97 ns at
          so the spine carries registered signals          placement, from the arbiter's decode down
                                                           the spine
96b9374   a column change while a position list loads      bench run inject, case "data output during
          sets a head hold, synchronized into the front    a list load": 32 stale bytes of the
          end, until its head words are written            previous stream's head words launched
                                                           before the list ended
b81822e   the head hold clears both stages of its          bench run inject, cases ``column_stop_*``
          synchronizer at once and is released through     (run eco_01): with CLK stopped through
          them on CLK; release 1.1, a metal-only change    tCCS, one stale byte pair at the first
          of release 1.0 (section 8.4)                     clock after the restart
27aa541   an assertion in the front end that the head      review row T3: the set was argued in this
          hold never sets while its target outputs page    specification but not checked; synthesis
          data; release 1.2                                leaves the assertion out
c085cc3   clock gates for the SPI registers, the BIST      run power_01: 11.2 mW of release 1.3's
          lanes and controller, the bank address           25.47 mW core power in flops on free
          registers and the busy timers, with an           core_clk branches, 1.68, 1.60, 0.34 and
          assertion for each power rule; release 2.0       0.22 mW of it in these registers, which
          (section 7.1), with ddaf3c6, a blank line        hold their value most cycles
39c5acc   the power rule assertions read the reset as      the team's simulator fired every power rule
          sampled at the edge; synthesis reads no          once at the edge that releases the reset
          assertion                                        (six errors in the bench's basic run)
c6fd4e5   status and ID bytes cross as a sampled copy      directed cases at the pins on release 2.0,
          (section 2.2); release 2.1                       the repairs run: status E0h 1.27 us after a
                                                           confirm with R/B# low, 60h at tWB, 80h 71 us
                                                           after R/B# rose
c6fd4e5   a PROG keeps its buffer until ACK and DONE and   repairs run: after a link soft reset an
          is issued again after a link soft reset          acknowledged PROG (single, two-plane, 15h)
                                                           was never sent again and read FAIL 0
c6fd4e5   unknown-tag FILL and DONE count as header        repairs run: LINK_ERRORS 0000h after three
          errors; generations kept over the link reset;    stray answers, 0001h after a reset inside a
          the receiver's valid leaves reset high           FILL, READ_REQ sent again with its old tag
c6fd4e5   the stream start comes from the LUN engine,      repairs run: features stored and a column
          and the feature and ID address cycles follow a   taken while the LUN was busy (data from
          synchronized ready level                         column 4 instead of 0)
c6fd4e5   DQ and DQS drivers follow W/R# and CE#           repairs run: drivers on 19.8 ns after W/R#
          through gates                                    fell, past tDQSD (18 ns)
========  ===============================================  ============================================


8.2 Mutant survivors
--------------------

A mutant that survives the testbench is answered with a test where an
output can show it. Where no output can, a formal proof shows that the
mutant changes nothing at the ports, and the mutant is listed here. Each
proof is a file in ``tests/mutant_proofs``, which ``make mutant-proofs``
runs. The runner copies the mutated unit as a module of its own, or adds
the mutated term to the unit as a probe, reads the RTL with formal models of
the kit cells and proves the job with ABC's signal correspondence and PDR.
The proofs start from all-zero state, every input is free in every cycle
(clocks and resets included), and the SRAM macros are cut out so that their
read data is free. Clock gates keep their latch, so the jobs run in
multiclock mode. Only a decided PASS passes, and a time-out or an
undecided result fails. ``make mutant-proofs-selftest`` gives each proof a
mutation that does change an output, from ``tests/cases/mutant_proof_bad``,
and requires a decided FAIL.

The table lists the survivors of sign-off run 9 with their answer, and
mutant 110 of run 7, whose expression run 9 did not draw. Mutant 95 came
with the head hold and is caught by a bench case added after run 9. Mutant
27 of run 10 (release 1.1) is a test-mode change that the scan shift check
catches; on the routed netlist it is ``spare_48_mux2/A1`` stuck at 0, which
the scan patterns' chain test detects (run dft_02). The mutant numbers are those of run 9's report (run 7's where they
differ, run 10's for mutant 27).

====== ====================================== ======================== ==========================================
Mutant Change                                 Answer                   Reason
====== ====================================== ======================== ==========================================
22     ``u_wp_sync.stage1`` never reset       proof ``wp_sync_reset``  the early WP# level is in the status byte
                                              (PASS)                   only in the second cycle after the
                                                                       release, where the status mirror merely
                                                                       compares and RDY makes both bytes differ
                                                                       from its cleared copy, and no confirm
                                                                       can reach the engine that early
27     A1 of the second target's              scan shift check on a    A1 is selected in test mode alone, where
       ``u_hold_sync.u_clear_mux`` stuck at   copy of run 10's netlist the stuck input holds both stages in
       0 (run 10)                             with that pin tied low   reset and breaks chain 0 (1,637 of
                                              (FAIL, as it must)       3,276 bits wrong)
95     ``advance`` stuck at 0 as the          caught by the inject     a column change followed at once by a
       condition that clears                  run's read at once after new read keeps the stream marked, so a
       ``column_stream`` of LUN 1             a list load that         list load in the read's busy time holds
                                              overlaps a read's busy   the output for the first data-output
                                              time                     edges after R/B# rises
100    ``!cs_n_last`` stuck at 1 in           proof ``spi_cs_rise``    bit_count reaches 24 only after a cycle
       ``cs_rise``                            (PASS)                   with cs_n low, so cs_n_last is 0 wherever
                                                                       the write term can be true
106    ``cancel`` of LUN 0 never reset        proofs                   the unreset cancel differs from the
                                              ``lun_cancel_reset``,    design's only while link_core_rst_n is
                                              ``link_protocol_cancel`` low, and both units of the link that read
                                              and                      cancel ignore it while that reset is
                                              ``link_inbound_cancel``  asserted
                                              (PASS)
110    ``!searching`` stuck at 1 in           proof                    a search clears fetch_more as it starts
       ``fetch_go`` of injector 0             ``injector_fetch_go``    and sets it only in its last cycle, so
                                              (PASS)                   fetch_more is 0 while a search runs
====== ====================================== ======================== ==========================================

The proof ``spi_cs_rise`` is a miter of ``spi_regs`` against its mutant
that compares every output in every cycle. The proof ``injector_fetch_go``
adds the mutated term to ``error_injector`` and asserts that it equals
``fetch_go`` in every reachable state, so the mutant passes through the same
states as the design and drives the same outputs.

Mutant 106 takes three proofs, because its cancel does differ from the
design's for part of a cycle after rst_n or bist_mode asserts. The proof
files keep run 7's numbers, 99 for mutant 100 and 104 for mutant 106. The
proof ``lun_cancel_reset`` adds the mutant's register beside the design's
own, which nothing inside ``lun_engine`` reads, and places the engine under
the chip's ``clk_rst`` with test_mode low. It shows that the two registers
differ only while link_core_rst_n is low. The proofs ``link_protocol_cancel``
and ``link_inbound_cancel`` are miters of each unit against a copy whose
cancel input is free while the unit's reset is asserted, and they compare
every output in every cycle. In test mode the reset synchronizers pass rst_n
straight through, so a pulse between two core clock edges would leave the
mutant's cancel set after the reset. The proof does not cover that case,
which is outside functional operation. The scan patterns' reset pattern
does: it loads the flop with 1 and pulses rst_n with every clock low, and
the fault simulation (run dft_02) shows that it detects the cancel flop's
reset pin stuck at 1, the netlist's form of the mutant.

The proof ``wp_sync_reset`` places both synchronizers, the two LUN engines
and ``onfi_cdc`` under the chip's ``clk_rst`` with test_mode low. The soft
resets are registers that func_core_rst_n clears, as in ``spi_regs``, and
every other input is free. A probe in ``lun_engine`` asserts that no program
or erase confirm, the only use of WP# besides the status byte, falls in a
cycle where the two synchronizers differ. The probe also builds the status
byte that the mutant would give, which must equal the design's from the
third core cycle after func_core_rst_n rises. Before that the mutant's
byte may show the pin a cycle early, and the status copy into the ONFI
domain may publish the two a few cycles apart, so the bytes at the front end
agree from the second ONFI edge after the sixth core cycle after the
release, about 110 ns after rst_n rises with CLK running. The controller's first
status byte after rst_n comes later: the ONFI domain leaves reset on the
second CLK edge after rst_n, the controller gives four CLK cycles with both
CE# high before its 70h, and the data-output cycle comes two edges after
that, at least 160 ns after rst_n. The mutant's first stage is modelled as
following the pin through the reset. A first stage that instead keeps its
value through the reset reaches the release with a level that the free pin
also gives; that form passed once in a run by hand, which is not among the
make targets. Test mode is not covered, for
the reason given for mutant 106. The resets run also reads the status of
both targets at the earliest bus cycle after rst_n, with WP# held low and
high through the reset.

Release 2.0's run 14 drew mutants 22, 24, 27, 99 and 105 as survivors (its
own numbering). Mutants 22, 99 and 105 are run 9's 22, 100 and 106 above,
and mutant 27 is again a test-mode input of ``u_hold_sync.u_clear_mux``.
Mutant 24 is new: it inverts ``start`` in the term ``!rst_n || start`` of
LUN 0's busy timer gate enable. Read from that term, the gate then stays
open while the timer idles and closes at the load, so the timer never
starts and the LUN's busy times end at once. The testbench waits for R/B#
but does not measure busy times, and the sign-off command's mutant runs
leave out the RTL's assertions, so it survives there. The timer's power
rule assertion (``timer_clock_off_while_idle``) fires on it in the bench's
basic run, which ``make power-assert-case`` shows with the same change as a
patch. Release 2.1's basic run measures R/B# after FFh and FCh against tRST
and fails on that change.

Release 2.1's run 15 drew mutants 18, 22, 27, 99, 104 and 110 as survivors
(its own numbering). Mutants 22, 27, 99, 104 and 110 are the ones above
(run 9's 22, 27, 100, 106 and 110), with their proofs or check. Mutant 18
is new: bit 30 of the ID copy's last taken value stuck at 0. The copy
shows that value only in the one CLK edge of a change where its two
samples differ, and no run read ID bytes while the ID registers changed.
The basic run now reads ID output for 3,000 clocks while ID23 is written
twenty times at changing phases to the five-byte cycle, and fails on the
change (two bytes 00h where 40h was due).


8.3 DDR output muxes
--------------------

The setup checks of the DDR output muxes against the nearer CLK edge are cut
in the constraints, and so are the paths from their data pins to the DQS
window. Both cuts rest on the order of the mux pins. A0 (``fall_data``) is
loaded on the rising edge, which deselects it, and A1 (``rise_data``) on the
falling edge, which deselects it as well. A data pin that changed while
selected would reach DQ with no timing check.

The formal proof ``ddr_mux_a0_stable`` and ``ddr_mux_a1_stable`` holds this
on the RTL. It reads ``onfi_frontend`` and ``onfi_ddr_out`` together, with
CLK, the ONFI reset, scan_en and every other input of the front end free in
every step. Each of the nine kit muxes is found by name and retyped to a
checker that has the mux function and whose drive pin is tied to the enable
of its pad driver. The proof shows that A0 changes only in a step where CLK
is high and A1 only where CLK is low, unless the driver is off. The one
case with the driver off is a reset, which clears the output registers and
the DQ and DQS enables together. The proof needs no assumption, since the
front end and the muxes share the ``onfi_clk`` pad net in ``nfe_chip`` and
``nfe_core``. It runs by k-induction on z3 in about 15 seconds.

Sign-off's equivalence checks carry the registers to the netlists. The
netlist check then finds each of the nine instances by name as
``sg13g2_mux2_2`` in the synthesized and the final netlist. It follows A0
and A1 back through buffers alone to the register of their bit
(``fall_data[n]`` and ``rise_out[n]``, and a tie-low on A0 of DQS), checks
that the register takes the rising or the falling edge of the ``onfi_clk``
pad, that S follows that pad without inversion and that X reaches its pad
through buffers. It fails when any one of the nine is missing.

The table lists the targets and the cases that each must reject.

============================ =============================================== ==================================
Target                       Runs                                            Cases
============================ =============================================== ==================================
``ddr-mux-proof``            the proof, in ``make test`` and ``make checks``
``ddr-mux-proof-selftest``   the proof on copies of ``onfi_ddr_out``         A0 and A1 of ``u_ddr_dq_3``
                                                                             swapped, ``u_ddr_dq_5`` renamed
``check-ddr-mux``            the netlist check, on the placed netlist in
                             ``make test`` and the final one in
                             ``make checks``
``check-ddr-mux-selftest``   the netlist check on copies of each netlist     the same two faults
============================ =============================================== ==================================


8.4 Release 1.1, a metal-only change
------------------------------------

Release 1.1 is release 1.0's layout with the change of b81822e made in
spare cells and metal alone. ``make base`` rebuilds release 1.0 from its
commit (125700a) in ``build/base`` and stops unless its routed DEF and its
GDS, taken without date stamps, have release 1.0's checksums. ``make
patch`` then compares release 1.0's routed netlist with the netlist of the
changed RTL by random patterns at every register and macro input
(``flow/eco_cones.py``). Inputs that differ by the complement of one
register output are mended by an inverter before their logic. The others
are rebuilt, per changed unit, from the fewest cells of one tied-off spare
group, found by search over the group's cells with its tie-low net as a
constant. The group is the nearest one within 150 um of the unit's
registers that leaves every logic instance another unused group in reach.
Each source is taken from its net or a buffer copy of it without wire on
Metal5, and the patched netlist must equal the new one at every register
and macro input before the patch is written.

``flow/eco_spares.tcl`` locks every instance, moves the pins that the patch
names, and routes the touched nets on Metal1 to Metal4 while every standing
wire stays. A net with wire on Metal5 keeps it, and loses only the Via1 to
Via3 stack that reached a pin it gives up. The GDS is made from the patched
DEF by release 1.0's steps, so the fill is made again only where wires
changed.

The change needed no register. It takes the two flops of ``u_hold_sync``
and, for each target, an inverter, a NOR, a mux and a NAND used as an
inverter from one spare group. A change that needs a new state bit finds
no flop in release 1.0's groups, so release 2.0 adds one to every group
(section 7.1).

8.5 Mutants over the release 1.1 change
---------------------------------------

Release 1.1 replaced the head hold's synchronizer with ``sync_assert``. Sign-off
draws only a sample of mutants, so every changed line was mutated by hand,
one token at a time: the whole of ``sync_assert``, the ``u_hold_sync``
instance in ``onfi_cdc`` and the test_mode connection in ``nfe_core``. Each
mutant is a patched copy of the RTL that ran the bench's inject, resets,
crossings and basic runs and the four-state reset check.

The mutants of the test-mode branch pass every run, because test_mode is low
in them. H05 was synthesized, which keeps both ``u_clear_mux`` with S on a
constant-0 net. The same change, S of the two kit muxes tied low, was then
made in the routed netlist of release 1.1, and that netlist ran the scan
shift check. H16 and H21 tie the same select low from higher up. The mutants
were not laid out, so no scan chain of their own was stitched.

The table lists each mutant and what caught it. The H numbers are those of
the proof files.

===== ========================================== ============================== ============================================
Id    Change                                     Answer                         Reason
===== ========================================== ============================== ============================================
H01   ``released = rst_n && d``                  inject, resets, crossings,     the flag is set whenever the hold is low,
                                                 basic                          so every stream underruns
H02   ``released = rst_n``                       inject                         the hold is never seen, so bytes launch
                                                                                before the list ends
H03   ``released = !d``                          proof ``hold_sync_no_reset``   the flags differ only in the first two clk
                                                 (PASS)                         edges after the reset
H04   ``released = rst_n || !d``                 inject                         as H02
H05   mux select tied to 0                       scan shift check on the        head_hold shifts through a core chain and
                                                 netlist (chain 0: 1,637 of     clears both stages in mid-shift
                                                 3,276 bits wrong)
H06   mux select tied to 1                       inject (column_stop)           the hold reaches the stages only through
                                                                                two clk edges, as in release 1.0, and
                                                                                stale pairs launch
H07   mux inputs A0 and A1 swapped               inject (column_stop)           as H06 in functional mode
H08   stages cleared on ``negedge rst_n``, the   synthesis                      the block tests clear_n, which is not in
      block still testing clear_n                                               its event list, and synthesis stops
H09   first stage cleared to 1                   ``hold_sync_depth`` fails      the flag falls one edge early
H10   second stage cleared to 1                  inject                         the flag never rises while CLK is stopped
H11   first stage takes ``1'b1``                 proof                          outside a clear, released is 1 in
                                                 ``hold_sync_first_constant``   functional mode
                                                 (PASS)
H12   first stage takes ``d``                    inject, resets, crossings,     the flag stays set after the first reset
                                                 basic
H13   second stage takes ``released``            ``hold_sync_depth`` fails      the flag falls one edge early
H14   ``q = stage2``                             inject, resets, crossings,     the flag is inverted
                                                 basic
H15   ``q = !stage1``                            ``hold_sync_depth`` fails      the flag falls one edge early
H16   ``.test_mode(1'b0)`` at ``u_hold_sync``    scan shift check on the        as H05
                                                 netlist
H17   ``.rst_n(1'b1)`` at ``u_hold_sync``        proof                          as H03 with test_mode low
                                                 ``hold_sync_port_reset``
                                                 (PASS)
H18   ``.d(head_hold[0])`` at ``u_hold_sync``    inject                         target 1 ignores its own hold
H19   ``.clk(core_clk)`` at ``u_hold_sync``      inject (column_stop)           the exception checks see DQ change
                                                                                without a DQS edge after the restart
H20   ``.rst_n(core_rst_n)`` at ``u_hold_sync``  proof                          the flags differ only until the second
                                                 ``hold_sync_core_reset``       ONFI edge after both sides of the ONFI
                                                 (PASS)                         reset are released
H21   ``.test_mode(1'b0)`` at ``u_onfi_cdc``     scan shift check on the        as H05
      in ``nfe_core``                            netlist
H22   ``.test_mode(scan_en)`` at ``u_onfi_cdc``  proof                          test_mode equals scan_en in the func,
      in ``nfe_core``                            ``hold_sync_scan_select``      shift and bist modes
                                                 (PASS)
===== ========================================== ============================== ============================================

The proofs ``hold_sync_first_constant``, ``hold_sync_no_reset`` and
``hold_sync_port_reset`` share ``hold_sync_miter``. It compares the held flag
of ``sync_assert`` with the mutant's from the second clk edge after the
reset, with test_mode low and clk, rst_n and the hold free in every step.
H17 is proved as the same tie made inside the wrapper, on both uses of
rst_n. The front end leaves reset on the same rst_n, and the controller
gives four clocks with both CE# high before its first command, so no byte
is taken while the flags differ. Each proof takes about a second.

The proofs ``hold_sync_core_reset`` and ``hold_sync_scan_select`` share
``hold_cdc_miter``, which places ``onfi_cdc`` and its copy under the chip's
``clk_rst``. Every input is free, and test_mode is held equal to scan_en.
The miter compares every output of the two in every step, and the held
flags from the second ONFI edge after both sides of the ONFI reset are
released. H22 is made in the copy of ``onfi_cdc``, since it reads test_mode
only at ``u_hold_sync``. The proof of H20 does not hold the clocks to their
ratio. The core side of the ONFI reset is released within two core clocks,
so the argument of the front end's reset applies there too. Each proof
takes about 12 seconds.

Each of the five proofs has a selftest case. The cases of the three small
proofs are the misses H09, H13 and H15, and those of the other two tie the
select of ``u_hold_sync`` low and high. All five end in a decided FAIL.

H09, H13 and H15 shorten the release to one ONFI clock. Data then resumes
one clock earlier after the list ends, which the interface specification
allows, since it fixes no number of stalled clocks, so no bench case can
reject them. The proof ``hold_sync_depth`` holds the depth that the
crossing table gives, on the design: with test_mode low the held flag is set
whenever the hold is, without a clk edge, and falls only once two clk edges
have taken the hold low. Each of the three mutants is a faulty case of that
proof and ends in a decided FAIL. The scan patterns (run dft_02) simulate capture cycles in test mode. They
detect the first stage's D pin stuck at 1, the netlist's form of H11, in a
capture of each target. H22 is no single stuck-at fault; its nearest one,
the clear mux's select stuck at 0, stays not detected, because the stage
flops' clear comes back through the reset that its tests need.
