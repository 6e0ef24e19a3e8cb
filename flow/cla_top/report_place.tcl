# ===========================================================================
# report_place.tcl  Placed timing and floorplan figures of the top
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(DESIGN_DIR)/geometry.tcl

estimate_parasitics -placement

set block [ord::get_db_block]

proc figure {name value} {
  puts [format "figure: %-24s %s" $name $value]
}

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

foreach clock {clk aclk} {
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -path_group $clock -path_delay $side -corner slow \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set total 0.0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq ""} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    figure ${clock}_${label}_wns_ps [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    figure ${clock}_${label}_tns_ps [format %.1f $total]
  }
}

report_checks -path_group clk -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_group aclk -path_delay max -corner slow -fields {slew cap fanout} -digits 1

# ---------------------------------------------------------------------------
# Cells and band utilization
# ---------------------------------------------------------------------------

set logic_cells 0
set slvt_cells 0
set logic_area 0.0
set band_area 0.0
set band_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
  set area [expr {[geometry::microns [$master getWidth]] * [geometry::microns [$master getHeight]]}]
  incr logic_cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
  set logic_area [expr {$logic_area + $area}]
  lassign [$inst getLocation] x y
  if {[geometry::microns $y] < $geometry::band_height} {
    incr band_cells
    set band_area [expr {$band_area + $area}]
  }
}
figure cells $logic_cells
figure slvt_cells_pct [format %.1f [expr {100.0 * $slvt_cells / $logic_cells}]]
figure cell_area_um2 [format %.1f $logic_area]
figure band_cells $band_cells
figure band_cell_area_um2 [format %.1f $band_area]
figure band_free_area_um2 [format %.1f $geometry::band_free_area]
figure band_utilization_pct [format %.1f [expr {100 * $band_area / $geometry::band_free_area}]]
set strip_area [expr {$geometry::strip_height * $geometry::die_width}]
figure band_utilization_b_pct [format %.1f [expr {100 * $band_area / ($geometry::band_free_area - $strip_area)}]]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set die_width [geometry::microns [$die dx]]
set die_height [geometry::microns [$die dy]]
figure die_um [format "%.3f x %.3f" $die_width $die_height]
figure aspect_ratio [format %.2f [expr {$die_width / $die_height}]]
figure strip_um [format %.2f $geometry::strip_height]
figure band_height_um [format %.2f $geometry::band_height]
figure corridor_um [format %.2f $geometry::corridor_height]
figure channels_um [lmap gap $geometry::channels { format %.3f $gap }]
figure west_floor_um [format %.3f $geometry::west_floor]

# ---------------------------------------------------------------------------
# Pin checks
# ---------------------------------------------------------------------------

# A link pin drives its partition pin through one port buffer at most.
proc partition_pin {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "cla_part"} {
      return $iterm
    }
    if {![$master isBlock]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [partition_pin [$output getNet]]
          if {$found ne ""} { return $found }
        }
      }
    }
  }
  return ""
}

set crooked 0
set unreached 0
set low_west 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set name [$bterm getName]
  if {[string match {lnk_data*} $name]} {
    set target [partition_pin [$bterm getNet]]
    if {$target eq ""} {
      incr unreached
    } elseif {[$box xMin] + [$box xMax] != [[$target getBBox] xMin] + [[$target getBBox] xMax]} {
      incr crooked
    }
  }
  if {[$box xMin] == [$die xMin] && [geometry::microns [$box yMin]] < $geometry::west_floor} {
    incr low_west
  }
}
figure link_pins_off_axis $crooked
figure link_pins_unreached $unreached
figure west_pins_below_floor $low_west
