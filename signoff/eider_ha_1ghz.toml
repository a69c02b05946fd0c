# The 1 GHz grade of B0's top: B0's configuration with the grade's layout, constraints and limits, frozen
# against B0's final layout.
include = "signoff/eider_ha_1ghz.limits.toml"
design = "designs/eider_ha_1ghz.json"
patience = 2                   # the top holds about 110,000 cells with its slices

[vars]
final = "build/grade/layout/eider_ha/final"   # -D final=FOLDER judges a layout built elsewhere

[files]
synth = "build/grade/layout/eider_ha/synth/eider_ha.v"
def = "$final/eider_ha.def"
gds = "$final/eider_ha.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/eider_ha_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eider_ha_1ghz.shift.sdc"]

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

[[macro]]
name = "ha_slice"
lef = "build/grade/layout/ha_slice/abstract/ha_slice.lef"
gds = "build/grade/layout/ha_slice/final/ha_slice.gds"
lib = { slow = "build/grade/layout/ha_slice/abstract/ha_slice_slow.lib", typical = "build/grade/layout/ha_slice/abstract/ha_slice_typical.lib", fast = "build/grade/layout/ha_slice/abstract/ha_slice_fast.lib" }
report = "build/signoff/ha_slice_1ghz/report.json"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# CROSSINGS
# Every entry matches a bound in both modes' constraints (set_max_delay -ignore_clock_latency with
# set_false_path -hold).

[[crossing]]
scheme = "synchroniser"
from = ["u_request_crossing.write_gray*", "u_request_crossing.read_gray*",
        "u_record_crossing.write_gray*", "u_record_crossing.read_gray*"]
reason = "Gray pointers of the request crossing (core to mc) and of the read-data record crossing (mc to core), each into a two-flop ha_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_data_sender.freed_gray*"]
reason = "write-data buffer pointers: each slice's Gray count of lines sent on mcwd_, into a two-flop ha_sync on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_link.core_request*", "u_mc_link.state*"]
reason = "reset handshake: the core side's request and the MC side's two-bit state code, levels into two-flop ha_sync; the core side takes the code only after three equal samples"

[[crossing]]
scheme = "qualified"
from = ["u_request_crossing.entry*", "u_record_crossing.entry*"]
reason = "FIFO words of the two crossings, read through the reader's pointer only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mc_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through ha_reset_sync in their own domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mc_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are on no scan chain, so shift sees the same two-flop release as functional mode"

