source flow/common/setup.tcl

open_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set band_height [expr {130 * 0.27}]

# lane i lies in band i counted from the north edge; word A sits at the
# west edge mirrored and word B at the east edge, so both pin edges face
# the lane logic between them
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_word_([ab])\.u_macro$} $name -> lane word]} {
    error "macro $name is not a lane table"
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

  # centred in its band, with the origin on the 48 nm M4 track grid so
  # that every pin lands on a track
  set band_bottom [expr {$core_top - ($lane + 1) * $band_height}]
  set y [expr {$band_bottom + ($band_height - $height) / 2}]
  set y [expr {round($y / 0.048) * 0.048}]
  if {$word == "a"} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list [expr {$core_right - $width}] $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
  incr placed
}
puts "macros: $placed placed"

# rows stop 2 um to the side of each macro, which leaves room for its 136
# pins to leave on M4, and 1 um above and below it; taps every 25 um hold
# every cell within the 30 um tap rule
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 \
  -halo_width_y 1.0

save_stage 2_2_macros
