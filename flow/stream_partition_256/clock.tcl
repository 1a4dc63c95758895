# Derivative partition clock trees

# Hold every tree net to the fanout limit of 8, which Liberty also sets on
# clock pins. Leaves take at most 8 sinks.
set_max_fanout 8 [current_design]

# Build both trees from their pins. clk_fe enters at the west edge and feeds
# the receivers and the SRAMs' A_CLK pins, clk_core enters at the east edge
# and feeds the reader, sort and merge and the SRAMs' B_CLK pins. Both pins
# lie level with the middle of the logic band, so each root buffer sits at
# the band's edge and the trunks run straight into it.
#
# The tree buffers are sized for power. With buf_16 at every level (release
# 1.3) the trees took 4.7 mW of the partition's 17.1 mW at the workload.
# The builder takes its root buffer for the delay buffers and the first
# buffer below each gate too, so buf_16 stays out of the list and the root.
# A buf_8 root and trunk and buf_4 leaves, with buffers 200 um apart, took
# 2.6 mW at the tree stage, and clk_core reached the registers 1.62 to
# 1.93 ns after the pin (run J1).
# Take the SRAM clock pins off the trees while they are built. With them on,
# the builder gave the B_CLK pins of each SRAM pair a chain of nine to
# eleven buffers, and the chain to the south pair crossed the middle SRAMs
# on a wire that routing took round them: the pair's pins arrived 0.52 ns
# after the north pair's and 0.06 ns after the latest register, for a
# clk_core skew of 0.776 ns in the routed partition (run U2).
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# Give each clock gate whose registers lie in both bands a copy for the
# south band. A gate's subtree otherwise joins its band a and band b
# registers across the middle SRAMs on placement wires, and routing takes
# the wire round them: in run U3 the reader's capture registers of stream
# b, behind the one gate of read_valid, arrived 0.6 ns after the registers'
# mean.
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_name] getWidth]]
set band_x [ord::microns_to_dbu [expr {$core_margin_x + $sram_width + $sram_side_halo}]]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set cloned 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set north {}
  set south {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {$x < $band_x} {
      lappend [expr {$y > $middle ? "north" : "south"}] $iterm
    }
  }
  if {![llength $north] || ![llength $south]} {
    continue
  }
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_south]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block [$output getName]_south]
  [$copy findITerm GCLK] connect $copy_net
  set x 0
  set y 0
  foreach iterm $south {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$x / [llength $south]}] [expr {$y / [llength $south]}]
  $copy setPlacementStatus PLACED
  puts "clock: [$inst getName] copied for [llength $south] south-band registers, [llength $north] stay north"
  incr cloned
}
puts "clock: $cloned clock gates copied for the south band"

clock_tree_synthesis \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -macro_clustering_size 4 \
  -apply_ndr none

