=======================================
pcs_rx Design Plan
=======================================

pcs_rx is an eight-lane 64b/66b PCS receive block for a 12.8 Tb/s switch
chip, built flat in ASAP7 with clk_core at 1.0 GHz. The chip places 64
copies, one for every eight 25.78125 Gb/s SerDes lanes. Each lane has
its own front end, alignment unit and deskew buffer on clk_core,
clk_div2 and clk_div4. The units after the deskew read reorder the lanes
of each port, descramble and decode up to 16 blocks per clk_div4 cycle
for the MAC. A register ring on ring_clk configures the ports and reads
status and error counters. The behaviour at the ports and registers is
given in the pcs_rx Interface Specification, and the integration rules
in the pcs_rx Integration Notes.

Measured figures in this plan come from the runs below. Figures that
rest on the macro's typical-only view are marked as estimates.

============== ====================================================
Run            Content
============== ====================================================
flow fbe922a   first synthesis to placed setup repair, flow run of
               commit fbe922a, eight threads
bench 1e5cad5  testbench runs on Verilator, commit 1e5cad5
make model     Murphi runs of model/murphi, two threads
============== ====================================================

The clock tree, routing, extraction, the power and IR drop analysis,
DRC, LVS and sign-off have not been run. No figure in this plan comes
from them.

1. Design and rates
===================

1.1 Rates
---------

The pipeline widths follow from the line rate. A block is 66 bits, so a
lane at 25.78125 Gb/s delivers 390.625 M blocks/s. The block must also
accept pma_valid high on every cycle, which is 32 Gb/s per lane. The
rates per clock cycle are listed below.

================================ ============ ============ ============
Quantity                         per clk_core per clk_div2 per clk_div4
================================ ============ ============ ============
Blocks per lane, line rate       0.391        0.781        1.5625
Blocks per lane, 32 Gb/s         0.485        0.970        1.94
Blocks of eight lanes, line rate 3.125        6.25         12.5
Output slots                                               16
================================ ============ ============ ============

At line rate pma_valid is high on 825 of every 1024 clk_core cycles
(25.78125 / 32). A block needs at least 66 / 32 = 2.06 words, so at most
one block of a lane completes in any two clk_core cycles, at most one in
a clk_div2 cycle and at most two in a clk_div4 cycle. Two slots per lane
and cycle therefore carry 32 Gb/s per lane. The eight lanes together
carry 206.25 Gb/s at line rate.

1.2 Skew and storage
--------------------

The block absorbs 180 ns of lane skew. The skew in blocks and the
storage that holds it are derived below.

================================ ===================================
Quantity                         Value
================================ ===================================
Skew in clk_div4 cycles          180 ns / 4 ns = 45
Skew at line rate                180 ns x 390.625 M/s = 70.3, so 71
                                 blocks
Skew at 32 Gb/s                  180 ns x 484.8 M/s = 87.3, so 88
                                 blocks
Blocks held by a lane at most    skew + 4 = 92 (bound from the
                                 deskew pipeline model, section 7.3)
Overflow limit                   120 blocks, alignment drops beyond
Storage per lane                 128 blocks, two macros of 64 words
Payload storage, 16 macros       65,536 bits
Header flops, 8 lanes            2,048 (two bits for each of 128
                                 entries per lane)
================================ ===================================

The limit of 120 leaves 28 blocks above the worst lane's 92. The deskew
pipeline model shows that a limit is safe up to the storage size, so a
limit of 120 in 128 entries lets no write land on an unread entry before
the drop.

2. Units and pipeline
=====================

2.1 Units
---------

The units and their files are listed below. Every module is in a file
of its own name under rtl/.

=================== ========== ==================================================
Module              Clock      Function
=================== ========== ==================================================
pcs_rx              all        top level
clock_reset         clk_core   divider, clock multiplexers, lane clock gates,
                               reset synchronizers, mac_strobe
lane_enable_control clk_div4   lane clock enable and lane reset sequencing
pcs_lane            all three  one lane's front end, from the PMA register to the
                               clk_div4 slot registers
gearbox             clk_core   32-bit words to 66-bit blocks with a one-bit slip
block_lock          clk_core   sync-header lock, bad header counter
core_div2_handoff   both       block register held two clk_core cycles
marker_lock         clk_div2   marker search and lock, identity, removal
bip_check           clk_div2   BIP-8 check and BIP error counter
lane_pairing        both       block numbering, even and odd slots into clk_div4
deskew_buffer       clk_div4   two sram_64x64 and 256 header flops for one lane
deskew_control      clk_div4   port alignment, round reads, skew, port status
lane_crossbar       clk_div4   16 registered slots from the 16 read outputs
descrambler_history clk_div4   port history register and history selection
descrambler         clk_div4   one slot's descrambler register
block_decoder       clk_div4   one slot's decoder, output register and counter
register_ring       ring_clk   ring node, configuration, status snapshots
ring_node           ring_clk   frame forwarding, hop count and commands
config_transfer     both       configuration loads from ring_clk into clk_div4
status_transfer     both       clk_div4 status snapshots into ring_clk
sram_64x64          clk_div4   wrapper of fakeregfile_64x64
clock_mux           none       wrapper of the clock multiplexer cell
clock_gate          none       wrapper of the ICG cell
reset_synchronizer  any        two-stage reset synchronizer
synchronizer        any        two-flop synchronizer for one bit
=================== ========== ==================================================

2.2 Pipeline and latency
------------------------

The latest lane of a port must reach the mac\_ pins within 40 clk_core
cycles, counted from the clk_core edge that captures the PMA word
holding a block's last bit to the clk_div4 edge that launches that
block. Every stage is registered. The stages, their budget and the
measured figures are listed below.

=============================================== ======== ===================
Stage                                           Budget   Measured
                                                (cycles) (bench 1e5cad5)
=============================================== ======== ===================
PMA input register, two gearbox stages, lock    4
Handoff to clk_div2                             up to 2
Marker compare, BIP and removal (two clk_div2)  4
Pairing and capture in clk_div4                 up to 6
Front end, PMA capture to clk_div4 slot         16       12 to 15
E1 read request register                        4
E2 macro read                                   4
E3 crossbar register                            4
E4 descrambler register                         4
E5 decoder and output register                  4
Deskew read to MAC pins, latest lane            20       20 (5 clk_div4)
Total, latest lane                              36       34
=============================================== ======== ===================

The total leaves 4 cycles of the 40 in reserve, and the measured worst
case leaves 6. The bench prints it as FIGURE latency_cycles. The
workload run of bench 1e5cad5 checked 301,311 blocks and measured
FIGURE throughput_gbps 206.25, the full line rate of eight lanes.

3. Unit interfaces
==================

3.1 Conventions
---------------

Resets inside the datapath are synchronous and high active, one per
domain, named rst_core, rst_div2 and rst_div4. A lane's resets are the
datapath reset of the domain ORed with that lane's lane_reset. Every
signal between units is registered at its source unless stated.
Arrays of lanes or slots are packed vectors with lane or slot i at
the i-th field.

3.2 clock_reset
---------------

