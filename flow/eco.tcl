# ----------------------------------------------------------------------
# eco.tcl : repair on the routed database in one pass at one corner and
# in one mode; the touched nets are routed by eco_route.tcl in a session
# of its own
# ----------------------------------------------------------------------
#
# FLOW_CORNER, FLOW_FROM and FLOW_TO name the corner and the databases,
# FLOW_MODE is func unless given, and FLOW_PASS names the pass:
#   split  at SS: the clock leaves over the slew target are split, and
#          nothing else, so that the pads of the next pass are measured
#          on the new leaves' routed wires
#   slow   at SS: clock pads, reset input buffers, electrical repair,
#          setup and hold
#   hold   at FF: hold in the pass's mode
#   trim   at SS, after the hold passes: clock mends that only the
#          final wires show (eco_clocks.tcl), electrical repair, setup
#          and hold, on the wires that the FF passes' routes moved
#   ports  at FF, after the trim: the late port registers that
#          eco_ports_list.tcl found at SS get a leaf one buffer level
#          shorter (eco_ports.tcl), with hold repaired at FF
#   settle at FF: hold after the trim and port passes, on the port
#          pass's routed wires; a pass that finds nothing to
#          change saves its database without a route
#   electrical at SS: the electrical repair alone, with only the nets
#          that it changes routed again
#   slew   at SS, last: buffer and inverter drivers of nets over the
#          slew margin on the extracted wires sized up, with only their
#          nets routed again

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] eco_clocks.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set corner $::env(FLOW_CORNER)
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set pass $::env(FLOW_PASS)
if {$pass ni {split slow hold trim ports settle electrical slew}} { utl::error FLW 52 "unknown ECO pass $pass" }
open_stage $results/$::env(FLOW_FROM).odb $corner
file delete $results/$::env(FLOW_TO).unchanged
set ::clock_tree_built 1
set block [ord::get_db_block]

# Routed wires come from the extraction stage, with the platform's rules
# as sign-off extracts them, and are read before the constraints: the
# port budgets are set against the register nearest the mean clock
# arrival when the SDC is read, and without wires that register was not
# sign-off's. Route-10's shift pass timed scan_out[6]'s output hold
# against such a register and passed it, which sign-off's register then
# failed by 54.9 ps at FF. Nets that the ECO adds have no wires until
# its route.
read_spef $results/$::env(FLOW_FROM)_[string tolower $corner].spef
read_constraints $project_dir/constraints/$mode.sdc
set_dont_use $dont_use
puts "ECO $pass pass at $corner in $mode mode"
report_clocks_slack "Setup at $corner before the ECO"
report_clocks_slack "Hold at $corner before the ECO" min

# ======================================================================
# Repair
# ======================================================================

# Cells are recorded first, so that only nets whose pins were added,
# moved or resized are routed again.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Pins on each net as well, since a clock leaf split by the clock ECO
# loses loads to a new net while its driver stays as it was
set net_pins {}
foreach net [$block getNets] {
    dict set net_pins [$net getName] [llength [$net getITerms]]
}

