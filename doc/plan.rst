=======================================
pcs_rx Design Plan
=======================================

pcs_rx is an eight-lane 64b/66b PCS receive block for a switch chip,
built flat in ASAP7 with clk_core at 1.0 GHz. Each lane has its own
front end, alignment unit and deskew buffer on clk_core, clk_div2 and
clk_div4. The shared units after the deskew read reorder the lanes of
each port, descramble and decode 16 blocks per clk_div4 cycle. The
external behaviour is given in the interface specification.

1. Units
========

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
descrambler         clk_div4   one slot's descrambler register
block_decoder       clk_div4   one slot's decoder, output register and counter
register_ring       ring_clk   ring node, configuration, status snapshots
sram_64x64          clk_div4   wrapper of fakeregfile_64x64
clock_mux           none       wrapper of the clock multiplexer cell
clock_gate          none       wrapper of the ICG cell
reset_synchronizer  any        two-stage reset synchronizer
synchronizer        any        two-flop synchronizer for one bit
=================== ========== ==================================================

2. Unit interfaces
==================

2.1 Conventions
---------------

Resets inside the datapath are synchronous and high active, one per
domain, named rst_core, rst_div2 and rst_div4. A lane's resets are the
datapath reset of the domain ORed with that lane's lane_reset. Every
signal between units is registered at its source unless stated.
Arrays of lanes or slots are packed vectors with lane or slot i at
the i-th field.

2.2 clock_reset
---------------

clock_reset builds the roots and the resets. The divider is two
registers on clk_core, cleared on the first clk_core edge after the
synchronized rst_n falls and free running afterwards, so clk_div2 and
clk_div4 run during reset. Each root passes clock_mux, which selects
scan_clk when test_mode is 1. Each lane has a clock_gate per domain,
forced open while the datapath is in reset and when test_mode is 1.

================== ===== ==== ====================================================
Signal             Width Dir  Meaning
================== ===== ==== ====================================================
clk_core_root      1     out  clk_core after its multiplexer
clk_div2_root      1     out  clk_div2 after its multiplexer
clk_div4_root      1     out  clk_div4 after its multiplexer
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
                              only on clk_core edges where clk_div2 falls
mac_strobe         1     out  port, behind a clock gate of the same depth as the
                              PMA registers
================== ===== ==== ====================================================

2.3 pcs_lane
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

2.4 deskew_buffer
-----------------

One per lane, on the lane's clk_div4. Block number n is stored in the
even macro when n is even and in the odd macro when n is odd, at
address n[6:1]. The read data of a request appears in the next cycle.

================== ===== ==== ====================================================
Signal             Width Dir  Meaning
================== ===== ==== ====================================================
write slots        \     in   the even_ and odd_ outputs of pcs_lane
even_read_enable   1     in   from deskew_control
even_read_address  6     in
odd_read_enable    1     in
odd_read_address   6     in
even_read_header   2     out  one cycle after the request
even_read_payload  64    out  macro output, one cycle after the request
odd_read_header    2     out
odd_read_payload   64    out
================== ===== ==== ====================================================

2.5 deskew_control, lane_crossbar, descrambler, block_decoder
--------------------------------------------------------------

deskew_control runs on the ungated clk_div4. It receives every lane's
write slots and status, the configuration and lane_active from
lane_enable_control. It issues each lane's reads, up to two rounds per
port per cycle, one per macro, and gives lane_crossbar the source of
every slot. lane_crossbar registers 16 slots of header and payload.
descrambler registers each slot one cycle later, taking history from
the previous slot of the port or from the port's history register.
block_decoder decodes each slot into the output register that drives
the mac_ ports, and counts decode errors.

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

2.6 register_ring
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

2.7 lane_enable_control
-----------------------

lane_enable_control runs on the ungated clk_div4 and turns LANE_ENABLE
into lane_clock_enable, lane_reset and lane_active. A lane that is
disabled goes inactive at once, is held in lane_reset for four cycles,
and then its clock enable falls. A lane that is enabled gets its clock
enable at once, stays in lane_reset for four cycles, and then becomes
active. Before the first configuration load after rst_n, every lane is
inactive.
