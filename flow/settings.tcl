# ----------------------------------------------------------------------
# settings.tcl : flow settings shared by every stage
# ----------------------------------------------------------------------

# ======================================================================
# Paths
# ======================================================================

set design      pcs_rx
set flow_dir    [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set results     [file normalize $::env(FLOW_RESULTS)]
set platform    $::env(FLOW_HOME)/platforms/asap7
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set func_sdc    $project_dir/constraints/func.sdc
set pin_order   $flow_dir/pin_order.cfg

# ======================================================================
# Libraries
# ======================================================================

# The first threshold flavour gives the flops, ties and clock buffers.
# SLVT stays out of synthesis and enters only by timing repair, because
# the block is held to 25% SLVT cells for leakage.
set synth_vts   {LVT RVT}
set repair_vts  {LVT RVT SLVT}
set macro_name  fakeregfile_64x64

proc vt_tag {vt} { string map {VT ""} $vt }

proc corner_libs {corner vts} {
    set dir $::platform/lib/NLDM
    set files {}
    foreach vt $vts {
        set tag [vt_tag $vt]
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend files $dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${date}.lib.gz
        }
        lappend files [gate_lib asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib]
    }
    return $files
}

# Sequential Liberty as sign-off times the clock gates, written once
# into a folder named after the generator's content
proc gate_lib {name} {
    set script $::flow_dir/gate_libs.py
    set digest [string range [lindex [exec sha256sum $script] 0] 0 11]
    set dir $::results/liberty/$digest
    if {![file exists $dir/$name]} {
        exec python3 $script $::platform/lib/NLDM $dir $name
    }
    return $dir/$name
}

set macro_lib   $platform/lib/NLDM/$macro_name.lib
set macro_lef   $platform/lef/$macro_name.lef
set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [lmap vt $repair_vts { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform [vt_tag $vt] }]

set primary     [vt_tag [lindex $synth_vts 0]]
set tie_high    TIEHIx1_ASAP7_75t_$primary
set tie_low     TIELOx1_ASAP7_75t_$primary
set tap_cell    TAPCELL_ASAP7_75t_$primary

# Cells kept out of every stage. DFFHQx4 has no scan twin. The x1p and
# xp cells stay out, as in the platform's own setup, to ease routing;
# note that this also bars the HB delay cells.
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ======================================================================
# Synthesis
# ======================================================================

set synth_period_ps 1000

# ======================================================================
# Floorplan
# ======================================================================

set utilization     0.46
set aspect_ratio    2.0
set site_name       asap7sc7p5t
set row_height      0.270
set site_width      0.054

# Reference floorplan of the plan, scaled to the real outline
set reference_width  222.0
set reference_height 111.0
set keepout_size     24.0
set keepout_margin   0.54
set column_width     8.4
set macro_y_grid     0.048

# Rows stay this far from every macro, which leaves room for the
# router to reach the macro pins on the east side.
set macro_halo_x     1.08
set macro_halo_y     0.54

# Pins on the north and south edges, and on the west and east edges
set pin_layer_north_south M5
set pin_layer_west_east   M4

# The kit's rule is a tap within 30 um of every cell
set tap_distance     25

# ======================================================================
# Power grid
# ======================================================================

set rail_width      0.018
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        5.4
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.4
set macro_m5_pitch  2.7
set macro_m5_offset 0.9
set m7_width        0.544
set m7_spacing      0.192
set m7_pitch        10.8

# ======================================================================
# Placement and repair
# ======================================================================

set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer  M4
# A target density a little above the utilization spreads the cells over
# the whole core, which the wire-bound crossbar needs
set place_density    0.52
set setup_margin_ps  0
