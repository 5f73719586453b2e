# Planted fault of the idle-power check on the layouts of releases 1.1 to 1.3, whose clock tree makes one stuck
# unit gate enough to break the idle target; release 2.0's configuration has one of its own
[[fault]]
name = "ct_read_gate_stuck_on"
build = "python3 tests/faults/stick_gate_enable.py $results/final.v"
command = "make -s check-power_ratio NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "over 15%"
needs = ["$results/final.v", "$results/final.spef"]
