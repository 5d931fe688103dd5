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
