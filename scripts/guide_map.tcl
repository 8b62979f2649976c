# ----------------------------------------------------------------------
# guide_map.tcl : routing demand of the global route guides, by layer,
# in 20 um squares, against each layer's tracks there
# ----------------------------------------------------------------------
# usage: GUIDE_MAP_ODB=build/pcs_rx/grt.odb openroad -no_init -exit scripts/guide_map.tcl
#
# Each guide counts as one track along its layer's preferred direction
# over its length in the square. A guide spans a whole global-route
# cell, and the pin guides on M2 count too, so the figures are an upper
# bound and serve to compare placements, not as a capacity check. The
# twelve hottest squares are printed by their mean over M2 to M5.
read_db $::env(GUIDE_MAP_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set B 20.0
array set dem {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach g [$net getGuides] {
    set layer [$g getLayer]
    set l [$layer getName]
    if {$l eq "M1"} continue
    set b [$g getBox]
    set x0 [expr {[$b xMin]/1000.0}]; set x1 [expr {[$b xMax]/1000.0}]
    set y0 [expr {[$b yMin]/1000.0}]; set y1 [expr {[$b yMax]/1000.0}]
    set h [expr {[$layer getDirection] eq "HORIZONTAL"}]
    for {set i [expr {int($x0/$B)}]} {$i <= int(($x1-1e-6)/$B)} {incr i} {
      for {set j [expr {int($y0/$B)}]} {$j <= int(($y1-1e-6)/$B)} {incr j} {
        set ox [expr {min($x1,($i+1)*$B)-max($x0,$i*$B)}]
        set oy [expr {min($y1,($j+1)*$B)-max($y0,$j*$B)}]
        if {$ox <= 0 || $oy <= 0} continue
        set len [expr {$h ? $ox : $oy}]
        set k $i,$j,$l
        if {![info exists dem($k)]} {set dem($k) 0}
        set dem($k) [expr {$dem($k)+$len}]
      }
    }
  }
}
set rows {}
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / 1000.0 / $B))}]
set bands [expr {int(ceil([$die yMax] / 1000.0 / $B))}]
for {set i 0} {$i < $columns} {incr i} { for {set j 0} {$j < $bands} {incr j} {
  set u {}
  set sum 0
  foreach l {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $l]
    set cap [expr {$B/([$layer getPitch]/1000.0)*$B}]
    set d [expr {[info exists dem($i,$j,$l)] ? $dem($i,$j,$l) : 0}]
    set p [expr {100.0*$d/$cap}]
    lappend u [format %3.0f $p]
    if {$l in {M2 M3 M4 M5}} {set sum [expr {$sum+$p}]}
  }
  lappend rows [list [expr {$sum/4}] [expr {$i*20}] [expr {$j*20}] $u]
}}
if {[array size dem] == 0} { error "no global route guides in $::env(GUIDE_MAP_ODB)" }
set rows [lsort -real -decreasing -index 0 $rows]
puts "hottest 20 um squares: mean of M2 to M5, x and y of the lower left corner (um), M2 to M7 demand (%)"
foreach r [lrange $rows 0 11] { puts [format "%5.1f  x %3d y %3d  %s" {*}$r] }
set n 0; foreach r $rows { if {[lindex $r 0] > 70} {incr n} }
puts "squares with a mean of M2 to M5 over 70%: $n"
