# Beryl-RCMC

Beryl-RCMC is the range cell migration correction and azimuth compression engine of a spaceborne SAR payload processor, built in IHP SG13G2 for 115 MHz at the slow corner. Corner-turned range-Doppler lines arrive on a 64-bit stream, a distributor deals them to four copies of a hardened partition (`rcmc_partition`), each of which interpolates its line at a migrating read position with a 6-tap sinc filter and multiplies it by a matched-filter reference, and a merger interleaves the four lines by range gate onto a credit-controlled output stream. The top level (`beryl_rcmc`) also holds the per-bin parameter SRAMs, an AXI4-Lite register port, a March C- memory BIST controller and an IEEE 1149.1 TAP. There are 18 SRAMs in all.

![Top, placed](runs/images/beryl_rcmc_csa2_eco2_placement.png)

The top's release `csa2_eco2`: four partitions in a row along the south edge with 20.16 um channels, and the strip along the north edge with the two parameter SRAMs at its west end (`runs/top_release.rst`; routed: `runs/images/beryl_rcmc_csa2_eco2_routed.png`). The partition's own pictures are `runs/images/rcmc_partition_csa_eco_placement.png` and `_routed.png`.

## Status

The design is **not yet signed off from a clean checkout**. The partition's release `csa_eco` gives **SIGNOFF PASS** in a whole `signoff run`, again at commit 656adc4 with the new partition test (30 checks). The top's release is now `csa2_eco2_ant`: run `csa2`'s two ECO rounds (`csa2_eco2`, `runs/top_release.rst`), then an antenna stage that puts a diode beside each gate that still breaks the rule and routes those nets again with every other net's guides put back (`runs/top_antenna_stage.rst`). On run `csa2_eco2_ant5` that stage took the 39 antenna nets to 0, and the top's whole sign-off run then failed on nothing but the antenna check's pending row, which is now removed, and its record of endpoints, which was renewed (commit 8fcd0f0). `signoff/pending` lists every open item with its figure. One `make signoff` from a clean checkout has not yet run end to end.

Since the first full pass (partition run `base`, top release `grid_eco2`):

- The partition's arithmetic forms its products from Booth digits captured beside the coefficient and sine/cosine words and sums them in carry-save trees, with the carry-propagate add one stage later, at the same register edges and bit-exact (commit f573889, review rows DR-26 to DR-31). This is a change after RTL freeze, and its reason is the sign-off report of run `base` (-2.735 ns on the mixer's sum). `runs/carry_save.rst` records it.
- The flow's wire capacitance is fitted to sign-off's extraction, which was 15 to 23% higher on Metal2 to Metal4 and twice as high on Metal5 (`scripts/fit_wire_capacitance.py`). The partition's setup at global route now reads within 0.01 ns of sign-off on its worst path.
- The partition's outputs are sized for 100 fF of channel wire. Its views carry the scan arcs, which the top holds false in func and mbist. The top's late port registers change clock leaves with registers near the mean.
- The partition releases one ECO round that routes only the nets it touches.
- The top delays each partition's clock pin until the partition's flops meet the top registers' mean arrival, which took hold at the strip from -0.215 ns to a pass. It places diodes before global route at the inputs of long and port-driven nets (224 antenna nets to 38), its ECO rounds split nets that sign-off finds over their capacitance or slew limit, and a round that changes no net keeps its routing. The channel straps no longer break TopVia2 spacing, the taps lie on the manufacturing grid, and the top's sign-off takes the partition as a proven macro, so the top's drc passes in 18 minutes.
- New checks: the strict antenna deck on the top (`make check-top-antenna`), a unit testbench of the carry-save sums (`make check-booth-sum`), a bench at the partition's own pins with a group started just after a clear (`test=clear_preload`), a directed run on rounding boundaries (`test=rounding`) and the hand-off checks (`make handoff`, `make ir-em`).

