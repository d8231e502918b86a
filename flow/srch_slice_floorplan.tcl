source flow/load.tcl
read_db $::env(IN)
set block [ord::get_db_block]

# the slice fills the width of the top's core, the 90.72 um strip less its margins and the snap of its pins to the
# top's tracks; its core height gives 53% starting utilisation of cells and macros, up to 434 rows. Release 1.4's RTL
# filled the 430 rows of the outline fixed at RTL freeze to 54.2% when placed; at 434 rows the slice stays within its
# area goal (10,546 um2) and the strip within its own (754.65 um, with the stretch giving up its row)
set width 89.586
set row 0.27
set margin_x 0.54
set margin_y 0.27
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_width [expr {$width - 2 * $margin_x}]
set core_height [expr {min(ceil($area / 0.53 / $core_width / $row), 434) * $row}]
set height [expr {$core_height + 2 * $margin_y}]
puts [format "slice outline %.2f x %.2f um for %.0f um2 of cells and macros, %.1f%% of the core" $width $height $area \
  [expr {100 * $area / $core_width / $core_height}]]

# the core stands back from the edge so that the outer rails keep their vias
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" \
  -core_area "$margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]"
source $kit/openRoad/make_tracks.tcl

# memories stand upright along the north edge, away from the pins: the Walsh banks face each other across one pin
# channel, and the profile stands back to back with bank 1 with its pins to the east
set walsh0 [find_macro u_walsh0]
set walsh1 [find_macro u_walsh1]
set profile [find_macro u_profile]
set macro_width [width_of $profile]
set pin_channel 9.99
# macros sit on the M4 track grid, which their pins follow
set track 0.048
set top [expr {floor(($height - $margin_y - [height_of $profile]) / $track) * $track}]
set west $margin_x
place_macro -macro_name [$walsh0 getName] -location "$west $top" -orientation MY
place_macro -macro_name [$walsh1 getName] -location "[expr {$west + $macro_width + $pin_channel}] $top" -orientation R0
place_macro -macro_name [$profile getName] -location "[expr {$west + 2 * $macro_width + $pin_channel}] $top" -orientation MY

# keep-outs: rows stop 1.08 um short of each macro, and taps stand at most 25 um apart
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo

# pins on the south edge, which faces the top stretch; west to east as the top's units sit: power control and
# registers, dispatcher, broadcast from the ring buffers in the middle, peak merge
set groups {
  {clk rst_n scan_en scan_in* scan_out* st_*}
  {job_*}
  {bc_*}
  {pk_*}
}
set edges [list 0 12 30 64 $width]
foreach group $groups start [lrange $edges 0 end-1] end [lrange $edges 1 end] {
  set_io_pin_constraint -pin_names [get_ports $group] -region bottom:$start-$end
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(OUT)
