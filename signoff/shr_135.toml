include = ["signoff/shr_135.limits.toml", "signoff/shr.sources.toml", "signoff/shr_common.toml", "signoff/shr_two_grades.toml", "signoff/shr_idle_fault.toml"]
design = "designs/shr_135.json"

# The grade's results folder; another run's with -D results=FOLDER
[vars]
results = "build/shr_135"
grade = "135"

[files]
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

# Power at full load: the sustained workload between the bench's load_start_ns and load_end_ns figures at 7.40 ns.
# The feed points are the crossings of the chip's TopMetal2 straps with the block's TopMetal1 straps.
[power]
workload = "test=workload"
from_ns = 185795
to_ns = 339811

# Hand-off views
# Release 1.1's views under views/release_1.1/shr_135/ against those that make views rebuilds from the same layout
[[rebuilt]]
committed = "views/release_1.1/shr_135/shr.lef"
built = "$results/views/shr.lef"

[[rebuilt]]
committed = "views/release_1.1/shr_135/*.lib"
built = "$results/views/*.lib"

[[rebuilt]]
committed = "views/release_1.1/shr_135/*.sdc"
built = "$results/views/*.sdc"
