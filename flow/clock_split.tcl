# ----------------------------------------------------------------------
# clock_split.tcl : splitting of wide clock nets on the routed database
# ----------------------------------------------------------------------
#
# Sourced by eco.tcl after clocks.tcl, whose net_driver it uses.

# Routed clock nets are split above this sink slew at SS, into groups at
# most this long (the signoff clock slew limit is 60 ps at TT)
set clock_split_slew_ps    60
set clock_split_span_um    30

# ======================================================================
# Wide clock nets after routing
# ======================================================================

# A clock net driven by a buffer whose worst sink slew, on the loaded
# parasitics, is above limit_ps is split along its longer side into
# groups of equal count, each at most span_um long, and each group gets
# a buffer of the driver's cell at its centre, fed from the driver's
# input net. The driver keeps the group nearest to it. Route-4's tree
# left clk_div4 leaves with 40 registers over up to 108 um, whose
# extracted sink slews reached 186 ps at SS and put the capture clock of
# crossbar_payload[964] 59 ps late at FF. Returns the nets made or
# changed, whose wires must be routed again.
proc split_wide_clock_nets {limit_ps span_um} {
    set block [ord::get_db_block]
    set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net] != 1} {
            utl::error FLW 43 "clock net [$net getName] not found in the timing graph"
        }
        set worst 0.0
        foreach pin [get_pins -of_objects $sta_net] {
            if {[get_property $pin direction] ne "input"} continue
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
        if {$worst > $limit_ps} { lappend wide [list $net $worst] }
    }
    set changed {}
    set added 0
    foreach entry $wide {
        lassign $entry net worst
        set driver [net_driver $net]
        set sinks {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend sinks [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 1 : 2}]
        set groups [expr {min([llength $sinks], int(ceil(double(max($width, $height)) / $span)))}]
        if {$groups < 2} {
            puts "clock split: [$net getName] ([format %.1f $worst] ps) spans [expr {max($width, $height) / 1000.0}] um, not split"
            continue
        }
        set sinks [lsort -integer -index $axis $sinks]
        set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
        set parts {}
        for {set i 0} {$i < [llength $sinks]} {incr i $size} {
            lappend parts [lrange $sinks $i [expr {$i + $size - 1}]]
        }
        # The driver keeps the group whose centre is nearest to it
        lassign [$driver getLocation] dx dy
        set centres {}
        set keep 0
        set best 1e18
        foreach part $parts {
            set cx 0
            set cy 0
            foreach sink $part {
                incr cx [lindex $sink 1]
                incr cy [lindex $sink 2]
            }
            set cx [expr {$cx / [llength $part]}]
            set cy [expr {$cy / [llength $part]}]
            set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
            if {$distance < $best} {
                set best $distance
                set keep [llength $centres]
            }
            lappend centres [list $cx $cy]
        }
        set input [[$driver findITerm A] getNet]
        set master [$driver getMaster]
        foreach part $parts centre $centres index [lsearch -all [lrepeat [llength $parts] x] x] {
            if {$index == $keep} continue
            set name "[$driver getName]_split$index"
            set inst [odb::dbInst_create $block $master $name]
            set new_net [odb::dbNet_create $block "[$net getName]_split$index"]
            $new_net setSigType CLOCK
            lassign $centre cx cy
            $inst setLocation [expr {$cx - [$master getWidth] / 2}] $cy
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $input
            [$inst findITerm Y] connect $new_net
            foreach sink $part {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $new_net
            }
            lappend changed $new_net
            incr added
        }
        lappend changed $net $input
        puts "clock split: [$net getName] ([format %.1f $worst] ps, [llength $sinks] sinks over [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um) into [llength $parts] groups"
    }
    puts "clock split: [llength $wide] nets above $limit_ps ps, $added buffers added"
    return [lsort -unique $changed]
}
