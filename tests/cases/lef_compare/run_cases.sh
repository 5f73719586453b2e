#!/usr/bin/env bash
# Known differences and broken files against the LEF comparison, each with its expected exit code and line
# Usage: run_cases.sh REFERENCE.lef SCRATCH_DIR

set -u
reference=${1:?usage: run_cases.sh REFERENCE.lef SCRATCH_DIR}
scratch=${2:?usage: run_cases.sh REFERENCE.lef SCRATCH_DIR}
here=$(cd "$(dirname "$0")" && pwd)
compare="$here/../../../scripts/lef_compare.py"
mkdir -p "$scratch"
failures=0

check() {
  local name=$1 expected_code=$2 expected_line=$3 file=$4
  local output code
  output=$(python3 "$compare" "$reference" "$file" 2>&1)
  code=$?
  if [ "$code" -eq "$expected_code" ] && grep -qF -- "$expected_line" <<< "$output"; then
    echo "ok    $name (exit $code)"
  else
    echo "FAIL  $name: exit $code, expected $expected_code with '$expected_line'"
    sed 's/^/      /' <<< "$output" | tail -n 5
    failures=$((failures + 1))
  fi
}

# Same file
check same 0 "LEF MATCH: 198 pins" "$reference"

# Number formatting only
sed -E -e "s/^(\s*SIZE [0-9.]+) BY 1341\.9 ;/\1 BY 1341.900 ;/" -e "s/RECT  0 604.28 0.72 604.48 ;/RECT 0.000 604.280 .72 604.48 ;/" "$reference" > "$scratch/reformatted.lef"
check reformatted 0 "LEF MATCH" "$scratch/reformatted.lef"

# Moved pin
python3 "$here/moved_pin.py" "$reference" "$scratch/moved.lef" > /dev/null
check moved_pin 1 "PIN s_axis_tvalid moved:" "$scratch/moved.lef"

# Pin on another layer
awk '/^  PIN s_axis_tvalid$/ {inside = 1} inside && /^      LAYER Metal3 ;$/ && !done {sub(/Metal3/, "Metal2"); done = 1}
     /^  END s_axis_tvalid$/ {inside = 0} {print}' "$reference" > "$scratch/layer.lef"
check layer 1 "PIN s_axis_tvalid layer changed: Metal3 RECT" "$scratch/layer.lef"

# Pin removed
sed '/^  PIN s_axis_tvalid$/,/^  END s_axis_tvalid$/d' "$reference" > "$scratch/removed.lef"
check removed 1 "PIN s_axis_tvalid missing" "$scratch/removed.lef"

# Pin added, reference and copy swapped
added_output=$(python3 "$compare" "$scratch/removed.lef" "$reference")
if [ $? -eq 1 ] && grep -qF "PIN s_axis_tvalid added" <<< "$added_output"; then
  echo "ok    added (exit 1)"
else
  echo "FAIL  added: the swapped comparison does not report the added pin with exit 1"
  failures=$((failures + 1))
fi

# Direction changed
sed '/^  PIN s_axis_tvalid$/,/^  END s_axis_tvalid$/s/DIRECTION INPUT/DIRECTION OUTPUT/' "$reference" > "$scratch/direction.lef"
check direction 1 "PIN s_axis_tvalid DIRECTION changed: INPUT -> OUTPUT" "$scratch/direction.lef"

# Outline changed
sed -E 's/^(\s*SIZE) 2012\.64 BY/\1 2014.64 BY/' "$reference" > "$scratch/size.lef"
check size 1 "SIZE changed: 2012.64 BY 1341.9 -> 2014.64 BY 1341.9" "$scratch/size.lef"

# Origin given
sed -E 's/^(\s*)CLASS BLOCK ;/&\n\1ORIGIN 0 2 ;/' "$reference" > "$scratch/origin.lef"
check origin 1 "ORIGIN changed: 0 0 -> 0 2" "$scratch/origin.lef"

# Broken files
head -n 1500 "$reference" > "$scratch/truncated.lef"
check truncated 2 "file ends inside PIN" "$scratch/truncated.lef"
sed '$d' "$reference" > "$scratch/no_end.lef"
check no_end_library 2 "no END LIBRARY" "$scratch/no_end.lef"
check unreadable 2 "cannot read" "$scratch/does_not_exist.lef"
sed '/^MACRO /,/^END shr$/d' "$reference" > "$scratch/no_macro.lef"
check no_macro 2 "no MACRO" "$scratch/no_macro.lef"
sed '0,/^        RECT /{/^        RECT /d}' "$reference" > "$scratch/no_shape.lef"
check no_shape 2 "has no RECT or POLYGON" "$scratch/no_shape.lef"
sed -E '0,/^    USE SIGNAL ;/s//    USE SIGNAL ;\n    TAPERRULE wide ;/' "$reference" > "$scratch/unparsed.lef"
check unparsed_line 2 "cannot parse 'TAPERRULE wide' inside PIN" "$scratch/unparsed.lef"

if [ "$failures" -ne 0 ]; then
  echo "$failures cases failed"
  exit 1
fi
echo "all cases passed"
