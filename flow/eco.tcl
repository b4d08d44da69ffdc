# ==============================================================================
# eco.tcl
# Timing ECO on the routed database
# ==============================================================================
#
# Each step is a session of its own, run through the flow's 'run' target
# with ECO_STEP set: extract and repair by 'make eco', extract and vt by
# 'make eco-vt'.
#
#   extract  extracts the routed and filled database (5_3_fillcell.odb) to
#            5_4_eco.spef and reports setup and hold at both corners
#   vt       where setup misses its margin, swaps cells to faster Vt flavours
#            only, with the same outlines, and writes 5_4_eco.odb with every
#            wire as it was
#   repair   where setup or hold misses its margin, repairs timing with those
#            parasitics, legalizes only the new and resized cells, takes the
#            wires off every net whose pins changed or moved, routes those
#            nets globally (incrementally) and then routes every net again in
#            detail; writes 5_4_eco.odb
#
# The Makefile finishes 5_4_eco.odb as the flow variant eco.
#
# Extraction changes the database's wires in a way that detailed routing in
# the same session does not survive (DRT-0206 after the first iteration, seen
# on a small design), so the steps do not share a session. The figures go to
# reports/5_4_eco.rpt; the final report and sign-off time the result.

source $::env(SCRIPTS_DIR)/load.tcl

load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# The margins are the flow's (SETUP_SLACK_MARGIN, HOLD_SLACK_MARGIN).
set eco_setup_margin $::env(SETUP_SLACK_MARGIN)
set eco_hold_margin  $::env(HOLD_SLACK_MARGIN)

set step $::env(ECO_STEP)
set spef_file [file join $::env(RESULTS_DIR) 5_4_eco.spef]
set report_file [file join $::env(REPORTS_DIR) 5_4_eco.rpt]
if {$step eq "extract"} {
  set report [open $report_file w]
  puts $report "Timing ECO on the routed database, ps (extracted, both corners)"
} else {
  set report [open $report_file a]
}

namespace eval eco {}

# ------------------------------------------------------------------------------
# Extraction and slack
# ------------------------------------------------------------------------------

# The extraction rules give one corner; its parasitics are read for each
# corner, as the flow's final report does, but with -corner so that the fast
# corner gets them too.
proc eco::extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef_file
  file delete $::env(DESIGN_NAME).totCap
  eco::read_parasitics
}

# Nets that the repair changes are estimated from placement; the others
# keep their extracted parasitics.
proc eco::read_parasitics { } {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef_file
  }
}

proc eco::figures { label } {
  global report
  set row [list $label]
  foreach corner {slow fast} {
    set wns_s [sta::worst_slack -corner $corner -max]
    set tns_s [sta::total_negative_slack -corner $corner -max]
    set wns_h [sta::worst_slack -corner $corner -min]
    set tns_h [sta::total_negative_slack -corner $corner -min]
    lappend row [format "%s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
      $corner $wns_s $tns_s $wns_h $tns_h]
    set ::eco_wns($corner,max) $wns_s
    set ::eco_wns($corner,min) $wns_h
  }
  set line [join $row "; "]
  puts $report $line
  puts "eco: $line"
}

# ------------------------------------------------------------------------------
# What the repair changed
# ------------------------------------------------------------------------------

# Master and location of every instance, and the pins of every net, so that
# the nets whose pins the repair changed or moved can be found afterwards.
proc eco::snapshot { } {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

proc eco::changed_nets { before } {
  lassign $before insts nets
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $insts $name] || [dict get $insts $name] ne $now} {
      dict set moved $name 1
    }
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins "$inst_name/[[$iterm getMTerm] getName]"
      if {[dict exists $moved $inst_name]} { set touched 1 }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {$touched || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      lappend changed $net
    }
  }
  return [list [dict size $moved] $changed]
}

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------

