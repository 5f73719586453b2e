#!/usr/bin/env bash
# Core reset run of the locked testbench across core periods
# Usage: sweep.sh OUT_DIR [RTL_DIR], from the project root, with CLOCK_GATE_MODEL and SRAM_MODELS set as the
# Makefile's bench target has them. NO_REBUILD=1 runs the binary already in OUT_DIR.

set -u -o pipefail
out_dir=${1:?usage: sweep.sh OUT_DIR [RTL_DIR]}
rtl_dir=${2:-rtl}
threads=${THREADS:-3}
: "${CLOCK_GATE_MODEL:?CLOCK_GATE_MODEL is not set}"
: "${SRAM_MODELS:?SRAM_MODELS is not set}"

# Sources from design.json
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') || exit 1
read -r -a rtl_files < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
read -r -a bench_files < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
rtl_files=("${rtl_files[@]/#rtl\//$rtl_dir/}")
for file in $SRAM_MODELS "${rtl_files[@]}" "${bench_files[@]}"; do
  [ -f "$file" ] || { echo "core reset sweep: missing source $file"; exit 1; }
done

# Bench
binary=$out_dir/obj/$top
mkdir -p "$out_dir"
if [ "${NO_REBUILD:-0}" != 1 ]; then
  rm -rf "$out_dir/obj"
  echo "$CLOCK_GATE_MODEL" > "$out_dir/clock_gate.sv"
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module "$top" -Mdir "$out_dir/obj" -o "$top" \
    "$out_dir/clock_gate.sv" $SRAM_MODELS "${rtl_files[@]}" "${bench_files[@]}" > "$out_dir/build.log" 2>&1 \
    || { grep -m 20 %Error "$out_dir/build.log"; echo "core reset sweep: the build failed ($out_dir/build.log)"; exit 1; }
fi
[ -x "$binary" ] || { echo "core reset sweep: no bench binary $binary"; exit 1; }

# Runs
# 7.40 and 8.51 are the grades' own periods and must pass. The others are recorded, since some meet limits of
# the bench that the verification page explains.
periods=($(LC_ALL=C seq -f %.1f 7.0 0.1 9.6) 7.40 8.51)
must_pass=" 7.40 8.51 "
passed=0
broken=0
for period in "${periods[@]}"; do
  log=$out_dir/core_reset_$period.log
  timeout 600 "$binary" +test=core_reset +period_ns="$period" < /dev/null > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ -z "$last" ]; then
    echo "FAIL  $period ns: the log has no final line (exit status $status)"
    broken=1
  elif [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $period ns"
    passed=$((passed + 1))
    continue
  else
    [ "$status" -eq 124 ] && last="timed out after 600 s"
    echo "FAIL  $period ns: $(grep -m 1 -E 'BENCH FAIL|Error' "$log" || echo "$last")"
  fi
  [[ $must_pass == *" $period "* ]] && broken=1
done

echo "$passed of ${#periods[@]} periods pass, logs in $out_dir"
if [ "$broken" -ne 0 ]; then
  echo "core reset sweep failed: a grade's own period failed or a log has no final line"
  exit 1
fi
