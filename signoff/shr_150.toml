include = ["signoff/shr_150.limits.toml", "signoff/shr_150.sources.toml", "signoff/shr_common.toml"]
design = "designs/shr_150.json"

# The 150 MHz derivative (release 4.0), laid out from rtl/ in its configuration with pairs of 256-word macros;
# another run's folder with -D results=FOLDER. Its outline comes from its frozen RTL (specification, section
# 150 MHz outline), with release 1.0's grid pitch and offsets and the chip's feed points over it.
[vars]
results = "build/shr_150"
grade = "150"

[files]
synth = "$results/synth/shr.v"
def = "$results/final.def"
gds = "$results/final.gds"

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The shift enable's budget, from the mean clock arrival; 2 ns less than at the other grades, so that its copy
# timed against the other clock meets the crossing bound (constraints/shr_scan_enable_150.sdc)
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.3]
driver = "sg13g2_buf_2"

# Modes, each read after the grade's core period; the shift mode with the derivative's shift-enable budget
[[mode]]
name = "func"
sdc = ["constraints/grade_150.sdc", "constraints/shr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_150.sdc", "constraints/shr_scan_enable_150.sdc", "constraints/shr_shift.sdc"]

# Core reset pulses shorter than a cycle in scan mode, swept across the corner-turn bank hand-over. The locked
# bench holds scan_mode low, where the reset synchronizer stretches every pulse over two edges.
[[extra_bench]]
top = "hand_over_pulse_tb"
files = ["tb/shr_model.sv", "tests/cases/hand_over_pulse/hand_over_pulse_tb.sv"]
plusargs = ["+sweep=hand_over"]

# Candidate columns without a hit while the reader is held back mid-bank and the next event's walk clears its
# map, and common modes that change from group to group and event to event under columns across two groups
[[extra_bench]]
top = "candidates_tb"
files = ["tb/shr_model.sv", "tb/shr_tb.sv", "tests/cases/candidates/candidates_tb.sv"]
plusargs = ["+case=held_tails +bench", "+case=cm_steps +bench"]

# Power at full load, set as in release 2.0's configuration: the sustained workload between the bench's
# load_start_ns and load_end_ns figures, taken by name, at the typical corner, with the macros from their own
# Liberty
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Crossings that release 2.0's RTL adds to those of every grade
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_stage2"]
modes = ["func"]
reason = "the core's synchronized reset clears the APB slave's core-reset synchronizer at once, and its release is seen through that synchronizer's two pclk flops"

# Planted faults of the own checks that release 2.0's layout settings add to those of every grade, with the
# derivative's bank 0 macro of the lower half
[[fault]]
name = "unit_gates_stuck_on"
build = "python3 tests/faults/stick_gate_enable.py $results/final.v ct_read ct_write hit_queue fit_result cluster zero_suppress common_mode pedestal output fit_lane0 fit_lane1 fit_lane2 fit_lane3"
command = "make -s check-power_ratio NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "over 15%"
needs = ["$results/final.v", "$results/final.spef"]

[[fault]]
name = "ct_bank0_select_reset_again"
build = "python3 tests/faults/reset_macro_select.py $results/final.v u_ct_bank0.u_macro_low"
command = "make -s check-macro_input_resets NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "1 asynchronously reset registers in their fan-in"
needs = ["$results/final.v"]

# A pair macro's enable is its half of the select, so the flop nearest to it is an address flop whose unknown
# value the low select masks after reset (run s150-4). The fault takes the first template memory, whose enable
# comes from its select alone.
[[fault]]
name = "template0_enable_unknown"
build = "python3 tests/faults/unknown_macro_enable.py $results/final.v u_template0.u_macro"
command = "make -s check-reset_xcheck NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "u_template0.u_macro/A_MEN unknown"
needs = ["$results/final.v"]

[[fault]]
name = "hit_queue_flop_clock_tied"
build = "make -s plant-fault FAULT_SCRIPT=tests/faults/tie_flop_clock.tcl RESULTS_DIR=$results GRADE=$grade THREADS=1"
command = "make -s check-gated_flops NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "flops outside the spare cells have the clock tied to a constant"
needs = ["$results/final.odb"]

[[fault]]
name = "apb_spare_covered"
build = "make -s plant-fault FAULT_SCRIPT=tests/faults/spare_covered.tcl RESULTS_DIR=$results GRADE=$grade THREADS=1"
command = "make -s check-spare_access NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "shut in: spare_apb_nand2_1 (Y, A, B)"
needs = ["$results/final.odb"]
