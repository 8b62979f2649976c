# ----------------------------------------------------------------------
# image.tcl : picture of the placed layout for the run records
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage $::env(FLOW_ODB)

# Cells, macros and pins; the power grid would hide them
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -resolution 0.25 {*}$hidden $results/placed_full.png
