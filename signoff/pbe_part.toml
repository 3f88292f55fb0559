include = "signoff/pbe_part.limits.toml"
design = "designs/pbe_part.json"

[files]
synth = "build/pbe_part/1_synth.v"
def = "build/pbe_part/final.def"
gds = "build/pbe_part/final.gds"

# PORT BUDGETS
# The partition's own, derived in doc/constraints.rst. Named entries come first, since the first
# entry that gives a key binds.
[[timing.port]]
name = "quad_control*"
modes = ["func"]
input_ns = [0.045, 0.750]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.600]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.860]

[[timing.port]]
name = "drain_*"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.045, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.045, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pbe_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbe_part_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# The staging buffers belong to the top, whose bench tests the partition.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"
