# Derivative top ECO settings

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

# Later passes repair timing by sizing and pin swaps alone, as release 1.4's
# top does (flow/concentrator/eco.tcl): both builds of run V2 stopped in the
# third pass's repair_timing with RSZ-0074 (net _06533_, a global route that
# reached two of its eight pins), after repair_design had changed nets in
# the same incremental routing session. Run V3 ran that pass so on V2's
# second-pass database: setup +0.124 ns at slow on its extraction, where the
# pass started at -0.921 ns.
if {$eco_source ne "5_route"} {
  rename repair_timing eco_repair_timing_with_buffers
  proc repair_timing {args} {
    eco_repair_timing_with_buffers -skip_buffering {*}$args
  }
}

# Clock pins over 0.18 ns of slew at slow get a buffer of their own, which
# keeps them under sign-off's 150 ps at typical. One leaf net of four
# registers far apart reached 332 ps there in run T5.
set eco_clock_slew 0.18
set eco_clock_buffer sg13g2_buf_8
set eco_max_buffer_percent 5

# Antenna repair after the reroute, each round with its own detailed route
set eco_antenna_rounds 3
# and a diode beside each gate at 85% or more of a cumulative limit in the
# checker, since the stricter antenna deck read 202.24 at Metal4 on the top
# in run K2 where the checker found no violation
set eco_near_antenna_fraction 0.85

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
# with a diode taken with its nearest gate, and the buffer off the partitions
set eco_split_diodes_follow 1
set eco_split_clear_macros 1
set eco_split_far_cluster 1
# and leaves the clock tree's nets alone
set eco_split_skip_clock 1
# and each net over the fanout limit of 8, a diode counted. In release 1.4
# antenna repair put a diode on a scan-enable net of 8 flops.
set eco_split_fanout 8

# A diode within 60 um of each partition input pin, on the pin's own net,
# at the end of each pass's netlist changes (see flow/lib/eco.tcl). The
# route stage puts one 2 um outside the partition's east edge, where the
# kept output buffers fill the rows, and legalization can move it tens of
# um along them.
set eco_pin_diodes 1
set eco_pin_diode_reach 60.0
# and each net within 3% of a capacitance limit on the ECO's extraction,
# since sign-off's extraction read one such pin 0.1 fF over its limit in
# run K3
set eco_near_cap_percent 3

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
#
# Each pin's need is read once, on the extraction, and each round counts
# against it the delay of the cells put in front of the pin, from their own
# input to output. Repair times a net that it changes with no wire, and the
# net into a delay cell is the tree's wire to the pin's driver: in run M2
# the rounds read partition 3 0.013 ns earlier after its first buf_2, gave
# it three for a need of 0.163 ns, and its registers came 0.28 ns later
# than the pass had read, which put the block's clk_core skew at 0.817 ns.
set eco_balance_clock clk_core
set eco_balance_tolerance 0.04

