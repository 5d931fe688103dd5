# Beryl-RCMC

Beryl-RCMC is the range cell migration correction and azimuth compression engine of a spaceborne SAR payload processor, built in IHP SG13G2 for 115 MHz at the slow corner. Corner-turned range-Doppler lines arrive on a 64-bit stream, a distributor deals them to four copies of a hardened partition (`rcmc_partition`), each of which interpolates its line at a migrating read position with a 6-tap sinc filter and multiplies it by a matched-filter reference, and a merger interleaves the four lines by range gate onto a credit-controlled output stream. The top level (`beryl_rcmc`) also holds the per-bin parameter SRAMs, an AXI4-Lite register port, a March C- memory BIST controller and an IEEE 1149.1 TAP. There are 18 SRAMs in all.

![Top, placed](runs/images/beryl_rcmc_csa2_eco2_ant_placement.png)

Release 1.1's top, placed and routed, is `runs/images/beryl_rcmc_base_eco2_ant_placement.png` and `_routed.png`, and its partition's `runs/images/rcmc_partition_base_eco2_placement.png`, `_routed.png` and `_north_edge.png`. The top as released in 1.0: four partitions in a row along the south edge with 20.16 um channels, and the strip along the north edge with the two parameter SRAMs at its west end (run `csa2_eco2_ant`, whose figures the release run repeats; routed: `runs/images/beryl_rcmc_csa2_eco2_ant_routed.png`). The partition's pictures are `runs/images/rcmc_partition_csa_eco_placement.png` and `_routed.png`.

## Release 1.1

Release 1.1 protects the partition's inputs against antenna damage and holds the checks to the kit's antenna limit of 200 (`runs/input_diodes.rst`, review row DR-32). It is commit 4d5eaba. Its release run is one `make signoff SIGNOFF_RECORD=1` from a clean checkout of that commit with an empty `build/`, flow stages on 11 threads, which ran end to end from 02:24 to 04:54 (2 hours 30 minutes), then `make handoff` and `make ir-em` on its databases (`runs/release_1_1.rst`, "Release run of commit 4d5eaba"):

| Level | Release variant | Sign-off verdict |
| --- | --- | --- |
| `rcmc_partition` | `base_eco2` (flow `base`, two ECO rounds) | **SIGNOFF PASS** (29 passed) |
| `beryl_rcmc` | `base_eco2_ant` (flow `base`, two ECO rounds, antenna stage) | **SIGNOFF PASS** (30 passed) |

Commit 4d5eaba's top antenna stage is the fourth attempt at the strict deck (`runs/release_1_1.rst`, "Fourth attempt"); the stages before it are those of commit 97dde3e, whose release run they repeat to the byte (the partition's release and the top's ECO rounds). The commits after 4d5eaba add the records, and have the antenna stage size up its drivers in the order of their names, the order of the release run, whose top database it then repeated byte for byte (`runs/release_1_1.rst`, "After the release run").

The bars of release 1.1:

| Bar | Result | Run |
| --- | --- | --- |
| SIGNOFF PASS at both levels | both pass (above) | release run |
| Strict antenna deck on the top's GDS: no marker over 200 | **met: 0 markers** (release 1.0: 72 markers over 220, worst 289.0; 268 over 200). Four attempts in the top's antenna stage: (1) the stage as in commit 97dde3e: 10 markers, worst 201.8, on one gate of the top's strip that `check_antennas` reads under 200; (2) a 10% margin at cell inputs: worst 247.4; (3) the margin, guard diodes within 25% on rerouted nets, up to five rounds (commit f661891): 0 markers, but two reset nets came out 4 to 5 times longer and broke sign-off; (4) commit 4d5eaba: a margin or guard diode taken back out where its net detours, and the driver of a rerouted net within 5% of its slew or capacitance limit on sign-off's extraction sized up (two parameter-SRAM address buffers, `sg13g2_buf_2` to `_4`) | `make check-top-antenna`, release run; attempts in `runs/release_1_1.rst` |
| Strict deck: no marker at a gate inside a partition | met: none (release 1.0: 25 gates over 200 inside the partitions) | same |
| Flat timing in four modes at both corners | 8 of 8 runs pass | `make check-flat-timing`, release run |
| Floorplan check's partition misses down to utilization | met: utilization 49.7% alone; no port register beyond 100 um (worst `tbl_rdata[34]`, 98 um; `fill_done` within) | `make check-floorplan`, release run |
| `make handoff` and `make ir-em` on the release run's databases | both pass: LEF against GDS at both levels, the views' arcs beside routed timing with none missing | release run's folder |

