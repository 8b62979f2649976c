# ----------------------------------------------------------------------
# unit_image.tcl : cell outlines by unit for the layout picture
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage $::env(FLOW_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ======================================================================
# Units by name
# ======================================================================

# Synthesis keeps the RTL names of registers only. Every other cell takes
# the unit that most of its named neighbours have, over a few rounds of
# the nets, and cells that no net ties to a unit stay unnamed.
proc unit_of {name} {
    foreach {pattern unit} {
        {^g_lane\\?\[([0-9])}       lane
        {^g_slot}                     slots
        {^u_lane_crossbar}            crossbar
        {^u_descrambler_history}      crossbar
        {^u_deskew_control}           deskew_control
        {^u_lane_enable_control}      deskew_control
        {^u_register_ring}            register_ring
        {^u_clock_reset}              clock_reset
        {^(mac_|ring_out|scan_out)}   outputs
    } {
        if {[regexp $pattern $name -> lane]} {
            return [expr {$unit eq "lane" ? "lane$lane" : $unit}]
        }
    }
    return ""
}

set unit [dict create]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lappend cells $inst
    set name [$inst getName]
    set found [unit_of $name]
    if {$found eq ""} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set found clock; break }
        }
    }
    if {$found ne ""} { dict set unit $name $found }
}

for {set round 0} {$round < 4} {incr round} {
    set added {}
    foreach inst $cells {
        set name [$inst getName]
        if {[dict exists $unit $name]} continue
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[dict exists $unit $other_name] && [dict get $unit $other_name] ne "clock"} {
                    dict incr votes [dict get $unit $other_name]
                }
            }
        }
        if {[dict size $votes]} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            lappend added $name $best
        }
    }
    if {![llength $added]} break
    dict for {name found} $added { dict set unit $name $found }
}

# ======================================================================
# Outlines
# ======================================================================

set out [open $::env(FLOW_IMAGE_CSV) w]
set die [$block getDieArea]
puts $out [format "die,,%.3f,%.3f,%.3f,%.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    puts $out [format "keepout,,%.3f,%.3f,%.3f,%.3f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
        set found ""
    } elseif {[$master getType] eq "CORE"} {
        set kind cell
        set found [expr {[dict exists $unit [$inst getName]] ? [dict get $unit [$inst getName]] : "other"}]
    } else {
        continue
    }
    puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $found [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
close $out
puts "Cells by unit: [llength $cells] cells, [dict size $unit] given a unit"
