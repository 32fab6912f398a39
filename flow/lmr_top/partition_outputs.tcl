# A partition's output pin drives its net through the partition's own port
# buffer, which the top cannot size. On the first routed top the ring hops
# ran 2 mm from one partition's ring_out pins to the next one's ring_in pins
# with no buffer between, and reached 3.9 ns of slew at the far pins against
# 2.51 ns. Each partition output whose loads lie more than 100 um from its
# pin now drives a buffer just below the pin, which drives the net; timing
# repair may then buffer the rest of the net. Runs before the clock tree,
# whose detailed placement legalizes the buffers.
set outputs_block [ord::get_db_block]
set outputs_master [[ord::get_db] findMaster sg13g2_buf_8]
set outputs_reach [ord::microns_to_dbu 100.0]
set outputs_clearance [ord::microns_to_dbu 8.0]
set outputs_count 0
foreach part [$outputs_block getInsts] {
  if {[[$part getMaster] getName] ne "lmr_part"} {
    continue
  }
  set part_bottom [[$part getBBox] yMin]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      utl::error FLW 951 "Partition pin [$part getName]/[[$iterm getMTerm] getName] has no shape."
    }
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      lassign [$load getAvgXY] found x y
      if {!$found} {
        lassign [[$load getInst] getLocation] x y
      }
      if {abs($x - $pin_x) + abs($y - $pin_y) > $outputs_reach} {
        set far 1
      }
    }
    foreach bterm [$net getBTerms] {
      set far 1
    }
    if {!$far} {
      continue
    }
    set name "partition_output_$outputs_count"
    set inst [odb::dbInst_create $outputs_block $outputs_master $name]
    set pin_net [odb::dbNet_create $outputs_block "${name}_net"]
    incr outputs_count
    $iterm disconnect
    $iterm connect $pin_net
    [$inst findITerm A] connect $pin_net
    [$inst findITerm X] connect $net
    $inst setLocation $pin_x [expr {$part_bottom - $outputs_clearance}]
    $inst setPlacementStatus PLACED
  }
}
puts "partition outputs: $outputs_count buffers at partition output pins"
