# ===========================================================================
# geometry.tcl  Sizes and positions of the top floorplan
# ===========================================================================

namespace eval geometry {

  # -------------------------------------------------------------------------
  # Design choices
  # -------------------------------------------------------------------------

  variable corridor_target    5.4
  variable channel_target     10.0
  variable channel_limit      12.0
  variable edge_margin        10.0
  variable fifo_halo          2.16
  variable part_halo          $::env(MACRO_ROWS_HALO_X)
  variable strip_share        0.15
  variable west_floor_share   0.2
  variable pin_length         0.2
  variable core_inset         0.54
  variable register_reach     5.4
  variable link_control_reach 20.0

  variable revision A
  if {[info exists ::env(TOP_REVISION)]} {
    set revision $::env(TOP_REVISION)
  }

  # -------------------------------------------------------------------------
  # Library queries
  # -------------------------------------------------------------------------

  variable db    [ord::get_db]
  variable tech  [$db getTech]
  variable dbu   [$tech getDbUnitsPerMicron]

  proc microns {value} {
    variable dbu
    expr {double($value) / $dbu}
  }

  proc to_dbu {value} {
    variable dbu
    expr {round($value * $dbu)}
  }

  proc master {name} {
    variable db
    set found [$db findMaster $name]
    if {$found eq "NULL"} {
      error "geometry: no LEF gives the master $name"
    }
    return $found
  }

  proc pitch {layer} {
    variable tech
    microns [[$tech findLayer $layer] getPitch]
  }

  proc gcd {a b} {
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    return $a
  }