clock_reset builds the roots and the resets. The divider is two
registers on clk_core, held in the state 10 while the synchronized
rst_n is asserted and free running afterwards. The clk_core and ring_clk roots pass
clock_mux, which selects scan_clk when test_mode is 1. The divided roots
are root gates (clock_gate) on the clk_core root, enabled by the
divider, so they pass scan_clk in shift mode too. Each lane has a
clock_gate per domain, forced open while the datapath is in reset and
when test_mode is 1.

================== ===== ==== ====================================================
Signal             Width Dir  Meaning
================== ===== ==== ====================================================
clk_core_root      1     out  clk_core after its multiplexer
clk_div2_root      1     out  clk_div2 after its root gate
clk_div4_root      1     out  clk_div4 after its root gate
ring_clk_root      1     out  ring_clk after its multiplexer
lane_clk_core      8     out  gated clk_core of each lane
lane_clk_div2      8     out  gated clk_div2 of each lane
lane_clk_div4      8     out  gated clk_div4 of each lane
lane_clock_enable  8     in   clk_div4, from lane_enable_control
rst_core           1     out  clk_core, synchronous reset
rst_div2           1     out  clk_div2, synchronous reset
rst_div4           1     out  clk_div4, synchronous reset
ring_rst           1     out  ring_clk, synchronous reset
div4_phase         1     out  clk_core register, read 0 at a clk_div2 edge
                              exactly when clk_div4 rises there; it changes
                              only on clk_core edges where clk_div2 does
                              not rise
mac_strobe         1     out  port, behind a clock gate of the same depth as the
                              PMA registers
================== ===== ==== ====================================================

3.3 pcs_lane
------------

pcs_lane takes one lane's PMA port and delivers at most one even and
one odd block per clk_div4 cycle. Its blocks are numbered by a
free-running seven-bit count of payload blocks (markers excluded).
Even-numbered blocks go to the even slot and odd-numbered blocks to
the odd slot, whichever clk_div2 half they arrive in. A block is
flagged after_marker when it is the first payload block after a marker.

================== ===== ==== ====================================================
Signal             Width Dir  Meaning
================== ===== ==== ====================================================
clk_core           1     in   lane_clk_core
clk_div2           1     in   lane_clk_div2
clk_div4           1     in   lane_clk_div4
rst_core           1     in   lane reset in clk_core
rst_div2           1     in   lane reset in clk_div2
rst_div4           1     in   lane reset in clk_div4
div4_phase         1     in   from clock_reset
marker_period      16    in   clk_div4 configuration
counter_clear      1     in   clk_div4 pulse
pma_data           32    in   port
pma_valid          1     in   port
even_valid         1     out  clk_div4 slot register
even_index         7     out  block number, always even
even_header        2     out  sync header, bit 0 first
even_payload       64    out  scrambled payload
even_after_marker  1     out  first payload block after a marker
odd_valid          1     out  as even, for the odd slot
odd_index          7     out
odd_header         2     out
odd_payload        64    out
odd_after_marker   1     out
block_lock         1     out  clk_div4 copy
marker_lock        1     out  clk_div4 copy
lane_identity      3     out  clk_div4 copy, valid with marker_lock
bad_header_count   16    out  clk_div4 copy of the clk_core counter
bip_error_count    16    out  clk_div4 copy of the clk_div2 counter
================== ===== ==== ====================================================

3.4 deskew_buffer
-----------------

One per lane, on the lane's clk_div4. Block number n is stored in the
even macro when n is even and in the odd macro when n is odd, at
address n[6:1]. The read data of a request appears in the next cycle.

================== ===== ==== ====================================================
Signal             Width Dir  Meaning
================== ===== ==== ====================================================
write slots        \     in   the even\_ and odd\_ outputs of pcs_lane
even_read_enable   1     in   from deskew_control
even_read_address  6     in
odd_read_enable    1     in
odd_read_address   6     in
even_read_header   2     out  one cycle after the request
even_read_payload  64    out  macro output, one cycle after the request
odd_read_header    2     out
odd_read_payload   64    out
================== ===== ==== ====================================================

3.5 deskew_control, lane_crossbar, descrambler, block_decoder
--------------------------------------------------------------

deskew_control runs on the ungated clk_div4. It receives every lane's
write slots and status, the configuration and lane_active from
lane_enable_control. It issues each lane's reads, up to two rounds per
port per cycle, one per macro, and gives lane_crossbar the source of
every slot. lane_crossbar registers 16 slots of header and payload.
descrambler registers each slot one cycle later, taking history from
the previous slot of the port or from the port's history register.
block_decoder decodes each slot into the output register that drives
the mac\_ ports, and counts decode errors.

deskew_control gives these status outputs on clk_div4.

================== ===== ==== ====================================================
Signal             Width Dir  Meaning
================== ===== ==== ====================================================
lane_aligned       8     out  lane belongs to an aligned port
lane_skew          64    out  8 bits per lane, as in LANE_STATUS
port_status        64    out  8 bits per port start: bit 0 aligned, bit 1 size
                              error, bits 7:4 last cause
align_loss_count   128   out  16 bits per port start
================== ===== ==== ====================================================

3.6 register_ring
-----------------

register_ring holds the ring node and the configuration registers on
ring_clk. Configuration moves to clk_div4, and snapshots of status and
counters move to ring_clk, each in held registers qualified by a
request and acknowledge handshake through two-flop synchronizers.

================== ===== ==== ====================================================
Signal             Width Dir  Meaning
================== ===== ==== ====================================================
ring_clk           1     in   ring_clk_root
ring_rst           1     in   ring reset
clk_div4           1     in   clk_div4_root
rst_div4           1     in   datapath reset in clk_div4
ring ports         \     \    ring_in_data, ring_in_frame, ring_out_data,
                              ring_out_frame
lane_enable        8     out  clk_div4 configuration copy
port_start         8     out  clk_div4, bit 0 always 1
marker_period      16    out  clk_div4
config_valid       1     out  clk_div4, a load has arrived since rst_div4
config_load        1     out  clk_div4 pulse in the cycle a load takes effect
counter_clear      1     out  clk_div4 pulse
realign            1     out  clk_div4 pulse
lane_status        128   in   clk_div4, LANE_STATUS values
port_status        128   in   clk_div4, PORT_STATUS values
bad_header_count   128   in   clk_div4
bip_error_count    128   in   clk_div4
decode_error_count 256   in   clk_div4
align_loss_count   128   in   clk_div4
================== ===== ==== ====================================================

3.7 lane_enable_control
-----------------------

lane_enable_control runs on the ungated clk_div4 and turns LANE_ENABLE
into lane_clock_enable, lane_reset and lane_active. A lane that is
disabled goes inactive at once, is held in lane_reset for four cycles,
and then its clock enable falls. A lane that is enabled gets its clock
enable at once, stays in lane_reset for four cycles, and then becomes
active. Before the first configuration load after rst_n, every lane is
inactive.

4. Memories
===========

