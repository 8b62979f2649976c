# ----------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to M7 straps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage $results/floorplan.odb

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# M7 straps carry the block's supply pins, and the chip's M8 straps land
# on them. M8 and M9 stay empty.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart and the DRC deck wants 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ======================================================================
# Macros
# ======================================================================

# The macro supply pins are M4 bars across the whole macro. Each macro
# gets M5 straps of its own, three pairs across its width, tied to the
# M6 straps of the core grid.
define_pdn_grid -name macros -macro -cells $macro_name -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# pdngen also makes pins where rails and straps of lower layers meet the
# die edge. Only the M7 straps are meant as the block's supply pins, so
# the pins are made again from their M7 shapes alone.
foreach name {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M7"} {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    foreach shape $shapes {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$shape
        $bpin setPlacementStatus FIRM
    }
}

# ======================================================================
# Checks and checkpoint
# ======================================================================

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage pdn
