# Parts of the configuration that every grade shares; each grade's file sets results and grade, and names its
# macros

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_request", "u_regs.core_ack"]
reason = "the APB request and its acknowledge are levels, each through a two-flop shr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_address", "u_apb.apb_write_data", "u_apb.apb_write"]
reason = "held in pclk registers from the start of a request until its acknowledge is seen low, and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data", "u_regs.core_error"]
reason = "held in core registers while the acknowledge is high, and taken by the APB side on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through shr_reset_sync in each domain that it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives every clear from the port and holds it steady around each capture"

# Ports that the specification's limits leave open
# Both resets are asynchronous and bounded by set_max_delay, so they take a driver alone.
[[timing.port]]
name = "core_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.3]
load_ff = 20

# Shift at 25 MHz: the test port's figures, and the functional ones for capture
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
load_ff = 20

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Faults
# Each fault damages the copy of a finished results folder, and its check runs there without rebuilding the layout.
[[fault]]
name = "outline_grown"
build = "make -s plant-fault FAULT_SCRIPT=tests/faults/grow_outline.tcl RESULTS_DIR=$results GRADE=$grade THREADS=1"
command = "make -s check-utilization NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "FAIL  utilization: "
needs = ["$results/final.odb"]

[[fault]]
name = "hit_queue_gates_bypassed"
build = "make -s plant-fault FAULT_SCRIPT=tests/faults/bypass_unit_gates.tcl RESULTS_DIR=$results GRADE=$grade THREADS=1"
command = "make -s check-gated_flops NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "behind a gate, at least 90% wanted"
needs = ["$results/final.odb"]

[[fault]]
name = "clock_branch_buffered"
build = "make -s plant-fault FAULT_SCRIPT=tests/faults/slow_clock_branch.tcl RESULTS_DIR=$results GRADE=$grade THREADS=1"
command = "make -s check-insertion_delay NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "is over 2.70 ns"
needs = ["$results/final.odb", "$results/final.spef"]

[[fault]]
name = "tvalid_without_reset"
build = "python3 tests/faults/untie_reset.py $results/final.v"
command = "make -s check-reset_xcheck NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "control output bits unknown after reset (m_axis_tvalid)"
needs = ["$results/final.v"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py $results/final.v $results/scan_chains.txt"
command = "make -s check-scan_shift NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "1 of 8 chains do not shift end to end"
needs = ["$results/final.v"]

[[fault]]
name = "template_macro_turned"
build = "python3 tests/faults/turn_macro.py $results/scan_stitch.def"
command = "make -s check-floorplan NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "FAIL  u_template1 orientation"
needs = ["$results/scan_stitch.def"]

[[fault]]
name = "apb_pin_on_south_edge"
build = "python3 tests/faults/move_pin.py $results/scan_stitch.def"
command = "make -s check-floorplan NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "apb_pready (planned north)"
needs = ["$results/scan_stitch.def"]
