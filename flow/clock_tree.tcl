# ==============================================================================
# clock_tree.tcl
# Clock tree nets, their sink slew, and the slew step that sizes and splits
# their drivers; sourced after the tree (flow/cts_post.tcl) and after global
# routing (flow/grt_post.tcl)
# ==============================================================================

namespace eval clock_tree {
  # Buffers of the tree, smallest first, and the clock gates' own sizes,
  # which share the pins and the function. A clock gate that drives its
  # tree's first buffer over a long wire (93.5 ps at SS from an ICGx1 in a
  # first tree of run full6) is sized along its own list.
  variable buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  variable gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

proc clock_tree::driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Every net of a clock's tree, through buffers, inverters and clock gates.
proc clock_tree::clock_nets { root } {
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
      if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $nets
}

# The worst slew at a net's sinks, over the loaded corners.
proc clock_tree::sink_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# A buffer at the largest size whose sinks still see too much slew drives
# sinks spread far apart: a first tree of run full5 had 13 registers of one
# gated stage spread over 110 um below one BUFx16f. Its sinks are split in
# two along the wider side of their spread, and the far half gets a copy of
# the buffer on the same input net, at that half's centroid. The copies are
# named clksplit_<n>, from the first free n.
proc clock_tree::split { inst net } {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $iterm $x $y]
  }
  # A single sink is not split.
  if {[llength $sinks] < 2} { return 0 }
  set xs [lsort -integer [lmap s $sinks {lindex $s 1}]]
  set ys [lsort -integer [lmap s $sinks {lindex $s 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  lassign [$inst getLocation] ix iy
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  # The half farther from the buffer moves to the copy.
  set low_mid [lindex $low [expr {[llength $low] / 2}] $axis]
  set high_mid [lindex $high [expr {[llength $high] / 2}] $axis]
  set own [expr {$axis == 1 ? $ix : $iy}]
  set far [expr {abs($high_mid - $own) >= abs($low_mid - $own) ? $high : $low}]
  set index 0
  while {[$block findInst "clksplit_$index"] ne "NULL" || [$block findNet "clksplit_net_$index"] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "clksplit_$index"]
  set copy_net [odb::dbNet_create $block "clksplit_net_$index"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  return 1
}

# Tree nets over the limit, as {net slew} pairs.
proc clock_tree::slow_nets { roots limit } {
  set slow {}
  foreach root $roots {
    foreach net [clock_tree::clock_nets $root] {
      set source [clock_tree::driver $net]
      if {$source eq "" || [$source getInst] eq "NULL"} continue
      set slew [clock_tree::sink_slew $net]
      if {$slew > $limit} { lappend slow [list $net $slew] }
    }
  }
  return $slow
}

# One pass of the slew step on the current parasitics: each tree net over the
# limit gets the next larger driver along its list, and a buffer at the
# largest size has its sinks split. Returns the number of drivers changed;
# the caller estimates the parasitics again between passes.
proc clock_tree::slew_pass { roots limit label pass } {
  variable buffer_sizes
  variable gate_sizes
  sta::worst_slack_cmd max
  set slow [clock_tree::slow_nets $roots $limit]
  set sized 0
  set split 0
  foreach entry $slow {
    lassign $entry net slew
    set inst [[clock_tree::driver $net] getInst]
    set master [[$inst getMaster] getName]
    set sizes [expr {[regexp {^ICG} $master] ? $gate_sizes : $buffer_sizes}]
    set at [lsearch -exact $sizes $master]
    if {$at == [llength $sizes] - 1 && $sizes eq $buffer_sizes} {
      if {[clock_tree::split $inst $net]} {
        puts [format "%s: %s drives %.1f ps of clock slew at the largest size: sinks split" \
          $label [$inst getName] $slew]
        incr split
      } else {
        puts [format "%s: %s drives %.1f ps of clock slew into one sink at the largest size" \
          $label [$inst getName] $slew]
      }
      continue
    }
    if {$at < 0 || $at == [llength $sizes] - 1} {
      puts [format "%s: %s (%s) drives %.1f ps of clock slew and is not sized" \
        $label [$inst getName] $master $slew]
      continue
    }
    if {![$inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$at + 1}]]]]} {
      puts [format "%s: %s (%s) could not be sized" $label [$inst getName] $master]
      continue
    }
    puts [format "%s: %s (%s) drives %.1f ps of clock slew: sized up" \
      $label [$inst getName] $master $slew]
    incr sized
  }
  puts "$label: clock slew pass $pass, [llength $slow] tree nets over $limit ps at SS: $sized sized up, $split split"
  return [expr {$sized + $split}]
}

# Each tree net still over the limit, listed for the run record.
proc clock_tree::report_slow { roots limit label } {
  sta::worst_slack_cmd max
  set slow [clock_tree::slow_nets $roots $limit]
  puts "$label: after the clock slew step, [llength $slow] tree nets over $limit ps at SS"
  foreach entry $slow {
    lassign $entry net slew
    set inst [[clock_tree::driver $net] getInst]
    puts [format "%s: still over: %s (%s), %.1f ps" $label [$inst getName] [[$inst getMaster] getName] $slew]
  }
}
