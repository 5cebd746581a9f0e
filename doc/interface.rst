==================================
NFE-1 Interface Specification
==================================

NFE-1 appears to an SSD controller as two NV-DDR NAND targets, each with one
LUN of two planes, and to an FPGA as a framed 16-bit link that serves the
array image. A four-wire SPI port holds the configuration registers. This
document specifies what is seen at the pins and in the registers, in enough
detail to verify the chip from it. The internal structure is in the NFE-1
Design Specification.

1 Pins
======

1.1 Signal pins
---------------

Every signal pin is listed below with its pad cell and side. Directions are
seen from the chip.

==================== ===== ======================== ===== =====================================
Pin                  Dir   Pad cell                 Side  Function
==================== ===== ======================== ===== =====================================
onfi_dq[7:0]         inout sg13g2_IOPadInOut16mA    west  ONFI data
onfi_dqs             out   sg13g2_IOPadTriOut16mA   west  ONFI data strobe, driven on output
onfi_clk             in    sg13g2_IOPadIn           west  ONFI CLK (the WE# pin in NV-DDR)
onfi_wr_n            in    sg13g2_IOPadIn           west  W/R#
onfi_ale             in    sg13g2_IOPadIn           west  ALE
onfi_cle             in    sg13g2_IOPadIn           west  CLE
onfi_ce_n[1:0]       in    sg13g2_IOPadIn           west  CE# of target 0 and target 1
onfi_wp_n            in    sg13g2_IOPadIn           west  WP#, asynchronous
onfi_rb_n[1:0]       out   sg13g2_IOPadTriOut16mA   west  R/B#, driven low while busy, else off
host_out_clk         out   sg13g2_IOPadOut16mA      north forwarded host clock
host_out_data[15:0]  out   sg13g2_IOPadOut16mA      north outbound link data, scan outputs
host_out_valid       out   sg13g2_IOPadOut16mA      north outbound frame marker
host_out_stop        in    sg13g2_IOPadIn           north FPGA cannot take a new frame
host_in_clk          in    sg13g2_IOPadIn           east  host clock from the FPGA
host_in_data[15:0]   in    sg13g2_IOPadIn           east  inbound link data, scan inputs
host_in_valid        in    sg13g2_IOPadIn           east  inbound frame marker
host_in_stop         out   sg13g2_IOPadOut16mA      east  chip cannot take a new frame
core_clk             in    sg13g2_IOPadIn           south core clock, 120 MHz
rst_n                in    sg13g2_IOPadIn           south chip reset, asynchronous, active low
spi_sclk             in    sg13g2_IOPadIn           south SPI clock
spi_cs_n             in    sg13g2_IOPadIn           south SPI chip select
spi_mosi             in    sg13g2_IOPadIn           south SPI data in
spi_miso             out   sg13g2_IOPadOut16mA      south SPI data out, low while cs_n is high
test_mode            in    sg13g2_IOPadIn           south scan test mode
scan_en              in    sg13g2_IOPadIn           south scan shift enable
bist_mode            in    sg13g2_IOPadIn           south memory self-test mode
bist_done            out   sg13g2_IOPadOut16mA      south self-test finished
bist_fail            out   sg13g2_IOPadOut16mA      south self-test found a fault
==================== ===== ======================== ===== =====================================

R/B# stands for an open-drain output. The board must pull it up.

1.2 Supply pads
---------------

Each core supply has five pads spread over the four sides. The pad ring holds
81 pads in total.

===== ====================== =====
Side  Supply pads            Total
===== ====================== =====
west  VDD, VSS, IOVDD, IOVSS 22
north VDD, VSS               21
east  VDD, VSS               21
south 2 VDD, 2 VSS, IOVDD,   17
      IOVSS
===== ====================== =====

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The three clock inputs are mutually asynchronous.

============ ============== =============================================
Clock        Period         Use
============ ============== =============================================
core_clk     8.333 ns       LUN engines, page store, injectors, SPI, BIST
onfi_clk     20 ns          ONFI bus, data on both edges
host_in_clk  10 ns          link receiver and transmitter
host_out_clk as host_in_clk forwarded with the outbound data, same phase
============ ============== =============================================

onfi_clk may stop at any time while no bus cycle is in progress, typically
while the controller waits for R/B# or through tCCS. A command, address or
data-input cycle is in progress from the rising edge that latches it to the
next rising edge, on which the chip takes it in, so the controller gives that
edge before it stops CLK. Data output may begin on the first rising edge after
CLK restarts.

2.2 Resets
----------

The chip has one reset pin and three local resets. Each reset is asserted
asynchronously and released on the clock of the logic it clears. The table
gives the minimum length and what each reset clears.

======================= ================ ========================================================
Reset                   Minimum length   Clears
======================= ================ ========================================================
rst_n low               200 ns           everything: both LUNs, all buffers' ownership, streams,
                                         position lists, link sequence numbers, registers
ONFI soft reset         32 core cycles,  front end, command FIFO, staging FIFOs, head registers,
(CTRL bit 0)            fixed            stream numbers of both targets
link soft reset         32 core cycles,  link receiver and transmitter, link FIFOs, sequence
(CTRL bit 1)            fixed            numbers; every outstanding request of both LUNs, an
                                         acknowledged PROG included, is aborted and issued again
                                         once the link is up, each with a new generation of its
                                         slot (rst_n and BIST clear the generation bits)
RESET command (FFh,     command          one LUN: its link requests are cancelled, its stream
FCh)                                     advances, FAIL and FAILC clear
======================= ================ ========================================================

While the logic behind a port is in reset, the port accepts nothing: R/B# is
low and DQ and DQS are not driven, host_in_stop is high and host_out_valid is
low, and the SPI port ignores its pins and holds spi_miso low.

The ONFI clock domain leaves reset on the second rising CLK edge after CLK
starts. The controller must give at least 4 CLK cycles with both CE# high
before its first command after rst_n or an ONFI soft reset. R/B# is driven
from core-clock state only, so it rises after rst_n with CLK stopped.

Each LUN is busy (R/B# low) while rst_n or the ONFI soft reset is active and
becomes ready by itself after release.

2.3 Modes
---------

Three static pins select the mode.

======= ========= ======= ========= ==========================================
Mode    test_mode scan_en bist_mode Clocks
======= ========= ======= ========= ==========================================
func    0         0       0         as in 2.1
shift   1         1       0         all three clock pins at 50 ns (20 MHz)
capture 1         0       0         all three clock pins at 50 ns (20 MHz),
                                    one clock pin pulsing in a capture cycle
bist    0         0       1         as in func; all functional logic in reset
======= ========= ======= ========= ==========================================

In test mode, scan chain k (k = 0 to 7) shifts in on host_in_data[k] and out
on host_out_data[k]. Falling-edge flip-flops stand at the scan-in end of
their chain, so that every flip-flop of a chain can be loaded and unloaded
independently. In test mode every reset synchronizer passes rst_n straight
through, so rst_n resets every flip-flop at once. A capture cycle pulses the
clock pin of one domain while the other two stay low, so that no path
between domains launches and captures in one cycle. The NFE-1 Integration
Notes give the tester's cycle and the pattern file.

3 ONFI bus
==========

3.1 Bus cycles
--------------

The chip decodes each rising edge of CLK for the target whose CE# is low.
Both CE# low at once is not allowed.

==== === === =====================================================================
W/R# CLE ALE Cycle
==== === === =====================================================================
1    1   0   command: DQ latched on the rising edge
1    0   1   address: DQ latched on the rising edge
1    1   1   data input: DQ latched on this rising edge (even byte) and on the
             following falling edge (odd byte)
0    1   1   data output: the chip drives two bytes in the next clock
0    0   0   idle with the bus turned to the chip: DQS driven low, DQ held
1    0   0   idle: DQ and DQS released
==== === === =====================================================================

Other combinations are idle. While both CE# are low, target 0 takes the
cycle. DQS is an output only. On input the chip times
data by the CLK edges, as given in section 3.7, and ignores DQS.

When a data-output cycle is decoded at rising edge n, the chip launches its
first byte at rising edge n+1 and its second byte at falling edge n+1. DQS is
high while the first byte is valid and low while the second is valid. Page
and parameter page data give two consecutive bytes per clock. Status, ID and
feature bytes are driven twice, once on each edge, one byte per clock.

DQ and DQS are driven while W/R# is low with a CE# low, at most tDQSD after
the later of the two, and released at most tDQSHZ after W/R# rises or both
CE# are high. Neither waits for a CLK edge, so the controller releases DQ
before it lowers W/R#. The last byte pair of an output
is on the pins through the clock after its data-output cycle, so the
controller keeps W/R# low for two clocks after the last data-output cycle
and raises it only after the rising edge that ends the last byte. While the bus
is turned to the chip and no byte is due, and during an underrun, DQ holds
the byte last driven and DQS stays low.

3.2 Addresses
-------------

Reads and programs take five address cycles. The column is the byte address
in the 4,352-byte page. Bit 0 of the column is ignored, because data moves in
byte pairs.

===== =============== =====================================
Cycle Content         Notes
===== =============== =====================================
1     column[7:0]
2     column[15:8]    column 0 to 4351
3     row[7:0]        page = row[6:0], plane = row[7]
4     row[15:8]
5     row[23:16]      block = row[23:7]
===== =============== =====================================

Erase and read status enhanced take the three row cycles, change read column
and change write column the two column cycles, change read column enhanced
all five. Read ID, read parameter page and the feature commands take one
address cycle.

3.3 Commands
------------

Each target accepts the commands below. While a LUN is busy, only read
status (70h, 78h) and reset (FFh, FCh) are accepted. Other commands are
ignored, as are unknown commands, with two exceptions: 00h still returns the
output to page data, and a command that starts a stream (30h, 31h, 3Fh, E0h
closing a 05h or 06h, ECh) still starts a new stream, which continues the
busy read's page from that read's own column. Set features data, the column
of a column change and the output mode of read ID and get features sent
while the LUN is busy are ignored as well. A command sent while R/B# is low
and less than 60 ns before it rises may be taken or ignored, each command
as a whole.

================ ================================ ======================================================
Command          Cycles                           Busy until
================ ================================ ======================================================
FFh, FCh reset   cmd                              tRST, and every buffer of the LUN released by the link
90h read ID      cmd, 00h or 20h, data out        no busy
ECh parameters   cmd, 00h, data out               tR, and the first words staged
EFh set features cmd, FA, 4 bytes (2 clocks)      tFEAT
EEh get features cmd, FA, data out                tFEAT
70h status       cmd, data out                    no busy
78h status       cmd, 3 row cycles, data out      no busy
00h-30h read     cmd, 5 addr, cmd                 tR, the fill accepted, the first words staged
00h-32h          cmd, 5 addr, cmd                 tDBSY (plane queued)
00h-30h after    cmd, 5 addr, cmd                 tR, both fills accepted, first words staged
32h
31h cache read   cmd                              tRCBSY, the fill of the page that it outputs
                                                  accepted, first words staged; the next page is read
                                                  with ARDY 0
00h-31h cache    cmd, 5 addr, cmd                 as 31h, with the given row as the next page
read random
3Fh cache end    cmd                              tRCBSY, the fill of the page that it outputs
                                                  accepted, first words staged
05h-E0h column   cmd, 2 addr, cmd                 no busy; data available tCCS after E0h
06h-E0h column   cmd, 5 addr, cmd                 no busy; plane from the row; tCCS
enhanced
80h-10h program  cmd, 5 addr, data, cmd           tPROG, and DONE received from the FPGA
85h column       cmd, 2 addr, data                no busy
80h-11h          cmd, 5 addr, data, cmd           tDBSY; the next 80h or 81h to 10h programs both planes
80h-15h cache    cmd, 5 addr, data, cmd           tCBSY and the cache buffer free (RDY); ARDY after
program                                           tPROG and DONE
60h-D0h erase    cmd, 3 addr, cmd                 tBERS, and DONE received
60h-D1h          cmd, 3 addr, cmd                 tDBSY; the next 60h to D0h erases both planes
================ ================================ ======================================================

A read returns the page of the addressed plane from its column on. After a
multi-plane read, data output starts with the plane of the 30h command, and
06h-E0h selects the other plane. A cache read sequential (31h) outputs the
page that was read last and reads the next page of the same plane, and 3Fh
outputs the last page without reading another. Reading past byte 4351 is an
underrun at every clock.

Read status selects the status byte at once (70h) or after the third row
cycle (78h), and it repeats for as long as the controller reads. The read ID
bytes are 4Fh 4Eh 46h 49h ("ONFI") for address 20h, repeating after four, and
ID0 to ID4 from the SPI registers for any other address, repeating after
five. Set features stores P1 to P4 for feature addresses 01h, 02h, 10h and
80h, and get features returns them, repeating after four. Other feature
addresses read zero, and writes to them are ignored. The feature values of
each target are cleared by rst_n, BIST and the ONFI soft reset, and kept by
FFh and FCh. 00h and every command that starts a stream (section 3.6) return
the output to page data. Other commands leave it as it is.

A change read column (E0h) takes effect only where the previous command to
the target was 05h or 06h, with only address cycles between. Data output
after 30h or E0h starts at the column last given after 00h, 05h or 06h.
After 31h, 3Fh and ECh it starts at column 0. Cache read sequential reads
the next page of the same block and plane, row[6:0] + 1, wrapping at the end
of the block. A 30h drops a pending next page.

Bytes of a program buffer that the controller does not write keep their
previous content. After a read of the plane their content is free, and after
any reset the buffers' content is undefined. Data beyond byte 4351 is
dropped. While WP# is low, program and erase send nothing to the FPGA and
end with FAIL set after tPROG or tBERS.

3.4 Status byte
---------------

Read status returns one byte for the addressed LUN.

=== ===== ====================================================
Bit Name  Meaning
=== ===== ====================================================
7   WP#   level of the WP# pin (1: not protected)
6   RDY   1: the LUN accepts commands (R/B# high)
5   ARDY  1: no array operation in progress
1   FAILC FAIL of the previous cache program
0   FAIL  the last program or erase failed
=== ===== ====================================================

Other bits read 0. The confirms 10h, 15h and D0h move FAIL into FAILC and
clear FAIL. 11h and D1h leave both as they are. A DONE with its fail bit set
sets FAIL if it belongs to the current operation and FAILC if it belongs to
the previous one. FFh and FCh clear both. Page program and erase stay busy
until the FPGA has both acknowledged the frame and answered it with DONE.

The status byte crosses into the CLK domain as a whole byte, so RDY and FAIL
never appear from different updates. The byte of a data-output cycle shows
every change of R/B# and of FAIL that came at least 40 ns, and every change
of WP# that came at least 70 ns, before the second rising CLK edge ahead of
that cycle, with CLK stopped between those edges or not. A data-output cycle
comes at least two edges after its 70h or 78h, since the controller gives
the edge that takes the command in before it stops CLK, so a status read
begun after a restart shows the status as it was at the restart, and one
begun tWB or later after a confirm shows the confirm's effect.

3.5 Busy times
--------------

Busy times are set in the timer registers (section 5) in ticks of 100 ns.
A value of 0 counts as one tick.

====== ======= ==========
Timer  Default  Duration
====== ======= ==========
tR     250      25 us
tPROG  2000     200 us
tBERS  20000    2 ms
tRST   50       5 us
tFEAT  10       1 us
tDBSY  5        0.5 us
tCBSY  30       3 us
tRCBSY 30       3 us
====== ======= ==========

3.6 Streams
-----------

Every command that starts page or parameter page output starts a new stream
of the target: 30h, 31h, 3Fh, ECh, E0h after 05h or 06h, FFh and FCh.

3.7 Timing parameters
---------------------

The chip meets the ONFI timing parameters below at CLK = 50 MHz. The
parameter page reports tR 100 us, tPROG 600 us, tBERS 10 ms and tCCS 500 ns,
whatever the timer registers hold.

========= =========== ================================================================
Parameter Value       Definition
========= =========== ================================================================
tWHR      80 ns min   last command or address cycle to the first data-output cycle
tCCS      500 ns min  E0h of a column change to the first data-output cycle
tWB       100 ns max  confirm command's capture edge to R/B# low
tRR       20 ns min   R/B# high to the first data-output cycle
tDQSQ     2.0 ns max  DQS to DQ skew on output
tQHS      2.0 ns max  DQ hold skew factor on output
tDQSCK    2 to 20 ns  CLK to DQS on output, at the pins
tDQSD     18 ns max   later of W/R# low and CE# low to DQS and DQ driven
tDQSHZ    20 ns max   W/R# high or both CE# high to DQS and DQ off
input     4.5 ns      DQ setup window after each CLK edge, of the 10 ns data window
CLE, ALE  9.0 ns      command pin delay after rising CLK
========= =========== ================================================================

The constraints bound the skew between DQ and DQS at the pins to 2.0 ns in
either direction at both corners, which sets tDQSQ and tQHS. The output
pads' own rise and fall difference (0.47 ns), the setup uncertainty and the
5% derates on two 5 ns paths leave no room for a tighter bound. The bench
checks tWB, tDQSD and tDQSHZ at every confirm and bus turn.

The first byte of page data after 00h ends a status read launches at most 5
CLK after the edge that captures 00h. The chip launches it one clock after
the first data-output cycle, so a controller that starts data output within
4 clocks of 00h meets the bound.

4 Host link
===========

4.1 Signalling
--------------

Each direction carries one 16-bit word per host clock with valid and stop.
Inbound words are sampled on the rising edge of host_in_clk. Outbound words
change after the rising edge of host_in_clk and are forwarded with
host_out_clk, which has the same phase. host_out_stop is sampled on the
rising edge of host_in_clk.

A frame is a run of words with valid high on every clock. Valid is low for
at least one clock between frames. A sender starts a frame only after it has
seen stop low in the clock before the first word, and never pauses inside a
frame. After a header CRC error or a reset, a receiver ignores words until
valid has been low for a clock.

4.2 Frame layout
----------------

Every frame starts with a four-word header. FILL and PROG frames carry a
payload of 2,176 words (the 4,352-byte page) and its CRC.

==== ============================================================
Word Content
==== ============================================================
H0   [15:12] type, [11:4] sequence number, [3:0] tag
H1   [15] LUN, [14] plane, [13] fail (DONE only), [7:0] row[23:16]
H2   row[15:0]
H3   CRC-16 of H0 to H2
P    payload word k holds byte 2k in [7:0] and byte 2k+1 in [15:8]
PC   CRC-16 of the payload words
==== ============================================================

Unused fields are zero. The CRC is CRC-16 with polynomial 1021h, initial
value FFFFh, no reflection and no final inversion, taken over 16-bit words
with the most significant bit first.

A SYNC frame carries an epoch bit in bit 4 of H0 (the lowest bit of the
sequence field). The chip's epoch is cleared by rst_n and BIST and flips each
time the link comes up. The FPGA answers a SYNC with a SYNC of the same
epoch.

4.3 Frame types
---------------

The table lists the frame types with their directions.

==== ========= ========== =========================================================
Type Name      Direction  Meaning
==== ========= ========== =========================================================
1h   READ_REQ  chip->FPGA read the page of row, LUN and plane for the tag
2h   PROG      chip->FPGA program the payload into row, LUN and plane
3h   ERASE_REQ chip->FPGA erase the block of row, LUN and plane
4h   FILL      FPGA->chip page data for the READ_REQ with the same tag
5h   DONE      FPGA->chip PROG or ERASE_REQ of the tag finished, fail bit
6h   ACK       both       sequence field = the sender's next expected number
7h   NAK       both       sequence field = the frame to replay from
8h   SYNC      both       start of sequence numbering after reset
==== ========= ========== =========================================================

4.4 Sequencing and replay
-------------------------

READ_REQ, PROG, ERASE_REQ, FILL and DONE carry an 8-bit sequence number per
direction, starting at 0 after SYNC. The receiver takes a frame only if its
header CRC is good, its sequence number is the expected one and, for a
payload frame, its payload CRC is good. It then advances and answers ACK with
the next expected number. A frame with a good header and an earlier number is
a duplicate and is answered with ACK. A frame whose number is 1 to 7 ahead of
the expected one (modulo 256) is answered with NAK of the expected number,
and one that is further off is taken as a duplicate. A bad payload CRC is answered with NAK. A
frame with a bad header CRC is dropped silently. A frame that ends inside its
header counts as a header error, and one that ends inside its payload as a
payload error. The chip drops READ_REQ, PROG and ERASE_REQ frames from the
FPGA, and frames of unknown type, without an answer. ACK, NAK and SYNC carry no
sequence number of their own and are never acknowledged.

A sender keeps up to 8 unacknowledged frames. ACK(n) releases every frame
before n. NAK(n) releases every frame before n and resends from n on. If
frames are outstanding and neither ACK nor NAK arrives for LINK_TIMEOUT x 16
core cycles, the sender resends from the oldest unacknowledged frame. The
FPGA must implement the same rules.

After rst_n or a link soft reset the chip holds host_in_stop high until its
link logic is out of reset, then sends SYNC and waits for SYNC from the FPGA.
The chip takes a SYNC only while its link is down, after its own SYNC has
been sent, and with the epoch that it sent. While the link is down, the
replay timer resends SYNC. Of the frames due, the chip sends SYNC first,
then ACK or NAK, then the frames of its window.
Both directions then start at sequence number 0, and STATUS bit 0 is set.

4.5 Tags and buffers
--------------------

A tag is {LUN, slot[1:0], generation}. Each LUN has four slots, and a slot's
generation bit flips on every new request. A FILL writes only into the
buffer of the chip's outstanding READ_REQ with the same tag. A FILL whose tag
is unknown or cancelled is in sequence and acknowledged, and its payload is
discarded. A buffer that holds program data is not reused until the FPGA
has acknowledged its PROG frame and answered it with DONE. For a cache
program (80h-15h), the cache buffer is free for the next 15h once the
program before it has its DONE. R/B#, the start of data output and every
page/cache role swap wait until every FILL of the operation has been accepted
with a good payload CRC.

A FILL frame takes 2,181 host clocks from its first header word to its CRC
word. The chip accepts the payload at one word per clock without stop.

5 SPI registers
===============

5.1 Protocol
------------

The SPI port works in mode 0 (CPOL 0, CPHA 0), most significant bit first, at
up to 10 MHz. A transfer holds cs_n low for 24 clocks: an 8-bit command
{read, address[6:0]} (read = 1 for a read) and 16 data bits. Read data is
shifted out on spi_miso after each falling edge of spi_sclk during the data
bits. A write takes effect when cs_n rises, and only if exactly 24 clocks
were given. Read data is taken at the eighth rising edge of spi_sclk, and a
read-clear register clears then. Between transfers cs_n must stay high for
at least 100 ns.

spi_cs_n falls at least 25 ns before the first rising spi_sclk and rises at
least 25 ns after the last one. spi_sclk stays high and low for at least
25 ns each, and spi_mosi is stable from 25 ns before to 25 ns after each
rising edge. spi_miso changes within 42 ns of each falling edge.

5.2 Register map
----------------

All registers are 16 bits wide. R is read-only, RW read and write, RC read
and cleared by the read, W write-only (reads 0).

======= ============ ==== ======= ==========================================================
Address Name         Type Reset   Content
======= ============ ==== ======= ==========================================================
00h     CHIP_ID      R    4E46h   chip identifier
01h     CTRL         RW   0000h   [0] ONFI soft reset, [1] link soft reset (both self-clearing,
                                  read 0), [2] inject on LUN 0, [3] inject on LUN 1; reads
                                  return [3:2] only
02h     STATUS       R    0000h   [0] link up, [1] list 0 loaded, [2] list 0 rejected,
                                  [3] list 1 loaded, [4] list 1 rejected; a list's bits
                                  read 0 from its INJx_CTRL start until its FFFFh, where
                                  the list is judged
03h     UNDERRUN0    RC   0000h   clocks of target 0 that underran, saturating
04h     UNDERRUN1    RC   0000h   the same for target 1
05h     LINK_ERRORS  RC   0000h   [7:0] header errors: header CRC errors, frames cut inside
                                  their header, and FILL or DONE frames with an unknown tag
                                  (neither outstanding nor cancelled with the same
                                  generation); [15:8] payload CRC errors; both saturating
06h     LINK_TIMEOUT RW   0400h   replay timeout in units of 16 core cycles
08h     T_R          RW   00FAh   tR in ticks of 100 ns
09h     T_PROG       RW   07D0h   tPROG
0Ah     T_BERS       RW   4E20h   tBERS
0Bh     T_RST        RW   0032h   tRST
0Ch     T_FEAT       RW   000Ah   tFEAT
0Dh     T_DBSY       RW   0005h   tDBSY
0Eh     T_CBSY       RW   001Eh   tCBSY
0Fh     T_RCBSY      RW   001Eh   tRCBSY
10h     ID01         RW   DC2Ch   read ID byte 0 in [7:0], byte 1 in [15:8]
11h     ID23         RW   2600h   read ID bytes 2 and 3
12h     ID4          RW   0000h   read ID byte 4 in [7:0], [15:8] read 0
18h     INJ0_CTRL    W    -       [0] start loading the position list of LUN 0; a new start
                                  drops the positions written before it
19h     INJ0_DATA    W    -       next position of LUN 0's list; FFFFh ends it; ignored
                                  while no load is started
1Ah     INJ1_CTRL    W    -       as 18h for LUN 1
1Bh     INJ1_DATA    W    -       as 19h for LUN 1
======= ============ ==== ======= ==========================================================

Other addresses read 0, and writes to them are ignored.

5.3 Error injection
-------------------

A position p flips bit p[5:0] of page word p[15:6], that is bit p mod 8 of
byte p div 8 of the page. Positions run from 0 to 34,815 and must ascend
strictly. At most INJ_COMPARATORS positions may fall in one 64-bit word, and a
list holds at most 511 positions before its FFFFh end. A list that breaks a
rule is rejected (STATUS shows it) and the LUN injects nothing until a good
list is loaded. With INJ_COMPARATORS = 15 the densest injection is 15 flips
in each of 34 consecutive words.

Injection applies to page data output of the LUN while its CTRL bit is set
and its list is loaded. A change of the bit during output applies after the
up to 96 bytes staged before the write, which go out as they were staged.
Injection never applies to the parameter page, status, ID or feature bytes,
or to program data sent to the FPGA. Position lists are empty after rst_n
and BIST. FFh, FCh and the soft resets keep them and their STATUS bits.

6 Concurrent requests
=====================

Where two requests can meet on one address or resource, the outcome is as
below.

======================================= ==================================================================
Case                                    Outcome
======================================= ==================================================================
both targets output data at once        both streams are served; each issues reads only against its own
                                        staging credits, so one target never blocks the other
data input and a FILL to the page store one arbitrated write per core cycle, round robin; both sustain
                                        their full rates, the order between them is free
spare area written and read at once     spare words of one LUN share one SRAM; accesses are serialized
                                        by the arbiter, a read sees either the old or the new word
                                        (the order is free) and never a mix within one 32-bit half
position list loaded during output      a list whose load starts after its stream began is loaded
                                        mid-stream: the up to 96 bytes staged before the load go out
                                        with the flips they were staged with, output then stalls until
                                        the list ends, the rest of the stream carries no flips, and the
                                        list applies from the next stream (read, column change)
position list loading at the E0h of a   output stalls until the list ends, also where CLK is stopped
column change (load started before the  through tCCS, then gives the new column's bytes with the new
E0h cycle)                              list's flips; a load that starts after the E0h is loaded
                                        mid-stream of the new column, except that one starting within
                                        50 ns of the E0h may apply to the new column instead (the order
                                        is free)
position list loaded while a read is    the list applies to that read where its load starts before the
busy (30h to R/B# high)                 read's page fill is accepted, and R/B# rises after the list
                                        ends; a load that starts between the fill's acceptance and R/B#
                                        high either applies to the read or is loaded mid-stream of it
                                        (the order is free)
BIST during traffic                     bist_mode holds all functional logic in reset; traffic stops
SPI write of a timer during busy        the running timer keeps its loaded value; the new value
                                        applies from the next operation
SPI write of ID01 to ID4 during read    each byte comes from the old or the new value (the order is
ID output                               free)
SPI soft reset during a link transfer   the transfer is cut; the FPGA sees valid fall and SYNC later
FFh during a FILL                       the FILL's remaining words are discarded; R/B# rises after
                                        tRST without waiting for the FILL's end
controller interleaves both targets     command, address and data cycles of both targets pass through
                                        one ordered FIFO, so each target sees its own cycles in order
======================================= ==================================================================
