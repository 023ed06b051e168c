# Placed design figures

# Read the placed database with both corners, apply the committed mode SDC
# with ideal clocks, and report slack at the slow corner, cell counts and
# areas.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(QPS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Slack at each corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts "Corner $corner: setup WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps, hold WNS [format %.1f $hold_wns] ps"
}

# Cells and areas
set block [ord::get_db_block]
set logic_cells 0
set buffers 0
set ties 0
set physical 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr physical
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match {*_SL} $name]} {
    incr slvt
  }
  if {$type != "CORE"} {
    incr ties
  } elseif {[string match {BUF*} $name] || [string match {HB*} $name]} {
    incr buffers
  } else {
    incr logic_cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set standard [expr {$logic_cells + $buffers + $ties}]
puts "Cells: $logic_cells without buffers and ties, $buffers buffers, $ties ties, $physical taps and end caps"
puts "SLVT: $slvt of $standard standard cells ([format %.1f [expr {100.0 * $slvt / $standard}]]%)"
puts "Area: standard cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2, utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]%"
set die [$block getDieArea]
puts "Die: [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