# POWER
# The SoC feeds the block through points on its M9 straps (the integration notes' source model): each
# rail has a point every 21.6 um across the die, on every second strap of the rail, and every 43.2 um
# along it. The strap positions follow the floorplan of the 385.02 x 192.51 um die.
[power]
sources.VDD = [
    ["M9", 7.74, 10.8], ["M9", 7.74, 54.0], ["M9", 7.74, 97.2], ["M9", 7.74, 140.4], ["M9", 7.74, 183.6],
    ["M9", 29.34, 10.8], ["M9", 29.34, 54.0], ["M9", 29.34, 97.2], ["M9", 29.34, 140.4], ["M9", 29.34, 183.6],
    ["M9", 50.94, 10.8], ["M9", 50.94, 54.0], ["M9", 50.94, 97.2], ["M9", 50.94, 140.4], ["M9", 50.94, 183.6],
    ["M9", 72.54, 10.8], ["M9", 72.54, 54.0], ["M9", 72.54, 97.2], ["M9", 72.54, 140.4], ["M9", 72.54, 183.6],
    ["M9", 94.14, 10.8], ["M9", 94.14, 54.0], ["M9", 94.14, 97.2], ["M9", 94.14, 140.4], ["M9", 94.14, 183.6],
    ["M9", 115.74, 10.8], ["M9", 115.74, 54.0], ["M9", 115.74, 97.2], ["M9", 115.74, 140.4], ["M9", 115.74, 183.6],
    ["M9", 137.34, 10.8], ["M9", 137.34, 54.0], ["M9", 137.34, 97.2], ["M9", 137.34, 140.4], ["M9", 137.34, 183.6],
    ["M9", 158.94, 10.8], ["M9", 158.94, 54.0], ["M9", 158.94, 97.2], ["M9", 158.94, 140.4], ["M9", 158.94, 183.6],
    ["M9", 180.54, 10.8], ["M9", 180.54, 54.0], ["M9", 180.54, 97.2], ["M9", 180.54, 140.4], ["M9", 180.54, 183.6],
    ["M9", 202.14, 10.8], ["M9", 202.14, 54.0], ["M9", 202.14, 97.2], ["M9", 202.14, 140.4], ["M9", 202.14, 183.6],
    ["M9", 223.74, 10.8], ["M9", 223.74, 54.0], ["M9", 223.74, 97.2], ["M9", 223.74, 140.4], ["M9", 223.74, 183.6],
    ["M9", 245.34, 10.8], ["M9", 245.34, 54.0], ["M9", 245.34, 97.2], ["M9", 245.34, 140.4], ["M9", 245.34, 183.6],
    ["M9", 266.94, 10.8], ["M9", 266.94, 54.0], ["M9", 266.94, 97.2], ["M9", 266.94, 140.4], ["M9", 266.94, 183.6],
    ["M9", 288.54, 10.8], ["M9", 288.54, 54.0], ["M9", 288.54, 97.2], ["M9", 288.54, 140.4], ["M9", 288.54, 183.6],
    ["M9", 310.14, 10.8], ["M9", 310.14, 54.0], ["M9", 310.14, 97.2], ["M9", 310.14, 140.4], ["M9", 310.14, 183.6],
    ["M9", 331.74, 10.8], ["M9", 331.74, 54.0], ["M9", 331.74, 97.2], ["M9", 331.74, 140.4], ["M9", 331.74, 183.6],
    ["M9", 353.34, 10.8], ["M9", 353.34, 54.0], ["M9", 353.34, 97.2], ["M9", 353.34, 140.4], ["M9", 353.34, 183.6],
    ["M9", 374.94, 10.8], ["M9", 374.94, 54.0], ["M9", 374.94, 97.2], ["M9", 374.94, 140.4], ["M9", 374.94, 183.6],
]
sources.VSS = [
    ["M9", 4.54, 10.8], ["M9", 4.54, 54.0], ["M9", 4.54, 97.2], ["M9", 4.54, 140.4], ["M9", 4.54, 183.6],
    ["M9", 26.14, 10.8], ["M9", 26.14, 54.0], ["M9", 26.14, 97.2], ["M9", 26.14, 140.4], ["M9", 26.14, 183.6],
    ["M9", 47.74, 10.8], ["M9", 47.74, 54.0], ["M9", 47.74, 97.2], ["M9", 47.74, 140.4], ["M9", 47.74, 183.6],
    ["M9", 69.34, 10.8], ["M9", 69.34, 54.0], ["M9", 69.34, 97.2], ["M9", 69.34, 140.4], ["M9", 69.34, 183.6],
    ["M9", 90.94, 10.8], ["M9", 90.94, 54.0], ["M9", 90.94, 97.2], ["M9", 90.94, 140.4], ["M9", 90.94, 183.6],
    ["M9", 112.54, 10.8], ["M9", 112.54, 54.0], ["M9", 112.54, 97.2], ["M9", 112.54, 140.4], ["M9", 112.54, 183.6],
    ["M9", 134.14, 10.8], ["M9", 134.14, 54.0], ["M9", 134.14, 97.2], ["M9", 134.14, 140.4], ["M9", 134.14, 183.6],
    ["M9", 155.74, 10.8], ["M9", 155.74, 54.0], ["M9", 155.74, 97.2], ["M9", 155.74, 140.4], ["M9", 155.74, 183.6],
    ["M9", 177.34, 10.8], ["M9", 177.34, 54.0], ["M9", 177.34, 97.2], ["M9", 177.34, 140.4], ["M9", 177.34, 183.6],
    ["M9", 198.94, 10.8], ["M9", 198.94, 54.0], ["M9", 198.94, 97.2], ["M9", 198.94, 140.4], ["M9", 198.94, 183.6],
    ["M9", 220.54, 10.8], ["M9", 220.54, 54.0], ["M9", 220.54, 97.2], ["M9", 220.54, 140.4], ["M9", 220.54, 183.6],
    ["M9", 242.14, 10.8], ["M9", 242.14, 54.0], ["M9", 242.14, 97.2], ["M9", 242.14, 140.4], ["M9", 242.14, 183.6],
    ["M9", 263.74, 10.8], ["M9", 263.74, 54.0], ["M9", 263.74, 97.2], ["M9", 263.74, 140.4], ["M9", 263.74, 183.6],
    ["M9", 285.34, 10.8], ["M9", 285.34, 54.0], ["M9", 285.34, 97.2], ["M9", 285.34, 140.4], ["M9", 285.34, 183.6],
    ["M9", 306.94, 10.8], ["M9", 306.94, 54.0], ["M9", 306.94, 97.2], ["M9", 306.94, 140.4], ["M9", 306.94, 183.6],
    ["M9", 328.54, 10.8], ["M9", 328.54, 54.0], ["M9", 328.54, 97.2], ["M9", 328.54, 140.4], ["M9", 328.54, 183.6],
    ["M9", 350.14, 10.8], ["M9", 350.14, 54.0], ["M9", 350.14, 97.2], ["M9", 350.14, 140.4], ["M9", 350.14, 183.6],
    ["M9", 371.74, 10.8], ["M9", 371.74, 54.0], ["M9", 371.74, 97.2], ["M9", 371.74, 140.4], ["M9", 371.74, 183.6],
]

# FROZEN
# The grade is laid out in B0's frame: its floorplan stage reads B0's final layout of this level for
# outline, rows, pins, macros, taps and grid, and places and routes every standard cell of B0's netlist anew.

[frozen]
start = "build/b0/layout/eider_ha/final/eider_ha.def"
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
