include = "signoff/ha_slice.limits.toml"
design = "designs/ha_slice.json"

[files]
synth = "build/ha_slice/synth/ha_slice.v"
def = "build/ha_slice/final/ha_slice.def"
gds = "build/ha_slice/final/ha_slice.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ha_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ha_slice.shift.sdc"]

# PORTS
# Both sides of the slice boundary are registered, so each side gets half the core period.

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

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
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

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
workload = "test=workload,seed=1"