remove_fillers
if {$pass eq "split"} {
    # Clock leaves and root gates over the slew target, branch nets that
    # spread far, and a divided clock's late branch moved up its pad
    # chain, which is measured first and changed last (eco_clocks.tcl)
    set retap [eco_retap_plan [eco_arrivals]]
    eco_split_slow_leaves
    eco_move_root_gates
    eco_cluster_repeaters
    eco_retap_apply $retap
}
if {$pass eq "trim"} {
    eco_trim_clocks
}
# Every route that follows an electrical repair moves nets that it did
# not repair: on route-12's settle database, 34 pins were over the slew
# limit at SS after the trim pass had repaired 112 nets 20% under it.
# Net _043032_ (a crossbar net of eight loads) had 23.7 fF of wire on
# the shift pass's routed wires and 46.1 fF after the trim and settle
# routes (0.437 ns on _096096_/B1). The last pass therefore repairs slew
# and capacitance on the final wires and routes only the nets it
# changes, without the neighbours of its cells.
if {$pass eq "electrical"} {
    set cells [llength [$block getInsts]]
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $eco_slew_margin_pct
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts "ECO electrical repair: [expr {[llength [$block getInsts]] - $cells}] cells added"
}
# The slew pass, last: its own file, so that a change to it repeats
# that pass alone (flow.mk)
if {$pass eq "slew"} {
    source [file join [file dirname [info script]] eco_slew.tcl]
}
if {$pass eq "ports"} {
    source [file join [file dirname [info script]] eco_ports.tcl]
}
if {$pass eq "slow"} {
    # The asynchronous reset inputs reach the reset synchronizers'
    # RESETN pins; a buffer at the pin keeps the port's load that of one
    # buffer, as for every other input. Sign-off's port buffer check
    # found ring_rst_n on two RESETN pins with nothing between (route-9).
    set reset_buffers 0
    foreach port {rst_n ring_rst_n} {
        set bterm [$block findBTerm $port]
        set port_net [$bterm getNet]
        set loads [$port_net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        set inner [odb::dbNet_create $block "${port}_buffered"]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inner
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary] "${port}_buffer"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr reset_buffers
    }
    puts "ECO reset input buffers: $reset_buffers"

    # Clock pads on the extracted wires of the split leaves (eco_clocks.tcl)
    eco_clock_tree
}
if {$pass in {slow trim}} {
    # Capacitance and slew on the extracted wires, then timing. scan_en
    # and test_mode are held constant in func.sdc, and a constant net is
    # left unbuffered, so their case analysis is lifted for the
    # electrical repair as in the scan stage: the clock gates that the
    # tree builder cloned after the scan stage hang on the test_mode
    # net, whose SE and mux select pins had slews up to 1.12 ns at SS in
    # route-9's sign-off. Slew is repaired to 20% under its limit: the
    # routes of later passes move wires of untouched nets too, and
    # route-10's sign-off found crossbar nets at up to 573 ps at SS that
    # had been at 306 ps when this pass read them (limit 320 ps). The
    # trim pass repeats the repair and the setup repair on the wires of
    # the FF passes' routes: route-11's final database had 99 pins over
    # the slew limit at SS, such as net _043022_, 23.7 fF of wire when
    # the slow pass read it and 40.4 fF after the FF pass's route, and
    # setup at -6.4 ps on one endpoint.
    set cells [llength [$block getInsts]]
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $eco_slew_margin_pct
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts "ECO electrical repair: [expr {[llength [$block getInsts]] - $cells}] cells added"
    set cells [llength [$block getInsts]]
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
    puts "ECO setup repair: [expr {[llength [$block getInsts]] - $cells}] cells added"
}
# Hold in the mode of the pass. The shift pass at FF mends what the
# functional passes cannot see: route-9's sign-off had output hold in
# shift mode at -29.8 ps on 15 ring_out_data outputs at FF. A pass that
# adds far more buffers than its limit stops for its cause to be found.
#
# Expected cells a pass, counted as cells added since the resizer's own
# count of hold buffers falls short (15 of route-10's 3,109):
#   slow   a few paths (55 in route-10, 30 in route-11)
#   hold, func at FF: the slow pass's lane pads (up to 58.9 ps in
#          route-11) spread clk_core's registers, and split leaves move
#          clk_div4 registers 12 to 18 ps later; route-10 took 3,109,
#          route-11 2,682 (342 clk_div4 endpoints at -37.9 ps before
#          it), clean-4 2,475
#   hold, shift at FF: output hold, the ring handshake and the inputs.
#          Shift mode budgets every input at scan_clk's mean arrival, so
#          the lane registers that the slow pass's lane pads put later
#          take input hold buffers: in clean-4, 253 of the 499
#          endpoints under the margin were pma_data inputs into lane
#          registers, about 32 in each lane (lane pads of 41 to 63 ps),
#          and the pass added 629 cells (route-11: 386, route-21: 529)
#   trim, settle: the few paths that the trim's changes move (18 and 33
#          in route-21)
set eco_hold_buffer_limits [dict create slow,func 500 hold,func 3500 hold,shift 800 trim,func 200 settle,func 500]
if {$pass ni {split electrical slew ports}} {
    set cells [llength [$block getInsts]]
    repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $setup_margin_ps
    set added [expr {[llength [$block getInsts]] - $cells}]
    set limit [dict get $eco_hold_buffer_limits $pass,$mode]
    puts "ECO hold repair in $mode mode at $corner: $added buffers (limit $limit)"
    if {$added > $limit} {
        utl::error FLW 50 "$added hold buffers in the ECO's $pass pass in $mode mode, over the limit of $limit"
    }
}

