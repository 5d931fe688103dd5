First full pass: both levels to GDS and a whole sign-off run
=============================================================

Both levels were built from RTL to GDS in variant ``base`` and signed off whole at each level, in every mode and corner that the locked limits name. The pass is not clean: the misses are listed at the end of each level's section and in ``signoff/pending``. The machine had 15 cores and 48 GiB; flow stages ran on 8 threads and sign-off with ``-j 6``.

Changes before the pass (commits e2bbfe1 and 9bd7e81), each from a report of the routing round:

- The partition's BIST write data is registered seven times, once per group of at most 32 SRAM data pins, and the flow's synthesis hook keeps the equal registers apart. The routing round's worst path, one register driving 208 pins, is gone.
- Slew and capacitance repair over-fix by 25% (``CAP_MARGIN``, ``SLEW_MARGIN``), since sign-off's extraction gave long nets up to 40% more load than the flow's estimate; hold repair keeps 0.08 ns.
- The incremental global routes after repair take ``-allow_congestion`` and at most 10 iterations. Without it, one hold buffer legalized beside a bank left three overflows of one track, and the run stopped with GRT-0232 after 17 minutes. Antennas are repaired after detailed routing only: the global-route repair's reroute ran its maze router for over 20 minutes on the same overflows.
- Each scan chain ends on the flop nearest its ``scan_out`` pin.
- The top's strip is 40 rows taller under the parameter SRAMs (``runs/top_strip.rst``), and ``axi_aclk`` is delayed by a chain of buffers to the core clock's mean register arrival after the tree.

Partition
---------

.. image:: images/rcmc_partition_routed.png

