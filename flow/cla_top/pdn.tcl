# ===========================================================================
# pdn.tcl  Top power grid from the rails to M9
# ===========================================================================

source $::env(DESIGN_DIR)/geometry.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $geometry::m5_strap_width -spacing $geometry::m5_strap_spacing \
  -pitch $geometry::m5_strap_pitch -offset $geometry::m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $geometry::m7_width -spacing $geometry::m7_spacing \
  -pitch $geometry::m7_pitch -offset $geometry::m7_offset
add_pdn_stripe -grid core -layer M8 -width $geometry::m8_width -spacing $geometry::m8_spacing \
  -pitch $geometry::m8_pitch -offset $geometry::m8_offset
add_pdn_stripe -grid core -layer M9 -width $geometry::m9_width -spacing $geometry::m9_spacing \
  -pitch $geometry::m9_pitch -offset $geometry::m9_offset

# Cut pitches of the vias above M6 keep the deck's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo [lrepeat 4 $geometry::part_halo]
add_pdn_connect -grid fifo -layers {M4 M5}

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells cla_part \
  -halo [lrepeat 4 $geometry::part_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
