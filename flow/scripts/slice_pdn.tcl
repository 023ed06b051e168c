# Slice power grid

source [file join [file dirname [info script]] track_plan.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps
# The M6 straps and the slice's supply pins follow in the straps hook,
# because they must keep to the feed-through track plan.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::track_plan(m5_width) -spacing $::track_plan(m5_spacing) \
  -pitch $::track_plan(m5_pitch) -offset $::track_plan(m5_offset) -starts_with POWER

# Close the east ends of the rails
# The M5 pattern leaves the rails 5.2 um past their last strap at the east
# core edge, against 2.4 um at the west, and the hold buffers that gather
# at the east pins dropped VDD by 0.51% there. One more pair of straps
# 1.6 um from the edge shortens that overhang.
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
add_pdn_stripe -grid core -layer M5 -width $::track_plan(m5_width) -spacing $::track_plan(m5_spacing) \
  -pitch $::track_plan(m5_pitch) -offset [expr {$core_width - 1.83}] -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins on M4, joined to the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
