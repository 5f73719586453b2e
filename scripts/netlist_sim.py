# Gate-level simulation of a netlist of shr with the kit's cell and SRAM models

import os
import shlex
import subprocess
import sys

# The design's macros, which make names in MACRO_MASTERS, else those of the 117.5 and 135 MHz grades
MACROS = tuple(os.environ.get("MACRO_MASTERS", "").split()) or (
    "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")


def fail(check, reason):
    print(f"FAIL  {check}: {reason}")
    sys.exit(1)


def environment_list(name, default):
    value = os.environ.get(name, "").split()
    return value or default


def simulator(check):
    # A simulator for netlists with the kit's cell models, four-state and without timing
    command = shlex.split(os.environ.get("NETLIST_SIM", ""))
    if not command:
        fail(check, "NETLIST_SIM names no simulator command")
    return command


def model_files(check):
    # The kit's models unless CELL_MODELS or SRAM_MODELS name others
    pdk = os.environ.get("PDK_ROOT", "")
    cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sram = os.environ.get("SRAM_DIR", f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram") + "/verilog"
    files = environment_list("CELL_MODELS", [f"{cells}/sg13g2_stdcell.v", f"{cells}/sg13g2_udp.v"])
    files += environment_list("SRAM_MODELS", [f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
                              + [f"{sram}/{macro}.v" for macro in MACROS])
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        fail(check, f"no model file {missing[0]}")
    return files


def run(check, work, sources, top, plusargs=(), log_name="sim.log"):
    """Runs one simulation from the project root and returns its output."""
    for name in sources:
        if not os.path.isfile(name):
            fail(check, f"no file {name}")
    file_list = os.path.join(work, f"{top}.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(name) for name in sources) + "\n")
    command = simulator(check) + ["-f", file_list, "--top", top] + list(plusargs)
    log = os.path.join(work, log_name)
    with open(log, "w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in command) + "\n")
        stream.flush()
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()
    if status != 0:
        tail = "\n".join(text.splitlines()[-15:])
        print(tail)
        fail(check, f"the simulator ended with status {status}, see {log}")
    return text
