include = ["signoff/shr_135.limits.toml", "signoff/shr.sources.toml", "signoff/shr_common.toml", "signoff/shr_two_grades.toml", "signoff/shr_idle_fault.toml", "signoff/shr_135_eco_frozen.toml"]
design = "designs/shr_135_eco.json"

# The ECO's results folder; another run's with -D results=FOLDER
[vars]
results = "build/shr_135_eco"
grade = "135"

[files]
# The resynthesized netlist of the patched RTL
synth = "$results/synth/shr.v"
def = "$results/final.def"
gds = "$results/final.gds"

# Modes, each read after the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/grade_135.sdc", "constraints/shr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_135.sdc", "constraints/shr_shift.sdc"]

# Power at full load: the sustained workload between the bench's load_start_ns and load_end_ns figures, taken
# by name, since a table write with four wait states moves them at 117.5 MHz.
# The feed points are the crossings of the chip's TopMetal2 straps with the block's TopMetal1 straps.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Hand-off views
# Release 1.2's views under views/release_1.2/shr_135/ against those that make views rebuilds from the same layout
[[rebuilt]]
committed = "views/release_1.2/shr_135/shr.lef"
built = "$results/views/shr.lef"

[[rebuilt]]
committed = "views/release_1.2/shr_135/*.lib"
built = "$results/views/*.lib"

[[rebuilt]]
committed = "views/release_1.2/shr_135/*.sdc"
built = "$results/views/*.sdc"

# ECO targets
# No start cell moves or changes its size. The edits add the patched registers' logic, its repair buffers, the
# macro clock trims and 288 spare cells with a tie cell each, and remove the gates that the patch leaves without
# loads.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "nets_rerouted"
max = 1500

# Planted faults of the ECO's own checks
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
