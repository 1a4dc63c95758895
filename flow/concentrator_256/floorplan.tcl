# Derivative top floorplan

set block [ord::get_db_block]
set partition_master [[ord::get_db] findMaster stream_partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set site_width 0.48
set row_height 3.78

# Size the core: the west column, a partition and the east strip side by
# side, and the four partitions stacked with their channels
set core_width [expr {ceil(($west_column + $partition_width + $east_strip) / $site_width) * $site_width}]
set core_height [expr {ceil((4 * $partition_height + 3 * $partition_channel) / $row_height) * $row_height}]
puts [format "core: %.2f x %.2f um from partitions of %.2f x %.2f um" \
  $core_width $core_height $partition_width $partition_height]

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

# Stack the partitions from north to south east of the west column
set partition_left [expr {$core_left + $west_column}]
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$core_top - ($index + 1) * $partition_height - $index * $partition_channel}]
  set name [[find_macro u_partition_$index stream_partition] getName]
  place_macro -macro_name $name -location [list $partition_left $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Leave the channels plain. The TopMetal1 obstruction keeps the top's straps
# out of them, where they would end as stubs between two partitions.
cut_rows -halo_width_x $partition_halo -halo_width_y [expr {$partition_channel / 2}]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
for {set index 1} {$index < 4} {incr index} {
  set bottom [ord::microns_to_dbu [expr {$core_top - $index * ($partition_height + $partition_channel)}]]
  odb::dbObstruction_create $block $top_metal \
    [ord::microns_to_dbu $partition_left] $bottom \
    [ord::microns_to_dbu [expr {$partition_left + $partition_width}]] [expr {$bottom + [ord::microns_to_dbu $partition_channel]}]
}

# Buffer every partition output beside its pin. The partitions' port
# buffers are small, and the wires to the east strip cost them up to 1 ns.
# Each buffer is fixed on a row at the partition's east edge, on the pin's
# row or one near it, the rows filled from the edge outwards. Repair is kept
# off the buffers and their short nets from the pins. In run T5 timing-driven
# placement took out all but 3 of 1,336 buffers, and the partitions' small
# drivers then drove the wires and up to eight gates each (1.4 ns of slew on
# the worst setup path). Kept but left free, the buffers were drawn to their
# loads, a median of 125 um and up to 1.7 mm from their pins.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_count 0
set kept_cells {}
set kept_nets {}
array set row_next {}
for {set index 0} {$index < 4} {incr index} {
  set partition [$block findInst u_partition_$index]
  set edge [expr {[ord::dbu_to_microns [[$partition getBBox] xMax]] + $partition_halo}]
  set first_x [expr {$core_left + ceil(($edge - $core_left) / $site_width) * $site_width}]
  foreach iterm [$partition getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin_row [expr {int(($pin_y - $core_bottom) / $row_height)}]
    # The row with the least detour: distance along it plus twice the rows moved
    set best {}
    for {set row [expr {$pin_row - 3}]} {$row <= $pin_row + 3} {incr row} {
      set x [expr {[info exists row_next($row)] ? max($row_next($row), $first_x) : $first_x}]
      set cost [expr {$x - $first_x + 2 * abs($row - $pin_row) * $row_height}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
    lassign $best - row x
    set row_next($row) [expr {$x + $buffer_width}]
    set y [expr {$core_bottom + $row * $row_height}]
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name partition_output -net_name partition_output
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne "sg13g2_buf_8"} {
      utl::error FLW 12 "[$partition getName]/[[$iterm getMTerm] getName] drives [llength $loads] pins after its buffer"
    }
    set buffer [[lindex $loads 0] getName]
    place_inst -name $buffer -location [list $x $y] -orientation [expr {$row % 2 ? "MX" : "R0"}] -status FIRM
    lappend kept_cells $buffer
    lappend kept_nets [[$iterm getNet] getName]
    incr buffer_count
  }
}
puts "floorplan: $buffer_count partition outputs buffered"

# Put each stream pin level with its partition pin
for {set index 0} {$index < 4} {incr index} {
  set partition [$block findInst u_partition_$index]
  foreach {stream port} [list [expr {2 * $index}] fe_word_a [expr {2 * $index + 1}] fe_word_b] {
    for {set bit 0} {$bit < 64} {incr bit} {
      set box [[$partition findITerm "$port\[$bit\]"] getBBox]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      place_pin -pin_name "fe_word_$stream\[$bit\]" -layer $pin_layer_horizontal \
        -location [list 0 $y] -pin_size {0.3 0.3} -force_to_die_boundary
    }
  }
}

# Place the command, clk_fe and its reset at mid-height west, in front of
# the middle channel, and the link, clocks and resets at mid-height east
set middle [expr {($core_bottom + $core_top) / 2}]
set_io_pin_constraint -pin_names [port_names {fe_command* clk_fe rst_fe_n}] \
  -region left:[expr {$middle - 40}]-[expr {$middle + 40}]
set_io_pin_constraint -pin_names [port_names {link_* clk_core clk_link rst_core_n rst_link_n}] \
  -region right:[expr {$middle - 40}]-[expr {$middle + 40}]
set_io_pin_constraint -pin_names [port_names {scan_* clk_scan}] \
  -region right:[expr {$middle - 200}]-[expr {$middle - 60}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.84

# Fix each clock root mux beside its pin, on a row, and keep repair off it.
# Left free, the placer took the clk_fe mux into the east strip beside its
# east loads and repair cloned it for the west ones, so that the tree began
# with 3 ns of buffers across the die.
foreach {mux pin} {u_clock_mux_core.u_mux clk_core u_clock_mux_fe.u_mux clk_fe u_clock_mux_link.u_mux clk_link} {
  set inst [$block findInst $mux]
  set box [[$block findBTerm $pin] getBBox]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {[$box xMin] == 0 ? $core_left + 2 * $site_width : $core_right - $width - 2 * $site_width}]
  set x [expr {floor($x / $site_width) * $site_width}]
  set row [expr {int(([ord::dbu_to_microns [$box yMin]] - $core_bottom) / $row_height)}]
  set y [expr {$core_bottom + $row * $row_height}]
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  place_inst -name $mux -location [list $x $y] -orientation $orientation -status FIRM
  set_dont_touch [get_cells $mux]
}

# Fix the clk_fe port registers, each register whose D pin a fe_command or
# rst_fe_n port drives, in the west column beside the pins, one a row from
# the pin's row outwards. They are not marked do not touch, since the
# clock tree builder could then not connect their clock pins (ODB-0370).
# The clock stage balances the west column's clk_fe registers against the
# east branch and stops where it finds none (FLW-0048), and the placer,
# left free, can take them into the east strip, 1.1 mm from their pins.
set taken_rows {}
foreach mux {u_clock_mux_core.u_mux u_clock_mux_fe.u_mux u_clock_mux_link.u_mux} {
  set location [[$block findInst $mux] getLocation]
  if {[lindex $location 0] < [ord::microns_to_dbu [expr {$core_left + $west_column}]]} {
    lappend taken_rows [expr {int(round(([ord::dbu_to_microns [lindex $location 1]] - $core_bottom) / $row_height))}]
  }
}
set port_registers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match {fe_command\[*\]} $port] && $port ne "rst_fe_n"} {
    continue
  }
  set register NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set register [$iterm getInst]
    }
  }
  if {$register eq "NULL"} {
    utl::error FLW 92 "$port drives no register's D pin"
  }
  set box [$bterm getBBox]
  set pin_row [expr {int(([ord::dbu_to_microns [$box yMin]] - $core_bottom) / $row_height)}]
  for {set step 0} {1} {incr step} {
    set row [expr {$pin_row + ($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
    if {$row ni $taken_rows} {
      break
    }
  }
  lappend taken_rows $row
  set x [expr {$core_left + 2 * $site_width}]
  set y [expr {$core_bottom + $row * $row_height}]
  place_inst -name [$register getName] -location [list $x $y] -orientation [expr {$row % 2 ? "MX" : "R0"}] -status FIRM
  incr port_registers
}
puts "floorplan: $port_registers clk_fe port registers fixed in the west column"

# Buffer clk_scan beside its pin, on a row, where it drives the three root
# muxes. Placement's port buffering skips an input held by case analysis,
# and clk_scan is held at 0 in func.
set scan_net [[$block findBTerm clk_scan] getNet]
set box [[$block findBTerm clk_scan] getBBox]
set row [expr {int(([ord::dbu_to_microns [$box yMin]] - $core_bottom) / $row_height)}]
set y [expr {$core_bottom + $row * $row_height}]
set width [ord::dbu_to_microns [[[ord::get_db] findMaster sg13g2_buf_16] getWidth]]
set x [expr {floor(($core_right - $width - 2 * $site_width) / $site_width) * $site_width}]
insert_buffer -net [$scan_net getName] -buffer_cell sg13g2_buf_16 -location [list $x $y] \
  -buffer_name clk_scan_port -net_name clk_scan_port_net
set scan_buffer [[[$block findBTerm clk_scan] getNet] getITerms]
if {[llength $scan_buffer] != 1} {
  utl::error FLW 39 "clk_scan drives [llength $scan_buffer] pins after its port buffer, not 1"
}
set scan_buffer [[lindex $scan_buffer 0] getInst]
place_inst -name [$scan_buffer getName] -location [list $x $y] \
  -orientation [expr {$row % 2 ? "MX" : "R0"}] -status FIRM
lappend kept_cells [$scan_buffer getName]
lappend kept_nets [[[$block findBTerm clk_scan] getNet] getName]

# Connect the new buffers' supplies before repair is kept off them, since
# global connection skips a cell that is marked do not touch
connect_supplies
foreach name $kept_cells {
  set_dont_touch [get_cells $name]
}
foreach name $kept_nets {
  set_dont_touch [get_nets $name]
}

# Define the grid: Metal1 rails to TopMetal1 straps in the top's own rows,
# and TopMetal2 straps for chip power across the die, which are the supply
# pins. The partitions take power from TopMetal2 through their own TopMetal1
# pins, so their grid holds only the vias.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 6.0
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partition -macro -cells stream_partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
