include = ["signoff/shr_lp.limits.toml", "signoff/shr.sources.toml", "signoff/shr_common.toml", "signoff/shr_two_grades.toml"]
design = "design.json"

# Release 2.0 of the 117.5 MHz grade, laid out from rtl/; another run's folder with -D results=FOLDER
[vars]
results = "build/shr_lp"
grade = "117"

[files]
synth = "$results/synth/shr.v"
def = "$results/final.def"
gds = "$results/final.gds"

# Modes, each read after the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/grade_117.sdc", "constraints/shr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_117.sdc", "constraints/shr_shift.sdc"]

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

# Power at full load, set as in release 1.3's configuration so that the figures compare: the sustained workload
# between the bench's load_start_ns and load_end_ns figures, taken by name, at the typical corner, with the
# macros from their own Liberty. The feed points are the crossings of the chip's TopMetal2 straps with the
# block's TopMetal1 straps.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Hand-off views
# The views released under views/ against those that make views rebuilds from the same layout
[[rebuilt]]
committed = "views/shr.lef"
built = "$results/views/shr.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$results/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$results/views/*.sdc"

# Crossings that release 2.0 adds to those of every grade
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_stage2"]
modes = ["func"]
reason = "the core's synchronized reset clears the APB slave's core-reset synchronizer at once, and its release is seen through that synchronizer's two pclk flops"

# Planted faults of the own checks that release 2.0 adds to those of every grade
# Release 2.0's tree is light enough that one unit gate stuck on, the fault of the earlier releases, leaves
# idle power under its target, so every unit gate's enable is stuck on here.
[[fault]]
name = "unit_gates_stuck_on"
build = "python3 tests/faults/stick_gate_enable.py $results/final.v ct_read ct_write hit_queue fit_result cluster zero_suppress common_mode pedestal output fit_lane0 fit_lane1 fit_lane2 fit_lane3"
command = "make -s check-power_ratio NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "over 15%"
needs = ["$results/final.v", "$results/final.spef"]

[[fault]]
name = "ct_bank0_select_reset_again"
build = "python3 tests/faults/reset_macro_select.py $results/final.v"
command = "make -s check-macro_input_resets NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "1 asynchronously reset registers in their fan-in"
needs = ["$results/final.v"]

[[fault]]
name = "ct_bank0_enable_unknown"
build = "python3 tests/faults/unknown_macro_enable.py $results/final.v"
command = "make -s check-reset_xcheck NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "u_ct_bank0.u_macro/A_MEN unknown"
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
