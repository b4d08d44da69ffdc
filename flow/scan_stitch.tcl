# ==============================================================================
# scan_stitch.tcl
# Stitch the scan chains by location, after global placement
# ==============================================================================
#
# The architecture gives 16 chains on clk (test_scan_in/out[0..15]) and one on
# pclk (index 16), each domain stitched apart so that no chain changes clock
# and no lockup latch is needed. ASAP7 scan flops have QN only, so each flop's
# SI takes the QN of the flop before it, and chains invert.
#
# Order: the clk flops are cut into 16 strips of equal count from west to
# east. In each strip the western half runs north to south and the eastern
# half back north, so that both ends of every chain lie near the north edge,
# where the test_ pins are. The pclk flops form one chain in the same way.
#
# A synchronizer's first stage is always followed in its chain by its own
# second stage, so that it drives no other flop and never ends a chain: the
# pair is placed as one unit.
#
# The script is sourced by the flow after global placement and may be run
# alone on a placed database (openroad, then source).

namespace eval scan_stitch {
  variable clk_chains 16
}

# The clock port that a flop's clock pin is reached from, through clock gates,
# buffers and inverters. A clock mux would be ambiguous; none drives a flop.
proc scan_stitch::clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      error "scan_stitch: clock of [$inst getName] passes $name"
    }
  }
  return ""
}

# The flop whose D is reached from the QN of the given first stage through
# at most two cells (an inverter, and the gate of a synchronous reset).
proc scan_stitch::successor { inst } {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 3 && [llength $found] == 0} {incr level} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || [$iterm isOutputSignal]} continue
        set mname [[$load getMaster] getName]
        if {[string match SDFH* $mname]} {
          if {[[$iterm getMTerm] getName] eq "D"} { lappend found $load }
        } elseif {![[$load getMaster] isBlock]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next_nets [$out getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "scan_stitch: first stage [$inst getName] feeds [llength $found] flops"
  }
  return [lindex $found 0]
}

proc scan_stitch::center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units (a flop, or a first stage and its second stage) in chain order for
# one strip: western half north to south, eastern half south to north.
proc scan_stitch::order_strip { units } {
  set by_x [lsort -integer -index 1 $units]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set west [lsort -integer -decreasing -index 2 $west]
  set east [lsort -integer -increasing -index 2 $east]
  return [concat $west $east]
}

# Cuts units sorted by x into strips of equal flop count.
proc scan_stitch::strips { units count } {
  set units [lsort -integer -index 1 $units]
  set flops 0
  foreach unit $units { incr flops [llength [lindex $unit 0]] }
  set result {}
  set strip {}
  set taken 0
  set index 0
  foreach unit $units {
    lappend strip $unit
    incr taken [llength [lindex $unit 0]]
    if {$index < $count - 1 && $taken >= ($index + 1) * $flops / double($count)} {
      lappend result $strip
      set strip {}
      incr index
    }
  }
  lappend result $strip
  if {[llength $result] != $count} {
    error "scan_stitch: [llength $result] strips for $count chains"
  }
  return $result
}

proc scan_stitch::port_net { block name } {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Connects one chain: port -> SI ... QN -> port.
proc scan_stitch::connect_chain { block index flops } {
  set previous [port_net $block "test_scan_in\[$index\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set bterm [$block findBTerm "test_scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm connect $previous
  # The RTL ties the scan outputs low until insertion: drop the tie cells and
  # nets that no longer drive anything.
  if {$old ne "NULL" && $old ne $previous && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $old
    }
  }
}

proc scan_stitch::run { } {
  variable clk_chains
  set block [ord::get_db_block]

  # Flops by clock domain, first stages paired with their second stages.
  set first_stages {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    if {[string match *first_stage* [$inst getName]]} {
      lappend first_stages $inst
    }
  }
  set paired [dict create]
  set units [dict create clk {} pclk {}]
  foreach first $first_stages {
    set second [successor $first]
    dict set paired $second 1
    dict set paired $first 1
    set port [clock_port $first]
    if {$port ne [clock_port $second]} {
      error "scan_stitch: [$first getName] and its second stage differ in clock"
    }
    lassign [center $second] x y
    dict lappend units $port [list [list $first $second] $x $y]
  }
  foreach inst $flops {
    if {[dict exists $paired $inst]} continue
    set port [clock_port $inst]
    if {![dict exists $units $port]} {
      error "scan_stitch: [$inst getName] is clocked from '$port'"
    }
    lassign [center $inst] x y
    dict lappend units $port [list [list $inst] $x $y]
  }

  set index 0
  set lengths {}
  foreach strip [strips [dict get $units clk] $clk_chains] {
    set chain {}
    foreach unit [order_strip $strip] { lappend chain {*}[lindex $unit 0] }
    connect_chain $block $index $chain
    lappend lengths [llength $chain]
    incr index
  }
  set chain {}
  foreach unit [order_strip [dict get $units pclk]] { lappend chain {*}[lindex $unit 0] }
  connect_chain $block $index $chain
  lappend lengths [llength $chain]

  puts "Scan stitch: [llength $flops] flops, [llength $first_stages] synchronizer pairs,\
    chain lengths $lengths"

  port_buffers $block [expr {$index + 1}]
}

# The flow buffers the ports at the floorplan, before the chains exist, so a
# chain's first SI and last QN met their ports with no buffer between, and
# sign-off's electrical check found 10 scan ports reaching flops or logic
# directly (run full3). Each scan port gets a buffer of its own, as the other
# ports have, beside its pin; detailed placement legalizes it.
proc scan_stitch::port_buffers { block chains } {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$master eq "NULL"} { error "scan_stitch: no BUFx2_ASAP7_75t_L" }
  set core [$block getCoreArea]
  for {set index 0} {$index < $chains} {incr index} {
    foreach direction {in out} {
      set name "test_scan_${direction}\[$index\]"
      set bterm [$block findBTerm $name]
      set port_net [$bterm getNet]
      set buffer [odb::dbInst_create $block $master "scan_${direction}_buffer_$index"]
      set inner [odb::dbNet_create $block "scan_${direction}_buffered_$index"]
      if {$direction eq "in"} {
        # Port -> buffer -> every former load of the port net.
        foreach iterm [$port_net getITerms] {
          $iterm disconnect
          $iterm connect $inner
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner
      } else {
        # Last QN -> buffer -> port; the QN net keeps its other loads.
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner
      }
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  puts "Scan stitch: [expr {2 * $chains}] scan port buffers"
}

scan_stitch::run
