# ==============================================================================
# floorplan.tcl
# SRAM field, gain RAMs, keep-outs and pins
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set site_width 0.054
set row_height 0.270

proc snap {value grid origin} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

# ------------------------------------------------------------------------------
# Macros by name
# ------------------------------------------------------------------------------

# Lane n bank b is g_lane[n].u_bank.u_ram<b>.u_macro, and the gain RAMs are
# u_gain.u_fwd_ram.u_macro and u_gain.u_rts_ram.u_macro.
set banks {}
set fwd_gain_ram {}
set rts_gain_ram {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {g_lane\\?\[(\d+)\\?\]\.u_bank\.u_ram([01])\.} $name -> lane bank]} {
    dict set banks $lane $bank $inst
  } elseif {[string match *u_fwd_ram.* $name]} {
    set fwd_gain_ram $inst
  } elseif {[string match *u_rts_ram.* $name]} {
    set rts_gain_ram $inst
  } else {
    error "Macro $name has no place in the floorplan"
  }
}

set lanes [dict size $banks]
if {$lanes == 0 || $fwd_gain_ram eq "" || $rts_gain_ram eq ""} {
  error "Expected symbol banks and both gain RAMs, found $lanes lanes"
}

set bank_master [[dict get $banks 0 0] getMaster]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set gain_master [$fwd_gain_ram getMaster]
set gain_width  [expr {double([$gain_master getWidth]) / $dbu}]
set gain_height [expr {double([$gain_master getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# SRAM field
# ------------------------------------------------------------------------------

# Two lanes share a row of macros. Each lane's bank 0 (FN, pins east) and
# bank 1 (N, pins west) face each other across a channel that holds the lane
# register, the bank mux and the write staging. The channel is at least 14 um,
# because a shorter row segment beside a macro gets no tap cell, and the backs
# of neighbouring lanes' banks abut for the same reason. The channel takes
# one site more than 14 um, because the bank edges are off the site grid and
# the rows between them shrink to whole sites.
set channel     [expr {(ceil(14.0 / $site_width) + 1) * $site_width}]
set lane_width  [expr {2 * $bank_width + $channel}]
set field_width [expr {2 * $lane_width}]
set field_x0    [snap [expr {($core_x0 + $core_x1 - $field_width) / 2}] $site_width $core_x0]
set field_x1    [expr {$field_x0 + $field_width}]

set macro_rows [expr {($lanes + 1) / 2}]
set row_gap    [expr {($core_y1 - $core_y0 - $macro_rows * $bank_height) / ($macro_rows + 1)}]

# The macro placer moves a macro onto the routing tracks of its pin layer
# (M4, pitch 0.048 um), so an edge put on a row boundary ends a few nm off
# it. Run full4 had the upper row's lower edge 6 nm inside the M2 rail on that
# boundary (4 rail shorts at sign-off). Each macro is therefore placed where
# both its edges, as placed, stand clear of every rail by the M2 spacing:
# half the rail width (0.009 um) and 0.018 um from the boundary.
# ORFS sources this hook inside a procedure, so the procedures below get the
# core and row figures as namespace variables.
namespace eval floorplan {}
set floorplan::rail_clearance [expr {0.009 + 0.018}]
set floorplan::core_y0 $core_y0
set floorplan::core_y1 $core_y1
set floorplan::row_height $row_height

proc floorplan::rail_distance { value } {
  variable core_y0
  variable row_height
  set rows [expr {($value - $core_y0) / $row_height}]
  return [expr {abs($rows - round($rows)) * $row_height}]
}

proc floorplan::place_clear { name x y orientation } {
  variable rail_clearance
  variable core_y0
  variable core_y1
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach step {0 1 -1 2 -2 3 -3} {
    set try_y [expr {$y + $step * 0.048}]
    # place_macro locks the macro; a second try unlocks it first.
    [$block findInst $name] setPlacementStatus UNPLACED
    place_macro -macro_name $name -location [list $x $try_y] -orientation $orientation
    set box [[$block findInst $name] getBBox]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {$y0 < $core_y0 - 1e-6 || $y1 > $core_y1 + 1e-6} continue
    if {[rail_distance $y0] >= $rail_clearance && [rail_distance $y1] >= $rail_clearance} {
      puts [format "Floorplan: %s at y %.3f to %.3f um, %.3f and %.3f um from the rail centres" \
        $name $y0 $y1 [rail_distance $y0] [rail_distance $y1]]
      return
    }
  }
  error "Floorplan: no place for $name near y $y um clear of the M2 rails"
}

dict for {lane lane_banks} $banks {
  set macro_row [expr {$lane / 2}]
  set y [expr {$core_y1 - ($macro_row + 1) * ($row_gap + $bank_height)}]
  set y [snap $y $row_height $core_y0]
  set x [expr {$field_x0 + ($lane % 2) * $lane_width}]

  floorplan::place_clear [[dict get $lane_banks 0] getName] $x $y MY
  floorplan::place_clear [[dict get $lane_banks 1] getName] [expr {$x + $bank_width + $channel}] $y R0
}

# ------------------------------------------------------------------------------
# Gain RAMs
# ------------------------------------------------------------------------------

# Both sit against the north edge, the forward one at the east end of the west
# region over lane 0's forward filter and the smoother one at the west end of
# the east region over lane 0's smoother. Their backs abut the field, so that
# no sliver of rows is left between them, and their pins face the logic.
set gain_y [snap [expr {$core_y1 - $gain_height}] $row_height $core_y0]

floorplan::place_clear [$fwd_gain_ram getName] [expr {$field_x0 - $gain_width}] $gain_y R0
floorplan::place_clear [$rts_gain_ram getName] $field_x1 $gain_y MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# A row segment under 14 um beside a macro is covered by a placement blockage.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set blockages 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_y0 [expr {double([$row_box yMin]) / $dbu}]
  set row_y1 [expr {double([$row_box yMax]) / $dbu}]

  set cuts {}
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 > $row_y0 && $y0 < $row_y1} {
      lappend cuts [list $x0 $x1]
    }
  }
  if {![llength $cuts]} continue

  set edge $core_x0
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $edge && $x0 - $edge < 14.0} {
      create_blockage -region [list $edge $row_y0 $x0 $row_y1]
      incr blockages
    }
    set edge [expr {max($edge, $x1)}]
  }
  if {$core_x1 > $edge && $core_x1 - $edge < 14.0} {
    create_blockage -region [list $edge $row_y0 $core_x1 $row_y1]
    incr blockages
  }
}
puts [format "Floorplan: field x %.3f to %.3f um, channel %.3f um, %d short row segments blocked" \
  $field_x0 $field_x1 $channel $blockages]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pins sit on M4 on the west and east edges and on M5 on the north and south
