# ----------------------------------------------------------------------
# eco_slew.tcl : the ECO's slew pass, sourced by eco.tcl at SS on the
# extracted wires of the electrical pass's route
# ----------------------------------------------------------------------
#
# repair_design judges a net on its own estimate, which on a routed
# database is a wire load model (EST-0027), not the extracted wires: on
# route-12's final database the timer read 5 pins over the 320 ps limit
# at SS after the electrical pass, on crossbar nets whose wires the
# ECO's routes had made 2 to 2.4 times longer (net13064: 73 um after the
# SS pass, 174 um after the shift pass's route, 342 ps at its far
# inputs behind a BUFx4f). With the same wires, a stronger driver alone
# brings these nets under the limit (net13064: 297 ps with BUFx12f;
# _045132_: 338 ps behind a BUFx2, 204 ps with BUFx12f), while a buffer
# ahead of the far loads gives new nets to route across the crossbar
# (run route-12, section 8: 13 pins over, 441 ps). The slew pass lists the
# nets with an input over the margin on the extracted wires and gives
# each buffer or inverter driver the smallest size of its kind and
# threshold voltage that the timer, on the same wires, reads under the
# sizing target, which leaves room for the route of the sized nets.
#
# The limit is the libraries' default_max_transition. Nets are listed
# from 5% under it, and sized to the electrical repair's margin (20%
# under it, clocks.tcl), since the pass's own route moves the sized
# nets' wires.

set eco_slew_limit_ps 320
set eco_slew_list_margin_pct 5

# The slowest input of a net, ps
proc eco_worst_load_slew_ps {net} {
    set worst 0.0
    foreach iterm [eco_loads $net] {
        set worst [expr {max($worst, [eco_slew_ps [$iterm getInst] [[$iterm getMTerm] getName]])}]
    }
    return $worst
}

# True when a master's name matches the flow's dont_use list
proc eco_dont_use {name} {
    foreach pattern $::dont_use {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set list_ps [expr {$eco_slew_limit_ps * (100 - $eco_slew_list_margin_pct) / 100.0}]
set target_ps [expr {$eco_slew_limit_ps * (100 - $eco_slew_margin_pct) / 100.0}]
set_max_transition $list_ps [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set listed {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    # The macros' inputs have limits of their own in their Liberty
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set listed [$net getName] $net
}
set sized 0
set others {}
dict for {name net} $listed {
    set driver [net_driver $net]
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> kind vt]} {
        lappend others "$name ($master)"
        continue
    }
    set before_ps [eco_worst_load_slew_ps $net]
    set area [[$driver getMaster] getArea]
    set candidates {}
    foreach lib [[ord::get_db] getLibs] {
        foreach m [$lib getMasters] {
            set mname [$m getName]
            if {![regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_${vt}\$" $mname] || [$m getArea] <= $area} continue
            if {[eco_dont_use $mname]} continue
            lappend candidates [list [$m getArea] $mname]
        }
    }
    set best $master
    set best_ps $before_ps
    foreach candidate [lsort -real -index 0 $candidates] {
        set mname [lindex $candidate 1]
        replace_cell [get_cells [get_full_name [get_cells [$driver getName]]]] $mname
        set ps [eco_worst_load_slew_ps $net]
        if {$ps < $best_ps} {
            set best $mname
            set best_ps $ps
        }
        if {$ps <= $target_ps} break
    }
    replace_cell [get_cells [get_full_name [get_cells [$driver getName]]]] $best
    set input_net [[$driver findITerm A] getNet]
    puts [format "ECO slew sizing on %s: %s to %s, %.1f to %.1f ps (input net %s at %.1f ps)" \
        $name $master $best $before_ps $best_ps [$input_net getName] [eco_worst_load_slew_ps $input_net]]
    if {$best ne $master} { incr sized }
}
puts "ECO slew pass: [dict size $listed] nets with an input over [format %.0f $list_ps] ps on the extracted wires, $sized drivers sized up to a target of [format %.0f $target_ps] ps"
foreach other $others { puts "ECO slew pass: driver is neither buffer nor inverter, left as it is: $other" }
