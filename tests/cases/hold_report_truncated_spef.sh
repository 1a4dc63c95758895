#!/usr/bin/env bash
# Sign-off run with a truncated SPEF
set -euo pipefail

usage() {
  echo "usage: tests/cases/hold_report_truncated_spef.sh SIGNOFF_RUN FOLDER"
  exit 1
}
[ $# -eq 2 ] || usage
run=$1
folder=$2
[ -f "$run/layout/final.v" ] || { echo "hold_report_truncated_spef: $run/layout/final.v is missing"; exit 1; }

# Link the run's layout and parasitics into a folder of the same shape. The
# SPEF is made here rather than kept, since no SPEF is committed.
mkdir -p "$folder/layout" "$folder/parasitics"
for file in "$run"/layout/final.v "$run"/layout/final.odb "$run"/parasitics/*.spef; do
  ln -sfn "$(realpath "$file")" "$folder/${file#"$run"/}"
done

# Cut the fast SPEF after half of its lines, inside a net's section
spef=$(ls "$run"/parasitics/fast*.spef)
lines=$(wc -l < "$spef")
rm -f "$folder/parasitics/$(basename "$spef")"
head -n $((lines / 2)) "$spef" > "$folder/parasitics/$(basename "$spef")"
echo "hold_report_truncated_spef: $folder/parasitics/$(basename "$spef") keeps $((lines / 2)) of $lines lines, last line:"
tail -n 1 "$folder/parasitics/$(basename "$spef")"
