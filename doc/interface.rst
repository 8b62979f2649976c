=======================================
pcs_rx Interface Specification
=======================================

pcs_rx receives eight 25.78125 Gb/s lanes of 64b/66b data from the PMA
wrappers, restores the transmitter's block order within each port and
delivers up to 16 decoded blocks per clk_div4 cycle to the MAC. This
document gives everything that is seen at the ports and through the
register ring, with the outcome wherever two requests meet on one
resource. The internal structure is described in the design plan.

1. Ports
========

1.1 Port list
-------------

The block has the ports below. Directions are seen from pcs_rx.

============== ===== ====== ========= ===============================================
Port           Width Dir    Edge      Clock and meaning
============== ===== ====== ========= ===============================================
clk_core       1     in     south     1.0 GHz main clock
rst_n          1     in     south     datapath reset, low active, asynchronous assert
pma_data       256   in     south     clk_core, lane i at bits 32i+31 to 32i
pma_valid      8     in     south     clk_core, bit i qualifies lane i's word
mac_data       1024  out    north     clk_div4, slot s at bits 64s+63 to 64s
mac_control    128   out    north     clk_div4, slot s at bits 8s+7 to 8s
mac_valid      16    out    north     clk_div4, bit s qualifies slot s
mac_strobe     1     out    north     clk_core, phase of clk_div4
ring_clk       1     in     west      200 MHz ring clock
ring_rst_n     1     in     west      ring reset, low active, asynchronous assert
ring_in_data   8     in     west      ring_clk
ring_in_frame  1     in     west      ring_clk
ring_out_data  8     out    east      ring_clk
ring_out_frame 1     out    east      ring_clk
scan_clk       1     in     west      100 MHz shift clock
scan_en        1     in     west      shift enable
test_mode      1     in     west      selects scan_clk on every clock root
scan_in        16    in     west      scan_clk, chain inputs
scan_out       16    out    east      scan_clk, chain outputs
============== ===== ====== ========= ===============================================

test_mode and scan_en are 0 in functional operation. Until scan
insertion scan_out is driven low. After it, scan_out shows the last flop
of each chain, so in functional operation it has no defined value.

1.2 Clocks
----------

clk_div2 and clk_div4 are made inside the block from clk_core. Their
rising edges coincide with a rising edge of clk_core, and every rising
edge of clk_div4 coincides with a rising edge of clk_div2. While rst_n
is low, and on the first two clk_core rising edges after it rises, while
the block's reset synchronizer still holds its reset, clk_div2 and
clk_div4 rise on every clk_core edge. Neither rises on the third edge.
Both rise together on the fourth edge and then on every second and
every fourth edge, so their phase against the release is the same after
every reset, the power-up reset included. No cycle of either is shorter
than 2 ns after the second edge. ring_clk is
asynchronous to clk_core.

The block's clock insertion delay is a two-sided target, so that its
port registers see the same edges as the PMA wrappers and the MAC that
sit on the same chip root: 350 ps for clk_core and 420 ps for clk_div2
and clk_div4 at SS, each within 25 ps (windows of 325 to 375 ps and 395
to 445 ps). Each figure is the mean arrival over the clock's register
pins, counted from the clk_core pin. Port budgets are counted from the
mean arrival at the block's port registers, which the target puts at the
wrappers' and the MAC's latency. At FF the insertion is reported for
each clock, and the chip's own FF latency of the wrappers and the MAC is
to be matched within the same 25 ps once integration states it.

mac_strobe is high during the clk_core cycle that ends a clk_div4
cycle, so the clk_core edge at which mac_strobe is seen high is also a
rising edge of clk_div4, at which the mac\_ outputs change. After rst_n
rises, mac_strobe is first seen high at the fourth clk_core edge. Its
value while rst_n is low is given in section 5.1.

2. Lane input
=============

2.1 Bit order
-------------

Each lane carries a serial 64b/66b stream. On a clk_core edge at which
pma_valid[i] is high, pma_data[32i+31:32i] holds the next 32 bits of
lane i, with bit 32i the earliest. Words with pma_valid[i] low are
ignored. At line rate pma_valid is high on 825 of every 1024 cycles.
Every cycle may be valid (32 Gb/s) and the block still loses nothing.

