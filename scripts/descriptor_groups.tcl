# The descriptor's cell groups of a placed top, one line a cell: group and
# bounding box in database units, for scripts/descriptor_groups_picture.py.
# ker: u_ctrl.ker_a and ker_b; mul: the multipliers' named cells; cone: cells
# reached from the ker registers within 8 levels of logic; desc: the rest of
# u_descriptor; ctrl: u_ctrl and u_station. Written for run record ker_anchor.
# GROUPS_ODB names the database, GROUPS_OUT the text file.
read_db $::env(GROUPS_ODB)
set block [ord::get_db_block]
set out [open $::env(GROUPS_OUT) w]
# The cone stops at flops, latches and macros.
set cone [dict create]
set front {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ctrl\.ker_[ab]\\\[} [$inst getName]]} { lappend front $inst }
}
for {set level 0} {$level < 8 && [llength $front]} {incr level} {
  set next {}
  foreach inst $front {
    foreach it [$inst getITerms] {
      if {![$it isOutputSignal]} continue
      set net [$it getNet]
      if {$net eq "NULL"} continue
      foreach s [$net getITerms] {
        if {[$s isOutputSignal]} continue
        set si [$s getInst]
        set n [$si getName]
        if {[dict exists $cone $n]} continue
        set m [[$si getMaster] getName]
        if {[string match *dfrbp* $m] || [string match *dllr* $m] || [[$si getMaster] isBlock]} continue
        dict set cone $n 1
        lappend next $si
      }
    }
  }
  set front $next
}
foreach inst [$block getInsts] {
  set n [$inst getName]
  set m [$inst getMaster]
  if {[$m isBlock] || [$m isFiller]} continue
  set g ""
  if {[regexp {^u_ctrl\.ker_[ab]\\\[} $n]} { set g ker
  } elseif {[string match u_descriptor.u_mul0* $n] || [string match u_descriptor.u_mul1* $n] || [string match u_descriptor.u_kernel.u_mul* $n]} { set g mul
  } elseif {[dict exists $cone $n]} { set g cone
  } elseif {[string match u_descriptor* $n]} { set g desc
  } elseif {[string match u_ctrl* $n] || [string match u_station* $n]} { set g ctrl
  } else { continue }
  set b [$inst getBBox]
  puts $out "$g [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}
close $out
puts "cone [dict size $cone]"
