# Staircase decoder slice

include = "signoff/stc_slice.limits.toml"
design = "design.json"

# Proofs of survivors ran past their time-out on a loaded machine, which
# left equivalent mutants counted as survivors
patience = 3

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

# Scan ports in functional mode, at the channel budget of the core chains
# (chain 8 on pclk has 4.0 ns, which meets it)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# Clocks, resets and scan enable in every mode, and the functional ports
# in shift, whose budgets do not matter there
[[timing.port]]
name = "*"
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# The hardened partition, timed by the views of its own routed database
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

# The reset hold register, which rst_n clears without a clock edge. Its
# data input is the synchronized core reset, which is still low when rst_n
# rises, so the register needs no synchronizer of its own.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core_held_n*"]
modes = ["func"]
reason = "asynchronous clear of the reset hold register; its data input is the synchronized core reset, which is low whenever the clear is released, so the register cannot take a wrong value"

# The gate after that register: the memory hold and the partitions' reset.
# Only the fall of rst_n passes it, since the register is still cleared
# when rst_n rises.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_hd_gate*", "g_llr_gate*", "u_hd_ram_*", "u_llr_ram_*", "u_partition_*"]
modes = ["func"]
reason = "asynchronous assertion of the memory hold through the gate after the reset hold register: the fall closes the memory clock gates and the SRAM enables at once and starts the partitions' reset, whose boundary register takes it like a synchronizer's first stage within the reset length; the rise cannot pass, because the register is cleared while rst_n is low and takes the synchronized reset, still low, at the first edge after"

# Resets, each synchronized in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, each taken by a two-register reset synchronizer"

# In shift the synchronizers' inputs are cut by their scan muxes, and
# rst_n reaches the reset hold register and the gate after it
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core_held_n*", "g_hd_gate*", "g_llr_gate*", "u_hd_ram_*", "u_llr_ram_*", "u_partition_*"]
modes = ["shift"]
reason = "in shift rst_n reaches the clear pin of the reset hold register, which is in no chain, and through the gate after it the enables of the four memory clock gates, which scan_en opens, the six SRAM enables, which only stop writes of shift data that leave the contents undefined anyway, and the partitions' rst_n, which in each partition clears its own reset hold registers, also in no chain, and reaches its boundary reset register only through that register's scan mux, which takes chain data in shift; no register of a chain takes rst_n, so the shifted data does not depend on it"

# APB request and acknowledge, and the fields that they qualify
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge"]
reason = "toggle handshake between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_data", "response_data", "response_error"]
reason = "held stable while the handshake is pending and taken only on a synchronized toggle"

# Sweep of a presetn fall across an APB access, in a bench of its own
# since the released bench is locked
[[extra_bench]]
top = "stc_apb_reset_tb"
files = ["tb/stc_apb_reset_tb.sv"]
plusargs = ["+test=presetn_sweep"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after synthesis and the chains are stitched after global placement"

# Registers are word-aligned and take only bits 1 and 0 of the write
# data, so the byte offset and the upper write data are not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
    "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are word-aligned and use only bits 1 and 0 of the write data"

# Power is averaged over the part of the workload run in which the window
# holds eight channel blocks: from the phase at position 2 of pass 8 to the
# end of the phase that loads B(24), 5,032 cycles (power-window-1). Start-up,
# the stall before the flush and the flush itself are left out, because
# gated memory clocks make them read as savings.
[power]
from_ns = 2034.477
to_ns = 6507.925
