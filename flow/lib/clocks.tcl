# Clock arrivals at the sinks of a level's trees, shared by the clock tree
# stage and the ECO

# Clock arrival at every register, SRAM and partition clock pin at one
# corner, midway between early and late as sign-off takes it. The result is a
# dict from clock and sink kind to a list of pin names and arrivals.
proc clock_arrivals {corner} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  # Ask for each partition clock pin's arrival first, which makes the search
  # reach it after the tree has been edited
  set partition_pins [get_pins -quiet {*/clk_core */clk_fe}]
  foreach pin $partition_pins {
    get_property $pin arrival_max_rise
  }
  foreach pin [concat [sta::all_registers -clock_pins] $partition_pins] {
    set vertex [lindex [$pin vertices] 0]
    set times [dict create]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
          continue
        }
        if {$scene eq $corner} {
          dict lappend times $clock [$path arrival]
        }
      }
      $paths finish
    }
    set master [[$pin instance] cell]
    if {[$master name] eq $::sram_name} {
      set kind sram
    } elseif {[$master name] eq "stream_partition"} {
      set kind partition
    } else {
      set kind flop
    }
    dict for {clock values} $times {
      set mean [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e9}]
      dict lappend arrivals $clock,$kind [list [get_full_name $pin] $mean]
    }
  }
  return $arrivals
}

# Mean arrival of one clock at one kind of sink
proc mean_arrival {arrivals clock kind} {
  if {![dict exists $arrivals $clock,$kind]} {
    utl::error FLW 31 "no $kind sink of $clock has a propagated arrival"
  }
  set values [lmap item [dict get $arrivals $clock,$kind] {lindex $item 1}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Mean insertion inside the partition from its view at one corner, midway
# between the rising min and max clock tree paths of the clock pin
proc partition_insertion {corner clock} {
  if {[info exists ::partition_insertions($corner,$clock)]} {
    return $::partition_insertions($corner,$clock)
  }
  set handle [open [lindex [dict get $::macro_libs $corner] 0]]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    utl::error FLW 34 "no pin $clock in the partition view at $corner"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set section [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \x7b\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $section -> value]} {
      utl::error FLW 35 "no $type for $clock in the partition view at $corner"
    }
    lappend values $value
  }
  set ::partition_insertions($corner,$clock) [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}