# Hold every tree buffer to the fanout limit of 8
# The builder leaves a few branching buffers over the limit: in the release
# build of release 1.4's RTL the root buffer of one gated branch drove 32
# buffers and two clk_fe trunk buffers 16 each, which sign-off's fanout
# check failed. Those sinks were the latest of clk_core (2.01 to 2.06 ns at
# slow, against at most 2.07 ns). Each such buffer is cloned until every copy drives
# at most 8 of its loads, the copies on the same input net, so that no
# level is added and the split branch gets no later. The loads are split
# into runs along the longer side of their bounding box.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_\d+$} $master]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || !([$net getSigType] eq "CLOCK" || [string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]])} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set copies [expr {($count + $limit - 1) / $limit}]
    set input [[$inst findITerm A] getNet]
    set input_loads [llength [lmap iterm [$input getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]]
    if {$input_loads + $copies - 1 > $limit} {
      utl::error FLW 70 "[$inst getName] drives $count clock loads, and its input net [$input getName] has no room for [expr {$copies - 1}] copies"
    }
    set xs [lmap iterm $loads {[$iterm getInst] getLocation}]
    set xmin [tcl::mathfunc::min {*}[lmap p $xs {lindex $p 0}]]
    set xmax [tcl::mathfunc::max {*}[lmap p $xs {lindex $p 0}]]
    set ymin [tcl::mathfunc::min {*}[lmap p $xs {lindex $p 1}]]
    set ymax [tcl::mathfunc::max {*}[lmap p $xs {lindex $p 1}]]
    set axis [expr {$xmax - $xmin >= $ymax - $ymin ? 0 : 1}]
    set keyed [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set size [expr {($count + $copies - 1) / $copies}]
    for {set copy 1} {$copy < $copies} {incr copy} {
      set run [lrange $sorted [expr {$copy * $size}] [expr {($copy + 1) * $size - 1}]]
      set name [$inst getName]_copy$copy
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      set clone_net [odb::dbNet_create $block ${name}_net]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect $input
      [$clone findITerm X] connect $clone_net
      set x 0
      set y 0
      foreach iterm $run {
        set location [[$iterm getInst] getLocation]
        incr x [lindex $location 0]
        incr y [lindex $location 1]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
      $clone setPlacementStatus PLACED
    }
    puts "clock: [$inst getName] ($master) drove $count clock loads, now $copies copies of at most $size"
    incr split
  }
  puts "clock: $split tree buffers over the fanout limit split"
}
split_clock_fanout 8

# Hang each SRAM clock pin on the register tree of its own clock, beside
# the nearest register that no clock gate drives: a buf_16 beside the pin
# takes the input of that register's leaf buffer, so that the pin arrives
# with the registers around it.
proc clock_root_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}
set ungated_leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root [clock_root_of $clock_pin]
  if {$root eq ""} {
    continue
  }
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  dict lappend ungated_leaves $root [list [$inst getLocation] $leaf]
}
# The leaf nets are full, so the driver may sit on a net higher up, with a
# buf_8 for each level that it skips
proc free_ancestor {leaf} {
  set net [[$leaf findITerm A] getNet]
  set skipped 0
  while {$net ne "NULL"} {
    set loads [llength [lmap load [$net getITerms] {if {![$load isInputSignal]} continue; set load}]]
    if {$loads < 8} {
      return [list $net $skipped]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr skipped
  }
  return {}
}
foreach item $sram_clock_pins {
  lassign $item iterm root
  if {![dict exists $ungated_leaves $root]} {
    utl::error FLW 87 "no ungated register on $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set box [$iterm getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set best {}
  foreach entry [dict get $ungated_leaves $root] {
    lassign $entry location leaf
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set found [free_ancestor $leaf]
  if {![llength $found]} {
    utl::error FLW 88 "no net above [$leaf getName] with room for [[$iterm getInst] getName]"
  }
  lassign $found input skipped
  set name [string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set toward_band [expr {[[$iterm getInst] getOrient] eq "MX" ? 1 : -1}]
  set y [expr {$pin_y + $toward_band * [ord::microns_to_dbu [expr {$sram_halo + 4.0}]]}]
  for {set level 0} {$level <= $skipped} {incr level} {
    set master [expr {$level == $skipped ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_driver_$level]
    set net [odb::dbNet_create $block ${name}_net_$level]
    $net setSigType CLOCK
    [$driver findITerm A] connect $input
    [$driver findITerm X] connect $net
    $driver setLocation $pin_x $y
    $driver setPlacementStatus PLACED
    set input $net
  }
  $iterm connect $input
  puts [format "clock: %s/%s beside %s (%.0f um), %d levels above its leaf" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf getName] [ord::dbu_to_microns [lindex $best 0]] $skipped]
}

# Move each SRAM driver up the tree, one net at a time, while its pin
# arrives more than 0.1 ns after its clock's registers' mean. The wire
# from the tree to the pin is up to 300 um long, and on the first trial
# the B_CLK pins arrived 0.42 ns after the clk_core registers' mean.
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set arrivals [clock_arrivals slow]
  set moved 0
  foreach clock {clk_core clk_fe} {
    set mean [mean_arrival $arrivals $clock flop]
    foreach item [dict get $arrivals $clock,sram] {
      lassign $item pin arrival
      if {$arrival <= $mean + 0.1} {
        continue
      }
      lassign [split $pin /] sram_path term
      set first [$block findInst [string map {. _} $sram_path]_${term}_driver_0]
      if {$first eq "NULL"} {
        utl::error FLW 89 "no driver chain for $pin"
      }
      set input [[$first findITerm A] getNet]
      set feeder [$input getFirstOutput]
      if {$feeder eq "NULL" || [[$feeder getInst] findITerm A] eq "NULL"} {
        continue
      }
      set above [[[$feeder getInst] findITerm A] getNet]
      set loads [llength [lmap load [$above getITerms] {if {![$load isInputSignal]} continue; set load}]]
      if {$loads >= 8} {
        continue
      }
      [$first findITerm A] disconnect
      [$first findITerm A] connect $above
      puts [format "clock: %s %.3f ns against the registers' mean %.3f ns, driven from %s" $pin $arrival $mean [$above getName]]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}

# Drive the SRAM clock pins from buf_16
# Each SRAM clock pin loads its driver like several flops, and with buf_8
# drivers their slew at typical reached 148 ps against sign-off's 150 ps.
foreach sram [get_cells -filter "ref_name == $::sram_name" -hierarchical *] {
  foreach pin {A_CLK B_CLK} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $sram]/$pin]] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]] && [get_property $cell ref_name] ne "sg13g2_buf_16"} {
      puts "clock: [get_full_name $cell] drives [get_full_name $sram]/$pin, resized to sg13g2_buf_16"
      replace_cell $cell sg13g2_buf_16
    }
  }
}