Figures below come from the runs named in the last column (`runs/runs.rst` lists them).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained throughput | at least 1.9 samples per cycle | 1.9864 | bench `test=workload` |
| Group period at steps 1.0 to 2.0 | no gate lost to bank conflicts | 2,062 cycles at every step | bench `test=steps` |
| Group latency, last line in to first beat out | at most 40 cycles | 28 cycles | bench `test=credits` and the other runs |
| Bench on RTL | every run passes | every run passes at both levels, `test=rounding` and the partition's own-pin runs (`test=grp_len`, `test=clear_preload`) included | sign-off bench, partition run `csa_eco` and top run `csa2_eco2` |
| Mutants, top | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 (survivors traced in `runs/mutants.rst`) | top run `csa2_eco2` |
| Mutants, partition | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (`test=clear_preload` added; survivors traced in `runs/mutants.rst`) | partition run `csa_eco`, commit 656adc4 |
| Partition outline | about 1.6:1 (plan 1.5:1) at 56% utilization | 862.1 x 1,251.2 um, 1.451:1, 1.0786 mm2 (goal at most 1.079 mm2) | partition run `csa_eco` |
| Top outline | about 2.5:1 (plan 2.3:1), channels at most 25 um | 3,529.0 x 1,633.0 um, **2.16:1** (missed: the strip needs 366.7 um to route, `runs/top_strip.rst`), 5.7627 mm2 (goal at most 5.763 mm2), 20.2 um channels | top run `csa2` |
| Cells | about 85,000 placed for the whole design (ceilings 36,000 per partition, 26,000 top) | whole design 105,912 placed, 78,500 without buffers and ties (partition 21,627 and 16,757; top 19,404 and 11,472); 113,896 in the final databases, with 6,855 antenna diodes besides | `make cell-count VARIANT=csa2`, partition `csa`/`csa_eco`, top `csa2`/`csa2_eco2` |
| Setup after routing, slow corner | no negative slack in any mode | partition **+0.059 ns**; top **+0.094 ns** (+0.139 ns before the antenna stage) | sign-off slack, partition run `csa_eco`, top run `csa2_eco2_ant5` |
| Hold after routing | no negative slack in any mode | partition **+0.027 ns**; top **+0.028 ns** | sign-off slack, same runs |
| Flat timing across the hierarchy | no negative slack | slow: setup +0.059 ns (inside a partition), +1.003 ns into and +6.120 ns out of the partitions; hold +0.064 ns, +0.763 ns into and +0.154 ns out of the partitions; fast: setup +2.005 ns, hold +0.023 ns (out of the partitions) | `make check-flat-timing`, same runs |
| Slew, capacitance, fanout | Liberty's limits | both levels pass | sign-off electrical, same runs |
| Clocks | sign-off's clock slew and port skew | both levels pass (top port skew 0.376 ns against 0.5) | sign-off clocks, same runs |
| Static IR drop | 1.0% top, 0.6% partition, at the workload's power | partition 0.186% on VDD and 0.184% on VSS; top 0.556% (6.67 mV) with each partition drawing its own run's 36.05 mW, 183.65 mW in all | sign-off ir, same runs |
| IR drop and current density at 1.25 times the workload | drop within 2% per rail, density under 70% of the technology LEF limit | drop 0.99% VDD and 1.38% VSS summed over both levels, the top's own VSS share 1.21% over its 1.0% (estimate on the partition's abstract, partition run `base`, top run `grid_eco2`, `runs/handoff.rst`, not rerun on the release); density on the top's release at most 0.512 of the limit (Metal1 of VSS, workload) and 0.498 under memory BIST | `make ir-em` and `make check-current-density` |
| DRC, LVS | clean | both levels pass; the top's drc takes 18.5 minutes at `-j 4` without the kit's extra rules, as at a release, with the partitions proven by their own clean run | sign-off drc, lvs, partition run `csa_eco`, top runs `csa2` and `csa2_eco2` |
| Antennas, routing | clean | both levels pass: the top's 39 antenna nets of run `csa2_eco2` went to 0 in the antenna stage (`runs/top_antenna_stage.rst`); routing passes | sign-off antenna, routing, same runs |
| Memory BIST on the final netlist | passes through the TAP | passes at both levels | sign-off gatesim |
| Scan shift through every chain | every chain shifts | partition 8 of 8 chains, top 40 of 40 (8 top chains and 4 x 8 partition chains) on the final netlists | `make check-scan-shift`, same runs |
| Control outputs after reset | none unknown | 11 of 11 known on the final netlists | `make check-reset-xcheck`, same runs |

The project's own checks, on the partition's release `csa_eco` and the top's release `csa2_eco2` (with sign-off's results of those runs; the top's at commit 80b4410):