Each lane stores its blocks in two fakeregfile_64x64 macros of the kit
(64 words of 64 bits, one write port and one read port, 8.36 x 28.0 um).
Block number n goes to the even macro when n is even and to the odd
macro when n is odd, at address n[6:1]. Consecutive blocks therefore
alternate between the macros, and each macro takes at most one write and
one read per clk_div4 cycle. Both ports are on the lane's clk_div4.
wmask_in is tied to all ones.

The macro word holds the 64-bit scrambled payload. Both sync-header
bits of each entry are held in flops beside the macros, 256 flops per
lane, so that a bad header reaches the decoder. Each macro sits behind
the wrapper sram_64x64, whose simulation model is written from the
macro's LEF pins because the kit's model has other ports.

The macro has only a typical Liberty view. It is timed at every corner
with a derate of 0.90 early and 1.10 late on its cells, against 0.95 and
1.05 for the kit's cells. Every timing figure that passes through a
macro pin is therefore an estimate, which includes the deskew read
paths and the 482 hold endpoints at the write pins (section 12). The
0.8 mW per macro that the IR drop target assumes is an estimate too.

5. Clocks
=========

5.1 Clocks
----------

The block has the clocks below. Their SDC names are fixed, and their
insertion targets are given in section 5.4.

========= ========================================= ====== =====
SDC name  Source                                    Period Mode
========= ========================================= ====== =====
clk_core  port clk_core, south edge                 1.0 ns func
clk_div2  every second clk_core pulse, at the       2.0 ns func
          output of its root gate
clk_div4  every fourth clk_core pulse, likewise     4.0 ns func
ring_clk  port ring_clk, west edge                  5.0 ns func
scan_clk  port scan_clk, west edge                  10 ns  shift
========= ========================================= ====== =====

clk_core, clk_div2 and clk_div4 are synchronous and are timed against
each other with no false or multicycle path. ring_clk is asynchronous
to them. Its only crossings are with clk_div4, through held registers
qualified by a request and acknowledge handshake over two-flop
synchronizers (config_transfer and status_transfer). Status and counter
values from clk_core and clk_div2 first move synchronously into clk_div4
as values, not as one-cycle pulses.

5.2 Clock structure
-------------------

The elements of the clock structure, all in clock_reset, are listed
below.

====================== ===== ============ =====================================
Element                Count Cell         Function
====================== ===== ============ =====================================
divider flops          2     scan flop    div2_q and div4_q on clk_core, drive
                                          the root gate enables and the phase
                                          logic
root gates             2     ICGx1        clk_div2 and clk_div4 from the
                                          clk_core root
phase flops            2     scan flop    div4_phase and the strobe gate enable,
                                          from the divider flops
clock multiplexers     2     AO22x2       scan_clk onto the clk_core and
                                          ring_clk roots when test_mode is 1
lane clock gates       24    ICGx1        three domains of each lane
strobe clock gate      1     ICGx1        the mac_strobe register
reset synchronizers    4     two flops    clk_core, clk_div2, clk_div4 from
                                          rst_n, ring_clk from ring_rst_n
====================== ===== ============ =====================================

The kit has no 2:1 multiplexer, so the clock multiplexer wrapper uses an
AO22 cell with complementary selects. Its select is test_mode, which is
static in each mode. While the synchronized rst_n is asserted the
divider is held with div2_q 1 and div4_q 0 and both root gates are
forced open, so every divided register sees clk_core edges during
reset, and the divider leaves reset in a known state whatever its
power-up state. A divider cleared once on reset entry and left to run
could not be set by a reset that starts at power-up, and a four-state
simulation of the netlist then showed the divided clocks unknown. After
the release both divided clocks first rise on the second edge, so no
cycle is shorter than 2 ns. The divided domains' reset synchronizers
take rst_n only once the clk_core domain has left reset, so they
release on a regular edge of their own clock and not on an edge that
the gates pass during reset.

Each root gate passes the clk_core pulse on which its divider flop
would rise: clk_div2 is enabled by the inverse of div2_q, clk_div4 when
div2_q and div4_q are both 0. The divided clocks are therefore clk_core
pulses of 500 ps, every second and every fourth, and their rising edges
are clk_core rising edges delayed only by the gate. After every reset
both divided clocks also rise on the first two clk_core edges after
rst_n rises, because the reset synchronizer holds rst_core and the open
gates for those two edges. Neither rises on the third, and their first
regular rising edges fall on the same clk_core edge, the fourth after
rst_n rises. A divided clock taken from a divider flop would start a
clock-to-output delay, an inverter and a multiplexer behind clk_core,
which put the divided trees 90 to 115 ps above the clk_core tree (run
grt-1). No register uses a falling edge, so the short high phase costs
nothing.

A lane clock gate is enabled by the lane's lane_clock_enable or by the
reset of its domain, so the gates are open during a datapath reset. Its
test enable is test_mode. The PMA input registers sit behind the lane
gates of clk_core. The mac_strobe register therefore sits behind a gate
of the same depth, which passes only the edge before each clk_div4 edge
and that edge, so that both
kinds of port register on clk_core see the same clock depth.

The tree builder would put the macros on a tree of their own, clocked
well before the registers beside them. Their clock pins are therefore
taken off before the tree and joined to their lane's clk_div4 tree
after it. Each macro's two clock pins load 50 fF, as much as about a
hundred register clock pins. Hung on a register leaf, as in run
route-2, they made that leaf's registers up to 50 ps late, so each macro
now has a clock buffer of its own, of the nearest leaf buffer's size.
Fed from that leaf's branch, the macros were clocked about 20 ps after
the lane's registers, and their 50 ps input hold took 2,093 of route-6's
6,433 FF hold buffers. The buffer is therefore fed one level above the
branch, which clocks the macros about one buffer earlier. Their outputs
keep over 200 ps of hold slack at FF and their inputs over 700 ps of
setup slack. The few registers that the tree builder
leaves on branch nets, one or two buffers early, are moved to the
nearest leaf below, and the tree builder keeps the number of levels even
across the lane clock gates. The clk_div2 and clk_div4 spreads fell
from 80.2 and 95.4 ps (route-2) to 62.0 and 68.6 ps after repair on the
placement estimate (route-4).

Placement leaves the 24 lane clock gates beside their enables in the
middle of the die, up to 90 um from their registers (route-6), so each
lane hung on a long tree of its own below its gate. The three gates of
each lane are therefore placed side by side at the centre of the lane's
registers before the tree is built. The trunks from the roots to the
gates are then built alike for the three clocks, and only short trees
lie below the gates. Gating the divided clocks from clk_core in each
lane, so that the pairs share the whole trunk, would need a change to
clock_reset and the divided clocks' definitions, and is not done.

The tree is built and padded on an estimate of the clock wires. On
route-4's final database the M5 estimate read every clock 6 to 10 ps
early against extraction, with the branch nets routed 16% longer than
their pin boxes. An M4 estimate brings each clock's mean within 8 ps of
extraction (run clock-cal-1), and the flow uses it. The per-pin scatter
of 8 to 14 ps at the last branch level remains, with every model.

