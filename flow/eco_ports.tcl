# ----------------------------------------------------------------------
# eco_ports.tcl : the ECO's port pass at FF, sourced by eco.tcl
# ----------------------------------------------------------------------
#
# Each group that eco_ports_list.tcl found late at SS gets a leaf buffer
# of its own on the net two levels above its registers' leaves, which
# takes one buffer level out of their clock path and leaves the gating
# as it was, since the net lies below the lane's clock gate. On route-13's
# final database the timer, with the new leaf's wire taken as 10 to
# 25 fF, read lane 5's word registers 23 to 28 ps earlier at SS, which
# brings them from 21.8 to 27.2 ps after clk_core's mean to within about
# 5 ps of it.
#
# Registers that launch earlier tighten hold at their captures: at FF
# the same what-if left the scan paths from these registers into
# registers that stay (gearbox.block[16]/SI of lane 5, held_block[63]/SI
# of lane 6) at -5 to -1 ps, from +14.4 and +13.9 ps. The pass therefore
# runs at FF and repairs hold in the functional mode after the move, in
# the same session; the shift mode times these scan paths on the same
# clock tree. Its route routes only the nets of the cells it changed.
# The pass repairs hold on the old wires of the leaves that lose
# registers, and their route moves those leaves' arrival: in clean-1,
# lane 5's leaf 6 reached gearbox.block[21] 4.1 ps later at FF, which
# left a scan path at +7.9 ps against the 10 ps margin. The settle pass
# therefore follows this one and repairs hold at FF on its routed wires.

# Hold buffers over this count stop the pass for their cause to be found.
# The pass is the first at FF after the trim pass, whose clock pads and
# crossing pads at SS move hold at FF, so its repair mends those paths
# too: on route-20's trim database of bf52935, hold at FF stood at -8.2
# ps on clk_core and -11.8 ps on clk_div4 before the pass, a settle pass
# on that database alone added 683 buffers, and the port pass with its
# 145 registers moved added 769. 1,000 stops a pass beyond that.
set eco_ports_hold_limit 1000

# The registers' clock pin arrival at FF on the timer, ps
proc eco_ports_span {insts} {
    set values [lmap inst $insts { eco_arrival_ps $inst CLK }]
    format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# The pass runs in a procedure of its own, since eco.tcl reads its own
# variables (the cells recorded before the repair among them) after it
# A register that the trim pass padded alone hangs on its pad's net; once
# it moves, the pad drives nothing, and a net with a driver alone gets no
# route guide, which stopped route-21's port route (DRT-0222 on
# trim_g_lane_2__u_lane_word_valid_CLK_eco_pad0_016910/Y). Buffers left
# driving nothing are taken out, up the chain, with their nets.
proc eco_ports_prune {net} {
    while {[llength [eco_loads $net]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        puts "ECO port pass: [$driver getName] drives nothing once its registers moved; taken out with [$net getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$input eq "NULL"} return
        set net $input
    }
}

proc eco_ports_pass {} {
    global block corner mode results clock_root_buffer eco_hold_margin_ps setup_margin_ps eco_ports_hold_limit
    if {$corner ne "FF"} { utl::error FLW 61 "the port pass runs at FF, not $corner" }
    set list_file $results/eco_ports.list
    if {![file exists $list_file]} { utl::error FLW 62 "no port list $list_file (eco_ports_list.tcl)" }
    set file [open $list_file]
    set lines [split [string trim [read $file]] \n]
    close $file

    set index 0
    set moved 0
    set old_nets {}
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        set names [lassign $line net_name]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { utl::error FLW 63 "port list names net $net_name, which does not exist" }
        set insts {}
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
                utl::error FLW 64 "port list names register $name, which has no clock pin CLK"
            }
            lappend insts $inst
        }
        set before [eco_ports_span $insts]

        # The leaf buffer at the centre of its registers, of the tree's
        # buffer cell
        set master [[ord::get_db] findMaster $clock_root_buffer]
        set x 0
        set y 0
        foreach inst $insts {
            set box [[$inst findITerm CLK] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$x / [llength $insts] - [$master getWidth] / 2}]
        set y [expr {$y / [llength $insts]}]
        set buffer [odb::dbInst_create $block $master "port_leaf_$index"]
        set leaf [odb::dbNet_create $block "port_leaf_${index}_net"]
        $leaf setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        foreach inst $insts {
            set iterm [$inst findITerm CLK]
            dict set old_nets [[$iterm getNet] getName] [$iterm getNet]
            $iterm disconnect
            $iterm connect $leaf
        }
        # The new leaf has no extracted wires until its route, so the timer
        # reads it without wire here
        puts "ECO port pass: [llength $insts] registers from below $net_name to [$buffer getName] ($clock_root_buffer), clock at FF $before before, [eco_ports_span $insts] after (new leaf without wire)"
        incr moved [llength $insts]
        incr index
    }
    puts "ECO port pass: $index groups, $moved registers moved"
    foreach net [dict values $old_nets] {
        eco_ports_prune $net
    }
    if {!$index} return

    set cells [llength [$block getInsts]]
    repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $setup_margin_ps
    set added [expr {[llength [$block getInsts]] - $cells}]
    puts "ECO hold repair in $mode mode at $corner: $added buffers (limit $eco_ports_hold_limit)"
    if {$added > $eco_ports_hold_limit} {
        utl::error FLW 65 "$added hold buffers in the port pass, over the limit of $eco_ports_hold_limit"
    }
}
eco_ports_pass
