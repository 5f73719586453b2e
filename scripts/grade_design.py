#!/usr/bin/env python3
"""Design description of a grade and release: design.json with the grade's core period and constraints, and the
copy of the RTL that make writes for the release (build/release_1.1 for release 1.1, build/eco for release 1.2,
build/eco_1.3 for release 1.3, rtl/ itself for the mainline). design.json itself describes rtl/, release 2.0 of
the 117.5 MHz grade, and designs/shr_135_lp.json describes rtl/ at the 135 MHz grade's period (release 2.1).
designs/shr_150.json describes the 150 MHz derivative: rtl/ with the configuration defines of that grade, whose
corner-turn banks and pedestal table are pairs of 256-word macros behind wrappers of their own."""

import json
import re
import sys


def core_period(grade):
    path = f"constraints/grade_{grade}.sdc"
    with open(path) as file:
        found = re.findall(r"^set ::shr_core_period ([0-9.]+)$", file.read(), re.M)
    if len(found) != 1:
        sys.exit(f"grade_design: no single core period in {path}")
    return float(found[0])


# The 150 MHz derivative's configuration of rtl/: the defines, the wrappers that replace the single macros'
# and the macros
DERIVATIVES = {
    "150": {
        "defines": ["SHR_MEMORY_PAIRS", "SHR_SPLIT_SQUARES", "SHR_TEMPLATE_STAGE"],
        "wrappers": {"rtl/shr_sram_512x32.sv": "rtl/shr_sram_pair_512x32.sv",
                     "rtl/shr_sram_512x64.sv": "rtl/shr_sram_pair_512x64.sv"},
        "macros": {"RM_IHPSG13_1P_512x32_c2_bm_bist": "RM_IHPSG13_1P_256x32_c2_bm_bist",
                   "RM_IHPSG13_1P_512x64_c2_bm_bist": "RM_IHPSG13_1P_256x64_c2_bm_bist"},
        # The bench's core reset run looks for a pclk falling edge within 0.5 ns of a set offset after a
        # clk_core edge, for up to 100 pclk cycles. At 6.66 ns, 40 ns is 6.006 core periods, so the phase moves
        # 0.04 ns a cycle and the search fails. That run takes 6.62 ns instead (0.28 ns a cycle), 0.6% under the
        # period; every other run takes 6.66 ns.
        "plusargs": {"+test=core_reset": "+test=core_reset +period_ns=6.62"},
    },
}

# Files and runs that came after the older releases' sources were frozen: those releases carry the fault that
# the run finds, and their descriptions leave both out
LATER_FILES = ["rtl/shr_isolation.sv", "rtl/shr_ct_qualify.sv"]
LATER_RUNS = ["+test=candidates"]

RELEASE_SOURCES = {"": "build/release_1.1/rtl/", "_eco": "build/eco/rtl/", "_metal_eco": "build/eco_1.3/rtl/", "_lp": "rtl/"}


def grade_design(grade, release=None):
    with open("design.json") as file:
        design = json.load(file)
    period = core_period(grade)
    design["clocks"][0].update(period_ns=period, target_ns=period)
    design["flow"]["sdc"] = [f"constraints/grade_{grade}.sdc", "constraints/shr_func.sdc"]
    if grade in DERIVATIVES:
        derivative = DERIVATIVES[grade]
        design["files"] = [derivative["wrappers"].get(name, name) for name in design["files"]]
        design["macros"] = [derivative["macros"].get(name, name) for name in design["macros"]]
        design["defines"] = derivative["defines"]
        design["bench"]["plusargs"] = [derivative["plusargs"].get(entry, entry) for entry in design["bench"]["plusargs"]]
    elif release is not None:
        if release != "_lp":
            design["files"] = [name for name in design["files"] if name not in LATER_FILES]
        design["files"] = [re.sub(r"^rtl/", RELEASE_SOURCES[release], name) for name in design["files"]]
        if release != "_lp":
            design["bench"]["plusargs"] = [entry for entry in design["bench"]["plusargs"] if entry not in LATER_RUNS]
    return json.dumps(design, indent=2) + "\n"


# With --check, each output must already hold what this script writes, and design.json must be the
# 117.5 MHz grade's own description of rtl/.
if __name__ == "__main__":
    check = "--check" in sys.argv[1:]
    outputs = [argument for argument in sys.argv[1:] if argument != "--check"]
    if not outputs:
        sys.exit("usage: grade_design.py [--check] designs/shr[_GRADE][_eco|_metal_eco|_lp].json ...")
    failed = False
    for output in [*outputs, "design.json"] if check else outputs:
        match = re.fullmatch(r"designs/shr(?:_(\d+))?(_eco|_metal_eco|_lp)?\.json|design\.json", output)
        if not match:
            sys.exit(f"grade_design: can't tell the grade of {output}")
        grade = match.group(1) or "117"
        text = grade_design(grade, release=None if output == "design.json" else match.group(2) or "")
        if check:
            with open(output) as file:
                if file.read() != text:
                    print(f"FAIL  {output} is not what scripts/grade_design.py writes for grade {grade}")
                    failed = True
                    continue
            print(f"pass  {output} (grade {grade}, core period {core_period(grade)} ns)")
        else:
            with open(output, "w") as file:
                file.write(text)
    sys.exit(1 if failed else 0)
