# ----------------------------------------------------------------------
# eco_route.tcl : detailed route and fill after an ECO repair
# ----------------------------------------------------------------------
#
# Reads the database that eco.tcl left with the wires of its touched
# nets removed. Nets named in the retry list ($FLOW_TO.retry, one per
# line) lose their wires too. When the router stops with DRT-1231 on a
# pin, that pin's net is added to the list and the script exits with
# status 3, so that eco_route.sh starts a new session.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set corner $::env(FLOW_CORNER)
set to $::env(FLOW_TO)
open_stage $results/${to}_placed.odb $corner
set block [ord::get_db_block]

proc gcd {a b} {
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    return $a
}

# Whether a cell lacks access points of its own master on a signal pin
proc stale_access {inst} {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set points [$iterm getPrefAccessPoints]
        if {![llength $points]} { return 1 }
        foreach point $points {
            if {[[[$point getMPin] getMTerm] getMaster] ne $master} { return 1 }
        }
    }
    return 0
}

# Pin access class of a cell as the router forms it
proc access_class {inst x_step y_step} {
    lassign [$inst getLocation] x y
    set ndr 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} { set ndr 1 }
    }
    list [[$inst getMaster] getName] [$inst getOrient] [expr {$x % $x_step}] [expr {$y % $y_step}] $ndr
}

set retry_file $results/$to.retry
set retry {}
if {[file exists $retry_file]} {
    set file [open $retry_file]
    set retry [split [string trim [read $file]] \n]
    close $file
}
foreach name $retry {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 31 "retry list names net $name, which does not exist" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO route: [llength $retry] nets from the retry list"

# Every net without wires must have the guides of the global route,
# since the router would otherwise route it without them
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
        utl::error FLW 32 "net [$net getName] has neither wires nor guides"
    }
    incr unrouted
}
puts "ECO route: $unrouted nets to route"

# ======================================================================
# Access points
# ======================================================================

