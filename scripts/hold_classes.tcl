# ----------------------------------------------------------------------
# hold_classes.tcl : hold buffers by stage and path class
# ----------------------------------------------------------------------

set started [clock seconds]
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/common.tcl
source $project_dir/flow/clocks.tcl
set corner $::env(FLOW_CORNER)
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set stem $results/hold_classes_${mode}_[string tolower $corner]

# ======================================================================
# Stages
# ======================================================================

# HOLD_STAGES lists the databases in flow order, the last one analysed.
# A hold buffer belongs to the first database that holds it. The flow
# never removes one, so a database that lacks buffers of the one before
# it means that the list is out of order.
proc hold_buffers {odb} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set names {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set names [$inst getName] 1 }
    }
    odb::dbDatabase_destroy $db
    return $names
}

set stages {}
set stage_of {}
set previous {}
foreach odb $::env(HOLD_STAGES) {
    set stage [file rootname [file tail $odb]]
    set names [hold_buffers $odb]
    set lost 0
    foreach name [dict keys $previous] {
        if {![dict exists $names $name]} { incr lost }
    }
    if {$lost} {
        utl::error FLW 90 "$stage lacks $lost hold buffers of [lindex $stages end], so the stages are out of order"
    }
    set added 0
    foreach name [dict keys $names] {
        if {![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
            incr added
        }
    }
    lappend stages $stage
    dict set stage_added $stage $added
    set previous $names
    puts [format "stage %-16s %6d hold buffers, %6d new" $stage [dict size $names] $added]
}
if {![dict size $previous]} {
    utl::error FLW 91 "[lindex $stages end] has no hold buffers to classify"
}

# ======================================================================
# Analysed database
# ======================================================================

# Wires are read before the constraints, since the port budgets are set
# against the register nearest each clock's mean arrival.
open_stage [lindex $::env(HOLD_STAGES) end] $corner
set ::clock_tree_built 1
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
    set wires "extracted ([file tail $::env(HOLD_SPEF)])"
} else {
    set_wire_rc -clock -layer $clock_rc_layer
    estimate_parasitics -placement
    set wires "placement estimate"
}
read_constraints $project_dir/constraints/$mode.sdc
set block [ord::get_db_block]
set missing 0
foreach name [dict keys $stage_of] {
    if {[$block findInst $name] eq "NULL"} { incr missing }
}
if {$missing} {
    utl::error FLW 92 "$missing hold buffers of the stage list are not in the analysed database"
}

# ======================================================================
# Clock trees
# ======================================================================

# The tree that clocks a register, found by walking up its clock net to
# a root cell or a clone of one. In shift mode every register is on
# scan_clk, and the tree tells the paths apart.
set roots [dict create \
    u_clock_reset.u_core_mux.u_cell       clk_core \
    u_clock_reset.u_div2_root_gate.u_cell clk_div2 \
    u_clock_reset.u_div4_root_gate.u_cell clk_div4 \
    u_clock_reset.u_ring_mux.u_cell       ring_clk]
set tree_of_net {}

proc tree_of {inst} {
    foreach pin {CLK rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} break
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return none }
    set net [$iterm getNet]
    set walked {}
    set tree other
    while {1} {
        if {[dict exists $::tree_of_net [$net getName]]} {
            set tree [dict get $::tree_of_net [$net getName]]
            break
        }
        lappend walked [$net getName]
        set driver [net_driver $net]
        if {$driver eq ""} break
        regsub {^clone_[0-9]+_} [$driver getName] {} root
        if {[dict exists $::roots $root]} {
            set tree [dict get $::roots $root]
            break
        }
        set master [[$driver getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
        set net [$iterm getNet]
    }
    foreach name $walked { dict set ::tree_of_net $name $tree }
    return $tree
}

# ======================================================================
# Endpoints of each buffer
# ======================================================================

# Forward through the buffer's own chain of hold buffers to the pins
# that it feeds, and through any gate among them to the endpoints
# beyond. Names are compared without the escapes that the database
# keeps before brackets.
proc plain {name} { string map {\\ ""} $name }

set loads_of {}
set wanted {}
set gates 0
foreach name [dict keys $stage_of] {
    set queue [list [$block findInst $name]]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set label "[$load getName]/[[$iterm getMTerm] getName]"
            if {[regexp {^hold[0-9]+$} [$load getName]]} {
                lappend queue $load
            } elseif {[is_register $load] || [[$load getMaster] isBlock]} {
                lappend found [plain $label]
            } else {
                incr gates
                foreach pin [get_fanout -from [sta::find_pin $label] -endpoints_only -flat] {
                    lappend found [plain [get_full_name $pin]]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [plain [$bterm getName]]
        }
    }
    set found [lsort -unique $found]
    dict set loads_of $name $found
    foreach pin $found { dict set wanted $pin 1 }
}
puts "hold buffer loads: [dict size $wanted] endpoints, $gates gate inputs followed to theirs"

# ======================================================================
# Hold paths
# ======================================================================

# Clock arrival midway between early and late at each register clock
# pin, the measure of the clock report
set arrival {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict for {scene seconds} $corners {
            dict set arrival [plain [get_full_name $pin]] [expr {$seconds * 1e12}]
        }
    }
}

