=======================================
pcs_rx Design Review Findings
=======================================

The plan was read against the requirements in independent passes that
worked concrete cases through it, and a second pass added five cases
(S1 to S5). The clock structure was changed after run grt-1, so that the
divided clocks are gated from the clk_core root, and that change was
read in the same way (C1 to C3). C5 to C8 came from the clock report,
the crossing offsets and the sign-off RTL comparison of later runs,
C9 to C12 from the ECO's runs, and C13 and C14 from release 1.0's lane
placement and ECO route times. Each finding below names its failing
case, its severity, the
fix that the specification now carries and the bench run or flow run
that covers it. Bench runs are named by their +test value.

1. Findings
===========

The findings and their coverage are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - BIP over the blocks between markers alone misses the previous
       marker's control header, so a clean lane counts one error per
       marker period.
     - serious
     - BIP runs from the previous marker, included, to the current one.
     - errors (zero BIP errors on a clean stream over three periods,
       exact counts with single-bit errors), vectors errors_x8
   * - R2
     - Even and odd macros chosen by clk_div2 half put blocks 16 and 17
       of a lane in one macro at 32 Gb/s, and an 8-lane port sustains
       one round per cycle against 1.5625 needed.
     - serious
     - Parity is the block number, counted continuously.
     - mixes (180 ns skew at line rate and with pma_valid always high),
       vectors errors_x8
   * - R3
     - One header flag per entry turns a bad control header into data.
     - serious
     - Both header bits pass through the deskew flops, crossbar and
       descrambler register.
     - errors (single bad headers on locked lanes: error block in the
       right slot, exact BAD_HEADER count)
   * - R4
     - Gray counts stepped by two, pulses lost between clocks and
       one-sided resets corrupt the ring's error counts.
     - serious
     - Counters count in their own domain, values move synchronously into
       clk_div4, the ring reads snapshots by handshake, and a clear is a
       ring write.
     - errors (two errored blocks per clk_div4 cycle on every lane),
       resets (counter reads before, during and after each reset)
   * - R5
     - rst_n holding the divider stops clk_div2 and clk_div4, so their
       registers keep old values and mac_valid stays high.
     - serious
     - The divider is cleared at the start of rst_n and runs, clock gates
       are open in reset, an enabled lane gets its own reset.
     - resets (rst_n alone at 32 cycles in traffic, lane disabled across
       a reset), reset_cycles (strobe phase after every reset)
   * - R6
     - A toggle-coded configuration transfer makes one reset's outcome
       depend on the parity of earlier writes.
     - serious
     - Configuration moves by request and acknowledge after every write
       and whenever either side leaves reset.
     - resets (each reset alone after one and after two writes)
   * - R7
     - A frame that starts as ring_rst_n ends has its third byte taken as
       the hop count and writes a register.
     - serious
     - After reset the node accepts only a frame that starts after
       ring_in_frame has been low.
     - reset_cycles (a write frame started in each cycle from 6 before
       to 12 after the release)
   * - R8
     - A tree within 80 ps skew can still put port registers 80 ps apart
       from their clock's mean, beyond sign-off's 50 ps.
     - serious
     - Port registers within 25 ps of their clock's mean, the strobe
       register behind a gate of the PMA registers' depth.
     - clock report and sign-off's port skew on the final database
       (run clean-1)
   * - R9
     - 5,400 um2 for 49,000 cells is below the smallest inverter's area
       per cell.
     - serious
     - The outline is set from the first synthesis.
     - first synthesis and the floorplan check
   * - R10
     - A 14.6 um channel beside the macros runs at 63% density and more
       after growth.
     - serious
     - Lane pitch about 24.75 um, lane logic may spill north of the
       macros, channels below about 65%.
     - placement density and global route congestion (runs clean-3,
       route-17: the south 30 um of the channels at 63 to 78% of their
       rows at global route)
   * - R11
     - The aligned-start rule forbade the valid mix 1+2+4+1.
     - minor
     - Ports start at any lane.
     - mixes, vectors mix_1241
   * - R12
     - A macro at y = 28 um puts its first pin 16 nm off the M4 tracks.
     - minor
     - Macro origins on multiples of 0.048 um in y.
     - floorplan check
   * - R13
     - A lane that fails in traffic lets the port's other lanes overwrite
       unread rounds, and two lanes with one identity merge blocks.
     - serious
     - The port drops alignment, empties its buffers, records the cause
       and realigns.
     - lock (lock loss on one lane and a duplicated identity in traffic)
   * - S1
     - Insertion delay capped but not matched lets the block sign off
       while the PMA wrappers and MAC on the same root see other edges.
     - serious
     - Insertion is a two-sided target.
     - clock report at SS on the final database; release 1.0's
       (clean-1) misses the divided window, and no layout on the
       two-sided windows has reached its clock report yet
   * - S2
     - The first block after alignment has no descrambler history and
       was delivered with up to 58 wrong bits.
     - serious
     - The port's first block only loads the history and is not
       delivered.
     - the scoreboard in every run checks the first delivered block of
       each alignment; vectors
   * - S3
     - A disabled lane's gated clocks freeze its lock flags, so its port
       never drops and repeats a stale block.
     - serious
     - A disabled lane counts as loss of lock in the ungated clk_div4
       logic, and the lane is reset before its gates close.
     - lock (lane disabled in traffic)
   * - S4
     - A node released in mid-frame forwards the tail, which the next
       node takes as a new frame.
     - serious
     - After reset the node holds ring_out_frame low until ring_in_frame
       has been low, and writes take effect only after a whole frame.
     - reset_cycles (frames around the release and a reset in
       mid-frame), and in every run a check that ring_out_frame is high
       only three edges after a frame byte on ring_in
   * - S5
     - Numbering restarted at every marker puts the last block of a
       period and the first of the next in one macro.
     - serious
     - Blocks are numbered continuously from the aligning marker.
     - workload (MARKER_PERIOD 16384 over two periods), Murphi
       deskew_pipeline model (fails with numbering restarted at every
       marker)
   * - C1
     - rst_core asserts asynchronously and fed the divider's clear
       without a register, so a fall of rst_n close to a clk_core edge
       could clear div4_q but not the phase flop, leaving div4_phase and
       mac_strobe a clk_core cycle off until the next clean reset.
     - serious
     - The divider is held in a fixed state for as long as rst_core is
       asserted, and the phase logic reads the divider flops, so no
       single edge decides the clear.
     - reset_cycles (rst_n falls in every clk_core phase); the race
       itself needs a timed netlist and is not simulated
   * - C2
     - With the divider cleared to 00, a divided clock could rise on the
       clear edge and again on the next, a 1 ns cycle on paths timed for
       2 and 4 ns.
     - minor
     - The divider is held at div2_q 1 and div4_q 0, so both clocks
       first rise on the second edge after the release.
     - not checked by the bench, which sees no internal clock
   * - C3
     - The rules for div4_phase and the strobe gate still spoke of the
       edges where clk_div2 falls, which no register sees with 500 ps
       pulses.
     - minor
     - The rules name the clk_core edges where clk_div2 does not rise.
     - documents only
   * - C4
     - A divider cleared once on reset entry keeps its power-up state
       when the first reset starts before any clk_core edge, and a
       four-state simulation of the netlist then shows the divided clocks
       and mac_strobe unknown.
     - serious
     - The divider is held through reset with its gates forced open, and
       the divided reset synchronizers release after clk_core's.
     - four-state simulation (RTL and netlist); reset_cycles checks one
       phase against the release over every reset
   * - C5
     - The insertion windows of 350 +/- 25 ps and 420 +/- 25 ps let both
       families arrive after the wrappers and the MAC, although their
       insertions are caps. Route-6's tree aimed clk_core at 360 ps and
       gave a mean of 354.5 ps.
     - serious
     - The insertions are not caps. The target is two-sided, as in the
       pcs_rx Interface Specification, section 1.2, and matches the
       wrappers and the MAC. The flow holds its windows (325 to 375 ps
       and 395 to 445 ps, SS means), aims at 360 and 415 ps, and stops
       when a padded mean leaves its window.
     - clock report at SS, which fails a mean outside its window
       (route-7 with the earlier windows)
   * - C6
     - The BIP check kept its own copy of the marker's BIP field, the
       same byte that the marker lock registers in its payload on the
       same edge. Synthesis merged the two, and the sign-off RTL
       comparison then found 64 registers without a partner.
     - minor
     - The BIP check reads the field from the marker lock's payload
       register and holds no copy.
     - bench, mutants and coverage (all passing on the change), rtl
       comparison on route-7's netlist
   * - C7
     - The deskew control held the same value in more than one register:
       the port starts and lane 1's port against the lane layout, the
       port status bits against the alignment state and cause registers,
       and port 0's round count against lane 0's. Synthesis merged each
       pair, so the sign-off RTL comparison found 25 registers without a
       partner and 426 next states that differ.
     - minor
     - Each value is held once. The port starts and lane 0 and 1 ports are
       taken from the layout register, the port status is formed from
       the state, cause and a size register, and port 0's history reads
       lane 0's round count. An unbounded equivalence proof of the
       module against its previous version passed, and failed on a
       patched copy.
     - bench, mutants and coverage (all passing on the change), rtl
       comparison on the synthesized and floorplanned netlist
   * - C8
     - The divided clocks' window of 395 to 420 ps held them at least
       45 ps after clk_core, whose cap is 350 ps. On route-9's routed
       database the crossing offsets reached 94.2 ps, and clk_core pads
       by lane that bring every lane to 70 ps would have put clk_core's
       mean at 357 ps with the divided clocks at 395 ps.
     - serious
     - The ECO pads clk_core's lane gates against the offsets measured
       on extracted wires and pads the divided clocks only below their
       floor. With the two-sided target of the pcs_rx Interface
       Specification, section 1.2, clk_core's window reaches 375 ps, so
       the case's 357 ps and 395 ps both lie in their windows, which the
       flow holds (325 to 375 ps and 395 to 445 ps).
     - crossing report and clock report on the final database (run
       route-10 with the earlier windows)
   * - C9
     - The ECO split slow clock leaves and padded the lanes' clk_core
       gates in one pass. The split halves had no wires in the timer
       until the route, so the pads were sized against arrivals that
       the route then moved: clk_div4 registers of lanes 5 and 6 came
       12 to 18 ps later, and their crossing pairs reached +86.2 and
       -92.8 ps. A leaf split in halves and the root gates on the
       multiplexer's net stayed over 60 ps of clock slew at TT.
     - serious
     - Leaves are split, into a part for every 40 ps of slew, and the
       root gates moved, in a pass of their own that is routed and
       extracted before the pads are measured (plan section 5.2).
     - crossing report and clock report on the final database, clock
       slew in sign-off (run route-11)
   * - C10
     - The ECO repaired slew and setup and padded the clock at SS before
       the FF passes, whose routes then moved untouched nets: route-11's
       final database had 99 pins over the slew limit and -6.4 ps of
       setup at SS. The slow pass padded clk_core by lane only, which
       left div4_level_q's pairs at +83.7 ps, and lane 5's status
       counters hung 150 um from their clk_div4 tree on a branch of
       273 ps slew (skew 86.9 ps).
     - serious
     - A trim pass at SS after the shift pass pads the clk_core
       registers outside the lanes and the early port registers, puts
       repeaters on slow clock branches and repeats the electrical,
       setup and hold repair on the final wires; a settle pass at FF
       and a last electrical pass follow (plan section 5.2).
     - sign-off, clock report and crossing report on the final database
       (run route-12)
   * - C11
     - The last electrical pass's repair_design judged nets on wire load
       models (EST-0027), not on the extracted wires, and left 5 pins
       over 320 ps at SS on two crossbar nets whose wires earlier ECO
       routes had lengthened 2 to 2.4 times (net13064: 73 to 174 um).
       Buffers put ahead of such loads gave the crossbar new nets to
       route and made slew worse (13 pins, 441 ps).
     - serious
     - A slew pass at SS after the electrical pass sizes up the buffer
       or inverter driver of every net with an input over 304 ps on the
       extracted wires, judged by the timer on those wires, and routes
       only the sized cells' nets (plan section 5.2).
     - sign-off on the final database (run route-13)
   * - C12
     - Lane 5's clk_core pads, which bring its crossing pairs within
       80 ps, also make its 33 input port registers (word and
       word_valid) late: +21.8 to +27.2 ps from clk_core's mean at SS
       against 25 ps on route-13's final database. Lane pads by
       crossing offset (route-11) and trim-pass pads (route-12) left
       them at +26.9 and +27.2 ps.
     - minor
     - A port pass after the trim pass lists the port registers over
       20 ps late at SS and gives each group a leaf of its own one level
       higher below the same gate, then repairs hold at FF and routes
       only the changed nets; the settle pass then repairs hold at FF on
       its routed wires (plan section 5.2).
     - clock report at SS and FF and sign-off on the final database
       (run route-14)
   * - C13
     - With no placement region the placer moved the lanes out of their
       columns: 17.5 to 94.4% of each lane's flops lay in its own column
       in release 1.0, lane 5 sat north of the macro band (mean y 78.6
       um) and its input port registers up to 90.8 um from their pins.
     - serious
     - Each lane is fenced in its column during global placement, up to
       a height that holds its grown cells at 0.50 density, and the ring
       node has a fence of its own over the strip west of lane 0; the
       floorplan check holds each lane's cells at least 90% in its
       column and its PMA input registers within 50.66 um of their pins
       (plan section 9.2).
     - floorplan check on the placed database and its bad-input test
       (runs place-3, ci-20); detailed route with no violation (run
       route-17); at 0.65 lane 0's channel did not route (clean-2,
       clean-3)
   * - C14
     - An ECO route of 22 nets took 644 s against 2,177 s for the first
       detailed route, since the router ran pin access on every cell and
       swept every region of the die twice, and the ripped-up untouched
       scan nets stopped five routes on DRT-1231.
     - minor
     - The ECO route holds every net that keeps its wires as fixed
       special wires and reuses stored access points, for passes of at
       most 2,000 changed nets; larger passes and held routes that end
       with violations are routed as a whole database (plan section
       5.2).
     - ECO routes of run route-15 and clean-2
