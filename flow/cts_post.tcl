# ==============================================================================
# cts_post.tcl
# After clock tree synthesis: macro clock pins, propagated constraints, repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints with the tree built
# ------------------------------------------------------------------------------

# Port budgets are set against the registers' mean clock arrival, which the
# constraints compute once ::clock_tree_built is set. The flow has unset
# SDC_FILE by now, so the path comes under the project's own name.
set ::clock_tree_built 1
source $::env(CPR_FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# Each macro clock pin held back by flow/cts_pre.tcl joins the net of the
# register tree whose clock arrives closest to the flops' median arrival less
# the lead, preferring nets near the pin. The macros are then clocked about
# the lead before the flops that launch their inputs, which covers most of
# their 50 ps hold requirement; hold repair adds the rest on the inputs.
set macro_lead_ps 50
# The write clock mux (AO22) takes about 20 ps at SS, and the tree that the
# tree builder made below it (two BUFx12) takes more before the gain RAMs'
# write clock pins: 86.4 ps at SS on run full5's extracted wires. Run full5
# gave the mux input a lead of 70 ps against the flops' median, which left
# that tree out, and in mbist the write clock reached the RAMs 74 ps after
# the BIST register that launches their write enable (285 against 211 ps at
# FF): hold failed by up to 52.8 ps at the write ports. The mux input
# is now hung so that the write clock pins come the macro lead before the
# earliest BIST register (u_mbist), counting the mux and the tree below it,
# which is measured here on the clock that reaches the mux in func (pclk).
set mux_delay_ps 20
# Each pin is hung through a buffer of its own (below), which takes about
# 20 ps at SS, so its tree net is chosen that much earlier.

namespace eval cts_post {}
source [file join [file dirname [info script]] clock_tree.tcl]

# Every net of the tree below a root net, through buffers and inverters.
proc cts_post::tree_nets { root } {
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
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

set flop_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} { lappend flop_arrivals $arrival }
}
set flop_arrivals [lsort -real $flop_arrivals]
set median [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
puts [format "cts_post: flop clock arrival median %.1f ps, macro target %.1f ps" \
  $median [expr {$median - $macro_lead_ps}]]

set block [ord::get_db_block]

# Delay of the clock tree below a mux: the latest arrival at a clock pin
# below its output, less the arrival at the output, both on the clock that
# reaches the mux now.
proc cts_post::below_delay { inst_name } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  if {$output eq ""} {
    error "cts_post: $inst_name drives no net"
  }
  set out_arrival [get_property [get_pins $inst_name/[[$output getMTerm] getName]] arrival_max_rise]
  if {$out_arrival eq ""} {
    error "cts_post: no clock arrival at the output of $inst_name"
  }
  set latest ""
  set count 0
  foreach net [cts_post::tree_nets [$output getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$sink getMaster] getName]]} continue
      set arrival [get_property [get_pins [$sink getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$arrival eq ""} {
        error "cts_post: no clock arrival at [$sink getName]/[[$iterm getMTerm] getName] below $inst_name"
      }
      incr count
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
  }
  if {!$count} {
    error "cts_post: no clock pin below $inst_name"
  }
  return [list [expr {$latest - $out_arrival}] $count]
}

set bist_arrivals {}
foreach pin [get_pins -hierarchical u_mbist.*/CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} { lappend bist_arrivals $arrival }
}
if {![llength $bist_arrivals]} {
  error "cts_post: no clock arrival at a BIST register (u_mbist.*)"
}
set bist_earliest [tcl::mathfunc::min {*}$bist_arrivals]

