# ----------------------------------------------------------------------
# eco.tcl : timing repair on the routed database at one corner; the
# touched nets are routed by eco_route.tcl in a session of its own
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set corner $::env(FLOW_CORNER)
open_stage $results/$::env(FLOW_FROM).odb $corner
set ::clock_tree_built 1
read_constraints $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# Routed wires come from the extraction stage, with the platform's rules
# as sign-off extracts them. Nets that the ECO adds are estimated from
# their global route.
read_spef $results/$::env(FLOW_FROM)_[string tolower $corner].spef
puts "ECO pass at $corner"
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

remove_fillers
# Capacitance and slew on the extracted wires, then timing
if {$corner eq "SS"} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
}
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $setup_margin_ps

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
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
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
# A neighbour's pin can lose the access point that its wire ends on
# when a new or moved cell abuts it: route-4's SS pass stopped with
# DRT-1231 on g_slot[10].descrambled_payload[5]/SE, an untouched pin.
# The signal nets of cells that abut a changed cell in its row are
# therefore routed again too. Clock nets are left alone, since their
# wires set the tree's delays; a stop on one of them is handled by the
# retry of the route step.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set neighbours 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x0 x1 other
        if {$other eq $inst} continue
        if {$x1 < [$box xMin] - $site_width || $x0 > [$box xMax] + $site_width} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] $net
                incr neighbours
            }
        }
    }
}
puts "ECO touched [dict size $touched] nets, $neighbours of them on abutting cells"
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