# A pass that changes many nets spread over the die gains nothing from
# holding the others: in a trial on clean-1's FF pass (9,079 nets), each
# held iteration took 11 minutes at 6 threads against 7 for the whole
# database at 10, and the route stalled at 104 violations. Such a pass,
# and a held route that ends with violations, is routed as a whole.
set held_route_limit 2000
set full_route [expr {[info exists ::env(FLOW_ROUTE_FULL)] || $unrouted > $held_route_limit}]
set held {}
set held_wires {}
set held_guides {}
if {!$full_route} {

    # The route reuses the access points that the last route stored in the
    # database, those that the kept wires end on, and skips pin access,
    # which took 8 of the 22 minutes of clean-1's port route. A new or
    # resized cell has none, so it takes the pin access class and the
    # preferred access points of a placed twin: the same master, orientation
    # and non-default rule, at the same offset to the M1 to M3 tracks, which
    # is how the router groups cells for pin access.
    # A resized cell keeps the access points of its old master: in
    # route-21's slew pass, wire1503 (BUFx16f to BUFx24) kept BUFx16f's,
    # and the held route stopped on DRT-0218 (guides not connected to
    # their pins) on the sized nets. Such a cell counts as one without.
    set needy {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore]} continue
        if {[stale_access $inst]} { lappend needy $inst }
    }
    set x_step 1
    set y_step 1
    foreach grid [$block getTrackGrids] {
        if {[[$grid getTechLayer] getRoutingLevel] > 3} continue
        for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
            set step [lindex [$grid getGridPatternX $i] 2]
            set x_step [expr {$x_step * $step / [gcd $x_step $step]}]
        }
        for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
            set step [lindex [$grid getGridPatternY $i] 2]
            set y_step [expr {$y_step * $step / [gcd $y_step $step]}]
        }
    }
    set wanted {}
    foreach inst $needy {
        dict set wanted [access_class $inst $x_step $y_step] {}
    }
    set twins {}
    foreach inst [$block getInsts] {
        if {![dict size $wanted]} break
        if {[$inst getPinAccessIdx] < 0 || ![[$inst getMaster] isCore]} continue
        set key [access_class $inst $x_step $y_step]
        if {![dict exists $wanted $key]} continue
        if {[stale_access $inst]} continue
        dict set twins $key $inst
        dict unset wanted $key
    }
    # A cell with no placed twin, such as a master new to the design, has
    # its access points found by a route of the whole database
    foreach inst $needy {
        set key [access_class $inst $x_step $y_step]
        if {![dict exists $twins $key]} {
            puts "ECO route: no placed twin of [$inst getName] ([[$inst getMaster] getName]) gives it access points; the whole database is routed"
            set full_route 1
            break
        }
    }
}
if {!$full_route} {
    foreach inst $needy {
        set key [access_class $inst $x_step $y_step]
        set twin [dict get $twins $key]
        $inst setPinAccessIdx [$twin getPinAccessIdx]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            $iterm clearPrefAccessPoints
            foreach ap [[$twin findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
                $iterm setAccessPoint [$ap getMPin] $ap
            }
        }
    }
    puts "ECO route: [llength $needy] cells take the access points of a placed twin"

    # ======================================================================
    # Held nets
    # ======================================================================

    # Every net that keeps its wires is held for the route as a special net,
    # its wires copied into special wire shapes, so that the router takes
    # them as fixed shapes and has work only in regions with a net to route.
    # The router reads no regular wire of a special net, and a route of the
    # whole database swept every region of the die twice (13 of the 22
    # minutes of clean-1's port route). The router also rewrites the wires
    # of every signal net when it ends, so the held nets' own wires and
    # guides are kept apart and put back afterwards.
    set tech [[ord::get_db] getTech]
    proc hold_net {name shapes} {
        global block tech held held_wires held_guides
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 36 "held net $name is not in the database" }
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        $net clearGuides
        $net setSpecial
        set swire [odb::dbSWire_create $net ROUTED]
        set i 0
        while {$i < [llength $shapes]} {
            if {[lindex $shapes $i] eq "L"} {
                lassign [lrange $shapes $i+1 $i+5] layer x0 y0 x1 y1
                odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 COREWIRE
                incr i 6
            } else {
                lassign [lrange $shapes $i+1 $i+3] via_name x y
                set via [$tech findVia $via_name]
                if {$via eq "NULL"} { set via [$block findVia $via_name] }
                odb::dbSBox_create $swire $via $x $y COREWIRE
                incr i 4
            }
        }
        lappend held $net
        lappend held_wires $copy
        lappend held_guides $guides
    }
    write_def $results/${to}_held.def
    exec python3 [file join $flow_dir eco_route_hold.py] $results/${to}_held.def $tech_lef $results/${to}_held.tcl
    source $results/${to}_held.tcl
    file delete $results/${to}_held.def $results/${to}_held.tcl
    puts "ECO route: [llength $held] nets held with their wires"
}
puts "ECO route: [expr {$full_route ? "the whole database" : "held nets"}]"

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
# The router's messages are kept in a file of their own, from which the
# pin of a DRT-1231 stop is read, since the error itself names only its
# code
set attempt [expr {[llength $retry] + 1}]
set router_log $results/${to}_route_$attempt.log
utl::teeFileBegin $router_log
set failed [catch {
    if {$full_route} {
        detailed_route -output_drc $results/${to}_violations.rpt -droute_end_iter 20 -verbose 1
    } else {
        detailed_route -output_drc $results/${to}_violations.rpt -droute_end_iter 20 -verbose 1 -no_pin_access
    }
} message]
utl::teeFileEnd
foreach net $held copy $held_wires guides $held_guides {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $copy attach $net
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        odb::dbGuide_create $net $layer $via_layer $box $congested
    }
}
if {$failed} {
    set file [open $router_log]
    set text [read $file]
    close $file
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
        error $message
    }
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} { utl::error FLW 33 "no instance $inst_name for pin $pin_name" }
    set net [[$inst findITerm $term_name] getNet]
    if {[$net getName] in $retry} {
        utl::error FLW 34 "$pin_name has no access point although its net [$net getName] was routed anew"
    }
    puts "ECO route: $pin_name has no access point, its net [$net getName] goes to the retry list"
    set file [open $retry_file a]
    puts $file [$net getName]
    close $file
    exit 3
}
set violations [router_violations $results/${to}_violations.rpt]
# A held route that ends with violations has them between a net it
# routed and a held net, whose wires it cannot move, so the pass is
# routed again as a whole database in a new session; a second held route
# with the nets around the violations freed does not converge (run
# clean-4, section 3).
if {!$full_route && $violations} {
    puts "ECO route: $violations violations after the held route, routing the whole database in a new session"
    exit 4
}
place_fill

# ======================================================================
# Reports and checkpoint
# ======================================================================

puts "ECO route: $violations violations"
save_stage $to
write_def $results/$to.def
write_verilog $results/$to.v
