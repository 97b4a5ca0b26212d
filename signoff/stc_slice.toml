# Staircase decoder slice

include = "signoff/stc_slice.limits.toml"
design = "design.json"

[files]
synth = "build/stc_slice/synth.v"
odb = "build/stc_slice/final.odb"
gds = "build/stc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stc_slice.sdc"]

# The hardened partition, timed by the views of its own placed database
[[macro]]
name = "stc_partition"
lef = "build/stc_partition/views/stc_partition.lef"
gds = "build/stc_partition/final.gds"
lib = { slow = "build/stc_partition/views/stc_partition_slow.lib", typical = "build/stc_partition/views/stc_partition_typical.lib", fast = "build/stc_partition/views/stc_partition_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Resets, each synchronized in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, each taken by a two-register reset synchronizer"

# APB request and acknowledge, and the fields that they qualify
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_target.request", "u_apb_core.acknowledge"]
reason = "toggle handshake between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_target.request_write", "u_apb_target.request_address", "u_apb_target.request_data", "u_apb_core.response_data", "u_apb_core.response_error"]
reason = "held stable while the handshake is pending and taken only on a synchronized toggle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after synthesis and the chains are stitched after global placement"
