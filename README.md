# Beryl-RCMC

Beryl-RCMC is the range cell migration correction and azimuth compression engine of a spaceborne SAR payload processor, built in IHP SG13G2 for 115 MHz at the slow corner. Corner-turned range-Doppler lines arrive on a 64-bit stream, a distributor deals them to four copies of a hardened partition (`rcmc_partition`), each of which interpolates its line at a migrating read position with a 6-tap sinc filter and multiplies it by a matched-filter reference, and a merger interleaves the four lines by range gate onto a credit-controlled output stream. The top level (`beryl_rcmc`) also holds the per-bin parameter SRAMs, an AXI4-Lite register port, a March C- memory BIST controller and an IEEE 1149.1 TAP. There are 18 SRAMs in all.

![Top after routing](runs/images/beryl_rcmc_eco.png)

The routed top: four partitions in a row along the south edge with 20.2 um channels, the strip along the north edge with the two parameter SRAMs at its west end, and the TopMetal2 supply straps across the die (run `grid_eco2`, the released top, `runs/eco_rounds.rst`).

## Status

The design is **not signed off**. Both levels are routed to GDS. Each level had a whole `signoff run` in every mode and corner of the locked limits:

- The partition: run `base` (commit 9bd7e81), finished (`runs/full_pass.rst`).
- The top: run `grid`, finished. Its drc ended in an error: the kernel killed KLayout's decks for want of memory (`runs/eco_rounds.rst`).

The released variants are `base` for the partition and `grid_eco2` for the top. `grid_eco2` is run `grid` after two ECO rounds with sign-off's parasitics. Every check but drc was run on it. The top's drc cannot finish on this machine: sign-off checks the top flat, and its extra-rules deck alone was killed at 44.6 GB of the machine's 47 GiB. Neither level passes. `signoff/pending` lists every open item with its figure, and the table below gives the main ones.

**RTL freeze** is declared at commit e2bbfe1: `rtl/` has not changed since, and a later RTL change needs a reason from a report, a review or a failing test. The outlines are fixed at the figures of the runs above (commit fe07c54): partition 862.08 x 1,251.18 um (1.0786 mm2), top 3,528.96 x 1,632.96 um (5.7627 mm2).

