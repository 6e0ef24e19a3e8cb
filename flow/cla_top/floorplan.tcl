# ===========================================================================
# floorplan.tcl  Top die, partition row and south band
# ===========================================================================

source $::env(DESIGN_DIR)/geometry.tcl
geometry::report

set block [ord::get_db_block]

# The floorplan step resizes cells after this hook without the flow's list
# of cells to avoid, and would bring in the weak xp cells.
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Die and rows
# ---------------------------------------------------------------------------

# The core stops short of the north edge, so that the M5 straps in the
# corridor end below the link pins.
set die_box [list 0 $geometry::die_bottom $geometry::die_width $geometry::die_top]
set core_box [list 0 $geometry::die_bottom $geometry::die_width [expr {$geometry::die_top - $geometry::core_inset}]]
initialize_floorplan -die_area $die_box -core_area $core_box -site $::env(PLACE_SITE)

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

source $::env(MAKE_TRACKS)

# The kit's tracks start from the die's corner. Revision B starts higher, so
# its horizontal tracks are moved back onto revision A's, where the pins of
# the partitions and the west edge were placed.
if {$geometry::die_bottom > 0} {
  set bottom [geometry::to_dbu $geometry::die_bottom]
  set top    [geometry::to_dbu $geometry::die_top]
  foreach grid [$block getTrackGrids] {
    set patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns [$grid getGridPatternY $i]
    }
    set x_patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend x_patterns [$grid getGridPatternX $i]
    }
    set layer [$grid getTechLayer]
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach pattern $x_patterns {
      $grid addGridPatternX {*}$pattern
    }
    foreach pattern $patterns {
      lassign $pattern origin count step
      set offset [expr {($origin - $bottom) % $step}]
      set first  [expr {$offset + (($bottom - $offset + $step - 1) / $step) * $step}]
      $grid addGridPatternY $first [expr {($top - $first) / $step + 1}] $step
    }
  }
}

# ---------------------------------------------------------------------------
# Partition row
# ---------------------------------------------------------------------------

set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cla_part"} {
    lappend named [list [$inst getName] $inst]
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
if {[llength $partitions] != $geometry::part_count} {
  error "floorplan: found [llength $partitions] partitions, not $geometry::part_count"
}

foreach inst $partitions x $geometry::part_x {
  $inst setOrient R0
  $inst setLocation [geometry::to_dbu $x] [geometry::to_dbu $geometry::part_y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-10s at %9.3f %9.3f" [$inst getName] $x $geometry::part_y]
}

# ---------------------------------------------------------------------------
# Registers next to their partitions
# ---------------------------------------------------------------------------

# The register behind a partition pin, with the buffers that synthesis put
# between them.
proc driving_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    lappend cells $cell
    if {[[$cell getMaster] isSequential] || [llength $cells] > 8} break
    set inputs [lmap pin [$cell getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return $cells
}

# Each partition's beat copy and reset copy are held in a small region beside
# the pin that they drive, north in the corridor and south in the band.
# Without it the placer pulls the beat copies towards their common driver.
foreach inst $partitions {
  set box [$inst getBBox]
  foreach {pin_name side} {lnk_beat north rst_n south} {
    set iterm [$inst findITerm $pin_name]
    set cells [driving_cells $iterm]
    if {![llength $cells] || ![[[lindex $cells end] getMaster] isSequential]} {
      error "floorplan: no register drives [$inst getName]/$pin_name"
    }
    set pin_box [$iterm getBBox]
    set x [geometry::microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    if {$side eq "north"} {
      set y1 [geometry::microns [$box yMax]]
      set y2 [expr {$geometry::die_top - $geometry::core_inset}]
    } else {
      set y2 [geometry::microns [$box yMin]]
      set y1 [expr {$y2 - 2 * $geometry::register_reach}]
    }
    set name [$inst getName]_$pin_name
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [geometry::to_dbu [expr {$x - $geometry::register_reach}]] [geometry::to_dbu $y1] \
      [geometry::to_dbu [expr {$x + $geometry::register_reach}]] [geometry::to_dbu $y2]
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
      $group addInst $cell
    }
    puts [format "floorplan: %-40s and %d buffers held at %9.3f" [[lindex $cells end] getName] \
      [expr {[llength $cells] - 1}] $x]
  }
}

# The link control's other registers stay in the corridor over the central
# channel, between the link pins and the way down to the sequencer.
set held [dict create]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach cell [$group getInsts] { dict set held [$cell getName] 1 }
  }
}
set link_cells [lmap cell [$block getInsts] {
  if {![string match {u_link_ctrl.*} [$cell getName]] || [dict exists $held [$cell getName]]} continue
  set cell
}]
set region [odb::dbRegion_create $block link_control]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [geometry::to_dbu [expr {$geometry::central_channel_center - $geometry::link_control_reach}]] \
  [geometry::to_dbu [expr {$geometry::part_y + $geometry::part_height}]] \
  [geometry::to_dbu [expr {$geometry::central_channel_center + $geometry::link_control_reach}]] \
  [geometry::to_dbu [expr {$geometry::die_top - $geometry::core_inset}]]
set group [odb::dbGroup_create $region link_control]
foreach cell $link_cells {
  $group addInst $cell
}
puts "floorplan: [llength $link_cells] link control cells held in the corridor"

# ---------------------------------------------------------------------------
# Rows left out
# ---------------------------------------------------------------------------

# The strip holds no rows in revision A either, so that revision B can give
# it up without moving the band's logic.
set keepouts {}
if {$geometry::die_bottom == 0 && $geometry::strip_height > 0} {
  lappend keepouts [list 0 0 $geometry::die_width $geometry::strip_height]
}

puts "floorplan: cut [geometry::cut_rows $keepouts] rows"