- Scan shift passes (8 of 8 and 40 of 40 chains), and so do the reset check (11 of 11 outputs known) and the SRAM-reset check.
- Flat timing passes at both corners (above).
- The floorplan check fails on the top's aspect ratio (2.161) and, on the partition, on its utilization (49.4% against 56% +-2, because the carry-save arithmetic took 12% of the cell area out of the outline fixed at freeze) and on one port register 103 um from its pin (against 100). Every other target passes.
- The strict antenna deck fails on the top's release: 456 markers over a ratio of 220, worst 607.0 (2,182 on run `csa`), as sign-off's antenna check does (39 nets).
- Current density passes at 1.25 times the power: on the partition's release at most 0.417 (workload) and 0.326 (memory BIST) of 70% of the technology LEF's limit, on the top's release 0.512 and 0.498.

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `make ci`, which `.ci/run` calls on every landing: the model's self-test, the committed cases against their generator, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition synthesized and placed with the flow's checks and the floorplan check (which must fail on exactly the two targets listed in `tests/floorplan_partition_misses`), `signoff run --early` at both levels, and each own check against its bad case.

| Target | What it builds |
| --- | --- |
| `make partition top` | both levels through placement, the top on the partition's views |
| `make flow-all` | both levels from RTL to GDS and views: the partition's flow variant, its one ECO round (`VARIANT_eco`, the partition's release, whose views the top reads), the top, its two ECO rounds and its antenna stage (`VARIANT_eco2_ant`, the top's release) |
| `make eco-round-partition`, `make eco-round-top` | one ECO round with sign-off's parasitics, from variant `ECO_FROM` to `ECO_TO`; when its repair changes a net it routes again the nets it touches and those on ports and macro pins (`ECO_REROUTE=all` routes every net again), and when it changes none it keeps the routing; the top's detailed router stops after 16 passes |
| `make top-release` | the top's two ECO rounds on its routed variant, into variant `VARIANT_eco2`, then the antenna stage (`make antenna-repair-top`, 5 threads) into `VARIANT_eco2_ant`, the top's release |
| `make signoff` | both levels rebuilt to GDS, `signoff run` at each level on its release (the partition's beside the top's flow, with the BIST power runs for the current-density check), and the project's own checks; every step runs, and the target fails at the end if any step failed |
| `make signoff-partition`, `make signoff-top` | the whole sign-off run of one level's release (`SIGNOFF_VARIANT` names another variant) |
| `make own-checks` | floorplan, SRAM-reset, scan shift, reset, flat timing, current density and the strict antenna deck on the sign-off runs' results |
| `make check-booth-sum` | the Booth digits and carry-save sums against exact arithmetic, in the design's three uses |
| `make handoff` | GDS, LEF with antenna values, Liberty by corner written a corner a session, netlists, SPEF by corner and SDC by mode of both levels in `build/handoff/`, with the LEF-against-GDS check and the views' arcs against routed timing |
| `make ir-em` | drop and current density per rail and layer at 1.25 times the workload and under memory BIST, in `build/handoff/ir_em/` (after `make signoff`, which writes the sign-off and BIST runs that it reads) |
| `make antenna-repair-top` | the antenna stage alone, from `ANTENNA_FROM` (default `VARIANT_eco2`) into `ANTENNA_TO`, on 5 threads |
| `make fit-wire-capacitance` | the wire capacitance per layer fitted to sign-off's extraction of each release |
| `make pictures-partition`, `make pictures-top`, `make cell-count` | the layout pictures in `runs/images/` and the cell count by class |
| `make eco-top-grid VARIANT=v` | the top's channel straps added to variant v's final database, into variant v_grid |
| `make ci` | what CI runs |

`make signoff` has not yet been run end to end from a clean checkout. A clean build of the partition at commit a44d5d2 repeated run `csa`'s routing marker for marker and was stopped there. The recorded runs were made stage by stage on a machine with 15 cores and 48 GiB, flow stages on 8 threads. The partition took 6 minutes from synthesis to global route, 33 minutes for detailed routing with its antenna rounds and 1 minute for its report and GDS (run `csa`); its ECO round took 35 to 60 minutes, most of it in the detailed router; its whole sign-off run took 18 to 24 minutes at 4 jobs. The top took 52 minutes from synthesis to GDS (run `csa2`), each of its ECO rounds about 25 minutes with sign-off's extraction, and its whole sign-off run 22 minutes at 8 jobs, drc included (run `csa2_eco2`). A whole `make signoff` should therefore take about three and a half hours.

`build/` is a link to a folder under `/var/cache` on the development machine and is not committed; a clean checkout starts with an empty one.

## Documents

`doc/` holds the specification (`specification.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review table (`design_review.rst`). `runs/` holds the table of runs and a record of each run that decided something.
