# Staircase decoder partition, ECO revision with skipped writeback

include = "signoff/stc_partition.limits.toml"
design = "$eco_design"

# The partition's bench (tb/stc_partition_bench.sv) holds the slice bench,
# which drives the partitions from the slice's ports, and the partition port
# bench, which drives one partition on its own ports with its ring looped
# back and reads its ring_next_rd_valid, which the slice's ports do not
# show. +bench=port selects the port bench. A bench has at most 12 runs,
# so the partition's are ten of the slice bench's twelve (not the two APB
# tests, apb_traffic and sweep_apb, which the slice level runs) and two
# seeds of the port bench.

# A run on another build of the ECO sets these with -D
[vars]
eco_design = "designs/stc_partition_eco.json"
eco_build = "build/eco/stc_partition"
base_build = "build/stc_partition"

# Proofs of survivors ran past their time-out on a loaded machine, which
# left equivalent mutants counted as survivors
patience = 3

# The ECO netlist is the revision's own synthesis, which the layout must
# match after the patch
[files]
synth = "$eco_build/synth.v"
odb = "$eco_build/final.odb"
gds = "$eco_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stc_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stc_partition.sdc"]

# Port budgets: every port is registered at the boundary. A path from
# the top gives 350 ps to the sender, 200 ps to the wires and 338.9 ps to
# the receiver. Every input is launched by a register whose
# clock-to-output at FF is at least 50 ps, and hold counts from 30 ps;
# the ring inputs count it from 45 ps, because each neighbour's ring
# outputs are held to leave at least 55 ps after the mean clock.
[[timing.port]]
name = "*"
input_ns = [0.045, 0.550]
output_ns = [0.0, 0.5389]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# The ring ports keep 250 ps in the sender and 150 ps in the receiver, so
# that the wrap link across the long arm has 488.9 ps. A ring output drives
# the wrap link's first stage, about 38 fF.
[[timing.port]]
name = "ring_*"
input_ns = [0.045, 0.7389]
output_ns = [-0.055, 0.6389]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 40

# A drain output drives the top's drain bus along the north band, up to
# 122 um to its first repeater, about 28 fF.
[[timing.port]]
name = "drain_*"
input_ns = [0.045, 0.550]
output_ns = [0.0, 0.5389]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 40

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.030, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Used only by the slice around the partition in the bench
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after synthesis and the chains are stitched after global placement"

# The column half's valid from the previous partition is compared with
# this partition's own schedule by an RTL assertion only, because both
# partitions follow the same phase command
[[allow]]
what = "unread_input"
names = ["ring_prev_rd_valid"]
reason = "read only by the RTL assertion that checks the ring schedule; the receiving partition follows its own sequencer"


# The ECO starts from the routed base partition, whose outline, pins and
# clock tree the requirements freeze
[frozen]
start = "$base_build/final.odb"
keep = ["outline", "pins", "ports", "clock_tree"]
except = ["u_decoder.skip_writeback_*"]
reason = "the four skip flags are new flops, which join existing clock leaves as sinks without a new tree cell"

# The requirements allow 200 cells added or moved in a partition
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 200

# Power is averaged over the part of the workload run in which the window
# holds eight channel blocks: from the phase at position 2 of pass 8 to the
# end of the phase that loads B(24), 5,032 cycles (power-window-1). Start-up,
# the stall before the flush and the flush itself are left out, because
# gated memory clocks make them read as savings.
[power]
from_ns = 2034.477
to_ns = 6507.925
