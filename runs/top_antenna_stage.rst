Antenna stage on the top's release
==================================

Run ``csa2_eco2`` (the top after its two ECO rounds, ``runs/top_release.rst``) failed sign-off's antenna check on 39 nets, and three attempts had missed them (listed in that record). The record "Antennas at the top" had found why the ECO stage of diodes at the failing pins cost setup: on a database read from disk, the incremental global route writes new guides for every net, so the nets on ports and partition pins, which every round routes again, came out far longer (``tbl_wdata[38]`` from 1.1 to 9.0 mm of guides in run ``ant3``). Its next step was to save every net's guides before the round's global route and put them back afterwards on every net that the round does not repair.

``flow/beryl_rcmc/antenna_repair.tcl`` now does that when ``ANTENNA_KEEP_GUIDES`` is 1 (the default of ``make antenna-repair-top``): procedures ``save_guides`` and ``restore_guides`` keep each guide's layer, via layer, box and flags. A net that had no stored guides keeps the new ones. The routed database holds guides for 23,481 nets, those routed in the last ECO round.

Run ``csa2_eco2_ant5`` (commit 8fcd0f0's script, on 5 threads)::

    FLOW_SETTINGS=.../beryl_rcmc/csa2/settings.tcl ANTENNA_DESIGN=.../csa2_eco2/6_final.odb \
      ANTENNA_PARASITICS=<sign-off's parasitics of csa2_eco2> ANTENNA_RESULTS=.../csa2_eco2_ant5 \
      ANTENNA_ROUNDS=2 ANTENNA_KEEP_GUIDES=1 openroad -exit -no_init -threads 5 flow/beryl_rcmc/antenna_repair.tcl

then ORFS's ``do-6_report do-gds`` on the variant, and the whole sign-off run ``signoff run signoff/beryl_rcmc.toml -D variant=csa2_eco2_ant5 -D partition=csa2 -j 6``. Excerpts of the stage's log::

    [INFO FLW-0951] 39 violating pins on 39 nets before repair
    [INFO FLW-0952] round 1: 38 diodes, 0 of them on long rerouted nets
    [INFO FLW-0959] round 1: saved guides put back on 23442 nets
    [INFO FLW-0954] round 1: 39 repaired nets and 2392 nets on ports and macro pins routed again
    [INFO FLW-0955] round 1: 2 violating pins left, after 14.9 min
    [INFO FLW-0952] round 2: 2 diodes, 0 of them on long rerouted nets
    [INFO FLW-0955] round 2: 0 violating pins left, after 9.4 min
    [INFO FLW-0956] 40 diodes added, 0 violating pins left, after 24.4 min

The detailed router ended each round with 0 markers after its fourth pass (7,031, 1,052, 868, 41, 0 in round 1). Total wire length stayed put: 2,872,742 um after the first pass of round 1 and 2,870,126 um at the end, against 2,874,690 um in sign-off's figure for ``csa2_eco2``. In run ``ant2``, without the guides put back, 48 nets had grown by over 500 um.

.. list-table:: Sign-off of the top before and after the stage
   :header-rows: 1

   * - Figure
     - ``csa2_eco2``
     - ``csa2_eco2_ant5``
   * - antenna
     - 39 nets fail
     - pass
   * - setup, slow corner, ns
     - +0.139
     - +0.094
   * - hold, ns
     - +0.030
     - +0.028
   * - power, mW
     - 183.65
     - 183.66
   * - wire length, um
     - 2,874,690
     - 2,870,100
   * - drc, lvs, electrical, clocks, ir, gatesim
     - pass
     - pass

The whole sign-off run of ``csa2_eco2_ant5`` failed on two checks only: antenna, on its pending row alone ("nothing fails under the pending row beryl_rcmc:antenna: remove the row"), and record, on ``excepted_endpoints`` (3,048 against 3,044 recorded). The row was removed and the top's figures were renewed with ``--record`` on the same variant (``--only parasitics,slack,exceptions,constrained,power,placement,size``).

The release now runs the stage after the two ECO rounds (``make top-release``, variant ``VARIANT_eco2_ant``), pinned to 5 threads (``ANTENNA_THREADS``), since the detailed router's result depends on the thread count. The stage reads sign-off's parasitics only for the slacks that it reports; where it puts diodes depends on ``check_antennas`` alone.

What this does not show: the stricter antenna deck (``make check-top-antenna``), which sees antennas across the partitions' edges that sign-off can't see through the abstract, is a separate own check, and its result on this run is given in the README.
