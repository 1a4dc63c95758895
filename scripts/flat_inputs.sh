# Flat session inputs
source scripts/levels.sh

# Read the common options
parse_flat_arguments() {
  local tool=$1
  shift
  level=
  build=${BUILD:-build}
  source_name=flow
  signoff_dir=
  modes="func shift"
  corners="slow typ fast"
  sdc_override=
  out=
  threads=${THREADS:-4}
  session_seconds=${SESSION_SECONDS:-3600}
  while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case $1 in
      --level) level=$2 ;;
      --build) build=$2 ;;
      --source) source_name=$2 ;;
      --signoff) signoff_dir=$2 ;;
      --modes) modes=$2 ;;
      --corners) corners=$2 ;;
      --sdc) sdc_override=$2 ;;
      --out) out=$2 ;;
      *) usage ;;
    esac
    shift 2
  done
  [ -n "$level" ] || usage
  read_level "$tool" "$level" || exit 1
  case $source_name in
    flow|signoff) ;;
    *) usage ;;
  esac
  signoff_dir=${signoff_dir:-$build/signoff}
  out=${out:-$build/reports}
  for tool_name in openroad sta timeout; do
    command -v $tool_name >/dev/null || { echo "$tool: FAIL, $tool_name is not installed"; exit 1; }
  done
  [ -n "${PDK_ROOT:-}" ] || { echo "$tool: FAIL, PDK_ROOT is not set"; exit 1; }
  [ -n "${FLOW_HOME:-}" ] || { echo "$tool: FAIL, FLOW_HOME is not set"; exit 1; }
  if [ -n "$sdc_override" ] && [ ! -f "$sdc_override" ]; then
    echo "$tool: FAIL, $sdc_override is missing"
    exit 1
  fi
  mkdir -p "$out"
  echo "$tool: $level from the $source_name layout, modes $modes, corners $corners, reports in $out"
}

# Find the netlist and SPEF of a level at one corner. The flow and sign-off
# both extract each corner, with maximum RC at slow and minimum at fast.
level_files() {
  local tool=$1 name=$2 corner=$3
  if [ "$source_name" = flow ]; then
    level_netlist=$build/$name/6_final.v
    level_spef=$build/$name/6_final_$corner.spef
  else
    level_netlist=$signoff_dir/$name/layout/final.v
    local matches=("$signoff_dir/$name/parasitics/$corner"*.spef)
    if [ ${#matches[@]} -ne 1 ] || [ ! -f "${matches[0]}" ]; then
      echo "$tool: FAIL, no single $corner SPEF in $signoff_dir/$name/parasitics"
      return 1
    fi
    level_spef=${matches[0]}
  fi
  for file in "$level_netlist" "$level_spef"; do
    [ -f "$file" ] || { echo "$tool: FAIL, $file is missing"; return 1; }
  done
}

# Export the inputs of one session
flat_inputs() {
  local tool=$1 mode=$2 corner=$3
  export LEVEL=$level OUT=$build/$level MODE=$mode CORNER=$corner THREADS=$threads
  export SDC=${sdc_override:-constraints/$level_module.$mode.sdc}
  [ -f "$SDC" ] || { echo "$tool: FAIL, $SDC is missing"; return 1; }
  level_files "$tool" "$level" "$corner" || return 1
  export NETLIST=$level_netlist SPEF=$level_spef
  if [ "$level_role" = top ]; then
    level_files "$tool" "$level_partition" "$corner" || return 1
    export PARTITION_NETLIST=$level_netlist PARTITION_SPEF=$level_spef
  fi
}

# Run one session with a time limit and show its progress lines. The flat
# sessions run in OpenSTA, which joins the parasitics of both levels at the
# partition pins. OpenROAD's hierarchical linking left those nets
# unannotated. The database sessions run in OpenROAD.
run_session() {
  local tool=$1 program=$2 script=$3 work=$4 name=$5
  local log=$work/$name.log
  local start=$SECONDS status=0
  export REPORTS=$work
  local command=(openroad -exit -no_init -threads "$threads" "$script")
  [ "$program" = sta ] && command=(sta -no_init -no_splash -exit -threads "$threads" "$script")
  : > "$log"
  timeout "$session_seconds" "${command[@]}" > "$log" 2>&1 &
  local session=$!
  tail --pid=$session -n +1 -f "$log" 2>/dev/null | grep --line-buffered -E "^(flat|hold|layout|$tool|\[ERROR|Error)" || true
  wait $session || status=$?
  if [ $status -eq 124 ]; then
    echo "$tool: $name timed out after $session_seconds s"
  elif [ $status -ne 0 ]; then
    echo "$tool: $name stopped with exit $status, see $log"
  fi
  echo "$tool: $name took $((SECONDS - start)) s"
  return $status
}
