#!/bin/bash
# Equivalence of a netlist of shr with its RTL, by eqcheck
# Usage: tools/equiv.sh NETLIST WORK_DIR RTL_FILES..
# NETLIST is a Verilog netlist, or a laypnr database (.odb) whose netlist is written first. HINTS names a
# folder of synthesis hints, and SCAN=1 takes the scan outputs off both sides for a stitched netlist.

set -euo pipefail

netlist=$1
work=$2
shift 2
root=$(pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
threads=${THREADS:-4}

libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
# MACROS and DEFINES, where make gives them, name the design's macros and its RTL configuration defines
macros=${MACROS:-RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
for macro in $macros; do
    libraries+=("$sram/lib/${macro}_slow_1p08V_125C.lib")
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference from the RTL
reference_options=()
for library in "${libraries[@]}"; do
    reference_options+=(--lib "$library")
done
if [ "${SCAN:-0}" = 1 ]; then
    reference_options+=(--remove-port scan_out)
fi
for define in ${DEFINES:-}; do
    reference_options+=(-D "$define")
done
gatesyn ref --top shr "${reference_options[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# An x in the reference lets the netlist take any value there
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the reference holds x (see in/findings.txt), so the job takes golden_x: dont_care"
fi

# Netlist
case "$netlist" in
    *.odb)
        ODB_IN="$netlist" NETLIST_OUT="$work/in/net.v" laypnr -exit -no_splash -threads "$threads" "$root/tools/write_netlist.tcl" \
            < /dev/null > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 1; }
        ;;
    *)
        cp "$netlist" "$work/in/net.v"
        ;;
esac
if [ "${SCAN:-0}" = 1 ]; then
    python3 "$root/tools/drop_port.py" scan_out "$work/in/net.v"
fi

hints=""
if [ -n "${HINTS:-}" ]; then
    cp -r "$HINTS" "$work/in/hints"
    hints="'in/hints'"
fi

quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@HINTS@|$hints|" -e "s|@THREADS@|$threads|" \
    "$root/tools/equiv.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" eqcheck.log run.log 2>/dev/null | tail -1 || true
if [ $status -ne 0 ]; then
    echo "equiv: eqcheck ended with $status (0 equivalent, 1 not, 2 no answer); see $work/eqcheck.log"
fi
exit $status
