include = "signoff/pbe_part_rf.limits.toml"
design = "designs/pbe_part_rf.json"

# The partition with register-file park stores is laid out from the derivative's RTL in its own
# folder.
[vars]
layout_dir = "build/pbe_part_rf"

[files]
synth = "$layout_dir/1_synth.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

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
# The park store's four register files and the tile banks.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# The render state copies and the staging buffers belong to the top, whose bench tests the
# partition.
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"
