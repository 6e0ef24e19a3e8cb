# ===========================================================================
# pins.tcl  Top pins on the north, south and west edges
# ===========================================================================

source $::env(DESIGN_DIR)/geometry.tcl

set block [ord::get_db_block]

proc layer_width {name} {
  geometry::microns [[$geometry::tech findLayer $name] getWidth]
}

# Nearest track of the layer: x for vertical layers, y for horizontal ones.
proc on_track {value layer} {
  set grid [[ord::get_db_block] findTrackGrid [$geometry::tech findLayer $layer]]
  if {[$grid getNumGridPatternsX]} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set offset [geometry::microns $origin]
  set pitch [geometry::microns $step]
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Places the named ports in a row of slots centred on x, alternating M3 and
# M5 and skipping the M5 straps. Slots are a whole number of 0.144 um steps
# and fill at most the given width.
proc spread_row {names center y {width 0}} {
  set step [expr {3 * max([geometry::pitch M3], [geometry::pitch M5])}]
  set count [llength $names]
  set slot_pitch [expr {max(1, floor($width / 1.1 / $count / $step)) * $step}]
  set x [expr {$center - $count * $slot_pitch * 0.55}]
  set index 0
  foreach name $names {
    while {![geometry::strap_free $x]} {
      set x [expr {$x + $slot_pitch}]
    }
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    place_pin -pin_name $name -layer $layer -location [list [on_track $x $layer] $y] \
      -pin_size [list [layer_width $layer] $geometry::pin_length] -force_to_die_boundary
    set x [expr {$x + $slot_pitch}]
    incr index
  }
}

proc bus_bits {pattern} {
  set named {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      regexp {\[([0-9]+)\]} [$bterm getName] -> bit
      lappend named [list $bit [$bterm getName]]
    }
  }
  lmap pair [lsort -integer -index 0 $named] { lindex $pair 1 }
}

# ---------------------------------------------------------------------------
# North edge
# ---------------------------------------------------------------------------

# Each link data pin sits straight above the partition pin that it drives,
# on the same layer.
set link_count 0
foreach bterm [$block getBTerms] {
  if {![string match {lnk_data*} [$bterm getName]]} continue
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "cla_part"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "pins: [$bterm getName] drives no partition pin directly"
  }
  set box [$target getBBox]
  set layer [[[lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set x [geometry::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $geometry::die_top] \
    -pin_size [list [layer_width $layer] $geometry::pin_length] -force_to_die_boundary
  incr link_count
}
puts "pins: $link_count link data pins above their partition pins"

set link_control [concat lnk_valid lnk_ready [bus_bits {lnk_row*}] [bus_bits {lnk_pass*}]]
spread_row $link_control $geometry::central_channel_center $geometry::die_top

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------

# Partition p's slice of the drain word lies under the logic column between
# that partition's FIFO macros, in bit order from west to east. In revision
# B the macros stand too close to the south edge for the word to pass
# beneath them.
set drain_bits [bus_bits {drn_data*}]
set slice [expr {[llength $drain_bits] / $geometry::part_count}]
set column [expr {$geometry::part_width - 2 * ($geometry::fifo_width + $geometry::fifo_halo)}]
for {set p 0} {$p < $geometry::part_count} {incr p} {
  set center [expr {[lindex $geometry::part_x $p] + $geometry::part_width / 2}]
  spread_row [lrange $drain_bits [expr {$p * $slice}] [expr {($p + 1) * $slice - 1}]] $center \
    $geometry::die_bottom $column
}

set drain_control [concat drn_valid drn_ready [bus_bits {drn_row*}] [bus_bits {drn_col*}] drn_half]
spread_row $drain_control $geometry::central_channel_center $geometry::die_bottom

# ---------------------------------------------------------------------------
# West edge
# ---------------------------------------------------------------------------

# Every west pin lies on M4 above the floor that revision B allows, from the
# clocks upwards.
set west_pins [concat clk aclk rst_n aresetn]
foreach bterm [$block getBTerms] {
  if {[string match {s_axi_*} [$bterm getName]]} {
    lappend west_pins [$bterm getName]
  }
}
lappend west_pins irq test_mode scan_en
set west_pins [concat $west_pins [bus_bits {scan_in*}] [bus_bits {scan_out*}]]

set west_pitch [expr {4 * [geometry::pitch M4]}]
set y [on_track [expr {$geometry::west_floor + 1.0}] M4]
foreach name $west_pins {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] \
    -pin_size [list $geometry::pin_length [layer_width M4]] -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}
puts [format "pins: %d west pins from %.3f to %.3f um" [llength $west_pins] \
  [expr {$y - [llength $west_pins] * $west_pitch}] [expr {$y - $west_pitch}]]

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}
