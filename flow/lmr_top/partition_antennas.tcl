# The partition's abstract carries no antenna areas, so a net across its edge
# can break the ratio in the GDS while check_antennas passes. A diode goes
# under each partition input pin and beside each gate that a partition
# drives, before the router fixes the wires.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set clearance [ord::microns_to_dbu 4.0]
set inputs 0
set loads 0

set ::edge_diodes 0
proc ::edge_diode {block master net x y} {
  set inst [odb::dbInst_create $block $master "partition_antenna_$::edge_diodes"]
  incr ::edge_diodes
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "lmr_part"} {
    continue
  }
  set part_bottom [[$part getBBox] yMin]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # INPUT PINS
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 921 "Partition pin [$part getName]/[[$iterm getMTerm] getName] has no shape."
      }
      ::edge_diode $block $diode $net $x [expr {$part_bottom - $clearance}]
      incr inputs
      continue
    }

    # GATES DRIVEN BY A PARTITION
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        ::edge_diode $block $diode $net $x $y
        incr loads
      }
    }
  }
}
puts "partition antennas: $inputs diodes at partition inputs, $loads at gates driven by partitions"

# INPUT PORTS
# A chip router sees only the top's abstract, so the metal inside the top
# between an input pin and its first gate, up to 1.8 mm on a scan input,
# would go uncounted at the chip. Every input port therefore gets a diode at
# its pin, and the top's LEF gives the chip its diffusion area.
set core [$block getCoreArea]
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMax] <= [$box xMin]} {
    utl::error FLW 922 "Input port [$bterm getName] has no pin."
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  ::edge_diode $block $diode $net $x $y
  incr ports
}
puts "port antennas: $ports diodes at input ports"

global_connect
detailed_placement
check_placement -verbose