.. list-table:: ``rcmc_partition``, variant ``base``, commit 9bd7e81
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold, fast (ns)
     - Other
     - Run time
   * - clock tree
     - -0.04 after repair
     - met with 0.08 ns margin
     - 
     - 0.5 min
   * - global route
     - -1.807 before repair, -0.878 / -23.6 after
     - 
     - overflow 0; 43% of the tracks used
     - 4 min
   * - detailed route
     - 
     - 
     - 0 violations after 7 iterations; 205 antenna violations, then 17, then none, after two repairs, each with its own reroute
     - 32 min
   * - final (flow's extraction, ``make partition-report STAGE=final``)
     - -2.128 / -40.9
     - +0.007
     - 77,310 instances with fill
     - 1 min
   * - sign-off
     - -2.735 / -56.6
     - +0.007
     - 21,168 cells without buffers and ties, 380,560 um2 of cells, 37.88 mW
     - 19.5 min

Sign-off, whole (``signoff run signoff/rcmc_partition.toml -j 6``, 19 min 29 s): 25 checks pass, among them drc (862 KLayout rules, 0 markers), lvs, routing (0 opens, shorts or router markers), antenna, gatesim (every bench run on the routed netlist, with the memory BIST through the TAP), power (37.88 mW) and ir (0.169% on VDD and 0.136% on VSS against the partition's 0.6%). It fails:

- slack: setup -2.735 ns at the slow corner in func, capture and mbist, on the mixer's output sum (``u_mixer.qs_high[1]`` to ``u_mixer.smp_data[5]``, 53 endpoints). Two ``sg13g2_nand*_1`` gates, within 80 um of their loads, drive 99 and 107 fF of routed wire: a detour beside the west bank and the port band, which the global route's estimate did not show. Capture-mode output setup is -1.105 ns to ``scan_out[7]`` from its chain's last flop. Hold is met at every corner.
- electrical: capacitance on that last flop's output (395.6 fF against 300) and on one bank output pin, slew on one bank data pin and on the ``scan_out[7]`` gate's input; at most three pins a corner. The routing round's 32 slew and 51 capacitance misses are gone.
- clocks: clock slew of 227 ps against 150 ps at the typical corner on four clock pins of ``u_capture_bank1``.
- record: no ``runs/signoff.csv`` row, which is written once the level passes.

The project's own checks on this run: scan shift passes on all eight chains of 232 to 234 flops (``make check-scan-shift-partition``); the current-density check passes on both activities, every strap and via at most 0.242 of the allowed density under the workload (a Metal1 rail) and 0.216 under the memory BIST (``make bist-ir-partition``, 32.8 mW), with every segment of the drop report matched to a shape; the floorplan check passes every target (56.7% utilization, 862.1 x 1,251.2 um, 1.451:1).

Top
---

.. image:: images/beryl_rcmc_routed.png

The top was synthesized and placed against the routed partition's views (``make top-views``, commit 9bd7e81): 3,528.96 x 1,632.96 um with the strip at 366.66 um (2.16:1), 19,253 cells placed, eight top chains of 100 to 647 flops. The tree builder put the core registers at a mean 3.69 ns at the slow corner, and a chain of 26 ``sg13g2_buf_4`` on ``axi_aclk`` brought the AXI registers from 0.58 to 3.89 ns; the tree's hold repair still took 1,081 buffers, 559 of them on scan paths between the merger's FIFO entries, whose clock gates the tree balances coarsely. Global route: 8 overflow after 30 iterations, in 8.5 minutes with its repairs.

Detailed routing reached 0 violations in its first pass (25 minutes on 8 threads). Antenna repair then put in 251 diodes, and the reroute fell only from 4,162 to 1,011 violations over nine passes of up to 10 minutes each; it was stopped. The same global route was routed again with antenna repair after routing off (variant ``noant``, 24.7 minutes, 0 violations), which the flow now sets for the top (commit 484d5d2).

The flow's final report then stopped on ``check_power_grid``: every VSS TopMetal2 strap over the partition row was unconnected (PSM-0069). Over the partitions, each rail's straps meet only the partitions' own pins, which the top's grid does not count as its wiring, and pdngen had put a TopMetal1 strap of VDD, but none of VSS, down a channel. ``make eco-top-grid`` (``flow/beryl_rcmc/eco_grid.tcl``) added a TopMetal1 strap of each missing rail down each channel with a via at every crossing of its rail (5 straps, 130 vias) to the final database, into variant ``grid``; both rails then pass ``check_power_grid``, and ORFS reported and streamed it again. The floorplan now adds these straps itself (``flow/beryl_rcmc/channel_straps.tcl``, called from ``taps.tcl``).

Sign-off of run ``grid`` (``signoff run signoff/beryl_rcmc.toml -D variant=grid -j 10``, started 13:49 on commit 484d5d2's configuration; the verdict lines below are from its log, read before the run ended). Passed: lock, design, bench, coverage, mutants, size, structure, equiv, placement, macros, grid (both rails connected), routing (no opens, shorts or router markers), crossings, parasitics, corners, sdc, exceptions, gatesim (every bench run on the routed netlist, memory BIST through the TAP among them), power and ir (0.48% on VDD against the top's 1.0%, fed at the six taps; the partitions draw only what their Liberty views state). These checks' only failures were the routing round's pending rows, which named them as not run and which the run read at its start. Open or failing:

- slack: setup -0.699 ns at the slow corner in func, capture and mbist (``u_axi_bridge.reg_wdata[4]`` to ``u_regs.readback_copy[1]``, 19 endpoints); hold -0.224 ns slow, -0.101 ns typical, -0.063 ns fast, on partition outputs into the strip registers (``u_part1/smp_data[3]`` to ``u_strip1/smp_data[3]``, 33 endpoints), in every mode.
- electrical: 66 pins over 300 fF (worst 619.9 fF) and 14 over the slew limit (worst 4.03 ns) at the slow corner.
- clocks: port skew 0.62 ns against 0.5 on ``u_distributor.beat_valid``.
- constrained: the 32 partition scan outputs reach ``scan_out[31:0]`` unconstrained, because the partition's timing view is written with ``scan_mode`` held low.
- antenna: 251 nets, from the switched-off repair.
- lvs: the partitions are black boxes until the partition is signed off; the other 11 items pass.
- levels, record: the partition is not signed off.
- drc: not finished at the time of this record. The kit's front-end rules read the flat top (990,095 Activ and 2,137,859 GatPoly polygons) at about four minutes a layer, 25 minutes in.

Excerpts of the misses, from the log::

    fail setup/func/slow_1p08V_125C: -0.69926 ns (at least 0), u_axi_bridge.reg_wdata[4]$_DFFE_PP_/Q to u_regs.readback_copy[1]$_DFFE_PN0P_/D; 19 of 10774 endpoints miss, by 6.484 ns in all
    fail hold/func/slow_1p08V_125C: -0.22437 ns (at least 0), u_part1/smp_data[3] to u_strip1/smp_data[3]$_DFF_P_/D; 33 of 10769 endpoints miss, by 1.964 ns in all
    fail capacitance/func/slow_1p08V_125C: 66 pins over; worst _10703_/Y 619.9 fF (at most 300), _13450_/Y 543.1 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.61962 ns (at most 0.5), u_distributor.beat_valid$_DFFE_PN0P_/CLK at 4.384, mean 3.765; 1 of 153 port registers over
    fail nets: 251 nets break an antenna rule: _00094_ on Metal3 at u_merger.out_data[55]$_DFF_P_/D (ratio 261.39, at most 200.00) ...

The flow's own final report on the same database (``flow/report.tcl``, its own extraction): setup -0.228 ns and hold -0.211 ns at the slow corner, hold -0.045 ns at the fast corner; 144,474 instances with fill.

The project's own checks on the final netlists and parasitics of both runs:

- scan shift: 40 of 40 chains shift (the top's eight and each partition's eight), ``make check-scan-shift-top``.
- reset: 11 of 11 control outputs known after reset, on the RTL and on the final netlists, ``make check-reset-xcheck``.
- current density: every strap and via at most 0.592 of the allowed density at 1.25 times the workload's currents and 0.513 under memory BIST, both on a strip Metal1 rail, ``make bist-ir-top SIGNOFF_VARIANT=grid`` and ``make check-current-density-top``.
- flat timing (``make check-flat-timing``, mode func, both netlists and sign-off's parasitics in one timer): slow corner setup -2.735 ns (the partition's own mixer path), hold -0.132 ns out of the partitions into the strip registers, setup -0.134 ns into the partitions; fast corner setup +1.985 ns, hold -0.065 ns out of the partitions. Flat hold out of the partitions is better than the top's sign-off reading (-0.224 ns), which times the partitions from their views.
- floorplan: every target passes but the top's aspect ratio (2.161 against 2.25 to 2.55), ``make check-floorplan-top VARIANT=base`` on the placed database.

During this pass, ``make top-views`` and ``make top-report`` for the variants ``noant`` and ``grid`` reached the partition's rules through variant names that link to ``base``, and ORFS re-ran the partition's final report and GDS stream there from the same ``6_1_fill.odb`` (13:35 and 13:52). The rewritten database and GDS have the sizes of the originals; they were not compared byte for byte. The partition's sign-off ran before, at 11:43.
