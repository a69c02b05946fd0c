include = "signoff/eider_ha.limits.toml"
design = "design.json"

[files]
synth = "build/eider_ha/synth/eider_ha.v"
def = "build/eider_ha/final/eider_ha.def"
gds = "build/eider_ha/final/eider_ha.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/eider_ha.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eider_ha.shift.sdc"]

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

[[macro]]
name = "ha_slice"
lef = "build/ha_slice/abstract/ha_slice.lef"
gds = "build/ha_slice/final/ha_slice.gds"
lib = { slow = "build/ha_slice/abstract/ha_slice_slow.lib", typical = "build/ha_slice/abstract/ha_slice_typical.lib", fast = "build/ha_slice/abstract/ha_slice_fast.lib" }
report = "build/signoff/ha_slice/report.json"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