# Cells that the repair left alone are locked while the new and resized
# ones are legalized. In route-3's FF pass, legalizing 34 hold buffers
# among free cells moved neighbours by 1,377 um in all and gave 9,103
# nets to route again.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Clock branch nets, the tree nets that drive clock buffers or gates,
# keep their wires through a pass that changes neither their pins nor
# their cells: their M1 and M2 shapes, a track around, are placement
# blockages while the new and resized cells are legalized, so that no
# such cell lands under them and the rule below does not route them
# again. In route-20 each branch net that a pass routed again as a net
# over a changed cell came back longer: clknet_0_clk_div4_root_regs,
# rerouted in the slow pass, went from 137 um and 51 vias to 187 um and
# 139 vias, and the west half of the north band's clk_div4 branch below
# it from 43 to 74 ps after that net's driver input on the SS
# extraction, which no later pass measured before it moved again.
# Leaf nets, which the passes pad and split, are left to the rule.
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set changed_nets [$net getName] 1 }
    }
}
set branch_margin [[[[ord::get_db] getTech] findLayer M2] getPitch]
set branch_blockages {}
proc eco_branch_blockage {x0 y0 x1 y1} {
    set m $::branch_margin
    lappend ::branch_blockages [odb::dbBlockage_create $::block [expr {$x0 - $m}] [expr {$y0 - $m}] [expr {$x1 + $m}] [expr {$y1 + $m}]]
    return 0
}
set kept_branches {}
foreach net [eco_tree_nets] {
    set name [$net getName]
    if {[dict exists $changed_nets $name] || [$net getWire] eq "NULL"} continue
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} continue
    if {![llength [lsearch -all -inline -not -exact [lmap iterm [eco_loads $net] { eco_tree_output $iterm }] ""]]} continue
    dict set kept_branches $name $net
    wire_hits [$net getWire] {M1 M2} eco_branch_blockage
}
puts "ECO clock branches: [dict size $kept_branches] nets keep their wires, [llength $branch_blockages] placement blockages over their M1 and M2 shapes"

pad_channel_ends $block
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach blockage $branch_blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $net_pins $name] && [dict get $net_pins $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
# The route holds every net that keeps its wires as fixed shapes
# (eco_route.tcl), so a kept M2 wire or M1 to M2 via over a new or
# moved cell would block its pins for good: a trial of the FF pass on
# clean-1's placed database stopped at 104 violations, 93 of them M2
# shorts at new hold buffers. The nets with such shapes over a changed
# cell, or within a track of it, are routed again with the cell's own.
# The clock inputs' wires are left alone: route-9's SS pass routed
# clk_core's again beside a new neighbour of its multiplexer, and the
# clock arrived 4.9 ps later at the multiplexer (20.4 to 25.3 ps), which
# moved every clock alike.
set clock_inputs {clk_core ring_clk scan_clk}
set margin [[[[ord::get_db] getTech] findLayer M2] getPitch]
set bucket 5000
set changed_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set bx [expr {[lindex $area 0] / $bucket}]} {$bx <= [lindex $area 2] / $bucket} {incr bx} {
        for {set by [expr {[lindex $area 1] / $bucket}]} {$by <= [lindex $area 3] / $bucket} {incr by} {
            dict lappend changed_boxes $bx,$by $area
        }
    }
}
# Whether a box meets a changed cell's area, through the buckets
proc changed_area_hit {x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
        for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
            if {![dict exists $::changed_boxes $bx,$by]} continue
            foreach area [dict get $::changed_boxes $bx,$by] {
                lassign $area ax0 ay0 ax1 ay1
                if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} { return 1 }
            }
        }
    }
    return 0
}
set over_cells 0
foreach net [$block getNets] {
    if {![dict size $changed_boxes]} break
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    if {[lsearch -exact $clock_inputs [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[wire_hits $wire {M1 M2} changed_area_hit]} {
        dict set touched [$net getName] $net
        incr over_cells
    }
}
puts "ECO touched [dict size $touched] nets, $over_cells of them with M1 or M2 shapes over changed cells"
set branches_over 0
foreach name [dict keys $kept_branches] {
    if {[dict exists $touched $name]} { incr branches_over }
}
puts "ECO clock branches over changed cells after legalization: $branches_over"
# A pass that changed nothing saves its database as it was, fillers
# back in, and leaves a mark that tells eco_route.sh to skip the route
if {![dict size $touched]} {
    place_fill
    save_stage $::env(FLOW_TO)
    write_def $results/$::env(FLOW_TO).def
    write_verilog $results/$::env(FLOW_TO).v
    close [open $results/$::env(FLOW_TO).unchanged w]
    puts "ECO $pass pass changed nothing: $::env(FLOW_TO) saved without a route"
    exit 0
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The touched nets get their guides from a new global route of the
# whole die, with the layers and adjustments of grt.tcl, and every other
# net keeps the guides its wires were routed in. An incremental global
# route started on the routed database (route-4's ECO) spent over 20
# minutes in its maze router in route-9's SS pass without ending, twice.
set kept {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {[llength $guides]} { lappend kept $net $guides }
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_signal_layer 0.10
global_route -congestion_iterations 15 -allow_congestion
set restored 0
foreach {net guides} $kept {
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        odb::dbGuide_create $net $layer $via_layer $box $congested
        incr restored
    }
}
puts "ECO guides: [expr {[llength $kept] / 2}] untouched nets keep their $restored guides"

# ======================================================================
# Checkpoint
# ======================================================================

# The route runs in a session of its own (eco_route.tcl): a second
# detailed_route in the session of a failed one started from the whole
# die again in route-4 (45,026 violations after its first pass).
save_stage $::env(FLOW_TO)_placed
