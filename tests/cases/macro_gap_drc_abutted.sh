#!/usr/bin/env bash
# Bad input for scripts/macro_gap_drc.sh: two of the kit's 256x32 SRAMs
# back to back with no gap. The check must fail with NW.b and M2.b in the
# gap.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/cases/macro_gap_drc_abutted}
rm -rf "$out"
mkdir -p "$out"
sram=RM_IHPSG13_2P_256x32_c2_bm_bist
"$PYTHON_EXE" - "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$sram.gds" "$out/pair.gds" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
sram = layout.top_cell()
box = sram.dbbox()
pair = layout.create_cell("pair")
# The lower one upright, the upper one mirrored onto it, outline on outline
pair.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DTrans.R0, 0, -box.bottom)))
pair.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DTrans.M0, 0, box.height() + box.top)))
options = db.SaveLayoutOptions()
options.select_cell(pair.cell_index())
layout.write(sys.argv[2], options)
PY
if scripts/macro_gap_drc.sh --gds "$out/pair.gds" --top pair --sram $sram --out "$out/check" > "$out/check.log" 2>&1; then
  cat "$out/check.log"
  echo "macro_gap_drc passed two SRAMs abutted back to back"
  exit 1
fi
for rule in NW.b M2.b; do
  if ! grep -q "macro_gap_drc: $rule [0-9]* markers in the gaps" "$out/check.log"; then
    cat "$out/check.log"
    echo "macro_gap_drc failed the abutted SRAMs without $rule in the gap"
    exit 1
  fi
done
grep "markers in\|FAIL" "$out/check.log"
echo "macro_gap_drc_abutted: the check fails on abutted SRAMs, as it must"
