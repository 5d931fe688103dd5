Hand-off views and the grid at 1.25 times the power
=====================================================

The views and grid reports below were built from the releases: the partition's ``csa_eco`` (read as ``csa2_eco`` through its link) and the top's ``csa2_eco2_ant``, the antenna stage run again through ``make antenna-repair-top`` and equal byte for byte in its DEF and database to run ``csa2_eco2_ant5``. Each sign-off output they read is of the same database byte for byte: the partition's whole run of ``csa_eco``, the top's whole run of ``csa2_eco2_ant5`` and the BIST power runs of both (``make bist-ir-partition bist-ir-top VARIANT=csa2``). The clean build of ``make signoff`` at commit fe16401 reproduced the partition's release byte for byte (its DEF and views against ``csa_eco``'s); its top is compared in the README.

Commands::

    make handoff VARIANT=csa2 TOP_SIGNOFF=build/signoff_ant5 PARTITION_SIGNOFF=build/signoff/rcmc_partition
    make bist-ir-partition bist-ir-top VARIANT=csa2
    make ir-em VARIANT=csa2 TOP_SIGNOFF=build/signoff_ant5 PARTITION_SIGNOFF=build/signoff/rcmc_partition

``make handoff`` took about 6 minutes and passed every step, and ``make ir-em`` printed "ir-em: 0 failing".

Views
-----

Both LEF abstracts and GDS pass the hand-off check (``scripts/handoff_lef_check.py``):

.. code-block:: text

    rcmc_partition
    pin edges and layers            0 of 380 pins misplaced                                           PASS
    obstruction layers              Metal1 to Metal5, 0 missing                                       PASS
    antenna areas                   378 of 378 signal pins have ANTENNAGATEAREA and ANTENNADIFFAREA   PASS
    size                            LEF 862.08 x 1251.18, GDS 862.08 x 1251.18 um                     PASS
    pins against GDS                380 LEF pins, 380 GDS labels, 412 GDS pin shapes, 0 faults        PASS
    obstructions cover GDS          6 layers, 0 not covered                                           PASS
    beryl_rcmc
    pin edges and layers            0 of 329 pins misplaced                                           PASS
    obstruction layers              Metal1 to TopMetal1, 0 missing                                    PASS
    antenna areas                   327 of 327 signal pins have ANTENNAGATEAREA and ANTENNADIFFAREA   PASS
    size                            LEF 3528.96 x 1632.96, GDS 3528.96 x 1632.96 um                   PASS
    pins against GDS                329 LEF pins, 339 GDS labels, 339 GDS pin shapes, 0 faults        PASS
    obstructions cover GDS          7 layers, 0 not covered                                           PASS
    block rcmc_partition            4 placed, 190152 shapes, metal as in its own GDS                  PASS

The Liberty views were written one corner a session from the constraints without a driving cell, and both levels now carry the scan arcs, the top's included (``scan_out[0]`` clock to output 7.07 ns slow, ``scan_en`` setup), which the hand-off of the earlier top release ``grid_eco2`` lacked (``make handoff`` failed there on ``scan_out[0]`` and ``scan_en``). ``build/handoff/view_arcs.txt`` sets each view's port arcs beside the routed level's own timing at the same corner, 144 rows in all. The routed timing carries the 5% derate, which the views do not. The largest difference at each corner is on ``scan_en``'s setup:

.. list-table:: Largest difference between view and routed timing, ns
   :header-rows: 1

   * - Level
     - Slow
     - Typical
     - Fast
   * - ``rcmc_partition``
     - 0.235
     - 0.148
     - 0.097
   * - ``beryl_rcmc``
     - 0.458
     - 0.287
     - 0.190

On the data ports the difference is about 5% of the arc: at the top's slow corner ``out_data[0]`` reads 5.378 ns routed and 5.121 ns in the view, and ``in_data[0]``'s setup -2.601 ns against -2.848 ns. The view is the later on clock to output at its maximum and the earlier at its minimum. The integration notes give these figures.