# Delay clk_fe at its pin until its registers lie within 0.15 ns of the
# clk_core registers' mean arrival. Routing took the derivative's clk_core
# registers 0.3 ns later than the tree stage estimated: with a target of
# 0.45 ns the routed partition read -0.750 ns (run U2).
# The clock gates of release 1.4 lengthened the clk_core tree: with both
# pins ideal and together, the partition's clk_fe registers arrived 0.785 ns
# before its clk_core registers at slow once routed (run K3), against the
# 0.6 ns either way at the partitions' registers, where release 1.3's
# partition gave 0.34 to 0.40 ns. Every clk_fe sink lies below the pin, so
# clk_fe to clk_fe paths and the SRAMs' write ports keep their timing, and
# only the paths between the two clocks move: clk_fe to clk_core paths have
# a full core period and kept 2.75 ns of setup slack at slow, and there is
# no path from clk_core to clk_fe. Delay cells go between the pin and the
# root buffer, the coarse ones first. The target leaves 0.15 ns for
# routing, which moved the offset by up to 0.1 ns from the tree stage.
# One sg13g2_dlygate4sd1_1 moved clk_fe by 0.81 ns at slow in a first
# trial, so buffers take the steps under 0.9 ns.
set fe_offset_target -0.15
proc fe_core_offset {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals [clock_arrivals slow]
  expr {[mean_arrival $arrivals clk_fe flop] - [mean_arrival $arrivals clk_core flop]}
}
# The cells sit beside the root buffer, so that the pin's wire to them is
# driven from outside: a first trial with one cell beside the pin drove
# that wire itself and moved clk_fe by 0.74 ns.
set fe_pin_net [[[ord::get_db_block] findBTerm clk_fe] getNet]
set fe_loads [lmap iterm [$fe_pin_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
if {![llength $fe_loads]} {
  utl::error FLW 75 "the clk_fe pin drives no cell"
}
puts "clock: the clk_fe pin drives [join [lmap iterm $fe_loads {[$iterm getInst] getName}] {, }]"
set x 0
set y 0
foreach iterm $fe_loads {
  set box [[$iterm getInst] getBBox]
  incr x [$box xMin]
  incr y [$box yMin]
}
set fe_delay_location [list [ord::dbu_to_microns [expr {$x / [llength $fe_loads]}]] [ord::dbu_to_microns [expr {$y / [llength $fe_loads]}]]]
for {set step 1} {1} {incr step} {
  set offset [fe_core_offset]
  set need [expr {$fe_offset_target - $offset}]
  puts [format "clock: clk_fe registers %.3f ns from the clk_core registers' mean" $offset]
  if {$need <= 0.04} {
    break
  }
  if {$step > 8} {
    utl::error FLW 74 [format "clk_fe registers still %.3f ns early after 8 delay cells" $need]
  }
  set cell [expr {$need > 0.9 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  set loads [lmap iterm [$fe_pin_net getITerms] {
    if {![$iterm isInputSignal]} continue
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  insert_buffer -load_pins $loads -buffer_cell $cell -location $fe_delay_location \
    -buffer_name clk_fe_pin_delay -net_name clk_fe_pin_delay_net
  puts "clock: $cell between the clk_fe pin and its tree"
}
