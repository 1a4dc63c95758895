#!/usr/bin/env bash
# Tool and kit versions of a build
set -euo pipefail

status=0

# Print one tool's version line, or fail
tool() {
  local name=$1
  shift
  if ! command -v "$1" >/dev/null; then
    echo "tool_versions: FAIL, $name is not installed"
    status=1
    return
  fi
  # Some tools exit non-zero after printing their version (iverilog -V)
  local line
  line=$("$@" 2>&1 | grep -m1 -v '^$' || true)
  if [ -z "$line" ]; then
    echo "tool_versions: FAIL, $name gave no version"
    status=1
    return
  fi
  printf '%-12s %s\n' "$name" "$line"
}

echo "Tools"
tool openroad openroad -version
tool yosys yosys -V
tool klayout klayout -v
tool klayout-py "${PYTHON_EXE:?PYTHON_EXE is not set}" -c 'import klayout; print("klayout module", klayout.__version__)'
tool iverilog iverilog -V
tool verilator verilator --version
tool signoff signoff --version
tool python3 python3 --version

# Identify the kit and platform files that the flow reads by their content
echo
echo "Kit and platform files (sha256)"
pdk=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
# The SRAMs of both designs: 512x32 for release 1.4's levels, 256x32 for
# the derivative's
sram_files=()
for sram in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  sram_files+=($pdk/sg13g2_sram/lef/$sram.lef
    $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    $pdk/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
    $pdk/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
    $pdk/sg13g2_sram/gds/$sram.gds)
done
for file in \
  $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  "${sram_files[@]}" \
  $pdk/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/setRC.tcl; do
  if [ ! -f "$file" ]; then
    echo "tool_versions: FAIL, $file is missing"
    status=1
    continue
  fi
  sum=$(sha256sum "$file" | cut -c1-64)
  echo "$sum  ${file#${PDK_ROOT}/}" | sed "s|${FLOW_HOME}|\$FLOW_HOME|"
done

if [ $status -ne 0 ]; then
  echo "tool_versions: FAIL"
fi
exit $status