Targets against results, release run (release 1.0's figures in brackets where they moved):

| Target | Specification | Measured |
| --- | --- | --- |
| Sustained throughput | at least 1.9 samples per cycle | 1.9864 (both levels' sign-off bench) |
| Group latency | at most 40 cycles | 28 cycles |
| Setup after routing, slow corner | no negative slack in any mode | partition **+0.048 ns** (+0.059), top **+0.067 ns** (+0.094; +0.099 in the release run of commit 97dde3e: one net of the register port's read path, routed again with its diode, carries 5 fF more, `runs/release_1_1.rst`) |
| Hold after routing | no negative slack in any mode | partition **+0.044 ns** (+0.027), top **+0.030 ns** (+0.028) |
| Clocks | sign-off's clock slew and port skew | both pass; clock slew 106.6 ps (98) and 82.9 ps (89), port skew 0.074 ns (0.081) and 0.235 ns (0.378) |
| Static IR drop at the workload's power | 1.0% top, 0.6% partition | partition 0.208% (0.186%), top 0.569% (0.556%) |
| IR drop and current density at 1.25 times the workload | drop within 2% per rail, density under 70% of the limit | drop summed over both levels 1.03% on VDD and 0.93% on VSS (0.92% and 0.93%); density at most 0.471 of `DCCURRENTDENSITY` (0.549); `make ir-em` on the release run's databases |
| Cells | about 85,000 placed | 105,988 placed, 78,500 without buffers and ties (105,912 and 78,500); 114,040 final, with 8,181 antenna diodes besides (6,895) |
| Wire | | partition 1,468,475 um (1,460,949 in 1.1's first release run), top 2,859,076 um |
| Partition outline, utilization | about 1.6:1 at 56% | 862.08 x 1,251.18 um, 1.451:1; utilization **49.7%** (49.4%, missed) |
| Top outline | about 2.5:1 | 3,528.96 x 1,632.96 um, **2.16:1** (missed) |
| DRC, LVS, antennas, routing | clean | both levels pass in sign-off; the strict deck passes on the top's GDS |
| Scan shift, reset | every chain shifts, no output unknown | 8 of 8 and 40 of 40 chains; reset and SRAM-reset checks pass |

What changed since release 1.0:

- an antenna diode under each of the partition's 282 inputs, at most 0.24 um along the edge from its pin (`flow/rcmc_partition/port_diodes.tcl`), and each pin's antenna gate, diffusion and partial metal areas in the partition's abstract (`scripts/pin_antenna.py`, `scripts/antenna_lef.py`); on release 1.0's top, `check_antennas` sees no partition pin as a gate over 1.0's abstract, flags 4 of the 5 edge gates that the strict deck puts over 220 once the pins carry their true values, and passes them all once each input has a diode (`make antenna-probe-cases`);
- antenna protection with a margin under the limit: in the partition's ECO rounds a diode beside every SRAM input that `check_antennas` reads within 45% of the limit and every other gate within 10%, and in the top's antenna stage beside its SRAM inputs within 45% and other gates within 10%;
- the top's antenna stage (`flow/beryl_rcmc/antenna_repair.tcl`): up to five rounds, guard diodes at gates within 25% of the limit on the nets that each round routes again, a margin or guard diode taken back out where its net's reroute comes out more than twice as long and 500 um longer, and the driver of a rerouted net within 5% of its slew or capacitance limit sized up, on sign-off's extraction run in a session of its own after each round (`flow/beryl_rcmc/extract_rc.tcl`);
- the partition's release is two ECO rounds (`VARIANT_eco2`): the first buffers clock leaves whose driver stands over 300 um from their flops, and the second repairs on sign-off's parasitics of the first what its reroute moved; ECO rounds route again every net whose diodes left for the fanout repair, and name their new instances past those of the rounds before;
- the strict antenna deck held to the kit's limit of 200 instead of 220;
- the port registers locked through legalization in 21 rows under the diodes, so that every one lies within 100 um of its pin;
- flat timing in all four modes at both corners;
- flow stages and the antenna stage on 11 threads, and `make signoff SIGNOFF_RECORD=1` to renew the record from the release run.

Open after release 1.1 (`signoff/pending`, `doc/integration.rst`, Known limitations): the top's aspect ratio, the partition's utilization, and the items of release 1.0 below that name neither antennas nor `fill_done`. `make signoff` of the release run ended with "signoff: failed: own-checks" (the floorplan check, which stops at the partition's utilization).

## Release 1.0

Release 1.0 is commit 31d6375. One `make signoff` from a clean checkout of that commit, with an empty `build/`, ran end to end in 5 hours 45 minutes (the release run, `runs/release_1_0.rst`):

| Level | Release variant | Sign-off verdict |
| --- | --- | --- |
| `rcmc_partition` | `base_eco` (flow `base`, one ECO round) | **SIGNOFF PASS** (30 passed; frozen, rebuilt, levels and faults not applicable); also SIGNOFF PASS at the release bars (`--release`) |
| `beryl_rcmc` | `base_eco2_ant` (flow `base`, two ECO rounds, antenna stage) | **SIGNOFF PASS** (31 passed; frozen, rebuilt and faults not applicable) |

**The design is signed off** by the sign-off command at both levels. It does not meet every target: the project's floorplan check and the strict antenna deck fail on the open items below, so `make signoff` exits 1 (its last line: "signoff: failed: check-top-antenna own-checks").

The project's own checks in the same run: scan shift (8 of 8 and 40 of 40 chains), reset (11 of 11 outputs known), SRAM reset, flat timing at both corners and current density pass; the floorplan check fails on the partition's utilization (49.4%) and one port register (`fill_done`, 103 um), and, run alone on the same database since the check stops at the partition's misses, on the top's aspect ratio (2.161); the strict antenna deck fails (72 markers over 220, worst 289.0).

Release 1.0 stays buildable from its commit. The commits after f51f83d change the flow and the project's checks for release 1.1 (above), so a build of main no longer repeats release 1.0.

### Targets against results

Every figure below comes from the release run at commit 31d6375 unless its row says otherwise (runs named in `runs/runs.rst`). The release run's variants are `base_eco` (partition) and `base_eco2_ant` (top); their figures equal those recorded for the development releases `csa_eco` and `csa2_eco2_ant` (sign-off's record check compares 29 and 30 of them; the top's wire length is 2,870,126.1 um in both), and the antenna stage placed the same 40 diodes in the same two rounds.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Sustained throughput | at least 1.9 samples per cycle | 1.9864 | sign-off bench `test=workload`, release run, both levels | 31d6375 |
| Group period at steps 1.0 to 2.0 | no gate lost to bank conflicts | 2,062 cycles at every step | sign-off bench `test=steps`, release run | 31d6375 |
| Group latency, last line in to first beat out | at most 40 cycles | 28 cycles | sign-off bench `test=credits` and the other runs, release run | 31d6375 |
| Bench on RTL and gate level | every run passes | every run passes at both levels, `test=rounding` and the partition's own-pin runs (`test=grp_len`, `test=clear_preload`) included; memory BIST through the TAP on the final netlists | sign-off bench and gatesim, release run | 31d6375 |
| Mutants, partition | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (15 of 20 at the release bars, without the own-pin bench); survivors traced in `runs/mutants.rst` | sign-off mutants, release run | 31d6375 |
| Mutants, top | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20; survivors traced in `runs/mutants.rst` | sign-off mutants, release run | 31d6375 |
| Partition outline | about 1.6:1 (plan 1.5:1) at 56% utilization | 862.08 x 1,251.18 um, 1.451:1, 1.0786 mm2 (goal at most 1.079 mm2); utilization **49.4%** (missed, see Open) | sign-off size and goals; `make check-floorplan`, release run | 31d6375 |
| Top outline | about 2.5:1 (plan 2.3:1), channels at most 25 um | 3,528.96 x 1,632.96 um, **2.16:1** (missed, see Open), 5.7627 mm2 (goal at most 5.763 mm2), 20.16 um channels | sign-off size and goals; `make check-floorplan`, release run | 31d6375 |
| Cells | about 85,000 placed for the whole design (ceilings 36,000 per partition, 26,000 top) | whole design 105,912 placed, 78,500 without buffers and ties (partition 21,627 and 16,757; top 19,404 and 11,472); 113,896 in the final databases, with 6,895 antenna diodes besides | `make cell-count`, release run | 31d6375 |
| Setup after routing, slow corner | no negative slack in any mode | partition **+0.059 ns**; top **+0.094 ns** | sign-off slack, release run | 31d6375 |
| Hold after routing | no negative slack in any mode | partition **+0.027 ns**; top **+0.028 ns** | sign-off slack, release run | 31d6375 |
| Flat timing across the hierarchy | no negative slack | slow: setup +0.059 ns (inside a partition), +0.992 ns into and +6.103 ns out of the partitions; hold +0.066 ns, +0.764 ns into and +0.154 ns out of the partitions; fast: setup +2.005 ns, hold +0.018 ns (out of the partitions) | `make check-flat-timing`, release run | 31d6375 |
| Slew, capacitance, fanout | Liberty's limits | both levels pass (37 of 37 items each) | sign-off electrical, release run | 31d6375 |
| Clocks | sign-off's clock slew and port skew | both levels pass; port skew 0.081 ns in the partition and 0.378 ns at the top (limit 0.5 ns), clock slew 98 ps and 89 ps | sign-off clocks, release run | 31d6375 |
| Static IR drop at the workload's power | 1.0% top, 0.6% partition | partition 0.186% (2.23 mV); top 0.556% (6.67 mV), with each partition drawing its own run's 36.05 mW, 183.66 mW in all | sign-off ir, release run | 31d6375 |
| IR drop and current density at 1.25 times the workload | drop within 2% per rail, density under 70% of the technology LEF limit | drop summed over both levels 0.92% on VDD and 0.93% on VSS (0.81% and 0.85% under memory BIST), each level within its share; density at most 0.549 of `DCCURRENTDENSITY` (Metal1 of the top's VDD); the top's figures are estimates on the partition's abstract (`runs/handoff.rst`) | `make ir-em` on development releases `csa_eco` and `csa2_eco2_ant`, whose sign-off figures the release run repeats; `make check-current-density`, release run: at most 0.417 of the 70% limit in the partition and 0.510 at the top (Metal1 of VSS, workload) | 31d6375 |
| DRC, LVS | clean | both levels pass; the top's drc without the kit's extra rules, as at a release of over 10,000 cells | sign-off drc, lvs, release run | 31d6375 |
| Antennas, routing | clean | both levels pass in sign-off; the stricter deck across the partitions' edges fails (see Open) | sign-off antenna, routing; `make check-top-antenna`, release run | 31d6375 |
| Scan shift through every chain | every chain shifts | partition 8 of 8 chains (226 to 232 flops), top 40 of 40 (8 top chains and 4 x 8 partition chains) on the final netlists | `make check-scan-shift`, release run | 31d6375 |
| Control outputs after reset | none unknown | 11 of 11 known on the final netlists; the SRAM-reset check passes | `make check-reset-xcheck`, release run | 31d6375 |

### Closed and open

Closed since the first full pass: the partition's setup (-2.735 ns to +0.059 ns), the top's drc (it now finishes at sign-off), the top's 268 antenna nets, the slew and capacitance pins at the top, the port skew, the unconstrained scan outputs, the top's slack and the flat timing across the hierarchy, LVS at the top, the cell figure for the whole design, the layout pictures, the hand-off views, the IR and EM reports at 1.25 times the power, and the integration and interface documents.

Open, each with its best figure, its cause and the attempts made (`signoff/pending`, `doc/integration.rst`, Known limitations):

- **Top aspect ratio**, 2.161:1 against 2.3 to 2.5:1 (the statement of work's about 2.5:1). Three strips at or above 2.25:1 did not route globally (`runs/top_strip.rst`), so the strip is 366.66 um tall. The project's floorplan check fails on it.
- **Partition utilization**, 49.4% against 56% +-2. The carry-save arithmetic took 12% of the cell area out of the outline fixed at freeze, whose height the SRAM column sets; a partition about 780 um wide would meet it but take the top further from 2.5:1 (about 1.96:1). One port register, `fill_done`, stands 103 um from its pin against 100. The floorplan check fails on both.
- **Antennas across the partitions' edges**: the kit's antenna deck made stricter (`make check-top-antenna`) finds 72 markers over a ratio of 220, worst 289.0 (16 gate polygons of 8 gates) on the top's GDS, all at gates inside the partitions' outlines whose inputs are driven by top wire. Sign-off's antenna check passes at both levels, since it reads each partition through its abstract. Diodes at the partition's inputs, inside the partition, would fix them and were not tried; the top's diodes at the partitions' inputs and its antenna stage took the worst ratio from 2,182 (run `csa`) to 289.0.
- Mutant survivors: 2 of 30 and 3 of 20 in the partition, 4 of 30 and 1 of 20 at the top (release run), each traced in `runs/mutants.rst`, where each has its reason for having no test: it changes no output that the Interface chapter defines, is equivalent, or needs an SRAM fault that the model cannot give.
- The hand-off views were not read back into a top-level flow or sign-off run, and the top's drop and timing figures rest on the partition's abstract and are estimates.

The design is signed off by the sign-off command at both levels; it does not meet every target of the statement of work, for the open items above.

### Since the first full pass

The first full pass was partition run `base` and top release `grid_eco2`, at RTL freeze (commit e2bbfe1).

- The partition's arithmetic forms its products from Booth digits captured beside the coefficient and sine/cosine words and sums them in carry-save trees, with the carry-propagate add one stage later, at the same register edges and bit-exact (commit f573889, review rows DR-26 to DR-31). This is a change after RTL freeze, and its reason is the sign-off report of run `base` (-2.735 ns on the mixer's sum). `runs/carry_save.rst` records it.
- The flow's wire capacitance is fitted to sign-off's extraction, which was 15 to 23% higher on Metal2 to Metal4 and twice as high on Metal5 (`scripts/fit_wire_capacitance.py`). The partition's setup at global route now reads within 0.01 ns of sign-off on its worst path.
- The partition's outputs are sized for 100 fF of channel wire. Its views carry the scan arcs, which the top holds false in func and mbist. The top's late port registers change clock leaves with registers near the mean.
- The partition releases one ECO round that routes only the nets it touches.
- The top delays each partition's clock pin until the partition's flops meet the top registers' mean arrival, which took hold at the strip from -0.215 ns to a pass. It places diodes before global route at the inputs of long and port-driven nets (224 antenna nets to 38), its ECO rounds split nets that sign-off finds over their capacitance or slew limit, and a round that changes no net keeps its routing. The channel straps no longer break TopVia2 spacing, the taps lie on the manufacturing grid, and the top's sign-off takes the partition as a proven macro, so the top's drc passes in about 18 minutes.
- The top's release ends with an antenna stage: a diode beside each gate that still breaks the rule, and those nets routed again with every other net's guides put back (39 antenna nets to 0 with the wire length unchanged, `runs/top_antenna_stage.rst`).
- Hand-off: `make handoff` writes both levels' GDS, LEF, Liberty a corner a session with the scan arcs, netlists, SPEF and SDC, and checks the LEF against the GDS and the views' arcs against routed timing; `make ir-em` reports drop and current density at 1.25 times the power (`runs/handoff.rst`).
- New checks: the strict antenna deck on the top (`make check-top-antenna`), a unit testbench of the carry-save sums (`make check-booth-sum`), a bench at the partition's own pins with a group started just after a clear (`test=clear_preload`), a directed run on rounding boundaries (`test=rounding`) and the hand-off checks.

## Tools

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `make ci`, which `.ci/run` calls on every landing: the model's self-test, the committed cases against their generator, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition synthesized and placed with the flow's checks and the floorplan check (which must fail on exactly the target listed in `tests/floorplan_partition_misses`, the partition's utilization), `signoff run --early` at both levels, and each own check against its bad case.

| Target | What it builds |
| --- | --- |
| `make partition top` | both levels through placement, the top on the partition's views |
| `make flow-all` | both levels from RTL to GDS and views: the partition's flow variant, its two ECO rounds (`VARIANT_eco`, then `VARIANT_eco2`, the partition's release, whose views the top reads), the top, its two ECO rounds and its antenna stage (`VARIANT_eco2_ant`, the top's release) |
| `make eco-round-partition`, `make eco-round-top` | one ECO round with sign-off's parasitics, from variant `ECO_FROM` to `ECO_TO`; when its repair changes a net it routes again the nets it touches and those on ports and macro pins (`ECO_REROUTE=all` routes every net again), and when it changes none it keeps the routing; the top's detailed router stops after 16 passes |
| `make top-release` | the top's two ECO rounds on its routed variant, into variant `VARIANT_eco2`, then the antenna stage (`make antenna-repair-top`, on the flow's 11 threads) into `VARIANT_eco2_ant`, the top's release |
| `make signoff` | both levels rebuilt to GDS, `signoff run` at each level on its release (the partition's beside the top's flow, with the BIST power runs for the current-density check), and the project's own checks; every step runs, and the target fails at the end if any step failed; `SIGNOFF_RECORD=1` renews the record (`runs/signoff.csv`) from both runs |
| `make signoff-partition`, `make signoff-top` | the whole sign-off run of one level's release (`SIGNOFF_VARIANT` names another variant) |
| `make own-checks` | floorplan, SRAM-reset, scan shift, reset, flat timing (four modes at two corners), current density and the strict antenna deck on the sign-off runs' results |
| `make antenna-probe`, `make antenna-probe-cases` | what the top's `check_antennas` sees on nets into the partitions, on the release and over three abstracts of a build's partition (`PROBE_FLOW`) |
| `make round-figures` | antenna diodes, routed signal wire and `check_antennas`' violating nets of each round of both levels' releases, from their final databases (`ROUND_FLOW` names another build's flow folder); setup and hold per round are in the rounds' logs |
| `make check-booth-sum` | the Booth digits and carry-save sums against exact arithmetic, in the design's three uses |
| `make handoff` | GDS, LEF with antenna values, Liberty by corner written a corner a session, netlists, SPEF by corner and SDC by mode of both levels in `build/handoff/`, with the LEF-against-GDS check and the views' arcs against routed timing |
| `make ir-em` | drop and current density per rail and layer at 1.25 times the workload and under memory BIST, in `build/handoff/ir_em/` (after `make signoff`, which writes the sign-off and BIST runs that it reads) |
| `make antenna-repair-top` | the antenna stage alone, from `ANTENNA_FROM` (default `VARIANT_eco2`) into `ANTENNA_TO`, on the flow's thread count, up to `ANTENNA_ROUNDS` (5) rounds: SRAM inputs within `ANTENNA_MACRO_MARGIN` (45%) of the limit and other gates within `ANTENNA_CELL_MARGIN` (10%) count as failing, gates within `ANTENNA_GUARD_MARGIN` (25%) on rerouted nets get guard diodes, a margin or guard diode whose net's reroute detours by `ANTENNA_DETOUR_LENGTH` (500 um) and twice its length is taken back out, and the driver of a rerouted net within `ANTENNA_ELECTRICAL_MARGIN` (5%) of its slew or capacitance limit on sign-off's extraction is sized up (`flow/beryl_rcmc/antenna_repair.tcl`, `runs/release_1_1.rst`) |
| `make fit-wire-capacitance` | the wire capacitance per layer fitted to sign-off's extraction of each release |
| `make pictures-partition`, `make pictures-top`, `make cell-count` | the layout pictures in `runs/images/` and the cell count by class |
| `make eco-top-grid VARIANT=v` | the top's channel straps added to variant v's final database, into variant v_grid |
| `make ci` | what CI runs |

`make signoff` rebuilds every result from committed files. Release 1.0's run, on a machine with 15 cores and 48 GiB with its commit's flow stages on 8 threads and the antenna stage on 5, took 5 hours 45 minutes, with a sign-off run at the release bars beside it (`runs/release_1_0.rst` gives each step's time), and its sign-off figures equal those recorded for the development runs `csa_eco` and `csa2_eco2_ant5`. Main runs both on 11 threads (`NUM_CORES`); results repeat at a fixed thread count (the partition's global route of the release 1.1 flow gave 1,843,992 um in a development build and in a clean checkout).

`build/` is a link to a folder under `/var/cache` on the development machine and is not committed; a clean checkout starts with an empty one.

## Documents

`doc/` holds the specification (`specification.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review table (`design_review.rst`). `runs/` holds the table of runs and a record of each run that decided something.