Grid at 1.25 times the power
----------------------------

Static drop and segment currents are linear in the load currents, so each run's figures are scaled by 1.25. Sign-off 1.6d's run of the top now counts each partition at its own workload run's power (36.05 mW; its instance table still lists them at 0 W), so the first version of ``scripts/ir_em_report.py``, which added four partitions to sign-off's top power and compared sign-off's drop with the own run without partitions, counted them twice (327.86 mW in place of 183.66 mW) and scaled the top's drop by 1.36 in place of 1.12. The script now takes the top's own cells from the instance table, and compares sign-off's drop with the own run in which the partitions draw their workload power, the same load in both. That factor serves the BIST run as well, where the own run draws the partitions' BIST power (31.62 mW) and sign-off still counts their workload power. Given an instance table with the wrong columns, the script fails ("does not start with the columns instance, ..., total_w") and exits 1.

.. code-block:: text

    activity    partition mW  top cells mW  top, sign-off mW  whole mW  scaled mW
    workload           36.05         39.45            183.66    183.66     229.57
    bist               31.62         39.58            183.78    166.05     207.56

.. list-table:: Drop at 1.25 times the power, mV (share of 1.2 V); limit 24.0 mV (2%) summed over both levels
   :header-rows: 1

   * - Activity
     - Rail
     - Partition
     - Top, sign-off
     - Top, own run with partitions
     - Top, used
     - Sum
   * - Workload
     - VDD
     - 2.75 (0.23%)
     - 8.33 (0.69%)
     - 7.42
     - 8.33 (0.69%)
     - 11.09 (0.92%)
   * - Workload
     - VSS
     - 2.79 (0.23%)
     - 8.31 (0.69%)
     - 7.94
     - 8.31 (0.69%)
     - 11.10 (0.93%)
   * - BIST
     - VDD
     - 2.26 (0.19%)
     - 8.33 (0.69%)
     - 6.66
     - 7.48 (0.62%)
     - 9.74 (0.81%)
   * - BIST
     - VSS
     - 2.01 (0.17%)
     - 8.31 (0.69%)
     - 7.82
     - 8.19 (0.68%)
     - 10.20 (0.85%)

Every sum meets 2%, and each level meets its own share (0.6% in the partition, 1.0% at the top). The top's figures rest on the partition's abstract and are estimates; power is at the typical corner.

Current density is ``scripts/current_density.py`` on sign-off's currents (partition) and on the top's own run with partitions, each scaled by 1.25. Every layer of both rails stays under 70% of ``DCCURRENTDENSITY``. The largest share per level and activity, as a fraction of ``DCCURRENTDENSITY``:

.. list-table::
   :header-rows: 1

   * - Level
     - Activity
     - VDD
     - VSS
   * - ``rcmc_partition``
     - workload
     - 0.292 (Metal1)
     - 0.195 (Metal1)
   * - ``rcmc_partition``
     - BIST
     - 0.228 (Metal1)
     - 0.183 (Metal1)
   * - ``beryl_rcmc``
     - workload
     - 0.549 (Metal1)
     - 0.395 (Metal1)
   * - ``beryl_rcmc``
     - BIST
     - 0.549 (Metal1)
     - 0.372 (Metal1)

The top's via stacks reach 0.334 (Via1 to Via4 of VDD), TopVia1 0.278, and TopMetal2 0.147. The full per-layer table is ``build/handoff/ir_em/summary.txt``. The project's own check on sign-off's currents alone (``make check-current-density``), which leaves the partitions' currents out of the top's grid, reads at most 0.510 of the 70% limit at the top.

Not checked
-----------

The views were not read back into a top-level flow or sign-off run. The drop under the partitions' own grid and the top's drop at their pins were summed at their worst nodes, which is pessimistic. Current spreading over a partition's pins follows its abstract, not its grid.
