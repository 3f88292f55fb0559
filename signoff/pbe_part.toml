include = "signoff/pbe_part.limits.toml"
design = "designs/pbe_part.json"

[files]
synth = "build/pbe_part/1_synth.v"
def = "build/pbe_part/final.def"
gds = "build/pbe_part/final.gds"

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
