include = "signoff/menorca_pbe_rf.limits.toml"
design = "designs/menorca_pbe_rf.json"

# The top with register-file park stores is laid out from the derivative's RTL around four copies
# of the derivative's routed partition. An early run made before the partition's three timing
# views exist points part_timing elsewhere.
[vars]
part_timing = "build/pbe_part_rf"
part_layout = "build/pbe_part_rf"
layout_dir = "build/menorca_pbe_rf"

[files]
synth = "$layout_dir/1_synth.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/menorca_pbe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/menorca_pbe_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

# The park store's register files and the tile banks sit inside the partitions.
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

# Four copies of the derivative's partition, seen through the views of its layout, which are
# named after its configuration and hold the module pbe_part.
[[macro]]
name = "pbe_part"
lef = "$part_layout/pbe_part_rf.lef"
gds = "$part_layout/final.gds"
lib = { slow = "$part_timing/pbe_part_rf_slow.lib", typical = "$part_timing/pbe_part_rf_typical.lib", fast = "$part_timing/pbe_part_rf_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins; each is released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift every flop behind the synchronizers takes its scan input, so the reset reaches no capture"

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp", "l2_awlen"]
reason = "the register slave answers every access with OKAY, and every L2 burst has 16 beats, as the interface note specifies"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the interface note ignores address bits 1 and 0"