if {$step eq "extract"} {
  eco::extract
  eco::figures "extracted routed database"
  close $report
  exit
}
# The swaps of the step vt are made again on the routed database in a
# session without a global router or parasitics estimate, before either is
# started: in the step vt the router's callbacks took the swapped cells'
# wires off (64 open nets in run full10's first ECO).
if {$step eq "vt_apply"} {
  set block [ord::get_db_block]
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set wires [$net getName] [[$net getWire] getId]
  }
  set swaps [open [file join $::env(RESULTS_DIR) 5_4_eco_vt.txt]]
  set swapped 0
  foreach line [split [string trim [read $swaps]] "\n"] {
    if {$line eq ""} continue
    lassign $line name master new_master
    set inst [$block findInst $name]
    set old [[ord::get_db] findMaster $master]
    set new [[ord::get_db] findMaster $new_master]
    if {$inst eq "NULL" || $new eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "eco: cannot swap $name from $master to $new_master"
    }
    if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
      error "eco: $name would change outline from $master to $new_master"
    }
    $inst swapMaster $new
    incr swapped
  }
  close $swaps

  set changed_wires 0
  dict for {name wire} $wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] getId] != $wire} {
      puts "eco: the wire of net $name changed"
      incr changed_wires
    }
  }
  if {$changed_wires > 0} {
    close $report
    error "eco: the swaps changed the wires of $changed_wires nets"
  }
  puts $report "Vt step: $swapped instances swapped to another Vt flavour, no cell moved, no wire changed"
  puts "eco: $swapped instances swapped to another Vt flavour, no cell moved, no wire changed"
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef_file
  }
  eco::figures "after Vt swaps"
  if {$eco_wns(slow,min) < 0 || $eco_wns(fast,min) < 0} {
    close $report
    error "eco: hold misses after the Vt swaps"
  }
  close $report
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

eco::read_parasitics
eco::figures "repair step, extracted parasitics read"
set need_setup [expr {$eco_wns(slow,max) < $eco_setup_margin || $eco_wns(fast,max) < $eco_setup_margin}]
set need_hold  [expr {$eco_wns(slow,min) < $eco_hold_margin || $eco_wns(fast,min) < $eco_hold_margin}]

if {!$need_setup && !$need_hold} {
  puts $report "no repair: setup and hold meet their margins ($eco_setup_margin, $eco_hold_margin ps)"
  close $report
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# ------------------------------------------------------------------------------
# Vt swaps only
# ------------------------------------------------------------------------------

# A faster Vt flavour of a cell has the same outline and pins, so the step
# vt mends setup without moving a cell or touching a wire, and the routed
# database needs a new GDS only. It stops with an error if anything other
# than a master changed, if a routed net lost its wire or got a new one, or
# if hold then misses at either corner.
if {$step eq "vt"} {
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells */SDFH*]
  lassign [eco::snapshot] before_insts
  if {$need_setup} {
    # A swap calls the global router's callbacks, which crash without a
    # router (as in the repair step below), so the router is started first.
    global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion_0.rpt
    global_route -start_incremental
    eco::read_parasitics
    repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap \
      -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
  }
  set block [ord::get_db_block]
  set swaps [open [file join $::env(RESULTS_DIR) 5_4_eco_vt.txt] w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
      error "eco: Vt step added instance $name"
    }
    set master [lindex [dict get $before_insts $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      puts $swaps [list $name $master [[$inst getMaster] getName]]
    }
  }
  close $swaps
  close $report
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# Global routing skips every net that has wires, so on the routed database
# it routes nothing; it gives the repair a global router to ask (without
# one, the repair crashes in the router's database callbacks).
remove_fillers
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion_0.rpt
set before [eco::snapshot]
global_route -start_incremental
eco::read_parasitics

# Setup is repaired by sizing and Vt swaps: rebuffering asks the global
# router for the routes of routed nets, which it has only as guides that do
# not reach every pin (RSZ-0074), and buffer removal, cloning and pin swaps
# would rewire routed nets. Hold buffers go on the load pins.
if {$need_setup} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
}
if {$need_hold} {
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
}

# Only new and resized cells move in legalization: the others are locked
# for it and placed again afterwards.
set block [ord::get_db_block]
lassign $before before_insts before_nets
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before_insts $name] &&
      [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where the new cells find no room among locked ones (DPL-0036), the
# neighbours may move too; their nets are then routed again as well.
set legalized [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legalized} {
  puts "eco: legalization with the old cells locked failed ($message); again with them free"
  puts $report "legalization with the old cells locked failed; the old cells were free to move"
  detailed_placement
}
check_placement -verbose

lassign [eco::changed_nets $before] moved changed
set listing [open [file join $::env(REPORTS_DIR) 5_4_eco_nets.txt] w]
foreach net $changed {
  puts $listing [$net getName]
}
close $listing
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report [format "repair: %d instances new, resized or moved; %d nets routed again" \
  $moved [llength $changed]]
puts [format "eco: %d instances new, resized or moved; %d nets routed again" \
  $moved [llength $changed]]

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# Every net keeps its guides, so detailed routing routes all of them again
# around the repair. With the guides of the untouched nets removed, only the
# changed nets are routed, but on the platform's small gcd design that did
# not converge (82 violations after 44 passes, where routing all again was
# clean after four); routing all again costs a whole detailed route.

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

# The passes are bounded as in the flow's detailed routing.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args

if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
  error "eco: the design has unrouted nets after the ECO"
}

close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
exit
