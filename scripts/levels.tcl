# Level facts for the Tcl scripts

# Set level_role, level_partition, level_module, level_sram and
# partition_module from the level's name and its design file
proc read_level {name} {
  if {[catch {exec python3 scripts/level_facts.py $name} facts]} {
    error "no level facts for $name: $facts"
  }
  lassign $facts ::level_role ::level_partition ::level_module ::level_sram ::partition_module
  if {$::partition_module eq ""} {
    error "no level facts for $name: $facts"
  }
}
