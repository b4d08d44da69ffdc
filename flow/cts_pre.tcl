# ==============================================================================
# cts_pre.tcl
# Before clock tree synthesis: clock wire estimate and macro clock pins
# ==============================================================================

# The platform estimates clock wires at the resistance of the lowest layers.
# The tree is routed on M5 and above, so it is estimated there.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, balanced apart from the
# registers, which clocked them well before the flops that feed them. The
# architecture hangs the SRAM clock pins on the register tree instead, after
# it is built (flow/cts_post.tcl). Their pins are taken off the clock here;
# the gain RAM write clocks come through the clock mux and stay.
set ::cpr_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::cpr_macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::cpr_macro_clock_pins] macro clock pins held back from the tree"
if {[llength $::cpr_macro_clock_pins] != 10} {
  error "cts_pre: expected 10 macro clock pins (8 SRAM clk, 2 gain RAM rclk)"
}

# The gain RAM write clock mux selects clk in mbist mode. As a sink of the clk
# tree, its clk input got a chain of 18 delay buffers that clocked the write
# port 544 ps after the BIST registers (hold -485 ps in mbist, run full3). Its
# clk input is held back too and hung on the register tree with the macro
# pins, with the mux's own delay added to the lead (flow/cts_post.tcl).
set mux_inst [[ord::get_db_block] findInst u_gain.u_write_clock_mux.u_mux]
if {$mux_inst eq "NULL"} {
  error "cts_pre: no gain RAM write clock mux u_gain.u_write_clock_mux.u_mux"
}
set mux_iterm [$mux_inst findITerm B1]
set mux_net [$mux_iterm getNet]
if {$mux_net eq "NULL" || [$mux_net getName] ne "clk"} {
  error "cts_pre: the write clock mux's B1 is not on clk"
}
set ::cpr_mux_clock_pins [list [list [$mux_inst getName] B1 [$mux_net getName]]]
$mux_iterm disconnect
puts "cts_pre: write clock mux clk input held back from the tree"

# ------------------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------------------

# In run full6, hold repair put two buffers between u_mbist.u_sync_enable's
# first and second stages, whose clocks came through different bin buffers
# (below); the buffers take settling time from the synchronizer, and the
# floorplan check found three cells between the stages where it allows two.
# Each synchronizer's second stage goes into its first stage's bin, so both
# hang below one bin buffer, and the nets from the first stage's output to
# the second stage's D (the reset gate's) are kept from repair (dont-touch),
# so that no buffer comes between the stages. A first stage is a register
# named first_stage (sync_2ff, reset_sync); its second stage is the register
# whose D it reaches through at most two cells.
proc cts_pre_second_stage { first } {
  set start [[$first findITerm QN] getNet]
  if {$start eq "NULL"} { return "" }
  set frontier [list [list $start [list $start]]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item net path
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[$load getName] eq [$first getName]} continue
        set master [$load getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} { return [list $load $path] }
          continue
        }
        if {[$master isBlock]} continue
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] [concat $path [list [$out getNet]]]]
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

set sync_first {}
set sync_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *first_stage* [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set found [cts_pre_second_stage $inst]
  if {$found eq ""} {
    error "cts_pre: no second stage within two cells of [$inst getName]"
  }
  lassign $found second path
  dict set sync_first [$second getName] $inst
  foreach net $path {
    $net setDoNotTouch 1
    incr sync_nets
  }
}
puts "cts_pre: [dict size $sync_first] synchronizers, $sync_nets nets between their stages kept from repair"
if {![dict size $sync_first]} {
  error "cts_pre: no synchronizer first stage found"
}

# ------------------------------------------------------------------------------
# Ungated flops behind bin buffers
# ------------------------------------------------------------------------------

# The tree builder takes every sink that is not a register clock pin, the
# clock gates among them, into its macro group, and gives the registers a
# root buffer of their own, so the two trees met only at the clk pin (run
# full1). With the ungated clk flops moved onto one plain buffer for each bin
# of a 4 by 4 grid, no register pin is left at the clk net, and the builder
# makes one tree whose balancer evens out every gate and buffer below one
# root (runs/cts_trials.rst, trial t17). The tap bus registers get bins of
# their own, so that their own mean is balanced. The buffers are placed at
# their flops' centroid and legalized with the tree.
set bins_per_side 4
set bin_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set bin_width  [expr {double([$core dx]) / $bins_per_side}]
set bin_height [expr {double([$core dy]) / $bins_per_side}]

set bins [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
  lassign [$iterm getAvgXY] ok x y
  # A second stage is binned where its first stage stands.
  set name [[$iterm getInst] getName]
  if {[dict exists $sync_first $name]} {
    lassign [[[dict get $sync_first $name] findITerm CLK] getAvgXY] ok x y
  }
  set column [expr {min($bins_per_side - 1, max(0, int(($x - [$core xMin]) / $bin_width)))}]
  set row    [expr {min($bins_per_side - 1, max(0, int(($y - [$core yMin]) / $bin_height)))}]
  set key "$column,$row"
  if {[string match u_tap.* [[$iterm getInst] getName]]} {
    append key ",tap"
  }
  dict lappend bins $key $iterm
}

set index 0
dict for {key members} $bins {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  incr index
  set buffer [odb::dbInst_create $block $bin_master clkbin_$index]
  $buffer setLocation [expr {int($sum_x / [llength $members])}] \
    [expr {int($sum_y / [llength $members])}]
  $buffer setPlacementStatus PLACED
  set bin_net [odb::dbNet_create $block clkbin_net_$index]
  $bin_net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $bin_net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $bin_net
  }
}
puts "cts_pre: $index bin buffers for the ungated clk flops"

