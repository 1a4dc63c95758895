# Extraction by corner

# Sign-off extracts with the technology LEF's cut resistances and the
# platform's nominal rules, and scales the capacitance by 1.12 at the slow
# corner and 0.88 at the fast one. The platform's set_layer_rc stores cuts a
# tenth as resistive in the database, so the cuts are set back first.
set rc_scale [dict create slow 1.12 typ 1.0 fast 0.88]

proc lef_cut_resistances {} {
  set handle [open $::tech_lef]
  set ohms [dict create]
  set layer ""
  while {[gets $handle line] >= 0} {
    regsub {#.*$} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line - value]} {
      dict set ohms $layer $value
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line - name] && $name eq $layer} {
      set layer ""
    }
  }
  close $handle
  if {[dict size $ohms] == 0} {
    utl::error FLW 60 "no cut resistance found in $::tech_lef"
  }
  return $ohms
}

# Extract once and write a SPEF for each corner, then read those of the
# loaded corners
proc extract_corners {stem corners} {
  set tech [ord::get_db_tech]
  dict for {name ohms} [lef_cut_resistances] {
    [$tech findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $stem.spef

  set handle [open $stem.spef]
  set text [read $handle]
  close $handle
  # The extractor writes the time of day into the header. Write a fixed
  # date, so that the same layout gives the same file.
  if {![regsub {\n\*DATE "[^"\n]*"} $text "\n*DATE \"not recorded\"" text]} {
    utl::error FLW 62 "$stem.spef has no *DATE line"
  }
  set handle [open $stem.spef w]
  puts -nonewline $handle $text
  close $handle
  set unit [string first "*C_UNIT 1 PF" $text]
  if {$unit < 0} {
    utl::error FLW 61 "$stem.spef has no capacitance unit of 1 PF"
  }
  dict for {corner scale} $::rc_scale {
    set handle [open ${stem}_$corner.spef w]
    puts -nonewline $handle [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
    close $handle
  }
  foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