Leaves are sized for 50 ps of clock slew at TT on extracted wires, 10 ps
under the limit. With 40 registers, route-4's wires allow a half
perimeter of 20 um on a BUFx8 driver, 30 um on BUFx12 and 50 um on
BUFx16f (run clock-cal-1). The tree builder clusters up to 40 registers
within 40 um. After the tree, a leaf driver whose registers span more
than its cell allows is sized up to BUFx16f, and a leaf wider than
50 um is split along its longer side. Each group gets a buffer of the
leaf driver's cell at its centre, fed from the driver's input, so the
number of levels stays the same. In route-4, before either step, a
BUFx16f leaf of 40 registers over 72 x 24 um had 187.6 ps of clock slew
at TT.

The ECO mends the tree on the extracted wires of the routed database in
two passes, each routed and extracted before the next reads it
(flow/eco_clocks.tcl). The split pass splits every leaf whose register
clock pins are over 55 ps of slew at SS, the TT limit less the least SS
to TT ratio seen (1.7%), also when it feeds a buffer besides its
registers: into one part of equal register count for every 40 ps of its
worst slew, at least two, along the longer side of its registers' box.
The driver moves to the centre of the part nearest to it, and every
other part gets a buffer of the driver's cell at its centre, fed from
the driver's input. A divided clock's root gate whose clock pin is over
the same slew moves beside the clock multiplexer. A branch net in any
tree, ring_clk's included, whose buffer and gate inputs lie over 50 um
from its driver with over 150 ps of slew at SS is given a repeater for
each group of at most eight of its inputs, taken in order along the
net's longer side, so that all its inputs sit one repeater deeper: on
route-17's split database one ring_clk branch net drove 27 leaf
buffers up to 109 um away with 733 ps of slew. Where a divided clock's
registers spread over 70 ps at SS, its latest branch below the root's
pad chain is fed from the stage of the chain whose arrival is earlier
by the amount nearest to that branch's lead over the other branches'
latest registers: clk_div4's ungated branch over the north band, five
levels of nets about 35 um long, arrived 52.4 to 67.6 ps after the
lanes' deskew branch on route-17's wires. The slow pass then
measures the clock means and the crossing offsets, divided arrival
minus clk_core's at the register pairs of the worst setup and hold path
to every crossing endpoint, on the split leaves' routed wires. The
divided clocks are padded below their root gates only when their mean
lies under the floor of their window. Each lane's clk_core gates then
get pads at their clock inputs that bring the lane's worst offset to
70 ps, without its least going below -70 ps, and the means that the
pads give are checked against the windows. ring_clk meets no other
clock at a crossing pair, so the slow pass pads each of its leaves whose
earliest register arrives over 60 ps before the clock's latest, up to
that mark. A cell put on an extracted
net leaves that net without wires in the timer until the ECO's route,
so the pads are sized by their own delay, 15 to 27 ps a stage at SS.

In route-9 the lanes' worst offsets were 70.3 to 96.9 ps, highest in
lanes 4 to 6, whose divided gates sit on the longer trunks to the far
half of the die (run route-10). Route-10 split the leaves and padded
the lanes in one pass: the split halves, judged without their new
wires, moved clk_div4 registers of lanes 5 and 6 12 to 18 ps later once
routed, and their crossing pairs ended at up to +86.2 and -92.8 ps,
where the other lanes met 80 ps. Its leaf of 88.1 ps, split in halves,
kept 66.5 ps at TT in the half that the driver kept, and the two root
gates kept 62.3 and 64.3 ps at TT on the multiplexer's 38 um net. The
split pass answers all three (run route-11).