# Register, macro or port at one end of a path, its clock pin and tree
proc path_end {pin} {
    set name [plain [get_full_name $pin]]
    if {![string match */* $name]} { return [list port "" port] }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    regsub {/[^/]+$} $name {} inst_name
    set clock_pin ""
    foreach term {CLK rclk wclk} {
        if {[dict exists $::arrival $inst_name/$term]} {
            set clock_pin $inst_name/$term
            break
        }
    }
    return [list $kind $clock_pin [tree_of $inst]]
}

# Slack, clocks, ends and clock offset of a path, and the hold buffers
# on it with their cell delay (times in ps)
proc path_fields {path} {
    set fields [dict create slack [get_property $path slack] start [plain [get_full_name [get_property $path startpoint]]]]
    foreach side {launch capture} key {startpoint endpoint} {
        lassign [path_end [get_property $path $key]] end clock_pin tree
        set clock [get_property $path ${key}_clock]
        dict set fields ${side}_end $end
        dict set fields ${side}_pin $clock_pin
        dict set fields ${side}_tree $tree
        dict set fields ${side}_clock [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
    }
    set offset ""
    if {[dict get $fields launch_pin] ne "" && [dict get $fields capture_pin] ne ""} {
        set offset [expr {[dict get $::arrival [dict get $fields capture_pin]] - [dict get $::arrival [dict get $fields launch_pin]]}]
    }
    dict set fields offset $offset
    set on_path {}
    set delay 0.0
    set input ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {![regexp {^(hold[0-9]+)/(A|Y)$} $pin -> inst side]} continue
        set time [get_property $point arrival]
        if {$side eq "A"} {
            set input $time
        } elseif {$input ne ""} {
            set delay [expr {$delay + $time - $input}]
            dict set on_path $inst 1
        }
    }
    dict set fields on_path $on_path
    dict set fields delay $delay
    return $fields
}

# Every endpoint's worst hold path in one search, kept only where a hold
# buffer feeds it
set worst {}
set timed 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
    incr timed
    set end [plain [get_full_name [get_property $path endpoint]]]
    if {![dict exists $wanted $end]} continue
    set fields [path_fields $path]
    if {![dict exists $worst $end] || [dict get $fields slack] < [dict get $worst $end slack]} {
        dict set worst $end $fields
    }
}
puts "hold paths: $timed in $mode mode, [dict size $worst] of them to endpoints fed by hold buffers ([expr {[clock seconds] - $started}] s)"

# ======================================================================
# Classes
# ======================================================================

# A buffer takes the class of the tightest path through it that it
# feeds, or of its tightest endpoint where no worst path passes it. A
# scan path ends on an SI pin, port paths start at an input or end at
# an output, and macro paths start or end on a macro pin.
set records {}
set elsewhere 0
foreach name [dict keys $stage_of] {
    set best ""
    set best_through ""
    foreach pin [dict get $loads_of $name] {
        if {![dict exists $worst $pin]} continue
        set fields [dict get $worst $pin]
        dict set fields pin $pin
        if {$best eq "" || [dict get $fields slack] < [dict get $best slack]} { set best $fields }
        if {![dict exists $fields on_path $name]} continue
        if {$best_through eq "" || [dict get $fields slack] < [dict get $best_through slack]} { set best_through $fields }
    }
    if {$best_through ne ""} {
        set best $best_through
    } elseif {$best ne ""} {
        incr elsewhere
    }
    if {$best eq ""} {
        dict set records $name [dict create class untimed kind untimed]
        continue
    }
    set pin [dict get $best pin]
    if {[dict get $best launch_end] eq "port"} {
        set kind input
    } elseif {[dict get $best capture_end] eq "port"} {
        set kind output
    } elseif {[regexp {/SI$} $pin]} {
        set kind scan
    } elseif {"macro" in [list [dict get $best launch_end] [dict get $best capture_end]]} {
        set kind macro
    } else {
        set kind functional
    }
    if {$mode eq "shift"} {
        set pair "[dict get $best launch_tree] [dict get $best capture_tree]"
    } else {
        set pair "[dict get $best launch_clock] [dict get $best capture_clock]"
    }
    dict set best kind $kind
    dict set best class "$kind $pair"
    dict set records $name $best
}
puts "buffers off the worst path of every endpoint they feed: $elsewhere"

# ======================================================================
# Results
# ======================================================================

# One line a buffer
set file [open $stem.txt w]
puts $file [join {buffer stage class startpoint endpoint slack_ps offset_ps buffers_on_path buffer_delay_ps} \t]
foreach name [lsort -dictionary [dict keys $records]] {
    set record [dict get $records $name]
    if {[dict get $record kind] eq "untimed"} {
        puts $file [join [list $name [dict get $stage_of $name] untimed - - - - - -] \t]
        continue
    }
    set offset [dict get $record offset]
    puts $file [join [list $name [dict get $stage_of $name] [dict get $record class] [dict get $record start] [dict get $record pin] \
        [format %.1f [dict get $record slack]] [expr {$offset eq "" ? "-" : [format %.1f $offset]}] \
        [dict size [dict get $record on_path]] [format %.1f [dict get $record delay]]] \t]
}
close $file

puts "Hold buffers of [lindex $stages end] in $mode mode at $corner, $wires"
puts [format "  %-16s %7s" stage added]
foreach stage $stages {
    puts [format "  %-16s %7d" $stage [dict get $stage_added $stage]]
}

# The tables take the buffers of this mode's stages, those of the shift
# stages in shift mode and the others in func mode.
set other_mode 0
dict for {name record} $records {
    if {[string match *shift* [dict get $stage_of $name]] != ($mode eq "shift")} {
        dict unset records $name
        incr other_mode
    }
}
puts "\n$other_mode buffers of the other mode's stages are left to its run"

set counts {}
dict for {name record} $records {
    dict incr counts [list [dict get $stage_of $name] [dict get $record class]]
}
puts [format "\n  %-16s %-36s %7s" stage class buffers]
foreach key [lsort [dict keys $counts]] {
    lassign $key stage class
    puts [format "  %-16s %-36s %7d" $stage $class [dict get $counts $key]]
}

# ======================================================================
# Cost of the clock offsets
# ======================================================================

# Register and macro pairs by capture minus launch clock arrival. The
# bare slack takes the hold buffers' cell delay off the path, and what
# it lacks then is the delay the path needs. Without the offset it would
# need that much less, so each buffer counts towards the offset in that
# proportion. Buffers on paths that would meet hold bare are counted
# apart.
set bands {-1e9 0 20 40 60 80 1e9}
set costs {}
dict for {name record} $records {
    if {[dict get $record kind] ni {functional scan macro} || [dict get $record offset] eq ""} continue
    set pair [lrange [dict get $record class] 1 2]
    set offset [dict get $record offset]
    for {set band 0} {$offset >= [lindex $bands [expr {$band + 1}]]} {incr band} {}
    set bare [expr {[dict get $record slack] - [dict get $record delay]}]
    set need [expr {-$bare}]
    set share [expr {$need > 0 && $offset > 0 ? min(1.0, $offset / $need) : 0.0}]
    dict lappend costs [list [dict get $record kind] {*}$pair $band] \
        [list [dict get $record pin] [dict get $record slack] $bare [expr {$need <= 0}] $share]
}
puts [format "\n  %-10s %-9s %-9s %-10s %6s %8s %8s %8s %8s %8s" kind launch capture "offset" ends buffers \
    slack bare unneeded offset's]
foreach key [lsort -dictionary [dict keys $costs]] {
    lassign $key kind launch capture band
    set entries [dict get $costs $key]
    set ends [llength [lsort -unique [lmap entry $entries { lindex $entry 0 }]]]
    set slacks [lmap entry $entries { lindex $entry 1 }]
    set bares [lmap entry $entries { lindex $entry 2 }]
    set low [lindex $bands $band]
    set high [lindex $bands [expr {$band + 1}]]
    set label [expr {$low < -1e8 ? "below 0" : ($high > 1e8 ? "$low up" : "$low to $high")}]
    puts [format "  %-10s %-9s %-9s %-10s %6d %8d %8.1f %8.1f %8d %8.0f" $kind $launch $capture $label $ends \
        [llength $entries] [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}] \
        [expr {[tcl::mathop::+ {*}$bares] / [llength $bares]}] \
        [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 3 }]] \
        [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 4 }]]]
}
puts "\nbuffer lines in $stem.txt, [expr {[clock seconds] - $started}] s"