Figures below come from the runs named in the last column; `runs/runs.rst` lists them.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained throughput | at least 1.9 samples per cycle | 1.9864 | bench `test=workload` |
| Group period at steps 1.0 to 2.0 | no gate lost to bank conflicts | 2,062 cycles at every step | bench `test=steps` |
| Group latency, last line in to first beat out | at most 40 cycles | 28 to 31 cycles | bench `test=credits` and the other runs |
| Bench on RTL | every run passes | 10 of 10 runs pass at both levels | `signoff run --only bench` |
| Mutants, top | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `make ci` on a clean clone, RTL of commit e2bbfe1 |
| Mutants, partition | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | `make ci` on a clean clone, RTL of commit e2bbfe1 |
| Coverage, lines and branches | 90% each | top 98.4% and 98.0%, partition 98.4% and 96.6% | `make ci`, in CI on every landing |
| Partition outline | about 1.6:1 (plan 1.5:1) at 56% utilization | 862.1 x 1,251.2 um, 1.451:1, 56.7% | floorplan check, run `base` |
| Top outline | about 2.5:1 (plan 2.3:1), channels at most 25 um | 3,529.0 x 1,633.0 um, **2.16:1** (missed: the strip needs 366.7 um to route, `runs/top_strip.rst`), 20.2 um channels | floorplan check, run `grid` |
| Cells | about 85,000 placed (ceilings 36,000 per partition, 26,000 top) | partition 21,168 without buffers and ties (4 x 21,168 = 84,672); top 23,843 placed, buffers included | sign-off size check, runs `base` and `grid_eco2` |
| Setup after routing, slow corner | no negative slack in any mode | partition -2.735 ns (mixer output sum; ECO rounds reached -1.409 ns but are not released); top -0.095 ns in func, capture and mbist (2 endpoints, a partition output into the strip) | sign-off slack, runs `base` and `grid_eco2` (`runs/eco_rounds.rst`) |
| Hold after routing | no negative slack in any mode | partition +0.007 ns (fast); top -0.0007 ns (slow, 1 endpoint), met at the fast corner | sign-off slack, runs `base` and `grid_eco2` |
| Flat timing across the hierarchy | no negative slack | slow: setup -2.735 ns (inside a partition), -0.189 ns into and -0.197 ns out of the partitions; hold +0.090 ns; fast: setup +1.987 ns, hold +0.005 ns | `make check-flat-timing`, runs `base` and `grid_eco2` |
| Slew, capacitance, fanout | Liberty's limits | partition: at most 3 pins a corner; top: 28 pins over slew (partition outputs up the channels), 48 over capacitance | sign-off electrical, runs `base` and `grid_eco2` |
| Clocks | sign-off's clock slew and port skew | partition: clock slew 227 ps on 4 pins (passes in ECO round `eco3`, not released); top: port skew 0.72 ns on one register | sign-off clocks, runs `base` and `grid_eco2` |
| Static IR drop | 1.0% top, 0.6% partition, at the workload's power | partition 0.169% on VDD; top 0.49% on VDD, with the partitions drawing only what their views state | sign-off ir, runs `base` and `grid_eco2` |
| Current density | under 70% of the technology LEF limit at 1.25 times the workload | partition at most 0.242 (workload) and 0.216 (memory BIST) of that; top at most 0.597 and 0.520 | `scripts/current_density.py`, runs `base` and `grid_eco2` |
| DRC, LVS | clean | partition pass; top DRC cannot finish on this machine: sign-off's decks were killed for memory (the extra rules at 44.6 GB), and the front-end and well decks that finished found 0 markers (run `grid`); the stand-in `make check-top-drc` had not finished on `grid_eco2` (27 rules in 46 minutes); top LVS open until the partition is signed off | sign-off drc, lvs, `make check-top-drc` |
| Antennas, routing | clean | partition pass; top 268 antenna nets (the top repairs no antennas after routing), routing passes (0 opens, shorts or router markers) | sign-off antenna, routing, run `grid_eco2` |
| Memory BIST on the final netlist | passes through the TAP | passes at both levels | sign-off gatesim |
| Scan shift through every chain | every chain shifts | partition 8 of 8 chains, top 40 of 40 (8 top chains and 4 x 8 partition chains) on the final netlists | `make check-scan-shift`, runs `base` and `grid_eco2` |
| Control outputs after reset | none unknown | 11 of 11 known on the final netlists | `make check-reset-xcheck`, runs `base` and `grid_eco2` |

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `make ci`, which `.ci/run` calls on every landing: the model's self-test, the committed cases against their generator, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition synthesized and placed with the flow's and the floorplan checks, `signoff run --early` at both levels, and each own check against its bad case.

| Target | What it builds |
| --- | --- |
| `make partition top` | both levels through placement, the top on the partition's views |
| `make flow-all` | both levels from RTL to GDS and views |
| `make eco-top-grid VARIANT=v` | the top's channel straps added to variant v's final database, into variant v_grid |
| `make eco-round-partition`, `make eco-round-top` | one ECO round with sign-off's parasitics, from variant `ECO_FROM` to `ECO_TO` (`ECO_REROUTE=all` routes every net again) |
| `make top-release` | the top's two ECO rounds on its routed variant, into variant `VARIANT_eco2`, the top's release |
| `make signoff` | `flow-all`, then `signoff run` at each level and the project's own checks |
| `make signoff-top SIGNOFF_VARIANT=grid_eco2` | the top's whole sign-off run on the recorded release (without `SIGNOFF_VARIANT`, on `VARIANT_eco2`) |
| `make own-checks` | floorplan, SRAM-reset, scan shift, reset, flat timing and current-density checks on the sign-off runs' results, and the kit's DRC deck on the top in tiling mode (`make check-top-drc`, standing in for sign-off's drc at the top) |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make ci` | what CI runs |

`make signoff` has not yet been run end to end from a clean checkout. On this machine its top-level drc cannot finish (above). The recorded runs were made stage by stage on a machine with 15 cores and 48 GiB, flow stages on 8 threads: the partition took 38 minutes from synthesis to its views and 19.5 minutes for its whole sign-off run; the top took 8 minutes to place, 1 minute for its clock tree, 8.5 minutes for global routing, 25 minutes for detailed routing, 4 minutes for the grid ECO, report and GDS. Its whole sign-off run took 85 minutes, nearly all of it in drc, which ended in an error. Each ECO round on the top took 30 to 40 minutes to GDS, and sign-off without drc took 11 minutes. The stopped antenna reroute and the trials of `runs/top_strip.rst` are not counted.

`build/` is a link to a folder under `/var/cache` on the development machine and is not committed; a clean checkout starts with an empty one.

## Documents

`doc/` holds the specification (`specification.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review table (`design_review.rst`). `runs/` holds the table of runs and a record of each run that decided something.
