# Concentrator ECO settings

# Repair margins. Hold at a partition's ports may read up to 25 ps better
# from its timing view than in flat timing, so the top keeps 50 ps of hold
# margin.
set eco_hold_margin 0.05
# Repair times each net that it changes with no wire (EST-0027: no
# estimate once the extraction is read, and estimate_parasitics ahead of
# read_spef stops repair with EST-0104). In run T7 a first pass with a
# margin of 0.05 ns reported setup at -0.015 ns that its own extraction read
# as -0.324 ns, so the setup margin is 0.3 ns.
set eco_setup_margin 0.3
# Slew and capacitance margins of 10%. The route and ECO stages extract each
# corner as sign-off does, and a second pass repairs the first one's
# diodes and rerouted wires on their own extraction. Design rules are
# repaired again after timing repair, whose buffers are sized on estimated
# wires.
set eco_slew_margin 10
# In release 1.4's first release build (run K2) a repair buffer that the
# ECO's extraction read under its limit read 300.9 fF against 300 fF in
# sign-off's own extraction. A margin of 20% there stopped the third pass
# in its first repair_design with RSZ-0074 (a net whose global route
# reached one of its pins) in run K3, so the margin stays at 10%.
set eco_cap_margin 10
set eco_repair_design_again 1

# Clock pins over 0.18 ns of slew at slow get a buffer of their own, which
# keeps them under sign-off's 150 ps at typical. One leaf net of four
# registers far apart reached 332 ps there in run T5.
set eco_clock_slew 0.18
set eco_clock_buffer sg13g2_buf_8
set eco_max_buffer_percent 5

# Antenna repair after the reroute, each round with its own detailed route
set eco_antenna_rounds 3

# Hold delay cells, at most 0.35 ns at the slow corner
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_delay_setup_floor 0.5

# Rename every net that has the name of an instance. The clock tree stage
# named the clk_fe inverter pair's nets after their drivers, and buffer
# insertion numbers its buffers and nets alike, so a few partition_output
# nets share their buffer's name. A Verilog netlist cannot hold both, and
# sign-off's netlist readers stopped on them.
set block [ord::get_db_block]
set eco_renamed_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    dict set eco_renamed_nets $name ${name}_net
  }
}
puts "eco: [dict size $eco_renamed_nets] nets renamed"

# Output ports whose driver lies more than 20 um away get a buffer beside
# the pin in the second pass. The block's Liberty view tabulates an output's
# delay against the load outside the block, so the wire to the pin goes
# uncounted: in run T6 a hold delay cell drove 85 fF of wire to link_word[5],
# and the view's clock-to-output read 0.26 ns early at slow.
set eco_output_pin_buffer sg13g2_buf_4

# The third pass splits each net that the extraction still reads over a
# slew or capacitance limit
set eco_split_overloaded 1
set eco_split_buffer sg13g2_buf_4

# Bring the partitions' clk_core registers to the top's own on the
# extraction. The clock tree stage balances the partitions' clock pins on
# placement wires, and routing moves them apart: in run C2 the pins arrived
# within 0.02 ns of one another on placement wires and 0.42 ns apart once
# extracted (1.33 to 1.75 ns at slow), which put the block's clk_core skew
# at 1.347 ns against 0.8. Each partition whose mean register arrival (its
# pin's arrival and the view's insertion) is early gets delay cells in front
# of the cell that drives its pin, until it reaches the top's mean register
# arrival or the latest partition as extracted, whichever is later. Only
# clk_core is moved: clk_fe reaches the partitions after clk_core, and
# bringing clk_core later takes them closer together.
set eco_balance_clock clk_core
set eco_balance_tolerance 0.04
proc eco_balance_partitions {} {
  set clock $::eco_balance_clock
  set block [ord::get_db_block]
  set insertion [partition_insertion slow $clock]
  for {set round 1} {1} {incr round} {
    set arrivals [clock_arrivals slow]
    set top [lmap item [dict get $arrivals $clock,flop] {lindex $item 1}]
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    set partitions [dict create]
    foreach item [dict get $arrivals $clock,partition] {
      dict set partitions [lindex $item 0] [expr {[lindex $item 1] + $insertion}]
    }
    if {[dict size $partitions] != 4} {
      utl::error FLW 55 "[dict size $partitions] partition $clock pins have an arrival, not 4"
    }
    # The target is set once, so that a partition brought past it does not
    # move it for the others
    if {$round == 1} {
      set target [tcl::mathfunc::max $top_mean {*}[dict values $partitions]]
    }
    puts [format "eco: %s top registers %.3f to %.3f ns, mean %.3f ns; partition target %.3f ns" \
      $clock [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $top_mean $target]
    set done 1
    dict for {pin arrival} $partitions {
      set need [expr {$target - $arrival}]
      puts [format "eco: %s registers at %.3f ns, %.3f ns early" $pin $arrival $need]
      if {$need <= $::eco_balance_tolerance} {
        continue
      }
      set done 0
      if {$round > 12} {
        utl::error FLW 56 [format "%s still %.3f ns early after 12 rounds" $pin $need]
      }
      set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        utl::error FLW 57 "$pin has no driver"
      }
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        utl::error FLW 58 "$pin is driven by [$inst getName], which has no input A"
      }
      set box [$inst getBBox]
      regsub -all {[^A-Za-z0-9]} $pin _ tag
      set cell [expr {$need > 0.6 ? "sg13g2_dlygate4sd3_1" : $need > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      puts "eco: $cell in front of [$inst getName]"
      insert_buffer -load_pins [get_pins [$inst getName]/A] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name ${tag}_eco_delay -net_name ${tag}_eco_delay_net
    }
    if {$done} {
      break
    }
  }
}
