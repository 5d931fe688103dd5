# Beryl-RCMC

Beryl-RCMC is the range cell migration correction and azimuth compression engine of a spaceborne SAR payload processor, built in IHP SG13G2 for 115 MHz at the slow corner. Corner-turned range-Doppler lines arrive on a 64-bit stream, a distributor deals them to four copies of a hardened partition (`rcmc_partition`), each of which interpolates its line at a migrating read position with a 6-tap sinc filter and multiplies it by a matched-filter reference, and a merger interleaves the four lines by range gate onto a credit-controlled output stream. The top level (`beryl_rcmc`) also holds the per-bin parameter SRAMs, an AXI4-Lite register port, a March C- memory BIST controller and an IEEE 1149.1 TAP. There are 18 SRAMs in all.

![Release 1.2's top, routed](runs/images/beryl_rcmc_base_eco2_ant_tdo_routed.png)

Release 1.2's top, routed: four partitions in a row along the south edge with 20.16 um channels, and the strip along the north edge with the two parameter SRAMs at its west end.

## Release 1.2

Release 1.2, commit 9da9c53, adds the output `jtag_tdo_en`, the enable of a chip's three-state TDO buffer, high exactly while `jtag_tdo` carries shifted data (`doc/interface.rst`, section TDO and its enable). It is a functional ECO on release 1.1's routed top: a script (`eco/tdo_enable/eco.tcl`) adds one register, its three input gates, a fanout buffer and a port buffer beside the TAP's registers, places the new pin between `jtag_tdo` and `jtag_tms`, and routes only the 10 nets that it adds or that gain a pin. The partition and release 1.1's RTL, testbench and flow do not change, and the RTL and testbench changes are patches in `eco/tdo_enable/` that make applies to a copy.

**Release 1.2 is signed off.** One `make signoff SIGNOFF_RECORD=1` of commit 9da9c53 from a clean checkout with an empty `build/` rebuilt both levels and release 1.2's ECO in 3 hours 7 minutes and gave SIGNOFF PASS for the partition, for release 1.2's top and for release 1.1's top as rebuilt, held to its record (run `rel12`, `runs/release_1_2.rst`, section "Release run of commit 9da9c53"). `make handoff` and `make ir-em` then ran on its databases. The figures below come from that run.

| Target | Specification | Measured (run `rel12`) |
| --- | --- | --- |
| Sign-off | SIGNOFF PASS at every level | partition **SIGNOFF PASS** (28 passed); release 1.2's top **SIGNOFF PASS** (30 passed, `frozen` and the ECO's goals among them); release 1.1's top as rebuilt SIGNOFF PASS (30 passed, held to its record); `runs/signoff.csv` rewritten byte for byte as committed |
| ECO's own goals | cells moved 0, cells and nets from the trial | 6 cells added, 0 moved, 0 removed, 10 nets rerouted, +864.2 um of wire (2,859,008.7 to 2,859,873.0 um); every other net's wiring unchanged |
| Sustained throughput | at least 1.9 samples per cycle | 1.9864 |
| Group latency | at most 40 cycles | 28 cycles |
| Setup after routing, slow corner | no negative slack in any mode | partition +0.048 ns, top +0.067 ns; `jtag_tdo_en` +1.610 ns against its 45% budget |
| Hold after routing | no negative slack in any mode | partition +0.044 ns, top +0.030 ns |
| Clocks | sign-off's clock slew and port skew | clock slew 106.6 ps and 82.7 ps, port skew 0.074 ns and 0.234 ns |
| Static IR drop at the workload's power | 1.0% top, 0.6% partition | partition 0.208%, top 0.569% |
| IR drop and current density at 1.25 times the workload | drop within 2% per rail, density under 70% of the limit | drop summed over both levels 1.03% on VDD and 0.93% on VSS (0.98% and 0.91% under memory BIST); density at most 0.471 of `DCCURRENTDENSITY` (`make ir-em`); `make handoff` passes, with `jtag_tdo_en` in the LEF and its arc in each Liberty view |
| Cells | about 85,000 placed | 105,988 placed, 78,500 without buffers and ties (release 1.1's flow); the ECO adds 6 |
| Partition outline, utilization | about 1.6:1 at 56% | 862.08 x 1,251.18 um, 1.451:1; **49.7%** at placement (missed) |
| Top outline | about 2.5:1 | 3,528.96 x 1,632.96 um, **2.16:1** (missed) |
| DRC, LVS, antennas, routing | clean | both levels pass in sign-off (the top's drc without the kit's extra rules, as at a release of over 10,000 cells); the strict antenna deck finds 0 markers over 200 on release 1.2's GDS |
| Scan shift, reset | every chain shifts, no output unknown | 8 of 8 and 40 of 40 chains, the new register off the chains with the TAP's other 74 registers; 12 of 12 control outputs known on the patched RTL and on the ECO's netlist |
| Flat timing | no negative slack across the hierarchy | 8 of 8 runs pass (four modes at both corners), with the ECO's constraints |

## Release 1.3

Release 1.3 mends a fault of the memory BIST handshake: in releases up to 1.2 a core reset that begins and ends between two rising edges of TCK, as every reset does while TCK is stopped, leaves a BIST command outstanding in the TAP, which then ignores every later start until it passes through Test-Logic-Reset (`doc/design_review.rst`, DR-42; the Integration chapter gives the workaround for those releases). The core now toggles `lost_toggle` once for each command that a core reset ends without an answer, and the TAP clears its outstanding command on each change (`doc/specification.rst`, section Resets). It is a second functional ECO, on release 1.2's top: the patches are in `eco/bist_reset/`, and the stage (`eco/bist_reset/eco.tcl`) copies the cones of the changed and new registers from the patched RTL's synthesis, removes the TAP's synchronizer of the core reset with the logic that only it fed, and routes only the nets that change. The patched testbench adds `test=bist_core_reset`, whose four cases with TCK stopped or at 1 MHz fail on release 1.2's RTL and pass on release 1.3's.

**Release 1.3 is signed off.** One `make signoff SIGNOFF_RECORD=1` of commit a07a3b4 from a clean checkout with an empty `build/` rebuilt both levels and releases 1.2's and 1.3's ECOs in 3 hours 53 minutes and gave SIGNOFF PASS for the partition (28 passed), for release 1.3's top (30 passed) and for releases 1.1's and 1.2's tops as rebuilt, each held to its record (30 and 31 passed); `runs/signoff.csv` came out byte for byte as committed, and the stage gave run `r13b`'s figures exactly (run `rel13`, `runs/release_1_3.rst`, section "Release run of commit a07a3b4"). `make handoff` and `make ir-em` then passed on its databases (drop summed over both levels 1.03% on VDD and 0.93% on VSS at 1.25 times the workload, 0.98% and 0.91% under memory BIST; current density at most 0.471 of `DCCURRENTDENSITY`). Later commits change documents and project checks only.

| Target | Specification | Measured (run `rel13`, the release run; runs `r13dev` and `r13b` gave the same) |
| --- | --- | --- |
| Sign-off of release 1.3's top | SIGNOFF PASS | **SIGNOFF PASS** (30 passed, `frozen`, `crossings` and the ECO's goals among them) |
| ECO's own goals | cells moved 0, cells and nets from the trial | 60 cells added (5 registers, 54 cone gates, a fanout buffer), 5 removed, 0 moved, 120 nets rerouted (115 routed, 5 gone), +3,903 um of wire |
| BIST command after a core reset | taken whatever TCK does | `test=bist_core_reset` passes 5 of 5 cases (fails 4 of 5 on release 1.2's RTL) |
| Window read to output port | at most 12 cycles | 12 cycles over 1,220 gates (`make check-window-latency`, RTL only) |
| Setup and hold after routing | no negative slack in any mode | top +0.067 ns and +0.031 ns |
| Scan shift, reset, flat timing | as release 1.2 | 8 of 8 and 40 of 40 chains (78 flops off the chains, each with its reason); 12 of 12 outputs known; 8 of 8 flat timing runs |
| Strict antenna deck, current density | as release 1.2 | 0 markers over 200; current density passes |

Release 1.3's other figures are release 1.2's: throughput, latency, outline, utilization and the partition's sign-off do not change, and IR drop reads 0.569% with 183.49 mW.

What changed since release 1.2: the RTL and testbench patches in `eco/bist_reset/`, the ECO stage and its sign-off configuration (`signoff/beryl_rcmc_bist_reset.toml`, named `beryl_rcmc_1_3`, with a `[frozen]` table on release 1.2's top and goals from the trial), `make signoff` building release 1.3 on release 1.2 and signing off releases 1.1 and 1.2 as rebuilt, each held to its record, the own checks, hand-off and pictures reading release 1.3's top, and the project's check of the 12-cycle window-to-port bound (`make check-window-latency`, DR-43). The Interface, Specification and Integration chapters were corrected where they did not match the design and describe release 1.3.

Open (`signoff/pending`, `doc/integration.rst`, Known limitations):

- the 12-cycle bound from a bank's window read to the gate's second output beat is measured on RTL only, by the bench with its probe (`make check-window-latency`, 12 cycles in every run); sign-off's bench may not reach inside the design, and neither netlist keeps the sequencers and the merger, so no netlist is measured;
- the top's aspect ratio, 2.16:1 against about 2.5:1, since taller strips did not route globally (`runs/top_strip.rst`);
- the partition's utilization, 49.7% against 56%; with the present SRAM arrangement the core cannot be narrower than 818.4 um, which gives at most 53.4% (`doc/specification.rst`, section Aspect ratios);
- the four-state reset check runs TCK during reset, so it would pass an output register without its asynchronous clear whose input is known; the testbench's TRST in the middle of a shift covers that clear;
- mutant survivors as listed in `runs/mutants.rst`; survivor 8 (a BIST fail flag held at 0) is caught only by the project's own check `make check-bist-fault`, since sign-off's bench may place no SRAM fault.

## Earlier releases

- Release 1.1, commit 4d5eaba: antenna protection at the partition's inputs and the strict antenna deck at the kit's limit of 200; SIGNOFF PASS at both levels in one `make signoff` from a clean checkout (`runs/release_1_1.rst`).
- Release 1.0, commit 31d6375: the first release, SIGNOFF PASS at both levels in one `make signoff` from a clean checkout (`runs/release_1_0.rst`).

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Build

The test command is `make ci`, which `.ci/run` calls on every landing: the model's self-test, the committed cases against their generator, `signoff run --only lock,design,bench,coverage,mutants` at both levels, `signoff run --only lock,design,bench,coverage` on release 1.2's patched RTL and testbench and with mutants on release 1.3's, the window-to-port check on release 1.3's bench, the check of gate 0's delay after `grp_start` on the partition's own bench, the check that each of the 18 SRAMs' BIST fail flags reaches `MBIST_STATUS` under an injected fault, the partition synthesized and placed with the flow's checks and the floorplan check (which must fail on exactly the target listed in `tests/floorplan_partition_misses`), `signoff run --early` at both levels, and each own check against its bad case.

| Target | What it builds |
| --- | --- |
| `make signoff` | both levels rebuilt from RTL to GDS as released in 1.1, release 1.2's and release 1.3's ECOs on the top, `signoff run` on the partition, on release 1.1's and release 1.2's rebuilt tops (each held to its record) and on release 1.3's top, and the project's own checks on the partition and release 1.3's top; `SIGNOFF_RECORD=1` renews `runs/signoff.csv` from the partition's and release 1.3's runs |
| `make flow-all` | both levels from RTL to GDS and views as released in 1.1 (the partition's flow and two ECO rounds, the top's flow, two ECO rounds and antenna stage) |
| `make eco-sources`, `make eco-synth`, `make top-eco` | release 1.2's patched copy of the RTL and testbench in `build/eco/tdo_enable/`, its synthesis, and the ECO stage on release 1.1's top into variant `base_eco2_ant_tdo` |
| `make bist-reset-sources`, `make bist-reset-synth`, `make top-bist-reset` | release 1.3's patched copy in `build/eco/bist_reset/`, its synthesis, and the ECO stage on release 1.2's top into variant `base_eco2_ant_tdo_bist` |
| `make signoff-partition`, `make signoff-top`, `make signoff-top-previous`, `make signoff-top-frozen` | one sign-off run: the partition, release 1.3's top (`signoff/beryl_rcmc_bist_reset.toml`), release 1.2's top (`signoff/beryl_rcmc_tdo_enable.toml`) or release 1.1's top (`signoff/beryl_rcmc.toml`) |
| `make own-checks` | floorplan, SRAM-reset, scan shift, reset, flat timing (four modes at two corners), current density, the window-to-port bound and the strict antenna deck on the sign-off runs' results |
| `make handoff`, `make ir-em` | the hand-off views of the partition and release 1.3's top in `build/handoff/`, with their checks, and drop and current density at 1.25 times the power (after `make signoff`) |
| `make pictures-partition`, `make pictures-top`, `make pictures-eco`, `make pictures-bist-reset`, `make cell-count` | the layout pictures in `runs/images/` and the cell count by class |
| `make eco-round-partition`, `make eco-round-top`, `make antenna-repair-top` | one ECO round or the top's antenna stage alone, as the releases use them |
| `make ci` | what CI runs |

`make signoff` rebuilds every result from committed files. Flow stages run on 11 threads (`NUM_CORES`) and the ECO stages on 4 (`TDO_ENABLE_THREADS`, `BIST_RESET_THREADS`); results repeat at a fixed thread count. `build/` is a link to a folder under `/var/cache` on the development machine and is not committed, so a clean checkout starts with an empty one. Release 1.2's release run took 3 hours 7 minutes on the machine of this record (15 cores, 48 GiB); release 1.3 adds its stage, about 15 minutes, and one more sign-off of the top.

## Documents

`doc/` holds the specification (`specification.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review table (`design_review.rst`). `runs/` holds the table of runs and a record of each run that decided something.
