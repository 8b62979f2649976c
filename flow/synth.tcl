# ----------------------------------------------------------------------
# synth.tcl : Yosys synthesis of pcs_rx at the slow corner
# ----------------------------------------------------------------------

yosys -import
source [file join [file dirname [info script]] settings.tcl]

# ======================================================================
# Libraries and sources
# ======================================================================

set libs [concat [corner_libs SS $synth_vts] [list $macro_lib]]
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set sources [lmap file $::env(FLOW_SOURCES) { file join $project_dir $file }]
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$sources
setattr -unset init
hierarchy -check -top $design

# Arrays become flops one word per entry before synthesis can widen
# them, so that each flop keeps the name of its RTL entry and the RTL
# comparison pairs it by name.
yosys proc
flatten
memory_collect
memory_map
opt_clean

# A flop's output net has many names after flattening, and the cleanup
# keeps the first in alphabetical order, often a port of the parent
# (align_loss_count for u_deskew_control.loss_count_q). Marking the
# register variables makes the cleanup keep those instead.
setattr -set rtl_register 1 {t:$*dff*} {%co:+[Q]} {w:*} %i

# ======================================================================
# Generic synthesis
# ======================================================================

# The stock adder map (FAx1, HAxp5) is slow at 1 GHz on this kit, so
# adders are left to the carry-lookahead map and to ABC.
set lookahead $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $design -run :fine -extra-map $lookahead
synth -top $design -run fine: -noabc -extra-map $lookahead
chformal -remove
opt -purge

# Flops are named after the register bit they hold, so that the
# equivalence check and the constraints find them by their RTL names.
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF* t:\$_*DLATCH* t:\$_SR*

# A flop named exactly as a port bit makes the SPEF reader take the
# port net's nodes (mac_control[4]:90) for pins of the flop. Such flops
# keep the cell type as a suffix, as Yosys names flops that drive a port.
proc selected {pattern} {
    set file $::results/selection.lst
    tee -q -o $file select -list $pattern
    set names {}
    foreach line [split [read [set channel [open $file]]] \n] {
        if {$line ne ""} { lappend names [lindex [split $line /] end] }
    }
    close $channel
    file delete $file
    return $names
}
set outputs [selected o:*]
tee -q -o $results/selection.lst stat
set channel [open $results/selection.lst]
set types [lsort -unique [regexp -all -inline {\$_[A-Z0-9]*DFF[A-Z0-9]*_[A-Z0-9]*_} [read $channel]]]
close $channel
set renamed 0
yosys cd $design
foreach type $types {
    foreach cell [selected t:$type] {
        if {[regexp {^\\?([^\[]+)\[[0-9]+\]$} $cell -> base] && $base in $outputs} {
            yosys rename "\\[string trimleft $cell \\]" "\\[string trimleft $cell \\]$type"
            incr renamed
        }
    }
}
yosys cd ..
puts "Flops renamed apart from their port: $renamed"

# ======================================================================
# Mapping
# ======================================================================

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

set primary_seq [lsearch -inline -glob [corner_libs SS [lindex $synth_vts 0]] *SEQ*]
dfflibmap -liberty $primary_seq {*}$dont_use_args
opt
setundef -zero

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high H -locell $tie_low L

# ======================================================================
# Netlist and reports
# ======================================================================

tee -o $results/synth_check.rpt check
check -assert -mapped
tee -o $results/synth_stat.rpt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $results/synth.v