# The partitions' registers as flat timing reads them. Each partition's
# view gives its clock tree's insertion from an ideal edge at the pin, and
# the top's driver gives the pin a real slew: in release 1.4's runs M2 and
# M4 sign-off's flat arrivals at the partitions' registers came 0.097 to
# 0.103 ns later than the pin's arrival and the view's insertion. Both
# balances and the clock offset check add this to every partition register.
set eco_view_arrival_offset 0.10
proc eco_balance_partitions {} {
  set clock $::eco_balance_clock
  set block [ord::get_db_block]
  set insertion [partition_insertion slow $clock]
  set added [dict create]
  for {set round 1} {1} {incr round} {
    set arrivals [clock_arrivals slow]
    set top [lmap item [dict get $arrivals $clock,flop] {lindex $item 1}]
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    set partitions [dict create]
    foreach item [dict get $arrivals $clock,partition] {
      dict set partitions [lindex $item 0] [expr {[lindex $item 1] + $insertion + $::eco_view_arrival_offset}]
    }
    if {[dict size $partitions] != 4} {
      utl::error FLW 55 "[dict size $partitions] partition $clock pins have an arrival, not 4"
    }
    # The target is set once, so that a partition brought past it does not
    # move it for the others
    if {$round == 1} {
      set target [tcl::mathfunc::max $top_mean {*}[dict values $partitions]]
      set needs [dict map {pin arrival} $partitions {expr {$target - $arrival}}]
    }
    puts [format "eco: %s top registers %.3f to %.3f ns, mean %.3f ns; partition target %.3f ns" \
      $clock [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $top_mean $target]
    set done 1
    dict for {pin arrival} $partitions {
      set gained 0.0
      if {[dict exists $added $pin]} {
        foreach name [dict get $added $pin] {
          set cell [$block findInst $name]
          set gained [expr {$gained + [pin_clock_arrival [timing_pin [$cell findITerm X]]] - [pin_clock_arrival [timing_pin [$cell findITerm A]]]}]
        }
      }
      set need [expr {[dict get $needs $pin] - $gained}]
      puts [format "eco: %s registers at %.3f ns as timed, %.3f ns in its delay cells, %.3f ns early" $pin $arrival $gained $need]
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
      set delay_cell [[[$input getNet] getFirstOutput] getInst]
      if {[[$delay_cell getMaster] getName] ne $cell} {
        utl::error FLW 80 "no $cell in front of [$inst getName]"
      }
      dict lappend added $pin [$delay_cell getName]
    }
    if {$done} {
      break
    }
  }
}

# Bring the top's own clk_core registers into the block's skew window on
# the extraction, after the partitions' pins. The tree stage balances on
# placement wires, and routing spreads the top's registers again: in run K3
# they reached 3.103 to 4.136 ns at slow once extracted, and the block's
# clk_core skew, partitions' registers and SRAM clock pins included, read
# 1.033 ns against 0.8 ns. The window is set once from the partitions'
# registers as their views give them (each pin's arrival plus the view's
# earliest and latest clock tree path) and the 0.8 ns of the block, less a
# margin at each end for the later passes and sign-off's own extraction.
# A top register that lies early gets a delay cell in front of the highest
# tree cell above it whose registers can all take the delay and stay in the
# window, and that drives no partition pin. A register that lies late has
# the highest tree cell above it whose registers can all move earlier taken
# ahead of the buffer that feeds it, onto that buffer's input net, which
# gains that buffer's delay; a buffer left with no load is removed.
set eco_window_skew 0.8
set eco_window_margin 0.07
proc partition_insertion_range {corner clock} {
  set handle [open [lindex [dict get $::macro_libs $corner] 0]]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    utl::error FLW 66 "no pin $clock in the partition view at $corner"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set section [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \x7b\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $section -> value]} {
      utl::error FLW 67 "no $type for $clock in the partition view at $corner"
    }
    lappend values $value
  }
  return $values
}
proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf_\d+|dlygate\S+|inv_\d+)$} $master]} {
    return [$inst findITerm A]
  }
  if {[string match *gcp* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}
# The tree cells above a clock pin, nearest first, up to the root mux
proc tree_chain {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 68 "[$iterm getName] has no net"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 69 "[$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match u_clock_mux_* [$inst getName]]} {
      return $chain
    }
    set iterm [tree_input $inst]
    if {$iterm eq "NULL"} {
      utl::error FLW 70 "the clock reaches [$inst getName] ([[$inst getMaster] getName]), no buffer, inverter or clock gate"
    }
    lappend chain [$inst getName]
  }
}
# The timing pin of a database pin, whose instance name may hold escaped
# brackets
proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 1} {
      return $pins
    }
  }
  utl::error FLW 73 "no single timing pin for $name"
}
proc pin_clock_arrival {pin {clock clk_core}} {
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend values [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $values]} {
    utl::error FLW 71 "no $clock arrival at $pin"
  }
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e9}
}
proc eco_balance_groups {} {
  set block [ord::get_db_block]
  lassign [partition_insertion_range slow clk_core] inside_min inside_max
  for {set round 1} {1} {incr round} {
    set arrivals [clock_arrivals slow]
    set partition_low Inf
    set partition_high -Inf
    set forbidden [dict create]
    foreach item [dict get $arrivals clk_core,partition] {
      set partition_low [expr {min($partition_low, [lindex $item 1] + $inside_min + $::eco_view_arrival_offset)}]
      set partition_high [expr {max($partition_high, [lindex $item 1] + $inside_max + $::eco_view_arrival_offset)}]
      foreach name [tree_chain [sta::sta_to_db_pin [get_pins [lindex $item 0]]]] {
        dict set forbidden $name 1
      }
    }
    if {$round == 1} {
      set low [expr {$partition_high - $::eco_window_skew + $::eco_window_margin}]
      set high [expr {$partition_low + $::eco_window_skew - $::eco_window_margin}]
    }
    # Each tree cell's registers, and each register's chain
    set below [dict create]
    set chains [dict create]
    set top {}
    foreach item [dict get $arrivals clk_core,flop] {
      lassign $item pin arrival
      lappend top $arrival
      set chain [tree_chain [sta::sta_to_db_pin [get_pins $pin]]]
      dict set chains $pin [list $arrival $chain]
      foreach name $chain {
        dict lappend below $name $arrival
      }
    }
    puts [format "eco: round %d, partitions' clk_core registers %.3f to %.3f ns, window %.3f to %.3f ns, top registers %.3f to %.3f ns" \
      $round $partition_low $partition_high $low $high [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
    set early [dict create]
    set late [dict create]
    dict for {pin entry} $chains {
      lassign $entry arrival chain
      if {$arrival < $low - 0.02} {
        # The highest cell whose registers can all take the delay
        foreach name [lreverse $chain] {
          if {[dict exists $forbidden $name]} {
            continue
          }
          set values [dict get $below $name]
          set need [expr {$low - [tcl::mathfunc::min {*}$values]}]
          if {[tcl::mathfunc::max {*}$values] + $need <= $high} {
            dict set early $name $need
            break
          }
        }
      } elseif {$arrival > $high + 0.02} {
        # The highest cell fed by a buffer whose delay its registers can
        # all give up
        foreach name [lreverse $chain] {
          if {[dict exists $forbidden $name]} {
            continue
          }
          set inst [$block findInst $name]
          set feeder [[[tree_input $inst] getNet] getFirstOutput]
          if {$feeder eq "NULL"} {
            continue
          }
          set feeder [$feeder getInst]
          if {![regexp {^sg13g2_(buf_\d+|dlygate\S+)$} [[$feeder getMaster] getName]]} {
            continue
          }
          set upstream [[$feeder findITerm A] getNet]
          if {[llength [lmap iterm [$upstream getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]] >= 8} {
            continue
          }
          set gain [expr {[pin_clock_arrival [timing_pin [$feeder findITerm X]]] - [pin_clock_arrival [timing_pin [$feeder findITerm A]]]}]
          set values [dict get $below $name]
          if {[tcl::mathfunc::min {*}$values] - $gain >= $low} {
            dict set late $name [$feeder getName]
            break
          }
        }
      }
    }
    # Keep only the highest of the cells chosen on one path
    foreach group {early late} {
      set chosen [set $group]
      dict for {name -} $chosen {
        set inst [$block findInst $name]
        foreach above [tree_chain [tree_input $inst]] {
          if {[dict exists $chosen $above]} {
            dict unset $group $name
            break
          }
        }
      }
    }
    if {![dict size $early] && ![dict size $late]} {
      set count_early 0
      set count_late 0
      dict for {pin entry} $chains {
        set arrival [lindex $entry 0]
        if {$arrival < $low - 0.02} {incr count_early}
        if {$arrival > $high + 0.02} {incr count_late}
      }
      if {$count_early || $count_late} {
        puts "eco: $count_early early and $count_late late top registers left, with no tree cell that can move them"
      }
      break
    }
    if {$round > 8} {
      utl::error FLW 72 "top clk_core registers still outside the window after 8 rounds"
    }
    dict for {name need} $early {
      set inst [$block findInst $name]
      set input [tree_input $inst]
      set cell [expr {$need > 0.6 ? "sg13g2_dlygate4sd3_1" : $need > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      set box [$inst getBBox]
      puts [format "eco: %s in front of %s, its registers %.3f ns early" $cell $name $need]
      insert_buffer -load_pins [timing_pin $input] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name window_delay -net_name window_delay_net
    }
    dict for {name feeder_name} $late {
      set inst [$block findInst $name]
      set input [tree_input $inst]
      set feeder [$block findInst $feeder_name]
      set upstream [[$feeder findITerm A] getNet]
      if {[llength [lmap iterm [$upstream getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]] >= 8} {
        puts "eco: [$upstream getName] has no room left for $name"
        continue
      }
      $input disconnect
      $input connect $upstream
      puts "eco: $name moved ahead of $feeder_name onto [$upstream getName]"
      if {![llength [lmap iterm [[[$feeder findITerm X] getNet] getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]]} {
        set output [[$feeder findITerm X] getNet]
        puts "eco: $feeder_name drives nothing now, removed"
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $output
      }
    }
  }
}

# Hold clk_fe at the partitions' registers within 0.6 ns of clk_core. The
# partition's own flow puts its clk_fe registers 0.45 ns ahead of its
# clk_core registers, the clock stage sets the top's clk_fe pins 0.25 ns
# after the clk_core pins, and routing moves both. In release 1.4 the
# layout report read +0.402 ns (run N1), and the first pass's balance of
# clk_core could have added 0.16 ns (run M2). The first pass therefore
# brings each partition's offset within 0.3 ns before the balances, by
# delay cells in front of the driver of the pin of the early clock, and
# every pass reads the offset on its extraction and stops where a
# partition lies more than 0.5 ns apart, 0.1 ns inside the limit.
set eco_clock_offset_limit 0.6
set eco_clock_offset_margin 0.1
set eco_clock_offset_target 0.3
proc partition_clock_offsets {} {
  set arrivals [clock_arrivals slow]
  set pins [dict create]
  foreach clock {clk_core clk_fe} {
    set insertion [partition_insertion slow $clock]
    foreach item [dict get $arrivals $clock,partition] {
      lassign [split [lindex $item 0] /] partition
      dict set pins $partition $clock [expr {[lindex $item 1] + $insertion}]
    }
  }
  if {[dict size $pins] != 4} {
    utl::error FLW 81 "[dict size $pins] partitions have clock arrivals, not 4"
  }
  set offsets [dict create]
  dict for {partition clocks} $pins {
    if {![dict exists $clocks clk_fe] || ![dict exists $clocks clk_core]} {
      utl::error FLW 82 "$partition lacks a clk_fe or clk_core arrival"
    }
    dict set offsets $partition [expr {[dict get $clocks clk_fe] - [dict get $clocks clk_core]}]
  }
  return $offsets
}
proc eco_correct_clock_offset {} {
  set block [ord::get_db_block]
  set offsets [partition_clock_offsets]
  set added [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    # Bring the timer up to date with the cells that the last round added
    sta::worst_slack_cmd max
    set done 1
    dict for {partition offset} $offsets {
      set need [expr {abs($offset) - $::eco_clock_offset_target}]
      set clock [expr {$offset > 0 ? "clk_core" : "clk_fe"}]
      set pin $partition/$clock
      set gained 0.0
      if {[dict exists $added $pin]} {
        foreach name [dict get $added $pin] {
          set cell [$block findInst $name]
          set gained [expr {$gained + [pin_clock_arrival [timing_pin [$cell findITerm X]] $clock] - [pin_clock_arrival [timing_pin [$cell findITerm A]] $clock]}]
        }
      }
      set need [expr {$need - $gained}]
      puts [format "eco: %s clk_fe %+.3f ns from clk_core as routed, %.3f ns in delay cells at %s, %.3f ns to go" $partition $offset $gained $clock $need]
      if {$need <= 0.04} {
        continue
      }
      set done 0
      set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        utl::error FLW 84 "$pin has no driver"
      }
      set inst [$driver getInst]
      set box [$inst getBBox]
      regsub -all {[^A-Za-z0-9]} $pin _ tag
      set cell [expr {$need > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      puts "eco: $cell in front of [$inst getName]"
      insert_buffer -load_pins [get_pins [$inst getName]/A] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name ${tag}_offset_delay -net_name ${tag}_offset_delay_net
      set delay_cell [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
      if {[[$delay_cell getMaster] getName] ne $cell} {
        utl::error FLW 85 "no $cell in front of [$inst getName]"
      }
      dict lappend added $pin [$delay_cell getName]
    }
    if {$done} {
      return
    }
  }
  utl::error FLW 86 "partition clock offsets still over $::eco_clock_offset_target ns after 8 rounds"
}
proc eco_hold_clock_offset {} {
  set bound [expr {$::eco_clock_offset_limit - $::eco_clock_offset_margin}]
  set over 0
  dict for {partition offset} [partition_clock_offsets] {
    puts [format "eco: %s clk_fe registers %+.3f ns from its clk_core registers (bound %.2f ns)" $partition $offset $bound]
    if {abs($offset) > $bound} {
      incr over
    }
  }
  if {$over} {
    utl::error FLW 83 "$over partitions with clk_fe more than $bound ns from clk_core at their registers"
  }
}
