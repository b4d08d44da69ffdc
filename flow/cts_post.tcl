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

namespace eval cts_post {}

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

proc cts_post::driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set flop_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} { lappend flop_arrivals $arrival }
}
set flop_arrivals [lsort -real $flop_arrivals]
set median [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
set target [expr {$median - $macro_lead_ps}]
puts [format "cts_post: flop clock arrival median %.1f ps, macro target %.1f ps" $median $target]

set block [ord::get_db_block]
foreach entry $::cpr_macro_clock_pins {
  lassign $entry inst_name pin root_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_cost 0
  foreach net [cts_post::tree_nets [$block findNet $root_name]] {
    set source [cts_post::driver $net]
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
  $iterm connect $best
  puts [format "cts_post: %s/%s on %s, arrival %.1f ps, driver %.1f um away" \
    $inst_name $pin [$best getName] $best_arrival $best_distance]
}
estimate_parasitics -placement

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
      set source [cts_post::driver $net]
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