A 66-bit block is numbered from bit 0, the earliest. Bits 1:0 are the
sync header and bits 65:2 are the payload, whose bit j is block bit
j+2. A data block has bit 0 = 0 and bit 1 = 1 (written sh = 2'b10), a
control block bit 0 = 1 and bit 1 = 0 (sh = 2'b01). Headers 2'b00 and
2'b11 are invalid.

2.2 Block lock
--------------

Block lock follows IEEE 802.3 Clause 49, section 49.2.13 (lock state
diagram). Out of lock, each invalid header causes a slip of one bit,
and 64 consecutive valid headers assert block lock. In lock, the
headers are counted in windows of 64 blocks, and 16 invalid headers in
one window drop lock and cause a slip. A slip moves the block boundary
one bit later. A block reaches the alignment logic when block lock was
asserted as its header was tested, so the block that completes lock is
not passed on and the block whose header drops lock is. BAD_HEADER
counts every invalid header tested while block lock is asserted,
including the one that drops lock.

2.3 Alignment markers
---------------------

Markers follow IEEE 802.3 Clause 82, section 82.2.7. A marker is a
control block (sh = 2'b01) whose payload bytes, byte 0 first, are
M0 M1 M2 BIP3 M4 M5 M6 BIP7, with M4 to M6 the complements of M0 to M2
and BIP7 the complement of BIP3. The lane identity is the index of
M0 to M2 in the table below, typed from IEEE 802.3 Table 82-2 (PCS
lanes 0 to 7).

======== ==== ==== ====
Identity M0   M1   M2
======== ==== ==== ====
0        0xC1 0x68 0x21
1        0x9D 0x71 0x8E
2        0x59 0x4B 0xE8
3        0x4D 0x95 0x7B
4        0xF5 0x07 0x09
5        0xDD 0x14 0xC2
6        0x9A 0x4A 0x26
7        0x7B 0x45 0x66
======== ==== ==== ====

A marker is sent on every lane once in MARKER_PERIOD blocks, the marker
included, at the same point of the transmitter's stream on all lanes.

Marker lock. Out of lock, a lane takes a control block that matches
any row above, with valid M4 to M6, as a candidate. BIP7 is not used
to detect a marker. A matching marker with the
same identity exactly MARKER_PERIOD blocks later asserts marker lock,
and any other block at that position returns the lane to search
without becoming a candidate itself. In
lock, the block at each expected marker position is removed from the
stream whatever it holds. If it is not a marker of the locked identity
it is a miss. Four consecutive misses drop marker lock, and the block of
the fourth miss is not a candidate. A good marker clears the miss count.
Loss of block lock also drops marker lock. Markers are never delivered,
and no block is delivered from a lane while its marker lock is low.

BIP. BIP3 bit k is the even parity of block bits 8m+k+2 (m = 0 to 7) of
every block from the previous marker, included, to the current marker,
excluded. Bit 3 also covers block bit 0 and bit 4 also covers block bit
1 (IEEE 802.3 section 82.2.8, Table 82-4). A marker of the locked
identity that arrives at its expected position while marker lock is
already asserted is checked, and a mismatch of any bit counts one BIP
error for the lane. The marker that asserts lock is not checked. The sum
restarts at every expected marker position, so a marker damaged on the
line is summed into the next check and counts one error there.

2.4 Ports, logical lanes and block order
----------------------------------------

PORT_START (section 4) divides the lanes into ports of contiguous
physical lanes. A port starts at every lane whose bit is set and ends
before the next set bit. A port of N lanes whose first lane is b is
valid when N is 1, 2, 4 or 8, and owns output slots 2b to 2b+2N-1. A
port of any other size is held unaligned and reports a size error.

The transmitter of a port of N lanes sends its scrambled block stream
round robin: block k goes to the lane with identity k mod N. A lane of
the port whose marker gives identity N or more, or two lanes of one port
with the same identity, drop the port's alignment.

2.5 Alignment and deskew
------------------------

A port aligns when all its lanes are enabled, block locked and marker
locked. It then waits until none of its lanes has received a marker for
64 clk_div4 cycles, and takes the next marker on each of its lanes. All
of these markers must arrive within 64 clk_div4 cycles of the first, or
the port starts again. The first payload block after the marker on
every lane is round 0, and round r holds block r after the marker on
each lane. The block restores rounds in order. Lane skew of up to
180 ns is absorbed at line rate and with pma_valid high on every cycle.
MARKER_PERIOD must be at least 256 blocks for this procedure, and the
lane skew plus 64 clk_div4 cycles must stay below one marker period,
since markers carry no round number.

Payload blocks are numbered continuously from the marker on which the
port aligned. Later markers are removed and do not restart the count,
so the stream's order is kept across them.

An aligned port drops alignment when any of its lanes is disabled
(within two clk_div4 cycles of the load),
loses block lock or loses marker lock, when two of its lanes report one
identity or a lane reports an identity outside the port, when a lane's
buffer would hold more than 120 blocks, on a configuration load that
changes the port, and on a realign request. Its slots then go invalid
in the next clk_div4 cycle, its buffered blocks are discarded, the cause
is recorded in PORT_STATUS, and the port aligns again as above. A
duplicated identity or an identity outside the port found while the
port waits to align stops the attempt and records cause 4 or 5. A
capture that misses the 64-cycle window records cause 8, and a lane
that fills beyond 120 blocks during the capture records cause 6. A
cause is recorded only for these failed attempts and for drops of an
aligned port, and only drops of an aligned port with causes 1 to 6 are
counted in ALIGN_LOSSES. When several causes meet in one cycle the
recorded one is the first of 7, 3, 1, 2, 4, 5, 6. A lane start that no
longer begins a port after a load reads cause 0.

A line event is counted, shown in the status registers and drops its
port within 64 clk_core cycles of the capture of the PMA word that ends
its block, as far as it has each of these effects (a count in
BAD_HEADER, BIP_ERRORS or ALIGN_LOSSES, a change of LANE_STATUS or
PORT_STATUS, a drop of alignment). The line events are an invalid sync
header, a marker miss, a BIP error, a loss of block or marker lock, and
a lane buffer that would hold more than 120 blocks. A decode error is
counted when its block is delivered (section 3.2).

2.6 Descrambling and the first block
------------------------------------

The payload is descrambled by x^58 + x^39 + 1 (IEEE 802.3 section
49.2.6), over the port's block stream in transmitter order:
out[j] = in[j] ^ in[j-39] ^ in[j-58], where in[] runs over the payload
bits of consecutive blocks of the port and markers are left out. In
the numbering of "Dual bases and bit-serial multiplication in F_q^n"
(Gollmann), section on the Fibonacci LFSR, 1 + x^39 + x^58 is the
reciprocal f*(x) of the transmitter register's characteristic
polynomial f(x) = x^58 + x^19 + 1. Reading x^58 + x^39 + 1 as f(x)
gives delays 58 and 19 instead, which the reference model's tap test
rejects. After
each alignment the port's first block (round 0 of logical lane 0) has no
history. It is used only to load the descrambler and is not delivered.
Delivery starts with round 0 of logical lane 1, or with round 1 in a
port of one lane.

3. MAC output
=============

3.1 Slots and rounds
--------------------

A valid port of N lanes starting at lane b delivers zero, one or two
rounds in a clk_div4 cycle. One round fills slots 2b to 2b+N-1, in
logical lane order. Two rounds also fill slots 2b+N to 2b+2N-1 with the
next round. The first of the two rounds is always in the lower slots.
The valid slots of a port in one cycle are therefore none, the lower N,
or all 2N, except in the cycle that carries round 0 after alignment,
where the slot of logical lane 0 in round 0 is low. In a port of one
lane that cycle has no valid slot, or only slot 2b+1 with round 1.
Slots that no valid port owns stay invalid.

3.2 Decoded block
-----------------

Each valid slot carries one block decoded per IEEE 802.3 Clause 49,
Figure 49-7, into eight characters. Character k is mac_data bits
64s+8k+7 to 64s+8k and mac_control bit 8s+k is 1 for a control
character. Character 0 is the first on the line. A data block gives its
eight payload bytes as data. The control codes map as follows.

============================= ============
Code in the block             Character
============================= ============
7-bit control 0x00 (idle)     0x07
7-bit control 0x1E (error)    0xFE
Start (type field)            0xFB
Terminate (type field)        0xFD
O code 0x0 (sequence)         0x9C
O code 0xF (signal)           0x5C
============================= ============

The accepted block types are 0x1E, 0x2D, 0x33, 0x66, 0x55, 0x78, 0x4B,
0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 and 0xFF, with fields placed as
in Figure 49-7. In 0x33 and 0x66 the four unused bits before the start
are ignored, as are the unused bits of the terminate blocks. An invalid
sync header, any other type, or a control or O code not in the table
gives an error block: all eight characters 0xFE with mac_control 0xFF,
and one count in the slot's decode error counter. Error characters sent
by the transmitter (control code 0x1E) decode to 0xFE without a count.
The decoder keeps no state between blocks.

When mac_valid[s] is low, slot s's mac_data and mac_control are 0.

3.3 Latency
-----------

Latency is counted from the clk_core edge that captures the PMA word
holding a block's last bit to the clk_div4 edge that launches that block
at the mac\_ pins. For the latest lane of a port it is at most 40
clk_core cycles.

4. Register ring
================

4.1 Frames
----------

The ring carries frames of bytes, one byte per ring_clk cycle while
ring_in_frame is high. A frame has exactly five bytes.

==== =================================================================
Byte Content
==== =================================================================
0    hop count
1    command: bit 0 is 1 for a write, 0 for a read; bit 7 is set by the
     block that performs the command (done); other bits are forwarded
2    register address
3    data bits 7:0
4    data bits 15:8
==== =================================================================

Every frame is forwarded from ring_in to ring_out with a delay of
exactly 3 ring_clk cycles: the byte and frame flag seen on ring_in at
one ring_clk edge leave on ring_out at the third edge after it. Every
block decrements the hop count by one, modulo 256. The block that
receives a hop count of 0 with the done bit clear performs the command
and sets the done bit. A read replaces bytes 3 and 4 with the register's
value. A write takes effect only once its fifth byte has arrived, so a
frame that ends early performs nothing, although its done bit, and for
a read byte 3, may already have been replaced. Bytes after the fifth
are forwarded unchanged and never performed. ring_out_data is 0
whenever ring_out_frame is low.

After ring_rst_n rises, a frame whose first byte is seen at or before
the first ring_clk edge after the rise is ignored whole, and a frame
that starts later is forwarded and performed. ring_out_frame stays low
through an ignored frame.

4.2 Registers
-------------

Registers are 16 bits wide. Unmapped addresses read 0 and ignore
writes. Writes to read-only registers are ignored. Bits outside the
listed fields read 0 and ignore writes.

======= ============== ==== ======== =========================================
Address Name           Type Reset    Fields
======= ============== ==== ======== =========================================
0x00    ID             RO   0x5052   block identifier
0x01    LANE_ENABLE    RW   0x00FF   bit i enables lane i
0x02    PORT_START     RW   0x0001   bit i starts a port at lane i; bit 0 reads 1
0x03    MARKER_PERIOD  RW   0x4000   blocks per marker period, values below
                                     256 are stored as 256
0x04    CONTROL        WO   0x0000   bit 0 clears all counters, bit 1 requests
                                     realignment of every port; reads 0
0x10+i  LANE_STATUS    RO   0x0000   lane i: bit 0 block lock, bit 1 marker lock,
                                     bits 4:2 identity, bit 5 in an aligned port,
                                     bit 6 enabled, bits 15:8 skew in blocks
0x18+b  PORT_STATUS    RO   0x0000   port starting at lane b: bit 0 aligned,
                                     bit 1 size error, bits 7:4 last cause
0x20+i  BAD_HEADER     RO   0x0000   lane i, invalid sync headers while block locked
0x28+i  BIP_ERRORS     RO   0x0000   lane i, markers with a BIP3 mismatch
0x30+s  DECODE_ERRORS  RO   0x0000   slot s, error blocks delivered
0x40+b  ALIGN_LOSSES   RO   0x0000   port starting at lane b, drops of alignment
                                     with cause 1 to 6
======= ============== ==== ======== =========================================

A PORT_STATUS address whose lane does not start a port reads 0, and
the ALIGN_LOSSES register of that lane keeps its count. The causes
recorded in PORT_STATUS are listed below.

===== =======================================================
Cause Meaning
===== =======================================================
0     none since reset
1     a lane lost block lock
2     a lane lost marker lock
3     a lane was disabled
4     two lanes reported one identity
5     a lane reported an identity outside the port
6     a lane's buffer would hold more than 120 blocks
7     configuration load or realign request
8     markers of the port's lanes not within 64 clk_div4 cycles
===== =======================================================

Skew is the number of blocks by which the lane's round 0 arrived ahead
of the latest lane of its port, measured when the port aligned, with an
error of 0 to +2 blocks.

4.3 Counters
------------

Counters are 16 bits and saturate at 0xFFFF. Each counts in the clock
domain of its event, so several events in one clk_div4 cycle are all
counted. A line event reaches the counters and the status within the
time given in section 2.5. A read returns a snapshot of the counter and
status values taken at most 400 ns before the frame's address byte
arrived. A counter clear (CONTROL bit 0) travels with the configuration
and clears every counter in one clk_div4 cycle. An event in that cycle
is not counted, and events after it are. A read that meets a clear
returns the value before or after the clear, never a mix.

4.4 Configuration transfer
--------------------------

The ring node holds the configuration registers on ring_clk. The
datapath works from a copy on clk_div4, which is loaded after every
write that changes LANE_ENABLE, PORT_START, MARKER_PERIOD or CONTROL,
and whenever either side leaves reset. Every performed write to 0x01
to 0x04 starts a load, even one that leaves the value unchanged. A load
reaches the datapath within 400 ns of the write's fifth byte. Writes
that arrive while a load is under way are collected and sent by the
next load, so the datapath always ends on the ring's last written
LANE_ENABLE, PORT_START and MARKER_PERIOD. CONTROL bits collected for
one load are merged, so each command written acts once. A load realigns
each port whose lanes, start or MARKER_PERIOD it changes, and leaves
other ports aligned. After rst_n every port stays unaligned until the
first load has arrived.

Disabling a lane drops its port's alignment within two clk_div4 cycles
of the load, resets the lane's logic for four clk_div4 cycles, and then
stops its three clocks. The lane reset clears the lane's BAD_HEADER and
BIP_ERRORS counters and its lock state. Every field of a disabled
lane's LANE_STATUS reads 0, the skew field included. Enabling a lane
starts its clocks and holds the lane in reset for four clk_div4 cycles
before it starts to search for block lock.

5. Resets
=========

5.1 Datapath reset
------------------

rst_n must stay low for at least 32 clk_core cycles. While it is low,
clk_core runs, clk_div2 and clk_div4 keep running, every datapath
register is reset within 16 clk_core cycles, PMA words are ignored and
all clock gates are open. From the second clk_core edge after rst_n
falls, mac_strobe and the mac\_ outputs are 0. rst_n alone clears the
lock state, the buffers, alignment, the datapath's counters and its copy
of the configuration. It leaves the ring node, its registers and frames
in flight on the ring untouched. Counter reads then return 0 once a
snapshot taken after the reset has arrived, at most 400 ns after rst_n
rises. When rst_n rises, the clk_core, clk_div2 and clk_div4 domains
leave reset within three cycles of their own clocks. PMA words are
accepted from the 12th clk_core cycle after rst_n rises, words in
earlier cycles may be ignored, and the configuration is loaded again
(section 4.4).

5.2 Ring reset
--------------

ring_rst_n must stay low for at least 8 ring_clk cycles. While it is
low, ring_out_frame is 0 and frames on ring_in are ignored. ring_rst_n
alone returns the configuration registers to their reset values and
loads that configuration into the datapath after it ends, which
realigns every port whose configuration changes. Counters, lock state
and the alignment of unchanged ports are kept. A frame whose first byte
is seen at or before the first ring_clk edge after ring_rst_n rises is
ignored whole, and a frame that starts later is forwarded and performed
(section 4.1).

5.3 Both resets
---------------

With both resets low together, each behaves as above. Their order of
release is free.

6. Test mode
============

In shift mode test_mode and scan_en are 1. Every register is clocked by
scan_clk and shifts along its chain, the divider drives no clock, and
the synchronized resets are held inactive. The 16 chains run from
scan_in[c] to scan_out[c]. test_mode and scan_en are static in
functional operation, and both resets must be applied after test_mode
returns to 0.

7. Revision
===========

This specification describes the RTL in rtl/ of the same commit. A
change to the RTL that is seen at the ports or through the register
ring changes this specification in the same commit.
