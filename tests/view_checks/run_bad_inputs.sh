#!/bin/bash
# ==============================================================================
# run_bad_inputs.sh
# The view check shown passing on the hand-off views and failing on broken
# copies of them
# ==============================================================================
#
# Needs the views of 'make views' (VIEW_DIR, build/views by default). Each
# broken copy must make flow/check_views.py exit 1 with the expected FAIL
# line; the script exits 1 if the clean views fail or a broken copy passes.

set -u
cd "$(dirname "$0")/../.."

VIEW_DIR=$(realpath -m "${VIEW_DIR:-build/views}")
WORK=$(realpath -m "${WORK:-build/view_checks}")
CHECK="python3 flow/check_views.py"
status=0

for file in cpr_slice.v cpr_slice.lef cpr_slice_slow.lib cpr_slice_fast.lib; do
  if [ ! -s "$VIEW_DIR/$file" ]; then
    echo "FAIL  no view $VIEW_DIR/$file (run make views)"
    exit 1
  fi
done
rm -rf "$WORK"
mkdir -p "$WORK"

# A fresh copy of the views in $WORK/$1
copy() {
  mkdir -p "$WORK/$1"
  cp "$VIEW_DIR"/cpr_slice.v "$VIEW_DIR"/cpr_slice.lef "$VIEW_DIR"/cpr_slice_slow.lib \
     "$VIEW_DIR"/cpr_slice_fast.lib "$WORK/$1/"
  cp flow/config.mk "$WORK/$1/config.mk"
}

# expect NAME TEXT: the check on $WORK/NAME exits 1 and prints a FAIL line
# holding TEXT
expect() {
  name=$1
  text=$2
  $CHECK "$WORK/$name" "$WORK/$name/config.mk" > "$WORK/$name.log" 2>&1
  rc=$?
  if [ $rc -eq 1 ] && grep -q "^FAIL .*$text" "$WORK/$name.log"; then
    echo "PASS  $name: fails as expected: $(grep -m 1 "^FAIL .*$text" "$WORK/$name.log")"
  else
    echo "FAIL  $name: exit $rc, no FAIL line with '$text' (log $WORK/$name.log)"
    status=1
  fi
}

# The clean views pass
copy clean
if $CHECK "$WORK/clean" "$WORK/clean/config.mk" > "$WORK/clean.log" 2>&1; then
  echo "PASS  clean: $(tail -n 1 "$WORK/clean.log")"
else
  echo "FAIL  clean views fail (log $WORK/clean.log)"
  status=1
fi

# The fast model written with the slow libraries: equal delays
copy slow_as_fast
cp "$WORK/slow_as_fast/cpr_slice_slow.lib" "$WORK/slow_as_fast/cpr_slice_fast.lib"
expect slow_as_fast "fast delays below slow"

# One output's delays slower in the fast model
copy one_slow_arc
python3 - "$WORK/one_slow_arc/cpr_slice_fast.lib" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
start = text.index('pin("sym_out_valid")')
table = text.index("cell_rise", start)
values = text.index("values(", table)
end = text.index(");", values)
numbers = re.findall(r"[\d.]+", text[values + 7:end])
text = text[:values] + 'values("' + ",".join(str(float(n) * 2) for n in numbers) + '"' + text[end:]
open(path, "w").write(text)
PY
expect one_slow_arc "fast delays below slow.*sym_out_valid"

# A LEF pin left out
copy lef_pin_missing
python3 - "$WORK/lef_pin_missing/cpr_slice.lef" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"^  PIN sym_out_valid\n.*?^  END sym_out_valid\n", "", text, flags=re.M | re.S)
assert count == 1
open(path, "w").write(text)
PY
expect lef_pin_missing "LEF signal pins .*missing 1 (sym_out_valid)"

# A model pin left out
copy model_pin_missing
python3 - "$WORK/model_pin_missing/cpr_slice_fast.lib" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().split("\n")
start = next(i for i, line in enumerate(lines) if line.strip() == 'pin("tap_in_valid") {')
depth = 0
for end in range(start, len(lines)):
    depth += lines[end].count("{") - lines[end].count("}")
    if depth == 0:
        break
open(path, "w").write("\n".join(lines[:start] + lines[end + 1:]))
PY
expect model_pin_missing "fast model: .*missing 1 (tap_in_valid)"

# An outline other than the LEF's
copy other_die
sed -i 's/^export DIE_AREA .*/export DIE_AREA  = 0 0 249.264 155.790/' "$WORK/other_die/config.mk"
expect other_die "LEF size"

# A line that the reader does not know
copy unparsed
sed -i '0,/is_macro_cell : true;/s//is_macro_cell = true/' "$WORK/unparsed/cpr_slice_slow.lib"
expect unparsed "unparsed line"

# A model that is not there
copy no_fast_model
rm "$WORK/no_fast_model/cpr_slice_fast.lib"
expect no_fast_model "cannot read"

if [ $status -ne 0 ]; then
  echo "view check bad inputs: FAIL"
  exit 1
fi
echo "view check bad inputs: all as expected"
