# The 1 GHz grade of B0's slice: B0's configuration with the grade's layout, constraints and limits, frozen
# against B0's final layout.
include = "signoff/ha_slice_1ghz.limits.toml"
design = "designs/ha_slice_1ghz.json"

[files]
synth = "build/grade/layout/ha_slice/synth/ha_slice.v"
def = "build/grade/layout/ha_slice/final/ha_slice.def"
gds = "build/grade/layout/ha_slice/final/ha_slice.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ha_slice_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ha_slice.shift.sdc"]         # shift keeps B0's 10 ns clock and budgets

# PORTS
# Both sides of the slice boundary are registered, so each side gets half the core period.

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MACROS

[[macro]]
name = "fakeregfile_64x64"
model = ["build/b0/src/rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/b0/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/b0/src/rtl/macros/fakeram7_64x256.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# POWER
# The top-level testbench's workload gives the activity. The slice is fed over its M6 straps, its
# supply pins, where the top's M7 straps join it from above.

[power]
mode = "func"
workload = "test=workload,seed=1,cases=cases"   # B0's bench reads its case files from the folder it was given

# FROZEN
# The grade is laid out in B0's frame: its floorplan stage reads B0's final layout of this level for
# outline, rows, pins, macros, taps and grid, and places and routes every standard cell of B0's netlist anew.

[frozen]
start = "build/b0/layout/ha_slice/final/ha_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade keeps B0's outline, pins and their order; macro places and the grid are held by the project's comparison with B0"

# B0 GOALS
# The cancel phase of the bench's workload run (Eider-HA plan, section Revision B0, Goals).

[[goal]]
figure = "bench_cancel_candidates"
min = 128

[[goal]]
figure = "cancels_beyond_candidates"
value = "bench_cancels_sent - bench_cancel_candidates"
max = 0

[[goal]]
figure = "cancels_effective_beyond_sent"
value = "bench_cancels_effective - bench_cancels_sent"
max = 0

[[goal]]
figure = "candidates_not_cancelled"
value = "bench_cancel_candidates - bench_cancels_effective"
max = 0

# FAULTS
# A slots unit that flags the wrong tag for cancel must fail the bench (design review, B3).

[[fault]]
patch = "tests/faults/b0_cancel_wrong_slot.patch"
fails = "bench"
