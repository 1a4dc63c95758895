# Derivative partition floorplan

set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster $sram_name]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set site_width 0.48
set row_height 3.78

# Sum the synthesized area. Every tied pin gets a tie cell of its own at
# placement (mostly the SRAMs' BIST and mask pins, and the scan data pins
# until the chains are stitched), so count them in as well.
set cell_area 0.0
set sram_area 0.0
set tied_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_name} {
    set sram_area [expr {$sram_area + [area_um2 $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr tied_pins [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
}
set tie_area [expr {$tied_pins * [area_um2 [[ord::get_db] findMaster sg13g2_tielo]]}]

# Size the core height for 52% at the fixed width
set final_area [expr {$cell_growth * ($cell_area + $tie_area) + $sram_area}]
set core_height [expr {ceil($final_area / $target_utilization / $core_width / $row_height) * $row_height}]
puts [format "core: (cells %.0f + ties %.0f um2) x %.3f + SRAMs %.0f um2 at %.0f%% gives %.2f x %.2f um" \
  $cell_area $tie_area $cell_growth $sram_area [expr {100 * $target_utilization}] $core_width $core_height]

# Set the die and rows
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $core_margin_x}]
set die_top [expr {$core_top + $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_ihp_tracks

# Place the SRAMs in one column, north to south a_lo, a_hi, b_lo, b_hi.
# a_lo and a_hi face their pins to the north band, b_lo and b_hi to the
# south band, and a_hi and b_lo stand back to back at mid-height,
# sram_pair_gap apart.
switch -- $sram_arrangement {
  centre {
    set sram_x [expr {$core_left + round(($core_width - $sram_width) / 2 / $site_width) * $site_width}]
  }
  west {
    set sram_x $core_left
  }
  default {
    utl::error FLW 80 "unknown SRAM arrangement $sram_arrangement"
  }
}
set middle_y [expr {$core_bottom + round($core_height / 2 / 0.005) * 0.005}]
foreach {name y orientation} [list \
  u_sram_a_lo [expr {$core_top - $sram_height}] R0 \
  u_sram_a_hi $middle_y MX \
  u_sram_b_lo [expr {$middle_y - $sram_pair_gap - $sram_height}] R0 \
  u_sram_b_hi $core_bottom MX] {
  set found [find_macro $name $sram_name]
  place_macro -macro_name [$found getName] -location [list $sram_x $y] -orientation $orientation -exact
  $found setPlacementStatus FIRM
}

# Keep cells away from the pin edges and the SRAMs' sides
cut_rows -halo_width_x $sram_side_halo -halo_width_y $sram_halo

# Place the west pins. The SRAMs stand against the west edge, so every west
# pin lies level with a band: stream a and clk_fe in band a, clk_fe at its
# south end nearest band b, and stream b in band b. The clock pins sit on a
# Metal3 track, since a pin off the 0.42 um grid leaves its neighbours short
# of Metal3 spacing.
set band_north_bottom [expr {$middle_y + $sram_height + $sram_halo}]
set band_north_top [expr {$core_top - $sram_height - $sram_halo}]
set band_south_bottom [expr {$core_bottom + $sram_height + $sram_halo}]
set band_south_top [expr {$middle_y - $sram_pair_gap - $sram_height - $sram_halo}]
set pin_middle [expr {round($middle_y / 0.42) * 0.42}]
if {$sram_arrangement eq "west"} {
  set fe_pin [expr {ceil(($band_north_bottom + 10) / 0.42) * 0.42}]
  place_pin -pin_name clk_fe -layer $pin_layer_horizontal -location [list 0 $fe_pin] -pin_size {0.3 0.3} -force_to_die_boundary
  set_io_pin_constraint -pin_names [port_names fe_word_a*] -region left:[expr {$fe_pin + 5}]-$band_north_top
  set_io_pin_constraint -pin_names [port_names fe_word_b*] -region left:$band_south_bottom-$band_south_top
} else {
  set fe_pin $pin_middle
  place_pin -pin_name clk_fe -layer $pin_layer_horizontal -location [list 0 $fe_pin] -pin_size {0.3 0.3} -force_to_die_boundary
  set_io_pin_constraint -pin_names [port_names fe_word_a*] -region left:[expr {$pin_middle + 5}]-$band_north_top
  set_io_pin_constraint -pin_names [port_names fe_word_b*] -region left:$band_south_bottom-[expr {$pin_middle - 5}]
}
set fe_clear [list [expr {$fe_pin - 5}] [expr {$fe_pin + 5}]]

# Place the east pins, the list in the middle beside the clock
set list_span 150.0
place_pin -pin_name clk_core -layer $pin_layer_horizontal -location [list $die_right $pin_middle] -pin_size {0.3 0.3} -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names list_*] \
  -region right:[expr {$pin_middle - $list_span}]-[expr {$pin_middle + $list_span}]
set_io_pin_constraint -pin_names [port_names {done_* cfg_* rst_fe_n}] \
  -region right:[expr {$pin_middle + $list_span}]-$band_north_top
set_io_pin_constraint -pin_names [port_names {burst_* rst_core_n scan_*}] \
  -region right:$band_south_bottom-[expr {$pin_middle - $list_span}]
set clock_clear [list [expr {$pin_middle - 5}] [expr {$pin_middle + 5}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.84 \
  -exclude left:[join $fe_clear -] -exclude right:[join $clock_clear -]

# Define the grid: Metal1 rails to TopMetal1 straps, which are the supply
# pins, and Metal5 straps across the SRAMs' upright Metal4 supply pins
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -cells $sram_name -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
