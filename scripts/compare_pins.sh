#!/bin/bash
# Pins and outline of a LEF abstract against a release's list (PINS, LEF, OUT set)
set -euo pipefail

for file in "$PINS" "$LEF"; do
    test -r "$file" || { echo "compare_pins: FAIL cannot read $file"; exit 1; }
done
grep -v '^#' "$PINS" > "$OUT.release"
tclsh scripts/abstract_pins.tcl "$LEF" > "$OUT.built"
if ! grep -q '^pin ' "$OUT.release"; then
    echo "compare_pins: FAIL $PINS lists no pin"
    exit 1
fi
if diff "$OUT.release" "$OUT.built" > "$OUT"; then
    echo "compare_pins: ok   $LEF: $(grep -c '^pin ' "$OUT.built") pin shapes and the outline equal $PINS"
else
    head -20 "$OUT"
    echo "compare_pins: MISS $LEF differs from $PINS in $(grep -c '^[<>]' "$OUT") lines (see $OUT)"
    exit 1
fi
