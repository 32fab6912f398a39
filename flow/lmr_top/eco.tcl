# The top's own step in the routed-database ECO (flow/common/eco.tcl).
#
# The strip's top row has its VDD rail on the partitions' south edge. The
# rail is 0.44 um wide, so its upper half lies inside the partitions'
# outline, where their abstract's Metal1 obstruction starts, and sign-off's
# routing check read one short for each partition (run lmr_top_close).
# Under each partition the rail keeps only its strip half, 0.22 um wide, which
# still covers the cells' supply pins up to the row edge; in the channels,
# where its vias are, it stays whole.
set rails_block [ord::get_db_block]
set rails_net [$rails_block findNet VDD]
set rails_metal1 [[ord::get_db_tech] findLayer Metal1]
set rails_parts {}
foreach inst [$rails_block getInsts] {
  if {[[$inst getMaster] getName] eq "lmr_part"} {
    set box [$inst getBBox]
    lappend rails_parts [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
set rails_parts [lsort -integer -index 0 $rails_parts]
set rails_trimmed 0
foreach swire [$rails_net getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $rails_metal1} {
      continue
    }
    set x1 [$sbox xMin]
    set y1 [$sbox yMin]
    set x2 [$sbox xMax]
    set y2 [$sbox yMax]
    set inside {}
    foreach part $rails_parts {
      lassign $part px1 px2 py
      if {$y1 < $py && $y2 > $py && $x1 < $px2 && $x2 > $px1} {
        lappend inside [list [expr {max($x1, $px1)}] [expr {min($x2, $px2)}] $py]
      }
    }
    if {![llength $inside]} {
      continue
    }
    set shape [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    set x $x1
    foreach piece $inside {
      lassign $piece cx1 cx2 py
      if {$cx1 > $x} {
        odb::dbSBox_create $swire $rails_metal1 $x $y1 $cx1 $y2 $shape
      }
      odb::dbSBox_create $swire $rails_metal1 $cx1 $y1 $cx2 $py $shape
      set x $cx2
      incr rails_trimmed
    }
    if {$x < $x2} {
      odb::dbSBox_create $swire $rails_metal1 $x $y1 $x2 $y2 $shape
    }
  }
}
puts "eco: VDD rail trimmed under $rails_trimmed partitions"