  variable site
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
  }
  variable site_width [microns [$site getWidth]]
  variable row_height [microns [$site getHeight]]

  variable part_master [master cla_part]
  variable part_width  [microns [$part_master getWidth]]
  variable part_height [microns [$part_master getHeight]]

  variable fifo_master [master fakeram7_64x256]
  variable fifo_width  [microns [$fifo_master getWidth]]
  variable fifo_height [microns [$fifo_master getHeight]]

  # Partitions sit on a grid common to the sites and the vertical tracks, so
  # that their pins stay on the top's tracks.
  variable x_grid_dbu [$site getWidth]
  foreach layer {M3 M5 M7} {
    set layer_pitch [[$tech findLayer $layer] getPitch]
    set x_grid_dbu [expr {$x_grid_dbu / [gcd $x_grid_dbu $layer_pitch] * $layer_pitch}]
  }
  variable x_grid [microns $x_grid_dbu]

  proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
  }

  proc snap_near {value step} {
    expr {round($value / $step) * $step}
  }

  # -------------------------------------------------------------------------
  # Partition row
  # -------------------------------------------------------------------------

  variable part_count 4
  variable part_x {}
  variable channels {}
  set next [snap_up $edge_margin $x_grid]
  for {set p 0} {$p < $part_count} {incr p} {
    lappend part_x $next
    set next [snap_up [expr {$next + $part_width + $channel_target}] $x_grid]
  }
  for {set p 1} {$p < $part_count} {incr p} {
    set gap [expr {[lindex $part_x $p] - [lindex $part_x $p-1] - $part_width}]
    if {$gap > $channel_limit} {
      error "geometry: channel $p is $gap um wide, over the limit of $channel_limit um"
    }
    lappend channels $gap
  }
  variable die_width [snap_up [expr {[lindex $part_x end] + $part_width + $edge_margin}] $x_grid]

  # -------------------------------------------------------------------------
  # South band
  # -------------------------------------------------------------------------

  # The FIFO row holds the macros and their halos, whole rows only.
  variable fifo_count 8
  variable fifo_row_height [snap_up [expr {$fifo_height + 2 * $fifo_halo}] $row_height]
  variable fifo_keepout_width [expr {$fifo_width + 2 * $fifo_halo}]
  variable fifo_keepout_area [expr {$fifo_count * $fifo_keepout_width * $fifo_row_height}]

  # The strip is the given share of revision A's free band area, which the
  # strip itself is part of: s = share * (W * (row + s) - keepout) / W.
  variable strip_ideal [expr {$strip_share / (1 - $strip_share) * ($fifo_row_height - $fifo_keepout_area / $die_width)}]
  variable strip_height [snap_near $strip_ideal $row_height]
  variable band_height [expr {$strip_height + $fifo_row_height}]
  variable band_free_area [expr {$die_width * $band_height - $fifo_keepout_area}]

  variable fifo_y [expr {$strip_height + $fifo_halo}]
  variable part_y $band_height

  # -------------------------------------------------------------------------
  # Die
  # -------------------------------------------------------------------------

  variable die_top [snap_up [expr {$part_y + $part_height + $corridor_target}] $row_height]
  variable corridor_height [expr {$die_top - $part_y - $part_height}]

  # Revision B gives up the strip: its die starts on the strip's top edge, so
  # every other coordinate is that of revision A.
  variable die_bottom 0.0
  if {$revision eq "B"} {
    set die_bottom $strip_height
  }

  # West pins stay above the southern fifth of revision B's west edge.
  variable west_floor [expr {$strip_height + $west_floor_share * ($die_top - $strip_height)}]

  variable central_channel_center [expr {([lindex $part_x 1] + $part_width + [lindex $part_x 2]) / 2}]

  # -------------------------------------------------------------------------
  # Power straps below M7
  # -------------------------------------------------------------------------

  # South pins keep clear of the M5 straps, which reach the die's south edge.
  variable m5_strap_width   0.12
  variable m5_strap_spacing 0.072
  variable m5_strap_pitch   5.4
  variable m5_strap_offset  0.3
  variable strap_clearance  0.1

  proc strap_free {x} {
    variable m5_strap_width
    variable m5_strap_spacing
    variable m5_strap_pitch
    variable m5_strap_offset
    variable strap_clearance
    set start [expr {$m5_strap_offset + floor(($x - $m5_strap_offset) / $m5_strap_pitch) * $m5_strap_pitch}]
    set end [expr {$start + 2 * $m5_strap_width + $m5_strap_spacing}]
    expr {$x < $start - $strap_clearance || $x > $end + $strap_clearance}
  }

  # -------------------------------------------------------------------------
  # Power straps from M7 to M9
  # -------------------------------------------------------------------------

  # Centre lines, in um, of the partition's full-width M6 supply strips of
  # one net, in the partition's own coordinates
  proc supply_rows {net} {
    variable part_master
    variable part_width
    set rows {}
    foreach mpin [[$part_master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        if {[microns [expr {[$box xMax] - [$box xMin]}]] < $part_width - 0.01} continue
        lappend rows [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $rows] < 2} { error "geometry: cla_part has no M6 $net strips across its width" }
    lsort -real -unique $rows
  }

  variable vdd_rows [supply_rows VDD]
  variable vss_rows [supply_rows VSS]
  variable row_pitch [expr {[lindex $vdd_rows 1] - [lindex $vdd_rows 0]}]

  # Sign-off draws each partition's current at the middle of every M6 strip,
  # so a pair of M7 straps straddles each partition's centre line, VSS to
  # the west. Their pitch divides the partitions' pitch, so every partition
  # gets the same straps.
  variable part_pitch  [expr {[lindex $part_x 1] - [lindex $part_x 0]}]
  variable part_center [expr {[lindex $part_x 0] + $part_width / 2}]

  proc pitch_near {target} {
    variable part_pitch
    expr {$part_pitch / max(1, round($part_pitch / $target))}
  }

  variable m7_width  0.544
  variable m7_gap    0.096
  variable m7_pitch  [pitch_near 7.2]
  variable m7_offset [expr {fmod($part_center - ($m7_gap + $m7_width) / 2, $m7_pitch)}]
  variable m7_spacing $m7_gap

  # An M8 pair runs beside every pair of M6 strips, VDD above and VSS below,
  # so that every M7 strap meets M8 1.2 um from each strip. Straps of 1.6 um
  # need 1.0 um between them.
  variable m8_width  1.6
  variable m8_gap    1.184
  variable m8_pitch  $row_pitch
  variable m8_rise   [expr {($m8_gap + $m8_width - ([lindex $vdd_rows 0] - [lindex $vss_rows 0])) / 2}]
  variable m8_offset [expr {fmod($part_y + [lindex $vss_rows 0] - $m8_rise - $die_bottom + 10 * $m8_pitch, $m8_pitch)}]
  variable m8_spacing $m8_gap

  # M9 pairs straddle the partitions' centre lines as well, at the pitch
  # nearest 21.6 um
  variable m9_width  1.6
  variable m9_gap    1.2
  variable m9_pitch  [pitch_near 21.6]
  variable m9_offset [expr {fmod($part_center - ($m9_gap + $m9_width) / 2, $m9_pitch)}]
  variable m9_spacing $m9_gap

  # -------------------------------------------------------------------------
  # Row cutting
  # -------------------------------------------------------------------------

  # Removes the rows, or the parts of rows, under the given boxes (in um), so
  # that no cell and no tap lands there.
  proc cut_rows {boxes} {
    variable site_width
    set block [ord::get_db_block]
    set least [expr {20 * [to_dbu $site_width]}]
    set cut 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set spans [list [list [$row_box xMin] [$row_box xMax]]]
      foreach box $boxes {
        lassign [lmap value $box { to_dbu $value }] x1 y1 x2 y2
        if {$y2 <= [$row_box yMin] || $y1 >= [$row_box yMax]} continue
        set kept {}
        foreach span $spans {
          lassign $span start end
          if {$x2 <= $start || $x1 >= $end} {
            lappend kept $span
            continue
          }
          if {$x1 > $start} { lappend kept [list $start $x1] }
          if {$x2 < $end}   { lappend kept [list $x2 $end] }
        }
        set spans $kept
      }
      if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$row_box xMin] [$row_box xMax]]} continue
      set name [$row getName]
      set site [$row getSite]
      set orient [$row getOrient]
      set direction [$row getDirection]
      set step [$site getWidth]
      set y [$row_box yMin]
      set origin [$row_box xMin]
      odb::dbRow_destroy $row
      incr cut
      set piece 0
      foreach span $spans {
        lassign $span start end
        set first [expr {$origin + (($start - $origin + $step - 1) / $step) * $step}]
        set sites [expr {($end - $first) / $step}]
        if {$sites * $step < $least} continue
        odb::dbRow_create $block ${name}_$piece $site $first $y $orient $direction $sites $step
        incr piece
      }
    }
    return $cut
  }

  proc report {} {
    foreach name {revision part_width part_height fifo_width fifo_height x_grid part_x channels die_width die_top
                  die_bottom corridor_height central_channel_center fifo_row_height strip_ideal strip_height band_height band_free_area
                  west_floor m7_pitch m7_offset m8_pitch m8_offset m9_pitch m9_offset} {
      variable $name
      puts [format "geometry: %-16s %s" $name [set $name]]
    }
  }
}