# edges, centred on routing tracks (offset 0.012 um, pitch 0.048 um).
proc place_edge {names edge middle pitch} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die_x [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set die_y [expr {double([[$block getDieArea] yMax]) / $dbu}]

  set along [expr {$middle - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    set track [snap $along 0.048 0.012]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0.12 $track] -pin_size {0.24 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list [expr {$die_x - 0.12}] $track] -pin_size {0.24 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $track [expr {$die_y - 0.12}]] -pin_size {0.024 0.24} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $track 0.12] -pin_size {0.024 0.24} -force_to_die_boundary }
    }
    set along [expr {$along + $pitch}]
  }
}

proc bus {name first last} {
  set step [expr {$first <= $last ? 1 : -1}]
  set bits {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Symbol lanes, north to south, in bands of equal height
set band [expr {($core_y1 - $core_y0) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set msb [expr {8 * $lane + 7}]
  set lsb [expr {8 * $lane}]
  set middle [expr {$core_y1 - ($lane + 0.5) * $band}]
  place_edge [concat [bus sym_in_i $msb $lsb] [bus sym_in_q $msb $lsb]] west $middle -0.384
  place_edge [concat [bus sym_out_i $msb $lsb] [bus sym_out_q $msb $lsb]] east $middle -0.384
}

# Clock, reset and shared symbol controls at mid-height, between two bands
set middle [expr {($core_y0 + $core_y1) / 2}]
if {$lanes % 2} {
  set middle [expr {$middle - $band / 2}]
}
place_edge {sym_in_valid sym_in_start clk rst_n} west $middle -0.384
place_edge [concat sym_out_valid [bus sym_out_position 5 0] [bus sym_out_slot 2 0]] east $middle -0.384

# Tap bus over the SRAM field, each output bit at the x of its input bit
set tap_pins [concat [bus tap_in_data 0 255] tap_in_valid]
set field_middle [expr {($field_x0 + $field_x1) / 2}]
place_edge $tap_pins north $field_middle 0.336
place_edge [string map {tap_in_ tap_out_} $tap_pins] south $field_middle 0.336

# APB, test and pclk in the north-west corner, clear of the forward gain RAM
set corner_pins [concat pclk presetn \
  [bus apb_paddr 11 0] apb_psel apb_penable apb_pwrite \
  [bus apb_pwdata 31 0] [bus apb_prdata 31 0] apb_pready apb_pslverr \
  test_mode test_scan_en test_mbist_en test_mbist_done test_mbist_fail \
  [bus test_scan_in 16 0] [bus test_scan_out 16 0]]
set corner_pitch 0.288
set corner_middle [expr {$core_x0 + 2.0 + [llength $corner_pins] * $corner_pitch / 2}]
if {$corner_middle + [llength $corner_pins] * $corner_pitch / 2 > $field_x0 - $gain_width} {
  error "The north-west pins run over the forward gain RAM"
}
place_edge $corner_pins north $corner_middle $corner_pitch

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

set timing_report_name 2_floorplan_stages
source [file join [file dirname [info script]] report_timing.tcl]