set hung {}
foreach entry $::cpr_macro_clock_pins { lappend hung [list {*}$entry $macro_lead_ps] }
foreach entry $::cpr_mux_clock_pins {
  lassign [cts_post::below_delay [lindex $entry 0]] below count
  # The lead is counted from the flops' median like the macros' own.
  set mux_lead_ps [expr {$median - $bist_earliest + $macro_lead_ps + $mux_delay_ps + $below}]
  puts [format "cts_post: %s drives %d clock pins through %.1f ps of tree; earliest of %d BIST registers %.1f ps; lead %.1f ps" \
    [lindex $entry 0] $count $below [llength $bist_arrivals] $bist_earliest $mux_lead_ps]
  lappend hung [list {*}$entry $mux_lead_ps]
}
set hang_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set hang_delay_ps 20
set hang_index 0
foreach entry $hung {
  lassign $entry inst_name pin root_name lead
  set target [expr {$median - $lead - $hang_delay_ps}]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_cost 0
  foreach net [cts_post::tree_nets [$block findNet $root_name]] {
    set source [clock_tree::driver $net]
    if {$source eq ""} continue
    if {[$source getInst] eq "NULL"} continue
    set sta_pin [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
    set arrival [get_property $sta_pin arrival_max_rise]
    if {$arrival eq ""} continue
    lassign [$source getAvgXY] ok x y
    set distance [expr {double(abs($x - $px) + abs($y - $py)) / [$block getDbUnitsPerMicron]}]
    # One ps of arrival error weighs as much as 2 um of wire.
    set cost [expr {abs($arrival - $target) + $distance / 2.0}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no tree net for $inst_name/$pin"
  }
  # A macro pin hung on a tree net directly loaded the net with the wire to
  # the macro, up to 50 um, and the registers on those nets saw up to 104 ps
  # of clock slew at SS. Each macro pin gets a buffer of its own beside the
  # driver of its tree net, which adds one small load there and drives the
  # wire to the macro alone; the buffer's delay is part of the lead above.
  set driver_inst [[clock_tree::driver $best] getInst]
  set buffer [odb::dbInst_create $block $hang_master "clkhang_$hang_index"]
  set hang_net [odb::dbNet_create $block "clkhang_net_$hang_index"]
  $hang_net setSigType CLOCK
  incr hang_index
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $hang_net
  $iterm connect $hang_net
  lassign [$driver_inst getLocation] dx dy
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %s/%s on %s by %s, arrival %.1f ps for %.1f ps, driver %.1f um away" \
    $inst_name $pin [$best getName] [$buffer getName] $best_arrival $target $best_distance]
}
estimate_parasitics -placement
# The clock arrival reached at each hung pin, against its target plus the
# buffer's delay, is printed for the run record.
foreach entry $hung {
  lassign $entry inst_name pin root_name lead
  set arrival [get_property [get_pins $inst_name/$pin] arrival_max_rise]
  if {$arrival eq ""} {
    puts "cts_post: no clock arrival at the hung pin $inst_name/$pin"
    continue
  }
  puts [format "cts_post: %s/%s clock arrival %.1f ps for %.1f ps" \
    $inst_name $pin $arrival [expr {$median - $lead}]]
}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# ------------------------------------------------------------------------------
# Port registers near their mean arrival
# ------------------------------------------------------------------------------

# The tree builder balances each bin buffer of flow/cts_pre.tcl as a sink, so
# a bin with a deep tree below it ends late: in run full2 the tap bus bin
# arrived 55 ps after the mean of the clk port registers (bar 30 ps). Each
# bin buffer whose port registers lie more than 10 ps off that mean is hung
# on the upper tree net whose arrival makes up the difference, preferring
# nets near the buffer. Two passes, each on fresh arrivals.
set port_offset_ps 10
set port_patterns {sym_in_* sym_out_* tap_in_* tap_out_* apb_* test_mbist_*}

# Registers on paths from and to the data ports, through logic only, by
# their timing names (as flow/check_port_clocks.tcl finds them).
proc cts_post::port_registers { patterns } {
  set inputs  [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set pins [concat \
    [sta::find_fanout_pins [sta::get_port_pins_error inputs $inputs] 1 1 0 0 0 0] \
    [sta::find_fanin_pins [sta::get_port_pins_error outputs $outputs] 1 1 0 0 0 0]]
  set names [dict create]
  foreach pin $pins {
    if {[sta::Pin_is_top_level_port $pin]} continue
    dict set names [get_full_name [$pin instance]] 1
  }
  return $names
}

# Register clock pins below a tree net, through buffers and inverters.
proc cts_post::sinks { root } {
  set sinks {}
  foreach net [cts_post::tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc cts_post::arrival { iterm } {
  return [get_property \
    [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

set port_names [cts_post::port_registers $port_patterns]
set clk_root [[$block findBTerm clk] getNet]
for {set pass 1} {$pass <= 2} {incr pass} {
  sta::worst_slack_cmd max
  # Port registers of clk below each bin buffer, and their mean arrival.
  set bin_members [dict create]
  set all {}
  set bin_nets {}
  foreach inst [$block getInsts] {
    if {![string match clkbin_* [$inst getName]]} continue
    set out_net [[$inst findITerm Y] getNet]
    lappend bin_nets {*}[cts_post::tree_nets $out_net]
    set arrivals {}
    foreach iterm [cts_post::sinks $out_net] {
      set sta_name [get_full_name [get_cells [[$iterm getInst] getName]]]
      if {![dict exists $port_names $sta_name]} continue
      set arrival [cts_post::arrival $iterm]
      if {$arrival eq ""} continue
      lappend arrivals $arrival
      lappend all $arrival
    }
    if {[llength $arrivals]} {
      dict set bin_members [$inst getName] $arrivals
    }
  }
  if {![llength $all]} {
    error "cts_post: no clk port register below the bin buffers"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  puts [format "cts_post: pass %d, %d clk port registers below bin buffers, mean arrival %.1f ps" \
    $pass [llength $all] $mean]
  set moved 0
  dict for {name arrivals} $bin_members {
    set bin_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set offset [expr {$bin_mean - $mean}]
    if {abs($offset) <= $port_offset_ps} continue
    set buffer [$block findInst $name]
    set input [$buffer findITerm A]
    set current_net [$input getNet]
    set wanted [expr {[cts_post::arrival $input] - $offset}]
    lassign [$input getAvgXY] ok px py
    set best ""
    set best_cost 0
    foreach net [cts_post::tree_nets $clk_root] {
      if {$net in $bin_nets} continue
      if {[string match clkhang_net_* [$net getName]]} continue
      set source [clock_tree::driver $net]
      if {$source eq "" || [$source getInst] eq "NULL"} continue
      set arrival [cts_post::arrival $source]
      if {$arrival eq ""} continue
      lassign [$source getAvgXY] ok x y
      set distance [expr {double(abs($x - $px) + abs($y - $py)) / [$block getDbUnitsPerMicron]}]
      set cost [expr {abs($arrival - $wanted) + $distance / 2.0}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
      }
    }
    if {$best eq "" || $best eq $current_net} continue
    $input disconnect
    $input connect $best
    incr moved
    puts [format "cts_post: %s (%d port registers, %+.1f ps) on %s, driver arrival %.1f ps for %.1f ps" \
      $name [llength $arrivals] $offset [$best getName] $best_arrival $wanted]
  }
  estimate_parasitics -placement
  if {!$moved} break
}

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------

# Sign-off limits the clock slew at register pins to 60 ps at TT. Run full3
# read 69.4 ps on 29 pins, and run full5 72.0 ps on 10 pins, all below one
# leaf buffer of lane 1's forward stage 2 gated clock, 55.7 um from the
# centroid of its 11 registers: the tree builder puts the buffers of a small
# gated tree on the points of its H-tree, which for registers spread over
# 110 um can lie far from the registers that each buffer drives. That slew is
# the wire's, about the same at TT as at SS (76.5 ps at SS on the same pin),
# and the placement estimates here read it as 15.6 ps, so a limit on the
# estimated slew alone (80 ps at SS in run full5) did not find it. In run
# full5's extracted SS parasitics 22 of 1,408 clock nets were over 50 ps,
# most with their driver 20 to 60 um from their sinks.
#
# So each leaf buffer of the tree (one that drives a register, a clock gate
# or a macro) below the first buffer of a root (clk, pclk or a clock gate's
# output) first moves to the centroid of its sinks where it stands more than
# 20 um off. The buffers above the leaves stay, so that the trunk and the
# delay buffers that balance the tree keep their wires; the buffers that
# hang the macro clock pins stay beside their tree net's driver. Then a tree
# net whose sinks see more than 50 ps at SS on placement estimates gets a
# larger buffer along the tree's buffer list, and a buffer at the largest
# size has its sinks split (flow/clock_tree.tcl). Run full6 still read
# 65.5 ps at TT at sign-off on one leaf net that these estimates passed, so
# the step runs again on global-route parasitics (flow/grt_post.tcl).
set clock_slew_limit_ps 50
set clock_move_um 20

# Macro outlines, where no buffer is moved to.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}

# Centroid of a net's sinks, in database units, or "" over a macro.
proc cts_post::sink_centroid { net boxes } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} { return "" }
  set cx [expr {$sum_x / $count}]
  set cy [expr {$sum_y / $count}]
  foreach box $boxes {
    if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
      return ""
    }
  }
  return [list $cx $cy]
}

set clock_roots [list $clk_root [[$block findBTerm pclk] getNet]]
set dbu [$block getDbUnitsPerMicron]

# Leaf buffers of the tree that may move: a buffer whose input net is driven
# by a port or a clock gate, or by nothing, starts its tree and stays.
proc cts_post::movable_buffers { roots } {
  set movable {}
  foreach root $roots {
    foreach net [clock_tree::clock_nets $root] {
      set source [clock_tree::driver $net]
      if {$source eq "" || [$source getInst] eq "NULL"} continue
      set inst [$source getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      if {[string match clkhang_* [$inst getName]]} continue
      set input_driver [clock_tree::driver [[$inst findITerm A] getNet]]
      if {$input_driver eq "" || [$input_driver getInst] eq "NULL"} continue
      if {![regexp {^BUF} [[[$input_driver getInst] getMaster] getName]]} continue
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
      }
      if {$leaf} { lappend movable [list $inst $net] }
    }
  }
  return $movable
}

set moved 0
foreach entry [cts_post::movable_buffers $clock_roots] {
  lassign $entry inst net
  set centroid [cts_post::sink_centroid $net $macro_boxes]
  if {$centroid eq ""} continue
  lassign $centroid cx cy
  lassign [[$inst findITerm Y] getAvgXY] ok ox oy
  set off [expr {double(abs($cx - $ox) + abs($cy - $oy)) / $dbu}]
  if {$off <= $clock_move_um} continue
  set box [$inst getBBox]
  $inst setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  puts [format "cts_post: %s (%s) moved %.1f um to the centroid of its %d sinks" \
    [$inst getName] [[$inst getMaster] getName] $off [expr {[llength [$net getITerms]] - 1}]]
  incr moved
}
puts "cts_post: $moved leaf clock buffers moved to their sinks"
estimate_parasitics -placement

for {set pass 1} {$pass <= 8} {incr pass} {
  set changed [clock_tree::slew_pass $clock_roots $clock_slew_limit_ps cts_post $pass]
  estimate_parasitics -placement
  if {!$changed} break
}
clock_tree::report_slow $clock_roots $clock_slew_limit_ps cts_post

# ------------------------------------------------------------------------------
# Clock cells off the macros' side edges
# ------------------------------------------------------------------------------

# A row that starts at a macro's side edge is fed by the core grid's M5
# straps from one side only: the strap over the macro serves the macro's own
# pins, and the next strap of the 5.4 um pitch can stand up to 5.4 um into
# the row. Run full6's worst VDD drop (2.43%, limit 2.4%) was at
# clkbuf_0_clkbin_net_7 and its hang buffer clkhang_1, side by side at
# (94.4, 125.6 um), 0.5 um from a macro's edge and 3.6 um along 18 nm of M2
# rail from the strap at 98.0 um, which carried their 31 uA; the rows around
# them read 1.9%. Each cell of the clock tree (buffer, inverter, clock gate)
# whose outline lies within 2.7 um (half the strap pitch) of a macro's side
# edge, and beside the macro, moves away from the edge to 2.7 um, where the
# channel allows it; legalization follows with the timing repair below.
set edge_keep_um 2.7
set edge_keep [expr {round($edge_keep_um * $dbu)}]
set edge_moved 0
foreach root $clock_roots {
  foreach net [clock_tree::clock_nets $root] {
    set source [clock_tree::driver $net]
    if {$source eq "" || [$source getInst] eq "NULL"} continue
    set inst [$source getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set dx 0
    foreach macro $macro_boxes {
      if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
      set right_gap [expr {[$box xMin] - [$macro xMax]}]
      set left_gap [expr {[$macro xMin] - [$box xMax]}]
      if {$right_gap >= 0 && $right_gap < $edge_keep} {
        set dx [expr {$edge_keep - $right_gap}]
        break
      }
      if {$left_gap >= 0 && $left_gap < $edge_keep} {
        set dx [expr {$left_gap - $edge_keep}]
        break
      }
    }
    if {!$dx} continue
    # The new place keeps the same distance from every other macro.
    set x_min [expr {[$box xMin] + $dx}]
    set x_max [expr {[$box xMax] + $dx}]
    set clear 1
    foreach macro $macro_boxes {
      if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
      if {$x_max > [$macro xMin] - $edge_keep && $x_min < [$macro xMax] + $edge_keep} {
        set clear 0
      }
    }
    if {!$clear} {
      puts "cts_post: [$inst getName] stays beside a macro edge: the channel is too narrow"
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] $y
    $inst setPlacementStatus PLACED
    puts [format "cts_post: %s (%s) moved %.2f um off a macro edge" \
      [$inst getName] [[$inst getMaster] getName] [expr {double($dx) / $dbu}]]
    incr edge_moved
  }
}
puts "cts_post: $edge_moved clock cells moved off macro side edges"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Test inputs held by case analysis
# ------------------------------------------------------------------------------

# The constraints hold test_mode and test_mbist_en at 0, and design repair
# leaves a net under case analysis alone, so the two ports drove the 118
# clock gates' SE pins and the BIST selects unbuffered, at up to 3.6 ns of
# slew against 320 ps (run full2). The case analysis is lifted for one
# design repair and set again for timing repair.
set ::env(SLEW_MARGIN) 10
unset_case_analysis [get_ports {test_mode test_mbist_en}]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_mbist_en]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair at both corners, then legalization
# ------------------------------------------------------------------------------

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set timing_report_name 4_cts_stages
source [file join [file dirname [info script]] report_timing.tcl]
