# Level facts for the shell scripts

# Set level_role, level_partition, level_module, level_sram and
# partition_module from the level's name and its design file
read_level() {
  local tool=$1 name=$2 facts
  command -v python3 >/dev/null || { echo "$tool: FAIL, python3 is not installed"; return 1; }
  facts=$(python3 scripts/level_facts.py "$name" 2>&1) || { echo "$tool: ${facts#level_facts: }"; return 1; }
  read -r level_role level_partition level_module level_sram partition_module <<< "$facts"
  [ -n "$partition_module" ] || { echo "$tool: FAIL, no level facts for $name ($facts)"; return 1; }
}
