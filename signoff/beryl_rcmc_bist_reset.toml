include = "signoff/beryl_rcmc.limits.toml"
# release 1.3's top: release 1.2's top with the BIST command's end on a core
# reset, by ECO
name = "beryl_rcmc_1_3"
design = "build/eco/bist_reset/design.json"

# the top's layout holds four partitions and their SRAMs, so its decks and
# extraction take several times a partition's
patience = 3

# axi_aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

# the power workload: the bench's sustained run over its steady window; the
# BIST activity is run with -D workload=test=bist for the current-density check
[vars]
variant = "base_eco2_ant_tdo_bist"
# release 1.2's top, where the ECO starts
frozen = "base_eco2_ant_tdo"
# the partition's flow variant, whose views the top was built on
partition = "base"
workload = "test=workload"
window_start = "steady_start_ns"
window_end = "steady_end_ns"

# The kit's extra rules are left out, as at a release of over 10,000 cells
# ('signoff help decks'): at -j 1 their deck grew past 44 GB on the flat top
# and was killed for want of memory on this 47 GiB machine.
[decks]
extra_rules = false

[files]
synth = "build/eco/bist_reset/synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/beryl_rcmc/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/beryl_rcmc/$variant/6_final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/beryl_rcmc.sdc", "eco/tdo_enable/tdo_enable.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beryl_rcmc.sdc", "eco/tdo_enable/tdo_enable.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/beryl_rcmc.sdc", "eco/tdo_enable/tdo_enable.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/beryl_rcmc.sdc", "eco/tdo_enable/tdo_enable.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "rcmc_partition"
lef = "build/flow/results/ihp-sg13g2/rcmc_partition/$partition/rcmc_partition.lef"
gds = "build/flow/results/ihp-sg13g2/rcmc_partition/$partition/rcmc_partition.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/rcmc_partition/$partition/rcmc_partition_slow.lib", typical = "build/flow/results/ihp-sg13g2/rcmc_partition/$partition/rcmc_partition_typ.lib", fast = "build/flow/results/ihp-sg13g2/rcmc_partition/$partition/rcmc_partition_fast.lib" }

# the TDO output enable has the budget of jtag_tdo, 45% of TCK
[[timing.port]]
name = "jtag_tdo_en"
modes = ["func", "shift", "capture", "mbist"]
output_pct = [0.0, 45.0]

# scan ports, half the mission period each way
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# the stream and AXI4-Lite ports keep their mission budgets in shift mode
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# clock-domain crossings

# in capture mode every flop's reset comes from the rst_n pin, which the tester holds
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "u_test.u_tap.control"]
reason = "scan capture takes each flop's reset from the rst_n pin and holds the TAP static; the tester keeps both steady through capture"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset pin, asserted asynchronously and released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
to = ["u_axi_bridge.u_axi_reset_sync.stage1", "u_axi_bridge.u_axi_reset_sync.stage2"]
reason = "AXI reset pin, released by its synchronizer on axi_aclk"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_test.u_tap.u_reset_sync.stage1", "u_test.u_tap.u_reset_sync.stage2"]
reason = "TAP reset pin, released by its synchronizer on jtag_tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_mbist.answer_toggle", "u_test.u_mbist.lost_toggle", "u_test.u_tap.command_toggle", "u_test.u_tap.tap_reset"]
reason = "BIST command and answer toggles, the toggle for a command that a core reset ended, and the TAP reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_test.u_mbist.answer_fail", "u_test.u_mbist.answer_flags", "u_test.u_mbist.answer_refused"]
to = ["u_test.u_tap.dr_shift"]
reason = "BIST answer held frozen before its toggle is sent, captured by the TAP only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_test.u_tap.control"]
reason = "BIST command held in the TAP, taken by the core only after the synchronized command toggle"


# The ECO copies the cones of the TAP's outstanding flag and of five new
# registers from the patched RTL's synthesis, and removes the TAP's
# synchronizer of the core reset with the three cells that only it fed. The
# new registers join clock leaves and reset nets that have room.
[frozen]
start = "build/flow/results/ihp-sg13g2/beryl_rcmc/$frozen/6_final.odb"
keep = ["placement", "outline", "pins", "pin_order", "clock_tree"]
except = ["u_test.u_tap.lost_seen*", "u_test.u_tap.u_lost_sync.*", "u_test.u_mbist.lost_toggle*", "u_test.u_mbist.owed*",
          "u_test.u_tap.u_core_reset_sync.*", "hold15473", "_12065_", "_12067_"]
reason = "u_test.u_mbist.lost_toggle, u_test.u_mbist.owed, u_test.u_tap.lost_seen and the two stages of u_test.u_tap.u_lost_sync are the new registers, new sinks of the clock tree; the two stages of u_test.u_tap.u_core_reset_sync are removed, with hold15473, _12065_ and _12067_, which only they fed"

# the ECO's own targets, from the stage's trial on release 1.2's top of the
# release run: five registers, 54 cone gates and a buffer that keeps
# state[2] within the kit's fanout of 8; the 60 new nets, the 51 nets that
# change pins, four held nets that the router released beside markers and
# the five nets that go, which sign-off counts as rerouted
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
