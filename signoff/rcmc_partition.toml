include = "signoff/rcmc_partition.limits.toml"
design = "designs/rcmc_partition.json"

# the power workload: the bench's sustained run over its steady window; the
# BIST activity is run with -D workload=test=bist for the current-density check
[vars]
variant = "base"
workload = "test=workload"
window_start = "steady_start_ns"
window_end = "steady_end_ns"

[files]
synth = "build/flow/results/ihp-sg13g2/rcmc_partition/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rcmc_partition/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rcmc_partition/$variant/6_final.gds"

[power]
workload = "$workload"
mode = "func"
from_ns = "$window_start"
to_ns = "$window_end"

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# the partition at its own pins, for what the top never drives there: grp_len
# changing after grp_start, and a group started just after a grp_clear
[[extra_bench]]
top = "rcmc_partition_tb"
files = ["tb/rcmc_partition_tb.sv"]
plusargs = ["+test=grp_len", "+test=clear_preload"]

# Synthesis recodes the gate sequencer's state machine one-hot and merges
# registers of equal next state, such as each BIST fail flag with its
# checker's, and the register matching pairs neither (run csa: 19 of the
# RTL's registers without a partner, every difference through them)
[[retimed]]
registers = ["bist_fail*", "sample_valid", "coef_addr*", "u_bist.u_check_*.read_delay*", "u_sequencer.state*", "u_sequencer.stage_valid*", "u_sequencer.position*", "u_sequencer.preload_bank*", "u_sequencer.preload_zero*", "u_sequencer.gate_second"]
reason = "synthesis recodes the gate sequencer's state machine one-hot and merges registers of equal next state, which the register matching does not pair"

[[mode]]
name = "func"
sdc = ["constraints/rcmc_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcmc_partition.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rcmc_partition.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rcmc_partition.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the partition's own port budgets: the top's strip register and wire take
# 6.4 ns, reset and scan controls 4.0 ns, because they fan out across the block
[[timing.port]]
name = ["rst_n", "scan_en", "scan_mode"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
