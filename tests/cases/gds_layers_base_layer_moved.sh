#!/usr/bin/env bash
# Layer comparison on a moved base-layer shape
set -euo pipefail
cd "$(dirname "$0")/../.."

for name in PYTHON_EXE PDK_ROOT; do
  [ -n "${!name:-}" ] || { echo "gds_layers_base_layer_moved: FAIL, $name is not set"; exit 1; }
done
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
[ -f "$cells" ] || { echo "gds_layers_base_layer_moved: FAIL, $cells is missing"; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Make a small top from the kit's cells: the shapes of sg13g2_nand2_1 and a
# 2 x 2 array of sg13g2_inv_1. One copy adds a Metal2 wire and another moves
# one of the top's own Activ shapes by 0.1 um.
echo "gds_layers_base_layer_moved: making three layouts from $cells"
"$PYTHON_EXE" - "$cells" "$work" <<'EOF'
import sys
import klayout.db as db

cells, work = sys.argv[1:]
kit = db.Layout()
kit.read(cells)


def make_top():
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("concentrator")
    top.copy_shapes(kit.cell("sg13g2_nand2_1"))
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(kit.cell("sg13g2_inv_1"))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Vector(5000, 0)),
                                db.Vector(2000, 0), db.Vector(0, 3780), 2, 2))
    return layout, top


layout, top = make_top()
layout.write(f"{work}/base.gds")

layout, top = make_top()
top.shapes(layout.layer(10, 0)).insert(db.Box(0, 1000, 9000, 1200))
layout.write(f"{work}/metal2.gds")

layout, top = make_top()
activ = layout.layer(1, 0)
shape = next(iter(top.shapes(activ).each()))
shape.transform(db.Trans(db.Vector(0, 100)))
layout.write(f"{work}/activ.gds")
EOF

# Expect a pass on the added Metal2 wire
echo "gds_layers_base_layer_moved: Metal2 wire added"
"$PYTHON_EXE" scripts/gds_layers.py --base "$work/base.gds" --changed "$work/metal2.gds" --top concentrator \
  --out "$work/metal2.txt"
if ! grep -q "^gds_layers: changed Metal2.drawing 10/0, allowed" "$work/metal2.txt"; then
  echo "gds_layers_base_layer_moved: FAIL, the Metal2 change is not listed"
  exit 1
fi

# Expect a failure that names Activ on the moved shape
echo "gds_layers_base_layer_moved: Activ shape moved"
if "$PYTHON_EXE" scripts/gds_layers.py --base "$work/base.gds" --changed "$work/activ.gds" --top concentrator \
  --out "$work/activ.txt"; then
  echo "gds_layers_base_layer_moved: FAIL, the check passed on a moved Activ shape"
  exit 1
fi
if ! grep -q "^gds_layers: FAIL, Activ.drawing 1/0 changed" "$work/activ.txt"; then
  echo "gds_layers_base_layer_moved: FAIL, the report does not name Activ.drawing"
  exit 1
fi
echo "gds_layers_base_layer_moved: PASS, the Metal2 change passed and the Activ change failed"
