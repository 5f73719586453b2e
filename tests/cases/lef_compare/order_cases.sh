#!/usr/bin/env bash
# Pin order comparison of an abstract in a new outline against release 1.0's: the abstract itself must match,
# and copies with two pins exchanged or one pin on another layer must not
# Usage: order_cases.sh REFERENCE.lef ABSTRACT.lef SCRATCH_DIR

set -u
reference=${1:?usage: order_cases.sh REFERENCE.lef ABSTRACT.lef SCRATCH_DIR}
abstract=${2:?usage: order_cases.sh REFERENCE.lef ABSTRACT.lef SCRATCH_DIR}
scratch=${3:?usage: order_cases.sh REFERENCE.lef ABSTRACT.lef SCRATCH_DIR}
here=$(cd "$(dirname "$0")" && pwd)
compare="$here/../../../scripts/lef_compare.py"
mkdir -p "$scratch"
failures=0

check() {
  local name=$1 expected_code=$2 expected_line=$3 file=$4
  local output code
  output=$(python3 "$compare" --sides-and-order "$reference" "$file" 2>&1)
  code=$?
  if [ "$code" -eq "$expected_code" ] && grep -qF -- "$expected_line" <<< "$output"; then
    echo "ok    $name (exit $code)"
  else
    echo "FAIL  $name: exit $code, expected $expected_code with '$expected_line'"
    sed 's/^/      /' <<< "$output" | tail -n 5
    failures=$((failures + 1))
  fi
}

check abstract 0 "PIN ORDER MATCH: 196 signal pins" "$abstract"

# Two neighbours on the east side exchanged
python3 "$here/swap_pins.py" "$abstract" "m_axis_tdata[0]" "m_axis_tdata[5]" "$scratch/swapped.lef" > /dev/null
check swapped 1 "east side out of order" "$scratch/swapped.lef"

# Pin on another layer
awk '/^  PIN s_axis_tvalid$/ {inside = 1} inside && /^      LAYER Metal3 ;$/ && !done {sub(/Metal3/, "Metal2"); done = 1}
     /^  END s_axis_tvalid$/ {inside = 0} {print}' "$abstract" > "$scratch/layer.lef"
check layer 1 "PIN s_axis_tvalid layer changed: Metal3 -> Metal2" "$scratch/layer.lef"

# A north pin taken to the south side
python3 - "$abstract" "$scratch/side.lef" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", text)
height = size.group(2)
pin = re.search(r"^  PIN apb_pready\n.*?^  END apb_pready$", text, re.M | re.S).group(0)
rect = re.search(r"RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", pin)
x1, y1, x2, y2 = rect.groups()
low = float(y2) - float(y1)
moved = pin.replace(rect.group(0), f"RECT  {x1} 0 {x2} {low:.2f} ;")
open(sys.argv[2], "w").write(text.replace(pin, moved))
PYTHON
check side 1 "PIN apb_pready left the north side" "$scratch/side.lef"

if [ "$failures" -gt 0 ]; then
  echo "FAIL  lef order cases: $failures"
  exit 1
fi
echo "pass  lef order cases"
