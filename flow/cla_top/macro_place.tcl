# ===========================================================================
# macro_place.tcl  Drain FIFO macros under their partitions
# ===========================================================================

source $::env(DESIGN_DIR)/geometry.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# FIFO row
# ---------------------------------------------------------------------------

# Half a of partition p sits under its west lane half in FN, half b under
# its east lane half in N, so both macros face the logic column between them.

# The macro's M4 pins lie a whole number of M4 pitches above its origin,
# less a pitch, on the kit's tracks only when the origin is on that pitch.
# Placed on the row grid alone, every FIFO pin missed its track by half a
# pitch and had no access point.
set m4_pitch [geometry::pitch M4]
set macro_y [expr {ceil($geometry::fifo_y / $m4_pitch - 1e-6) * $m4_pitch}]

set placed 0
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {![regexp {part([0-9]+)_half([ab])} [$inst getName] -> part half]} {
    error "macro_place: cannot tell the partition and half of [$inst getName]"
  }
  set part_x [lindex $geometry::part_x $part]
  if {$half eq "a"} {
    set x $part_x
    set orient MY
  } else {
    set x [expr {floor(($part_x + $geometry::part_width - $geometry::fifo_width) / $geometry::site_width) * $geometry::site_width}]
    set orient R0
  }
  $inst setOrient $orient
  $inst setLocation [geometry::to_dbu $x] [geometry::to_dbu $macro_y]
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %-48s %s at %9.3f %9.3f" [$inst getName] $orient $x $macro_y]

  lappend halos [list [expr {$x - $geometry::fifo_halo}] [expr {$geometry::fifo_y - $geometry::fifo_halo}] \
    [expr {$x + $geometry::fifo_width + $geometry::fifo_halo}] $geometry::band_height]
  incr placed
}

if {$placed != $geometry::fifo_count} {
  error "macro_place: placed $placed FIFO macros, not $geometry::fifo_count"
}

# ---------------------------------------------------------------------------
# Halos
# ---------------------------------------------------------------------------

# Rows stop at each FIFO macro's halo, which reaches up to the band's top.
puts "macro_place: cut [geometry::cut_rows $halos] rows around the FIFO macros"
