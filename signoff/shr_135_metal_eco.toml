include = ["signoff/shr_135.limits.toml", "signoff/shr.sources.toml", "signoff/shr_common.toml", "signoff/shr_two_grades.toml", "signoff/shr_idle_fault.toml"]
design = "designs/shr_135_metal_eco.json"

# The ECO's results folder; another run's with -D results=FOLDER
[vars]
results = "build/shr_135_metal_eco"
grade = "135"

[files]
# The resynthesized netlist of the twice-patched RTL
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
# The views released under views/release_1.3/shr_135/ against those that make views rebuilds from the same layout
[[rebuilt]]
committed = "views/release_1.3/shr_135/shr.lef"
built = "$results/views/shr.lef"

[[rebuilt]]
committed = "views/release_1.3/shr_135/*.lib"
built = "$results/views/*.lib"

[[rebuilt]]
committed = "views/release_1.3/shr_135/*.sdc"
built = "$results/views/*.sdc"

# Metal-only ECO
# The start is release 1.2's routed and filled layout of the grade. The ECO rewires existing gates and spare
# cells, so every cell stays as it was, fill cells too. The touched nets are routed on Metal2 and Metal3 alone,
# and no other net is redrawn, so five masks change: Metal1 and Via1 for the pin vias that the new wires land
# on and the removed wires left, Metal2 and Metal3 for the wires, and Via2 between them. The eight layers from
# Via3 up are held.
[frozen]
start = "build/shr_135_eco/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets whose pins change: the new AND's output and inputs, its spares' tie nets and the freed gate's net
[[goal]]
figure = "nets_rerouted"
max = 10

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

[[fault]]
name = "hit_queue_flop_clock_tied"
build = "make -s plant-fault FAULT_SCRIPT=tests/faults/tie_flop_clock.tcl RESULTS_DIR=$results GRADE=$grade THREADS=1"
command = "make -s check-gated_flops NO_REBUILD=1 RESULTS_DIR=$results GRADE=$grade THREADS=1"
says = "flops outside the spare cells have the clock tied to a constant"
needs = ["$results/final.odb"]