The FF passes' routes move wires of nets that no pass touched, and the
clock misses that remain after them show only on the final wires. A
trim pass at SS therefore follows the shift pass, on its routed and
extracted database. It pads every clk_core register outside the lanes'
gates whose crossing pairs lie over 70 ps by its own pad, as the lanes
were padded, and every clk_core port register that arrives more than
20 ps before the clock's mean. Since route-20 it also pads the lanes'
clk_core registers toward the crossing target, within 60 ps of
clk_core's earliest register and the port bound, after raising
clk_core's leaves outside the lanes toward the lanes' wanted arrivals
less 75 ps; and it pads the early leaves of clk_div2 and clk_div4 to
60 ps and ring_clk's to 20 ps under each clock's latest register,
within the crossing and port targets. On route-20 the lane pads gave
up to 14 ps more than their own-delay estimate (hence 60 ps, not the
65 of route-20), and clk_div4's north-band branch kept its spread at
the FF corner (run route-20, section 8). Before any pad, it chooses a
repeater, midway between a driver in the trees below the clock roots
(not ring_clk's) and its clock buffer or gate inputs that lie over
40 um away with over 150 ps of slew at SS, the nearer inputs left on
the driver, and leaves the registers below those inputs out of the
measures that its pads are sized by, since the repeater moves them by
an amount that only its route shows; the repeaters go in after the
pads. On route-21's trim database, whose repeater took the three far
inputs of a clk_div4 branch net with 236 ps of slew, the clock report
passed at SS and FF (run route-21, section 7). The pass then repeats
the electrical repair,
20% under the slew limit, and the setup and hold repair at SS. A settle
pass at FF then mends the hold that these changes move, and saves its
database without a route when it finds nothing. A pass at SS then
repeats the electrical repair and routes only the nets that it
changes. Its repair_design judges nets on wire load models, not on the
extracted wires, and on route-12's final database 5 pins of crossbar
nets stayed over 320 ps at SS, nets that earlier ECO routes had made
2 to 2.4 times longer. The last pass, the slew pass at SS, lists every
net with an input over 304 ps on the extracted wires and sizes its
buffer or inverter driver, within the driver's threshold voltage, to
the smallest size that the timer reads under 256 ps on the same wires;
it routes only the sized cells' nets. On route-12's final database it
sized five drivers, and no pin was left over the limit at any corner
(worst 300.0 ps at SS, run route-13). On route-21's layout it sized 135
drivers, 33 of whose nets stayed over the limit on their largest
buffer, and its route of the whole database lengthened nets it had not
listed: sign-off found 312 pins over 320 ps at SS (run route-21,
section 11). Sizing does not mend a net whose slew is its wire's. The lane pads that bring each
lane's crossing pairs within 80 ps make a lane's whole clk_core tree
late, and on route-13's final database lane 5's 33 word and word_valid
registers, which take the pma\_ inputs, lay 21.8 to 27.2 ps after
clk_core's mean at SS, on two leaves two levels below the lane's gate.
They launch to no divided clock (run route-13, section 6), so their
clock can move without touching a crossing pair. A port pass follows
the trim pass: it lists at SS, on the trim pass's extracted wires, every
port register more than 20 ps after its clock's mean, with the port
registers of the same group on its leaf, and gives each such group a
leaf buffer of its own on the net two levels above that leaf, one
buffer level shorter (route-20's rule took every port register below
that net, 605 of them for a few late ones, and needed 779 hold buffers).
A pad left driving nothing once its register moves is taken out with
its net, and a clk_core register's leaf is not listed when the move,
about its arrival less that of the net two levels up less one buffer,
would widen one of its crossing pairs past 75 ps: on route-21's final
database lane 2's word_valid register, moved 26 ps earlier, met
reset_q[2] at 81.7 ps (run route-21). It then repairs
hold at FF in the same session, since the scan paths from these
registers into registers that stay lose what their clock gains, and
routes only the changed cells' nets (run route-14). Its route moves the
wires of the leaves that lose registers, which left one scan path at
+7.9 ps at FF in clean-1 against the pass's 10 ps margin, so the settle
pass follows it and repairs hold at FF on its routed wires. The
electrical and slew passes come last, since they route only the nets
that they change. On route-11's final database the trim pass padded
div4_level_q (+83.7 ps at its pairs), a reset synchronizer and the
mac_strobe register (-28.3 ps from the mean), put a repeater on lane
5's branch to its status counters (293 ps at their leaf drivers),
buffered 112 nets and mended the one setup miss; the crossing pairs
and every domain came within 80 ps at SS and FF (run route-12).

Each pass's route runs in a session of its own (flow/eco_route.tcl).
For a pass of at most 2,000 changed nets, every net that keeps its
wires is held as a special net with its wires as fixed shapes, and the
router reuses the access points that the last route stored, so that it
runs no pin access and works only in the regions of the nets that it
routes. A route of the whole database spent 8 of its 22 minutes on pin
access of every cell and 13 on two sweeps of every region, and its
rip-up of untouched scan nets stopped five of clean-1's routes on
DRT-1231; held, route-13's port pass routed in 285 s against 644 s
(run route-15). The nets whose M1 or M2 shapes lie over a changed cell
are routed again with the pass's own nets, since a held wire over a new
cell's pins would block them. Clock branch nets, the tree nets that
drive a clock buffer or gate, are kept out of that rule when the pass
leaves their pins and cells alone: their M1 and M2 shapes are placement
blockages while the pass legalizes its cells. Routed again, such a net
came back longer and slower: in route-20 clknet_0_clk_div4_root_regs
went from 51 to 139 vias in the slow pass, and the west half of the
north band's clk_div4 branch below it arrived about 30 ps later; kept
in route-21, its step from driver input to the west half took 45 ps,
against 43 ps on the routed database and 74 ps in route-20 (run
route-21, section 4). A held route that ends with violations, and
a larger pass, is routed as a whole database, since the router cannot
move the held wires that the violations meet; a second held route with
every net within 2 um of the violations routed again did not converge
(run clean-4, section 3). A cell that the
pass resized keeps its old master's access points, so it takes a
placed twin's as a new cell does, and a route with a cell that has no
placed twin is routed as a whole database (run route-21).

5.3 Phase signal
----------------

div4_phase tells the clk_core and clk_div2 logic where a clk_div4 cycle
stands. It is read 0 at a clk_div2 edge when clk_div4 rises at that
edge, and it changes only on clk_core edges where clk_div2 does not
rise. A clk_core signal that changed on a common edge would be a hold race
against the later arrival of the divided clocks, and a simulator that
clocks the divided domains after the clk_core flops have updated would
read it one cycle early. A change on an edge where clk_div2 does not
rise is held for a full clk_core cycle on each side of the divided
edges. The core-to-div2 handoff, whose block is held for two clk_core
cycles, and the counter values tolerate either value and need
no such rule.

5.4 Tree targets
----------------

The insertion target is the two-sided one of the pcs_rx Interface
Specification, section 1.2, since the PMA wrappers and the MAC are
clocked from the same root and the block's port registers must see
their edges. The targets of the clock tree are listed below, with the
insertion windows that follow from that section. ring_clk and scan_clk
have no insertion target.

==================================== ======================================
Target                               Value
==================================== ======================================
Insertion of clk_core                325 ps to 375 ps, mean at SS
Insertion of clk_div2 and clk_div4   395 ps to 445 ps, mean at SS, from
                                     the clk_core pin, root gate included
Skew within each domain              at most 80 ps
Skew at each crossing register pair  at most 80 ps
Port registers against their clock's within 25 ps at SS and FF
mean arrival
==================================== ======================================

Sign-off holds port registers within 50 ps (5% of clk_core) of their
clock's mean, and the plan keeps half of that for the registers' own
spread. The offset between the two families counts against the 80 ps
crossing target. The windows place the divided means from 20 to 120 ps
after clk_core's. The flow aims clk_core at 360 ps and the divided
clocks at 415 ps on the placement estimate, each on the side of its
window towards the other family, to keep the offset at the crossing
pairs small. The divided trees start one root gate after clk_core and
otherwise match its tree, so the offset comes from that gate and from
padding at the roots. The clock report fails a mean outside its window.

The ECO's lane pads (section 5.2) raise clk_core's mean. On route-9's
routed database the crossing offsets of each lane, divided arrival
minus clk_core's, reached 70.5 to 94.2 ps at their worst pairs, and the
pads that bring every lane to 70 ps would have put clk_core's mean at
357 ps with the divided clocks at 395 ps (run route-10), inside both
windows. The MAC's hold on the mac\_ slots rests on the block's output
minimum, which sign-off checks, and is derived in the pcs_rx
Integration Notes, section 2.2.

The FF corner has no absolute insertion target. The wrappers and the
MAC are clocked through cells of the same kit on the same root, so
their latency is taken to scale with the block's own between SS and
FF. The clock report gives the FF means, and the port registers and
crossing pairs are judged at FF as at SS.

6. Resets and modes
===================

6.1 Resets
----------

Both resets assert asynchronously and release through a two-flop
reset_synchronizer in each domain. All other registers reset
synchronously or not at all, so that each can be a scan flop. Inside the
datapath the resets are rst_core, rst_div2 and rst_div4, and a lane's
resets add its lane_reset. The resets are listed below.

=========== ============== ============================ ===========================
Reset       Minimum length Clears                       Release
=========== ============== ============================ ===========================
rst_n       32 clk_core    lock state, buffers,         each domain within three
            cycles         alignment, datapath counters of its own cycles, PMA
                           and configuration copy       words from the 12th
                                                        clk_core cycle
ring_rst_n  8 ring_clk     ring node and configuration  reload of the configuration
            cycles         registers                    into the datapath
lane_reset  4 clk_div4     one lane's logic             lane becomes active, or its
            cycles                                      clocks stop
=========== ============== ============================ ===========================

The minimum lengths cover the synchronizers, the handshakes and at least
four clk_div4 cycles of reset. The bench measured the margins below,
which is why they must not be shortened.

=========================================== ==================== ===============
Case                                        Margin               Source
=========================================== ==================== ===============
Stale acknowledge after one side resets     settles in about     bench 1e5cad5
                                            28 ns
rst_n of 32 clk_core cycles                 about 35 ns before   bench 1e5cad5
                                            clk_div4 acts
ring_rst_n of 8 ring_clk cycles             about 45 ns against  bench 1e5cad5
                                            about 31 ns needed
=========================================== ==================== ===============

lane_enable_control sequences each lane on the ungated clk_div4. A lane
that is disabled goes inactive at once, so its port drops within two
clk_div4 cycles, then stays in lane_reset for four cycles with its
clocks running, and only then are its gates closed. A lane that is
enabled gets its clocks at once, stays in lane_reset for four cycles and
then becomes active. Before the first configuration load after rst_n
every lane is inactive.

6.2 Modes
---------

The block has two modes, set by two static pins as listed below.

====== ========= ======= ==============================================
Mode   test_mode scan_en Clocks
====== ========= ======= ==============================================
func   0         0       clk_core, divided clocks and ring_clk
shift  1         1       scan_clk on every root, synchronized
                         resets inactive
====== ========= ======= ==============================================

Every flop without an asynchronous reset becomes a scan flop at the
floorplan stage, with SE on scan_en. There are 16 chains, scan_in[15:0]
on the west edge and scan_out[15:0] on the east edge. The divider's
flops are on the chains too, so the divider does not keep its state
through a shift, and both resets are applied before functional use. The
chains are not stitched yet. Until they are, each scan flop's SI is tied
to one of the 16 scan_in ports in name order and scan_out is driven low.
The flops of the reset synchronizers have no scan twin and stay off the
chains.

7. Port alignment and read scheduling
=====================================

7.1 Alignment state machine
---------------------------

deskew_control keeps one state machine for each lane that can start a
port. Its states, as built, are listed below.

========= ==================================== ==============================
State     Action                               Leaves for
========= ==================================== ==============================
IDLE      waits for a valid port with every    QUIET when ready
          lane active, block locked and marker
          locked, with distinct identities
          inside the port
QUIET     counts 64 clk_div4 cycles without a  CAPTURE after 64 quiet cycles,
          marker on any lane of the port, and  IDLE when no longer ready
          restarts on every marker
CAPTURE   takes each lane's next after_marker  ALIGNED when every lane is
          block as its round 0, within 64      captured, QUIET with cause 8
          cycles of the first capture          or 6, IDLE when not ready
ALIGNED   reads rounds and delivers them       IDLE on any loss, with its
                                               cause
========= ==================================== ==============================

When several losses meet in one cycle, the recorded cause is the first
of 7, 3, 1, 2, 4, 5, 6. A drop invalidates the port's slots in the next
cycle and discards its buffered blocks. A start lane that no longer
begins a port is held in IDLE with cause 0. Blocks are numbered by a
free-running seven-bit count of payload blocks in each lane, which
markers do not restart, so the even and odd macros alternate across
markers.

7.2 Read scheduling
-------------------

In ALIGNED a port reads two rounds in a cycle when every lane of the
port holds two, one round when every lane holds one, and none
otherwise. Round r of a lane is block read_base + r, so rounds r and r + 1
are always in different macros and one read per macro serves both. A
lane captured in this cycle can already be read, so the reads start in
the cycle that completes the capture. The pipeline is E1 (read request
register), E2 (macro read), E3 (crossbar register), E4 (descrambler
register) and E5 (decoder and output register). The descrambler takes
its history from the previous slot of the port in the same cycle or
from the port's history register. The first block after each alignment
(round 0 of logical lane 0) only loads the history and is not
delivered.

7.3 Models
----------

Two Murphi models in model/murphi check how a port restores its block
order, at the smallest size at which requests meet. ``make model`` runs
both with rumur on two threads, compiled with ``cc -O2 -mcx16``, under a
limit of 300 s, outside CI. A model fails on any error, on a cover that
is never hit and on the time limit.

alignment.m is a model of the messages. Markers, payload blocks, lock
gain and loss, lane disable and enable and realign requests arrive in
any order between two lanes, and a message that the port's state does
not expect is an error. deskew_pipeline.m follows one port cycle by
cycle on clk_div4, with the write pointers, starts, occupancy and read
pointer, the one-cycle macro read, the crossbar register and the
descrambler history. Together they check ownership of every entry, the
data and order of every round across markers, descrambler history,
the buffer limit within the stated skew, and deadlock and liveness. The
results are listed below.

================== ======== ========== ====== ==========
Model              States   Rules      Time   Result
================== ======== ========== ====== ==========
alignment.m        105,246  761,374    2 s    no error
deskew_pipeline.m  201,684  3,370,680  22 s   no error
================== ======== ========== ====== ==========

Variants of the models with a fault gave the counterexamples below,
which the specification now excludes.

============================================= =============================
Variant                                       Counterexample
============================================= =============================
numbering restarted at every marker           a block written over an
                                              unread entry
macro chosen by round number                  read of an entry not written
quiet gap or window shorter than the skew     attempts end with cause 8 or
                                              6 and repeat
MARKER_PERIOD below 2 x (gap + 1) + skew      no alignment at full rate
                                              (about 218 blocks at design
                                              size, below the 256 minimum)
buffer limit below skew + 4                   drop within the stated skew
============================================= =============================

The models cover two lanes, a buffer of a few blocks and a marker period
of a few blocks. They leave out more than one port, the crossbar
between ports, PORT_START changes other than as a realign request, the
recorded causes and loss counts, and lock counters, which are single
events. The alignment model has no pipeline delay. The deskew model
replaces alignment by one event and leaves out the decoder and output
register. A payload count of 5 per period gives the same result as 4 but
runs 409 s, so it is left out of ``make model``. The model README in
model/murphi gives the scaled sizes.

8. Size
=======

The first synthesis is far above the planned 49,000 cells. Its figures
and the placed figures are listed below against the plan.

=================== ========= ======================= ==========================
Quantity            Planned   First synthesis         Placed, after setup repair
                              (flow fbe922a)          (flow fbe922a)
=================== ========= ======================= ==========================
Cells               49,000    89,801                  93,525
Cell area           7,500 um2 11,776 um2              13,840 um2
Macro area          3,745 um2 3,745 um2               3,745 um2
Flops               11,200    16,742
Inverters                     10,514
Buffers                       7,381
Tie cells                                             1,063
Taps and endcaps                                      1,480 and 4,170
=================== ========= ======================= ==========================

The flops of the first synthesis are divided among the units as below.

=========================================== ================
Unit                                        Flops
=========================================== ================
Lane front end                              about 780 each
Deskew buffer (256 header flops and reads)  340 each
Crossbar register                           about 1,000
Descrambler slot registers                  about 1,000
Output registers                            1,024
Register ring (two 896-bit snapshot copies) about 1,700
=========================================== ================

The first synthesis has 49% more flops than the estimate of 11,200, in
the units shown above. The kit's flops have only a QN output, which adds
10,514 inverters, and ABC's speed script at 1,000 ps adds 7,381 buffers.
ABC's area script gives 90,932 cells with 2% less area, so the count is
set by the RTL and not by the mapping. The planned size is therefore
corrected to about 90,000 synthesized cells and 93,525 placed cells
before the clock tree. No function was added or removed. The sign-off
limit of 98,000 cells leaves 4,475 cells (4.8%) for the clock tree and
hold repair.

The placed design uses 30.4% LVT and 69.6% RVT cells and no SLVT cell
(flow fbe922a). Synthesis maps to LVT and RVT only, and SLVT can enter
only by timing repair, against the cap of 25%.

9. Floorplan
============

9.1 Outline
-----------

The outline is sized from the cells and macros at 46% utilization with
a width of twice the height. The core area is the sum of cell, tap and
macro area over 0.46. The height is rounded to 2.16 um (eight rows and
45 M4 tracks) and the width to 0.432 um (eight sites and nine M5
tracks). The outline was frozen with the RTL at 272.160 x 136.080 um.
The floorplan stage still sizes the outline and stops if the sized one
is more than a site or a row away from the frozen one, which the
netlist of commit 8a0e500 came within (271.728 um, one site narrower,
at 45.92% utilization). The figures of the frozen outline are listed
below.

=============================== =====================================
Quantity                        Value (flow fbe922a)
=============================== =====================================
Outline                         272.160 x 136.080 um, ratio 2.00
Core area                       37,036 um2
Utilization at the floorplan    45.98%
Cells and taps                  0.4598 x 37,036 - 3,745 = 13,284 um2
Macros                          16 x 8.36 x 28.0 = 3,745 um2
First estimate                  222 x 111 um from 7,500 um2 of cells
=============================== =====================================

9.2 Macros and lane columns
---------------------------

Data flows from south to north. Each lane owns a column east of the
keep-out, holding its two macros stacked from the south edge and its
channel to their east. The macros are mirrored (MY) so that their pins
face east into the channel. The column sizes are derived below.

=============================== =====================================
Quantity                        Value
=============================== =====================================
Column pitch                    (272.16 - 24) / 8 = 31.02 um
Macro x of lane i               24 + 31.02 i, rounded up to the
                                0.054 um site grid
Even macro y                    0
Odd macro y                     28.032 um, the first multiple of
                                0.048 um above 28.0
Column height                   56.032 um, 56.572 um with the halo
Halo                            1.08 um in x, 0.54 um in y
Channel between macros          31.02 - 8.36 = 22.66 um
Channel rows                    22.66 - 2 x 1.08 = 20.50 um
North band                      136.08 - 56.57 = 79.5 um
=============================== =====================================

The macro positions that follow are listed below.

==== ========== ==== ========== ==== ========== ==== ==========
Lane x (um)     Lane x (um)     Lane x (um)     Lane x (um)
==== ========== ==== ========== ==== ========== ==== ==========
0    24.030     2    86.076     4    148.122    6    210.168
1    55.026     3    117.072    5    179.118    7    241.164
==== ========== ==== ========== ==== ========== ==== ==========

Macro origins on multiples of 0.048 um in y keep every M4 macro pin on a
track. The channel holds the lane's front end next to its PMA pins, then
alignment and the deskew logic beside the macro pins, and the lane's
logic may spill north of its macros. The channel of 20.5 um is wider
than the 16.4 um of the first plan.
The band north of the macros holds the crossbar across the width, then
the descramblers, decoders and output registers of each slot under its
pins. The divider and clock multiplexers sit at the south centre next
to clk_core. Global placement runs at a target density of 0.52 (0.56,
the least the free area allows).

Each lane is fenced in its column during global placement, because
without a region the placer moved the lanes out of their columns (in
release 1.0 only 17.5 to 94.4% of a lane's flops lay in its own
column, and lane 5 sat north of the macro band). A fence runs in x from
the lane's macro x to the next lane's (lane 7 to the die edge) and in y
from the south edge to the macro stack top plus a rise that holds the
lane's cells, grown by 1.18 as from placement to the final database of
release 1.0, at a density of 0.50 (review row R10). The fences end 79.4
to 81.0 um above the south edge, 42% full at placement, and keep the
crossbar out of the channels. The ring node has a fence of its own over
the strip west of lane 0, from the rows above the keep-out to the top
of the lane fences, so that no other logic is placed there. The
legalizer cannot keep fences, since its region check fails every cell
in a fence's top row, so they are removed before it, and cells that
later stages add are placed without them. The floorplan check holds
each lane's own cells at least 90% in its column and each PMA input
register within 50.66 um of its pin, the channel width plus the even
macro's height (run place-3).

The fences' density sets the channels' local density, which the plan
holds below about 65%. Global placement packs each lane's front end
against its PMA pins inside the fence, and lane 0's channel, which the
keep-out closes on the west on every signal layer, is the first to
fail detailed routing. Fences at 0.65 put the south 30 um of lane 0's
channel at 75 to 82% of its rows at placement and 82 to 95% at global
route, and its detailed route stalled at several hundred violations
(runs clean-2 and clean-3). At 0.50, with the strip west of lane 0
kept for the ring node, the south 30 um of the channels hold 54 to 72%
at placement and 63 to 78% at global route, and detailed routing ends
with no violation in 11 iterations (run route-17). Without the ring
node's fence, the placer filled that strip with deskew control and
crossbar cells, and global route overflowed where their wires cross
the corner of the keep-out and lane 0's macro (run route-16). A
placement blockage cannot keep the strip free, because global
placement counts every blockage in the fixed area of every fence.
Cells in the south 10 um of each channel, and in the pocket between the
keep-out's north-east corner and lane 0's macro, keep one free site on
each side at every legalization ahead of routing.

Placement is routability-driven, with the layer adjustments of global
route, so that its own global route sees the capacity that the router
will have and spreads the cells where the crossbar's nets cross. Up to
route-8 the placer ran with -skip_io, which had turned its timing- and
routability-driven modes off: the crossbar sat in a compact block
above lanes 3 to 5, where route-8's detailed route left most of its
violations. In run route-9 the hottest 20 um square on global route
fell from 95.6% of its M2 to M5 tracks (route-8) to 81.8%, and the
crossbar spread over x = 120 to 220 um. A density cap on that window
alone only moved the crossbar west (92.8%). Timing-driven placement is
not used: its repair passes took over 20 minutes, and setup is met
after repair without it.

Each switching output has a BUFx2 at its pin, placed before the first
electrical repair, so that the wire from the output register lies
inside the block and the hand-off models time it; 1,160 of the 1,194
outputs are driven from more than 20 um away.

9.3 Keep-out, rows and taps
---------------------------

The chip's process and thermal monitor takes a 24 x 24 um square at the
south-west corner. The square carries a placement blockage and a
routing obstruction on every routing layer, and holds no row or strap. The row and
tap rules are listed below.

=============================== =====================================
Item                            Rule
=============================== =====================================
Rows                            0.27 um, cut round each macro halo
Bottom row                      removed, its outer rail lies on the
                                die edge, where the grid has no via
Rows west of x = 24 um          from y = 24.57 um, the first row at
                                least 0.54 um above the keep-out
Row segments beside the macros  up to nine, between and beside the 8
                                columns
Taps                            every 25 um, against the kit's 30 um
Endcaps                         at both ends of every row segment
=============================== =====================================

9.4 Pins
--------

The pins follow the data flow. flow/pin_order.cfg holds the pin order,
and the floorplan puts each pin on a track, at least two tracks from
the next. Regions
on the west and east edges are scaled by 136.08 / 111 from the first
estimate. The edges are listed below.

===== ===== =========================================================
Edge  Layer Pins
===== ===== =========================================================
south M5    pma_data and pma_valid of lane i inside channel i, lanes 0
            to 7 west to east, 33 pins over 22.62 um (0.69 um), and
            clk_core at the centre with rst_n 2.45 um west of it
north M5    16 slots of 73 pins west to east, 17.01 um each, 1,169
            pins at about 0.23 um, and mac_strobe at the centre
west  M4    ring_clk and ring_rst_n at 30.7 to 36.8 um, ring_in at
            36.8 to 68.6 um, scan_in at 73.6 to 122.6 um, scan_clk,
            scan_en and test_mode at 122.6 to 134.9 um
east  M4    ring_out at 36.8 to 68.6 um and scan_out at 73.6 to
            122.6 um, at the heights of ring_in and scan_in
===== ===== =========================================================

The centre of the south edge lies in the channel of lane 3, so clk_core
and rst_n sit among lane 3's PMA pins. The north centre is the boundary
between slots 7 and 8.

The pins are placed before the power grid exists. A pin on an M5 track
at a supply strap, or on an M4 track beside the via stacks that feed
the straps, cannot be reached without a short. In run route-3 all 244
violations that detailed routing left lay within 1 um of the north and
south edges, each against a supply net. Before global route, every pin
within 96 nm of a supply shape therefore moves to a clear track. The
pins of an edge keep their order and the two track spacing, each line
of the pin order stays within its region, no pin comes within 192 nm
of a die corner, and the total movement is the least that meets these
rules. In run route-4, 203 pins moved, by at most 0.576 um.

Global route holds back a quarter of M2 and M3 for the detailed
router's pin access and a tenth of M4 to M7. With a quarter on every
layer, route-7 overflowed by 348 on M4 and M6 while M5 and M7 were 29%
and 7% used, and setup on the routes was -41.1 ps from the detours.
With a tenth on the upper layers route-8 reached 0 overflow. Hold is
then repaired at SS on the global routes, because the routes read
clk_core hold up to 12 ps worse than the placement estimate in route-7.

10. Power grid
==============

The grid runs from M1 to M7. M8 and M9 carry nothing in the block and
are the chip's. The layers are listed below.

====== ========== ======== ======== ======= ===========================
Layer  Direction  Width    Spacing  Pitch   Use
====== ========== ======== ======== ======= ===========================
M1, M2 horizontal 0.018 um                  rails along the cell rows
M5     vertical   0.12 um  0.072 um 5.4 um  core straps
M5     vertical   0.12 um  0.072 um 2.7 um  three pairs over each macro
M6     horizontal 0.288 um 0.096 um 5.4 um  core straps
M7     vertical   0.544 um 0.192 um 10.8 um straps and supply pins
====== ========== ======== ======== ======= ===========================

The M7 straps start 2.0 um from the west edge, which gives 25 pairs
across the 272.16 um width, since a 26th at 272.0 um would cross the
east edge. They are the block's only supply pins, and the chip's M8
straps land on them. The macro supply pins are M4 bars, tied to the
macro's own M5 straps and through them to M6. The M6 to M7 vias are cut
at 0.078 um pitch because the grid generator would space the cuts 34 nm
apart and the DRC deck wants 45 nm.

Static IR drop is held to 3% per rail with 0.8 mW per macro, measured
from the M7 pins. The chip's own drop down to those pins adds to it. The
IR drop analysis has not been run.

11. Constraints
===============

constraints/func.sdc and constraints/shift.sdc hold the two modes in ps
and fF. Both apply 5% OCV (derates 0.95 and 1.05 on cells and nets), 10%
on the macro, BUFx4_ASAP7_75t_R on every input and 5 fF on every output.
Port budgets count from the mean clock arrival at the block's registers.
The constraints of the functional mode are listed below by clock and
interface.

================== ============================================================
Clock or interface Constraint
================== ============================================================
clk_core           1,000 ps, setup uncertainty 30 ps
clk_div2, clk_div4 generated on the root gate outputs, every second and
                   every fourth clk_core pulse, 2,000 and 4,000 ps, setup
                   uncertainty 60 and 120 ps
ring_clk           5,000 ps, setup uncertainty 150 ps
all clocks         hold uncertainty 10 ps
PMA                input 450 ps max and 30 ps min on clk_core
MAC slots          output 1,800 ps max and 0 min on clk_div4
mac_strobe         output 450 ps max and 0 min on clk_core
ring               input and output 2,000 ps on ring_clk
rst_n, ring_rst_n  at most 1,000 ps to the synchronizers, no hold check
ring_clk, clk_div4 crossings bounded at 4,000 ps without clock latency, no
                   hold check
scan_in            static in func, bounded at 4,000 ps, no hold check
test_mode, scan_en case analysis 0
================== ============================================================

There is no exception among clk_core, clk_div2 and clk_div4. The shift
mode has scan_clk at 10,000 ps with 300 ps setup uncertainty, test_mode
and scan_en at 1, and every timed port at 4,000 ps on scan_clk.

12. Targets and status
======================

The design is held to the targets below. The table gives run route-1,
on the RTL before the divider was held through reset; clock figures
come from its global route database with the placement estimate, and
those through macro pins are estimates. Run route-4, on the frozen RTL
of commit 38bcccc, routed without violation; before its ECO, setup at
SS on extracted wires was +19.8 ps and hold -23.9 ps, and its clock
spreads after the tree were 46.0, 62.0 and 68.6 ps on the placement
estimate. Its ECO was stopped in its first pass, so it has no final database.
The design was not signed off then; route-13's final database passes
sign-off (run route-13).

=============================== ================ ================================ ==============
Target                          Limit            Measured                         Source
=============================== ================ ================================ ==============
Throughput, eight lanes         206.25 Gb/s      206.25 Gb/s                      bench-3
Latency, latest lane            40 clk_core      35                               bench-3
Setup at SS, 0.63 V, 100 C      0 ps             clk_core +24.9 after hold        route-1
                                                 repair, +38.5 on global route
Hold at SS and FF               0 ps             +13.0 at SS after repair, -27.9  route-1
                                                 on global route parasitics
Skew within domains             80 ps            31.7, 39.2, 68.4 at SS           route-1
Skew at crossing pairs          80 ps            73.7 at SS, 62.9 at FF           route-1
Insertion at SS                 section 5.4      350.7, 400.0, 401.2              route-1
Port registers to clock mean    25 ps            -9.9 to +24.4                    route-1
Utilization                     46%              45.99%                           route-1
Outline ratio                   2                2.00                             route-1
Keep-out                        24 x 24 um       no cell, row, wire or strap      route-1
Signal layers                   M1 to M7         M2 to M7, detailed route         route-1
                                                 stopped
SLVT share                      25% of cells     0.68%                            route-1
Cells                           98,000           89,801 synthesized, 103,845      route-1
                                                 after repair
Static IR drop                  3% per rail      not run
Model checks                    no error         no error, 2 s and 22 s           make model
=============================== ================ ================================ ==============

The worst clk_core path after the clock tree is the fan-out of rst_core
from its synchronizer to the lane front ends, about 950 ps of buffered
wire across the block. It missed by 92.6 ps on route-3's extracted
wires and met by 19.8 ps on route-4's, whose clock trees differ. The
ECO, IR drop, DRC, LVS and the scan shift simulation of the final
netlist are still to run on route-4.
