# Memories of the compact derivative by the data flow (specification,
# section Compact derivative, Floorplan)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set site_width 0.46
set middle [expr { ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $dbu }]
set spacing $::env(MACRO_SPACING)

proc find_memory { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 920 "Pattern $pattern matches [llength $found] macros, not one."
  }
  return [lindex $found 0]
}

proc size_um { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]
}

# The router left SRAM columns clean where each top edge was 0.8 um above a
# multiple of 6.9 um, and overflowed at 2.5 and 3.6 um, so every macro's top
# edge is moved onto such a line.
proc top_on_grid { top } {
  expr { 6.9 * round(($top - 0.8) / 6.9) + 0.8 }
}

proc left_on_sites { x core_left site_width } {
  expr { $core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width }
}

proc put { inst x top orientation } {
  lassign [size_um $inst] width height
  set bottom [expr { [top_on_grid $top] - $height }]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# Model maps
# Revision A's column, flush with the west core edge and centred north to
# south: port 1 (dout1), which the comparator reads every second beat,
# faces across the first and third channels, and port 0 of the middle two
# shares the second. Their port-1 address pins lie on the east face, toward
# the logic column.
set maps [lmap index {0 1 2 3} { find_memory $block "*u_model_map_$index*" }]
lassign [size_um [lindex $maps 0]] map_width map_height
set channel $::env(MODEL_MAP_CHANNEL)
set column [expr { 4 * $map_height + 3 * $channel }]
set top [expr { ($core_bottom + $core_top + $column) / 2.0 }]
foreach inst $maps orientation {MX R0 MX R0} {
  put $inst $core_left $top $orientation
  set top [expr { $top - $map_height - $channel }]
}
set column_right [expr { $core_left + $map_width }]

# Buffer column
# One column of the five 256x32 macros, MACRO_EAST_KEEPOUT from the east
# core edge, north to south: the record FIFO (north of the m_def pins), the
# two line buffers (by the s_pix pins) and the two row buffers (by the
# m_row pins). The buffers stand in N, so port 0's address and control
# pins face west, toward the logic column and the remap, and port 1's face
# east. The record FIFO stands in FS, so that the data out of port 1, which
# m_def reads, faces south toward the m_def pins, and its write port faces
# the core's north edge. The channels between the macros are
# BUFFER_CHANNEL wide and hold the capture flops of the faces on both
# sides; the margins at the core's north and south edges take what is
# left, at least BUFFER_MARGIN_LEAST.
set fifo [find_memory $block "*u_record_fifo*"]
set line [list [find_memory $block "*u_line_buf_0*"] [find_memory $block "*u_line_buf_1*"]]
set row [list [find_memory $block "*u_row_buf_0*"] [find_memory $block "*u_row_buf_1*"]]
set buffers [concat [list $fifo] $line $row]
lassign [size_um $fifo] buffer_width buffer_height
set buffer_x [left_on_sites [expr { $core_right - $::env(MACRO_EAST_KEEPOUT) - $buffer_width }] \
  $core_left $site_width]
if { $buffer_x - $column_right < $spacing } {
  utl::error FLW 921 [format "Only %.1f um between the model maps and the buffer column; the core is too narrow." \
    [expr { $buffer_x - $column_right }]]
}
set buffer_channel $::env(BUFFER_CHANNEL)
set margin [expr { ($core_top - $core_bottom - 5 * $buffer_height - 4 * $buffer_channel) / 2.0 }]
if { $margin < $::env(BUFFER_MARGIN_LEAST) } {
  utl::error FLW 923 [format "Only %.1f um between the buffer column and the core edges; the core is too short." \
    $margin]
}
# A macro edge under a met5 strap leaves that strap without vias to met4 on
# the channel's side, so such a macro moves one grid step north. The straps
# are those of flow/pdn.tcl: 3.2 um wide, VPWR every 60 um from 30 um above
# the core's south edge and VGND 30 um above each.
proc under_strap { y core_bottom } {
  set phase [expr { fmod($y - $core_bottom - 30.0, 30.0) }]
  if { $phase < 0 } { set phase [expr { $phase + 30.0 }] }
  expr { $phase < 1.6 + 1.0 || $phase > 30.0 - 1.6 - 1.0 }
}

set top [expr { $core_top - $margin }]
set nudged 0
foreach inst $buffers orientation {MX R0 R0 R0 R0} {
  set grid_top [top_on_grid $top]
  if { [under_strap $grid_top $core_bottom] || [under_strap [expr { $grid_top - $buffer_height }] $core_bottom] } {
    set top [expr { $grid_top + 6.9 }]
    incr nudged
  }
  put $inst $buffer_x $top $orientation
  set top [expr { [top_on_grid $top] - $buffer_height - $buffer_channel }]
}
utl::info FLW 924 [format "Logic column %.1f um wide between the model maps and the buffer column, margins %.1f um, %d buffers moved off a strap." \
  [expr { $buffer_x - $column_right }] $margin $nudged]

# Soft blockages at channel mouths
# Wherever two macros face each other across a channel, both ends of the
# channel that open into the core get a soft blockage, so the placer keeps
# the mouths free for the wires that leave the channel. A channel of at most
# MACRO_CHANNEL_NARROW is blocked over its whole length, because the pins on
# both its sides fill it with wires.
set depth $::env(MACRO_CHANNEL_MOUTH)
set widest [expr { round($::env(MACRO_CHANNEL_WIDEST) * $dbu) }]
set narrow [expr { round($::env(MACRO_CHANNEL_NARROW) * $dbu) }]
set placed [lmap inst [concat $maps $buffers] { $inst getBBox }]
set mouths 0
foreach first $placed {
  foreach second $placed {
    if { $first == $second } { continue }
    foreach axis {x y} {
      if { $axis == "x" } {
        set gap_low [$first xMax]
        set gap_high [$second xMin]
        set span_low [expr { max([$first yMin], [$second yMin]) }]
        set span_high [expr { min([$first yMax], [$second yMax]) }]
        set edge_low [$core yMin]
        set edge_high [$core yMax]
      } else {
        set gap_low [$first yMax]
        set gap_high [$second yMin]
        set span_low [expr { max([$first xMin], [$second xMin]) }]
        set span_high [expr { min([$first xMax], [$second xMax]) }]
        set edge_low [$core xMin]
        set edge_high [$core xMax]
      }
      if { $gap_high <= $gap_low || $gap_high - $gap_low > $widest || $span_high <= $span_low } {
        continue
      }
      set reach [expr { round($depth * $dbu) }]
      set spans [list $span_low [expr { $span_low + $reach }] [expr { $span_high - $reach }] $span_high]
      if { $gap_high - $gap_low <= $narrow } {
        set spans [list $span_low $span_high]
      }
      foreach { from to } $spans {
        if { $from <= $edge_low || $to >= $edge_high } { continue }
        if { $axis == "x" } {
          set blockage [odb::dbBlockage_create $block $gap_low $from $gap_high $to]
        } else {
          set blockage [odb::dbBlockage_create $block $from $gap_low $to $gap_high]
        }
        $blockage setSoft
        incr mouths
      }
    }
  }
}
utl::info FLW 922 "Placed [llength $placed] macros, $mouths soft blockages at channel mouths."
