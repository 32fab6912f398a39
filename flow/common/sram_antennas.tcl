# The SRAMs' LEF gives each input pin a gate area but none of the metal
# behind it inside the macro, so the router's antenna budget at an SRAM input
# leaves out up to 82.8 of the 200 ratio in the two-port macros and 122.0 in
# the single-port one. Every SRAM input pin on a net therefore gets its own
# diode, placed one row outside the pin edge under the pin, so that the
# net's diffusion joins it on Metal1 whatever the router does above. Clock
# pins get one too, since sram_clock.tcl hangs them from tree nets up to
# 1.1 mm away.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [ord::microns_to_dbu 1.5]
set ::sram_diodes 0

foreach macro [$block getInsts] {
  set master [$macro getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set mbox [$macro getBBox]
  set count 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pbox [$iterm getBBox]
    set x [expr {([$pbox xMin] + [$pbox xMax]) / 2 - [$diode getWidth] / 2}]
    if {[$pbox yMax] - [$mbox yMin] < [$mbox yMax] - [$pbox yMin]} {
      set y [expr {[$mbox yMin] - $gap - $row_height}]
    } else {
      set y [expr {[$mbox yMax] + $gap}]
    }
    set inst [odb::dbInst_create $block $diode "sram_antenna_$::sram_diodes"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::sram_diodes
    incr count
  }
  puts "sram antennas: $count diodes at [$macro getName]"
}
if {$::sram_diodes == 0} {
  utl::error FLW 931 "No SRAM input pin found for antenna diodes."
}
puts "sram antennas: $::sram_diodes diodes in all"

global_connect
detailed_placement
check_placement -verbose
