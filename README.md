# Beryl-RCMC

Beryl-RCMC is the range cell migration correction and azimuth compression engine of a spaceborne SAR payload processor, built in IHP SG13G2 for 115 MHz at the slow corner. Corner-turned range-Doppler lines arrive on a 64-bit stream, a distributor deals them to four copies of a hardened partition (`rcmc_partition`), each of which interpolates its line at a migrating read position with a 6-tap sinc filter and multiplies it by a matched-filter reference, and a merger interleaves the four lines by range gate onto a credit-controlled output stream. The top level (`beryl_rcmc`) also holds the per-bin parameter SRAMs, an AXI4-Lite register port, a March C- memory BIST controller and an IEEE 1149.1 TAP. There are 18 SRAMs in all.

![Release 1.2's top, routed](runs/images/beryl_rcmc_base_eco2_ant_tdo_routed.png)

Release 1.2's top, routed: four partitions in a row along the south edge with 20.16 um channels, and the strip along the north edge with the two parameter SRAMs at its west end.

## Release 1.2

Release 1.2 adds the output `jtag_tdo_en`, the enable of a chip's three-state TDO buffer, high exactly while `jtag_tdo` carries shifted data (`doc/interface.rst`, section TDO and its enable). It is the block's first functional ECO. A script on release 1.1's routed top (`eco/tdo_enable/eco.tcl`) adds one register, its three input gates, a fanout buffer and a port buffer beside the TAP's registers, places the new pin between `jtag_tdo` and `jtag_tms`, and routes only the 10 nets that it adds or that gain a pin. The partition and release 1.1's RTL, testbench and flow do not change, and the RTL and testbench changes are patches in `eco/tdo_enable/` that make applies to a copy.

**Release 1.2 is not released.** Its sign-off passed on a development run, but no `make signoff` of its commit has run from an empty `build/`. In this session a clean `make signoff` of release 1.1's commit 8d73acd rebuilt both levels in 4 hours 40 minutes, and the ECO stage, the ECO's sign-off and the own checks then ran on its databases from a second checkout, by the steps of `make top-eco` and `make signoff` (run `r12dev`, `runs/release_1_2.rst`). The figures below come from that run.

| Target | Specification | Measured (run `r12dev`) |
| --- | --- | --- |
| Sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS (29 passed); release 1.2's top **SIGNOFF PASS** (30 passed, `frozen` and the ECO's goals among them); release 1.1's top as rebuilt SIGNOFF PASS (30 passed), every recorded figure equal to release 1.1's release run |
| ECO's own goals | cells moved 0, cells and nets from the trial | 6 cells added, 0 moved, 0 removed, 10 nets rerouted, +864.2 um of wire (2,859,008.7 to 2,859,873.0 um); every other net's wiring unchanged |
| Sustained throughput | at least 1.9 samples per cycle | 1.9864 |
| Group latency | at most 40 cycles | 28 cycles |
| Setup after routing, slow corner | no negative slack in any mode | partition +0.048 ns, top +0.067 ns; `jtag_tdo_en` +1.610 ns against its 45% budget |
| Hold after routing | no negative slack in any mode | partition +0.044 ns, top +0.030 ns |
| Clocks | sign-off's clock slew and port skew | clock slew 106.6 ps and 82.7 ps, port skew 0.074 ns and 0.234 ns |
| Static IR drop at the workload's power | 1.0% top, 0.6% partition | partition 0.208%, top 0.569% |
| IR drop and current density at 1.25 times the workload | drop within 2% per rail, density under 70% of the limit | drop summed over both levels 1.03% on VDD and 0.93% on VSS; density at most 0.471 of `DCCURRENTDENSITY` (`make ir-em`); `make handoff` passes, with `jtag_tdo_en` in the LEF and its arc in each Liberty view |
| Cells | about 85,000 placed | 105,988 placed, 78,500 without buffers and ties (release 1.1's flow); the ECO adds 6 |
| Partition outline, utilization | about 1.6:1 at 56% | 862.08 x 1,251.18 um, 1.451:1; **49.7%** at placement (missed) |
| Top outline | about 2.5:1 | 3,528.96 x 1,632.96 um, **2.16:1** (missed) |
| DRC, LVS, antennas, routing | clean | both levels pass in sign-off (the top's drc without the kit's extra rules, as at a release of over 10,000 cells); the strict antenna deck finds 0 markers over 200 on release 1.2's GDS |
| Scan shift, reset | every chain shifts, no output unknown | 8 of 8 and 40 of 40 chains, the new register off the chains with the TAP's other 74 registers; 12 of 12 control outputs known on the patched RTL and on the ECO's netlist |
| Flat timing | no negative slack across the hierarchy | 8 of 8 runs pass (four modes at both corners), with the ECO's constraints |

What changed since release 1.1: the port `jtag_tdo_en` with its 45% budget (`eco/tdo_enable/tdo_enable.sdc`, read after the frozen SDC by every reader of release 1.2's top), the ECO stage and its own sign-off configuration (`signoff/beryl_rcmc_tdo_enable.toml`, named `beryl_rcmc_1_2`, with a `[frozen]` table on release 1.1's top and goals on cells and nets), the patched testbench's checks of the enable at every falling edge of TCK, the reset check on the new output, the scan check's list of flops off the chains with their reasons, and the own checks, hand-off and pictures reading release 1.2's top.

Open (`signoff/pending`, `doc/integration.rst`, Known limitations):

- the release run: one `make signoff` of the release commit from an empty `build/`, then `make handoff` and `make ir-em` on its databases;
- the top's aspect ratio, 2.16:1 against about 2.5:1, since taller strips did not route globally (`runs/top_strip.rst`);
- the partition's utilization, 49.7% against 56%; with the present SRAM arrangement the core cannot be narrower than 818.4 um, which gives at most 53.4% (`doc/specification.rst`, section Aspect ratios);
- the four-state reset check runs TCK during reset, so it would pass an output register without its asynchronous clear whose input is known; the testbench's TRST in the middle of a shift covers that clear;
- mutant survivors as listed in `runs/mutants.rst`.

## Earlier releases

- Release 1.1, commit 4d5eaba: antenna protection at the partition's inputs and the strict antenna deck at the kit's limit of 200; SIGNOFF PASS at both levels in one `make signoff` from a clean checkout (`runs/release_1_1.rst`).
- Release 1.0, commit 31d6375: the first release, SIGNOFF PASS at both levels in one `make signoff` from a clean checkout (`runs/release_1_0.rst`).

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Build

The test command is `make ci`, which `.ci/run` calls on every landing: the model's self-test, the committed cases against their generator, `signoff run --only lock,design,bench,coverage,mutants` at both levels, `signoff run --only lock,design,bench,coverage` on release 1.2's patched RTL and testbench, the partition synthesized and placed with the flow's checks and the floorplan check (which must fail on exactly the target listed in `tests/floorplan_partition_misses`), `signoff run --early` at both levels, and each own check against its bad case.

| Target | What it builds |
| --- | --- |
| `make signoff` | both levels rebuilt from RTL to GDS as released in 1.1, release 1.2's ECO on the top, `signoff run` on the partition, on release 1.1's rebuilt top (held to its record) and on release 1.2's top, and the project's own checks on the partition and release 1.2's top; `SIGNOFF_RECORD=1` renews `runs/signoff.csv` from the partition's and release 1.2's runs |
| `make flow-all` | both levels from RTL to GDS and views as released in 1.1 (the partition's flow and two ECO rounds, the top's flow, two ECO rounds and antenna stage) |
| `make eco-sources`, `make eco-synth`, `make top-eco` | release 1.2's patched copy of the RTL and testbench in `build/eco/tdo_enable/`, its synthesis, and the ECO stage on release 1.1's top into variant `base_eco2_ant_tdo` |
| `make signoff-partition`, `make signoff-top`, `make signoff-top-frozen` | one sign-off run: the partition, release 1.2's top (`signoff/beryl_rcmc_tdo_enable.toml`) or release 1.1's top (`signoff/beryl_rcmc.toml`) |
| `make own-checks` | floorplan, SRAM-reset, scan shift, reset, flat timing (four modes at two corners), current density and the strict antenna deck on the sign-off runs' results |
| `make handoff`, `make ir-em` | the hand-off views of the partition and release 1.2's top in `build/handoff/`, with their checks, and drop and current density at 1.25 times the power (after `make signoff`) |
| `make pictures-partition`, `make pictures-top`, `make pictures-eco`, `make cell-count` | the layout pictures in `runs/images/` and the cell count by class |
| `make eco-round-partition`, `make eco-round-top`, `make antenna-repair-top` | one ECO round or the top's antenna stage alone, as the releases use them |
| `make ci` | what CI runs |

`make signoff` rebuilds every result from committed files. Flow stages run on 11 threads (`NUM_CORES`) and the ECO stage on 4 (`TDO_ENABLE_THREADS`); results repeat at a fixed thread count. `build/` is a link to a folder under `/var/cache` on the development machine and is not committed, so a clean checkout starts with an empty one.

## Documents

`doc/` holds the specification (`specification.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review table (`design_review.rst`). `runs/` holds the table of runs and a record of each run that decided something.
