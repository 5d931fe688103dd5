Release 1.0 from a clean checkout
=================================

Commit 31d6375 was cloned into a new folder beside the project's limits, with ``build/`` a link to an empty folder, and ``make signoff`` ran in it once, end to end, on a machine with 15 cores and 48 GiB (flow stages on 8 threads, the top's antenna stage on 5, the partition's sign-off at ``-j 4`` beside the top's flow, the top's at ``-j 8``). The machine was a new one: the development build of the earlier runs was not on it, so nothing was reused. Command::

    git clone <project> cleanC && cd cleanC && ln -s <empty folder> build && make signoff

Timeline (file times of the stage results; the session's clock):

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Took
   * - start
     - 10:14
     -
   * - partition flow ``base`` to GDS (detailed route 20 minutes, its antenna rounds 26)
     - 11:08
     - 54 min
   * - partition ECO round, release ``base_eco``, views
     - 11:59
     - 51 min
   * - partition sign-off (beside the top's flow)
     - 12:39
     - 40 min
   * - top flow ``base`` to GDS on the partition's views (beside the partition's sign-off, its BIST power run and the release-bars run below)
     - 13:29
     - 90 min
   * - top ECO round 1 (``base_eco``), 67 nets changed, 2,467 routed again
     - 14:07
     - 38 min
   * - top ECO round 2 (``base_eco2``), 38 nets changed, 2,448 routed again
     - 14:30
     - 23 min
   * - antenna stage (``base_eco2_ant``), 39 antenna nets, 40 diodes in two rounds, 0 left (42.0 minutes in the stage), report and GDS
     - 15:20
     - 50 min
   * - top views, then the top's sign-off beside the strict antenna deck and the top's BIST power run
     - 15:53
     - 33 min
   * - own checks
     - 15:59
     - 6 min

Partition
---------

``signoff run signoff/rcmc_partition.toml -D variant=base_eco -j 4`` (``build/logs/signoff_partition.log``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        84 of 84 items passed, 706 s
    PASS  lvs          12 of 12 items passed, 819 s
    PASS  gatesim      22 of 22 items passed, 1776 s
    PASS  drc          3 of 3 items passed, 1902 s
    PASS  mutants      2 of 2 items passed, 1972 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS rcmc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the recorded ones of the development release ``csa_eco`` (the record check compares 29 of them): setup +0.059 ns and hold +0.027 ns (fast corner), 17,380 timed endpoints, 335,376 um2 of cells, 1,486,801 um of wire, 36.05 mW on the workload with 0.186% drop, mutants 28 of 30 and 17 of 20 in control, line coverage 98.4% and branch coverage 96.8%. The BIST power run gave 31.62 mW.

The same database was also run at the release bars (``signoff run signoff/rcmc_partition.toml -D variant=base_eco --release -j 4 --out build/release_bars/rcmc_partition``), which leave out the partition's extra bench at its own pins and the kit's extra drc rules for a design of over 10,000 cells: SIGNOFF PASS, 30 passed, with 15 of 20 control mutants caught without the extra bench (the limit is 14).

Top
---

``signoff run signoff/beryl_rcmc.toml -D variant=base_eco2_ant -D partition=base -j 8`` (in the log of ``make signoff``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  crossings    14 of 14 items passed, 242 s
    PASS  electrical   37 of 37 items passed, 408 s
    PASS  slack        78 of 78 items passed, 411 s
    PASS  clocks       44 of 44 items passed, 755 s
    PASS  ir           2 of 2 items passed, 1483 s
    PASS  mutants      2 of 2 items passed, 1777 s
    PASS  drc          3 of 3 items passed, 1890 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS beryl_rcmc: 31 passed; not applicable: frozen, rebuilt, faults

Its figures equal those recorded for run ``csa2_eco2_ant5``: setup +0.094 ns (slow), hold +0.028 ns (fast), 45,436 timed and 3,048 excepted endpoints, 528,883 um2 of cells, 2,870,126.1 um of wire, 183.66 mW with 0.556% drop, port skew 0.378 ns, mutants 26 of 30 and 19 of 20 in control. The antenna stage logged the same rounds as that run (39 nets, 38 diodes and then 2, guides put back on 23,442 and 23,479 nets, 0 pins left), and the detailed router the same marker counts on each pass (7,031, 1,052, 868, 41, 0 in round 1).

Own checks
----------

``make signoff`` ended with "own checks: 5 passed, 1 failed" and "signoff: failed: check-top-antenna own-checks", exit 1:

.. code-block:: text

    check-floorplan       FAIL  partition: utilization 49.4% against 56% +-2; port register fill_done 103 um from its pin against 100
                                (the check stops there; its top part, run alone afterwards with make check-floorplan-top:
                                aspect ratio 2.161 against 2.3 to 2.5 FAIL, channels 20.2 um PASS)
    check-sram-reset      PASS  0 of 221 and 0 of 93 registers at SRAM inputs with an asynchronous reset
    check-scan-shift      PASS  8 of 8 partition chains (232 x 7, 226), 40 of 40 at the top
    check-reset-xcheck    PASS  11 of 11 outputs known, RTL and final netlist
    check-flat-timing     PASS  slow: setup +0.059, hold +0.066 ns; fast: setup +2.005, hold +0.018 ns
    check-current-density PASS  at most 0.417 (partition) and 0.510 (top, Metal1 of VSS) of 70% of DCCURRENTDENSITY
    check-top-antenna     FAIL  72 markers over a ratio of 220, 196 within; worst 289.0

``make cell-count VARIANT=base``, run afterwards on the same databases: 105,912 placed (78,500 without buffers and ties), 113,896 in the final databases, 6,895 antenna diodes, as in the development runs.

Not run on the release run's databases: ``make handoff``, ``make ir-em`` and the pictures. Their records (``runs/handoff.rst``, ``runs/images/``) were made on the development releases, whose sign-off figures the release run repeats.

