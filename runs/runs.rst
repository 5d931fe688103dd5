Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% derate and 0.26 ns setup uncertainty; WNS and TNS are setup, hold is the worst hold slack, before the clock tree where the stage is placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - taps8
     - ``rcmc_partition``
     - placement
     - 0.00
     - 0.00
     - -0.47
     - not run
     - not run
     - 387,817
     - Sizing by TAPS
   * - taps6
     - ``rcmc_partition``
     - placement
     - 0.00
     - 0.00
     - -0.32
     - not run
     - not run
     - 342,998
     - Sizing by TAPS
   * - base
     - ``rcmc_partition``
     - placement
     - -0.051
     - -0.10
     - -0.32
     - not run
     - not run
     - 342,332
     - First placement of both levels
   * - base
     - ``beryl_rcmc``
     - placement
     - 0.00
     - 0.00
     - -0.45
     - not run
     - not run
     - 419,963
     - First placement of both levels
   * - booth
     - ``rcmc_partition``
     - placement
     - +0.344
     - 0.00
     - -0.29
     - not run
     - not run
     - 308,956
     - Booth-recoded multipliers
   * - fl2a
     - ``rcmc_partition``
     - sign-off
     - -1.194
     - -29.52
     - -0.022
     - 0
     - 0
     - 374,710
     - First sign-off run of the routed partition
   * - base
     - ``rcmc_partition``
     - sign-off
     - -1.194
     - -29.52
     - -0.022
     - 0
     - 0
     - 374,710
     - Routing round: the partition to GDS, the top to its clock tree
   * - fl2a
     - ``beryl_rcmc``
     - global route, stopped
     - -0.358 after the tree
     - 
     - 
     - about 42,700
     - not run
     - 
     - Routing round: the partition to GDS, the top to its clock tree
   * - ci, s23, s30, s40, s52
     - ``beryl_rcmc``
     - global route of the placed top, no tree
     - 
     - 
     - 
     - 57,088; 12,524; 719; 5; 0
     - not run
     - 
     - Top strip height against east-west routing
   * - base
     - ``rcmc_partition``
     - sign-off
     - -2.735
     - -56.58
     - +0.007
     - 0
     - 0
     - 380,560
     - First full pass
   * - base
     - ``beryl_rcmc``
     - detailed route, stopped in the antenna reroute
     - 
     - 
     - 
     - 8
     - 1,011 router markers
     - 
     - First full pass
   * - noant, grid
     - ``beryl_rcmc``
     - sign-off
     - -0.699
     - -6.48
     - -0.224 (slow), -0.063 (fast)
     - 8
     - error: decks killed for memory; front-end and well decks 0 markers
     - 500,364
     - First full pass; ECO rounds on the routed levels
   * - base_eco
     - ``rcmc_partition``
     - ECO round, sign-off
     - -1.409
     - -46.4
     - +0.029
     - 
     - 0
     - 381,360
     - ECO rounds on the routed levels
   * - eco2
     - ``rcmc_partition``
     - ECO round, sign-off
     - -1.435
     - -41.98
     - +0.001
     - 
     - 0
     - 381,692
     - ECO rounds on the routed levels
   * - eco3
     - ``rcmc_partition``
     - ECO round, sign-off
     - -1.776
     - -38.07
     - +0.037
     - 
     - 0
     - 382,056
     - ECO rounds on the routed levels
   * - grid_eco
     - ``beryl_rcmc``
     - ECO round, sign-off without drc
     - -1.316
     - -5.78
     - +0.019
     - 
     - not run
     - 501,565
     - ECO rounds on the routed levels
   * - grid_eco2
     - ``beryl_rcmc``
     - ECO round, sign-off without drc (release)
     - -0.095
     - -0.15
     - -0.0007
     - 
     - not run
     - 501,662
     - ECO rounds on the routed levels
   * - grid_eco3
     - ``beryl_rcmc``
     - ECO round, sign-off without drc (not released)
     - -1.105
     - -2.72
     - see record
     - 
     - not run
     - see record
     - ECO rounds on the routed levels
   * - csa
     - ``rcmc_partition``
     - placement
     - +0.126
     - 0.00
     - -0.564
     - not run
     - not run
     - see record
     - Carry-save arithmetic

   * - csa
     - ``rcmc_partition``
     - global route
     - -0.217
     - -0.39
     - +0.149
     - 0
     - not run
     - see record
     - Carry-save arithmetic

   * - csa
     - ``rcmc_partition``
     - sign-off
     - -0.208
     - -0.29
     - -0.005
     - 0
     - 0
     - see record
     - Carry-save arithmetic

   * - csa_eco
     - ``rcmc_partition``
     - ECO round, sign-off (release, SIGNOFF PASS)
     - +0.059
     - 0.00
     - +0.027
     - 0
     - 0
     - 335,376
     - Carry-save arithmetic

   * - csa
     - ``beryl_rcmc``
     - sign-off without drc, no ECO round
     - -0.209
     - -0.31
     - -0.215
     - 67 at global route
     - not run
     - 502,279
     - Top on the carry-save partition

   * - csa_eco (first try)
     - ``beryl_rcmc``
     - ECO round routing every net again, stopped
     - 
     - 
     - 
     - 
     - 806 router markers after nine passes
     - 
     - Top on the carry-save partition
   * - csa_eco (second try)
     - ``beryl_rcmc``
     - ECO round routing the touched nets, stopped
     - +0.154 (round's timer)
     - 0.00
     - -0.014 (round's timer)
     - 
     - 615 router markers after seven passes
     - 
     - Top on the carry-save partition

   * - ant2
     - ``beryl_rcmc``
     - antenna repair stage on grid_eco2, flow's extraction
     - -0.550
     - -2.37
     - -0.005
     - 
     - 0
     - see record
     - Antennas at the top
   * - grid_eco2
     - ``beryl_rcmc``
     - sign-off drc alone, without the kit's extra rules
     - 
     - 
     - 
     - 
     - 3 rules, 13,349 markers
     - 
     - Sign-off drc of the top
   * - csa2
     - ``beryl_rcmc``
     - GDS, on csa_eco's views, partition clock pins aligned, diodes before global route
     - passes
     - 0.00
     - -0.0095
     - 
     - 0 (sign-off drc passes)
     - 
     - Top on the partition's release
   * - csa2_eco2 (first)
     - ``beryl_rcmc``
     - two ECO rounds, without the split of overloaded nets
     - +0.147
     - 0.00
     - +0.030
     - 
     - 0
     - 528,488
     - Top on the partition's release
   * - csa3
     - ``beryl_rcmc``
     - from global route on csa2, second diode pass
     - -0.154
     - -0.27
     - -0.044
     - 
     - 0
     - 
     - Top on the partition's release
   * - csa3_eco
     - ``beryl_rcmc``
     - one ECO round at 0.1 ns of hold margin, dropped
     - -3.294
     - -24.27
     - 
     - GRT-0115
     - 0
     - 
     - Top on the partition's release
   * - csa2_eco2
     - ``beryl_rcmc``
     - two ECO rounds with the split of overloaded nets
     - +0.139
     - 0.00
     - +0.030
     - 
     - 0 (sign-off drc passes)
     - 528,665
     - Top on the partition's release
   * - csa2_eco2_ant5
     - ``beryl_rcmc``
     - antenna stage on csa2_eco2 with guides put back, the top's release flow
     - +0.094
     - 0.00
     - +0.028
     - 
     - 0 (sign-off drc passes)
     - 528,880
     - Antenna stage on the top's release
   * - release 1.0 (``base_eco``)
     - ``rcmc_partition``
     - ``make signoff`` from a clean checkout at commit 31d6375, SIGNOFF PASS
     - +0.059
     - 0.00
     - +0.027
     - 
     - 0 (sign-off drc passes)
     - 335,376
     - Release 1.0 from a clean checkout
   * - release 1.0 (``base_eco2_ant``)
     - ``beryl_rcmc``
     - ``make signoff`` from a clean checkout at commit 31d6375, SIGNOFF PASS
     - +0.094
     - 0.00
     - +0.028
     - 
     - 0 (sign-off drc passes)
     - 528,883
     - Release 1.0 from a clean checkout
   * - 1.1 development ``base``
     - ``rcmc_partition``
     - routed (input diodes, port registers locked in 21 rows)
     - not read
     - not read
     - not read
     - 0 (1,843,992 um)
     - 0
     - not read
     - Antenna protection at the partition's inputs
   * - 1.1 development ``base_eco``, first ECO form
     - ``rcmc_partition``
     - ECO round with antenna margins after routing, sign-off (slack FAIL)
     - -1.279
     - not read
     - not read
     - 
     - not run
     - not read
     - Antenna protection at the partition's inputs
   * - 1.1 development ``base_eco``, second ECO form (commit 92dc45d)
     - ``rcmc_partition``
     - ECO round with antenna margins ahead of repair; sign-off's parasitics, slack and electrical only (FAIL)
     - -1.551
     - not read
     - +0.028
     - 
     - not run
     - not read
     - Antenna protection at the partition's inputs
   * - 1.1 development ``base_eco``, third ECO form (commit a944105)
     - ``rcmc_partition``
     - ECO round whose repair counts fanout as sign-off does; sign-off's parasitics, slack and electrical only (PASS)
     - +0.018
     - 0.00
     - +0.020
     - 
     - not run
     - not read
     - Antenna protection at the partition's inputs
   * - release run of commit a944105 (``base_eco``)
     - ``rcmc_partition``
     - ``make signoff`` from a clean checkout; sign-off FAIL on clock slew alone (194 ps against 150)
     - +0.018
     - 0.00
     - +0.020
     - 
     - 0 (sign-off drc passes)
     - 337,540
     - Release 1.1 runs
   * - 1.1 development ``base_eco`` with clock leaves buffered (on the run's partition)
     - ``rcmc_partition``
     - ECO round; sign-off's parasitics, slack, electrical and clocks only (slack FAIL, clocks PASS)
     - -0.011
     - -0.011
     - +0.036
     - 
     - not run
     - not read
     - Release 1.1 runs
   * - release run of commit 1264415 (``base_eco2``; sign-off again at commit 39b3b00)
     - ``rcmc_partition``
     - ``make signoff`` from a clean checkout; the run's sign-off FAIL on the stale pending row alone, then SIGNOFF PASS on the same database
     - +0.048
     - 0.00
     - +0.044
     - 
     - 0 (sign-off drc passes)
     - 337,849
     - Release 1.1 runs
   * - release run of commit 1264415 (``base_eco2_ant``)
     - ``beryl_rcmc``
     - ``make signoff`` from a clean checkout; SIGNOFF PASS; strict deck 10 markers over 200, worst 201.8, one gate of the top's strip
     - +0.099
     - 0.00
     - +0.031
     - 
     - 0 (sign-off drc passes)
     - 529,600
     - Release 1.1 runs
   * - run of commit f661891 (``base_eco2``), third antenna attempt
     - ``rcmc_partition``
     - ``make signoff`` from a clean checkout; SIGNOFF PASS, the release run of commit 1264415 repeated
     - +0.048
     - 0.00
     - +0.044
     - 
     - 0 (sign-off drc passes)
     - 337,849
     - Release 1.1 runs
   * - run of commit f661891 (``base_eco2_ant``), third antenna attempt: margin and guard diodes
     - ``beryl_rcmc``
     - ``make signoff`` from a clean checkout; strict deck 0 markers; SIGNOFF FAIL on slack and electrical (two reset nets rerouted 4 to 5 times longer; recovery -1.330 ns)
     - -1.081
     - -3.983
     - +0.029
     - 
     - 0 (sign-off drc passes)
     - 529,730
     - Release 1.1 runs
   * - development ``base_eco2_antd`` (on the run of commit f661891): margin and guard diodes, detours taken back
     - ``beryl_rcmc``
     - antenna stage on 4 threads, report and GDS; strict deck 0 markers; sign-off FAIL on electrical (slew at two SRAM address inputs, 0.721 ns against 0.595) and on the clone's record
     - +0.067
     - 0.00
     - +0.030
     - 
     - 0 (sign-off drc passes)
     - 529,720
     - Release 1.1 runs
   * - release run of commit 97dde3e (``base_eco2``)
     - ``rcmc_partition``
     - ``make signoff`` from a clean checkout; SIGNOFF PASS; the run of commit 1264415 repeated
     - +0.048
     - 0.00
     - +0.044
     - 
     - 0 (sign-off drc passes)
     - 337,849
     - Release 1.1 runs
   * - release run of commit 97dde3e (``base_eco2_ant``)
     - ``beryl_rcmc``
     - ``make signoff`` from a clean checkout; SIGNOFF PASS; strict deck 10 markers over 200, worst 201.8, one gate of the top's strip
     - +0.099
     - 0.00
     - +0.031
     - 
     - 0 (sign-off drc passes)
     - 529,600
     - Release 1.1 runs
   * - development ``base_eco2_ant2`` (on the release run of commit 97dde3e): fourth attempt's first form, drivers sized up on sign-off's extraction in the stage's own session
     - ``beryl_rcmc``
     - antenna stage on 11 threads, report and GDS; strict deck 0 markers; sign-off FAIL on routing (7,425 Metal2 minimum-area faults: the extraction rewrote the routed wires) and drc (one M3.b); electrical and slack pass (func's reports); stopped before its mutants and record
     - +0.076
     - 0.00
     - +0.030
     - 
     - 1 (M3.b)
     - 
     - Release 1.1 runs
   * - development ``base_eco2_ant3`` (on the release run of commit 97dde3e): stage of commit 4d5eaba
     - ``beryl_rcmc``
     - antenna stage on 11 threads, report and GDS; strict deck 0 markers; SIGNOFF PASS (31 passed)
     - +0.067
     - 0.00
     - +0.030
     - 
     - 0 (sign-off drc passes)
     - 529,730
     - Release 1.1 runs
   * - release run of commit 4d5eaba (``base_eco2``)
     - ``rcmc_partition``
     - ``make signoff`` from a clean checkout; SIGNOFF PASS; the run of commit 97dde3e repeated
     - +0.048
     - 0.00
     - +0.044
     - 
     - 0 (sign-off drc passes)
     - 337,849
     - Release 1.1 runs
   * - release run of commit 4d5eaba (``base_eco2_ant``), release 1.1
     - ``beryl_rcmc``
     - ``make signoff`` from a clean checkout; SIGNOFF PASS; strict deck 0 markers
     - +0.067
     - 0.00
     - +0.030
     - 
     - 0 (sign-off drc passes)
     - 529,730
     - Release 1.1 runs
   * - rebuild of release 1.1 (commit 8d73acd, ``base_eco2``)
     - ``rcmc_partition``
     - ``make signoff`` from a clean checkout; SIGNOFF PASS; every recorded figure of release 1.1 repeated
     - +0.048
     - 0.00
     - +0.044
     - 
     - 0 (sign-off drc passes)
     - 337,849
     - Release 1.2: TDO output enable by ECO
   * - rebuild of release 1.1 (commit 8d73acd, ``base_eco2_ant``)
     - ``beryl_rcmc``
     - same run; SIGNOFF PASS; strict deck 0 markers
     - +0.067
     - 0.00
     - +0.030
     - 
     - 0 (sign-off drc passes)
     - 529,730
     - Release 1.2: TDO output enable by ECO
   * - ECO trial on ``base`` (``base_tdo``)
     - ``beryl_rcmc``
     - ECO stage; frozen passes, routing 8 min-area and 1 spacing fault from lost router patches
     - 
     - 
     - 
     - 
     - 9 (sign-off routing)
     - 
     - Release 1.2: TDO output enable by ECO
   * - ECO trial on ``base_eco2_ant``
     - ``beryl_rcmc``
     - ECO stage and full sign-off; 29 passed, electrical fails (fanout 9 on ``state[2]``)
     - +0.067
     - 0.00
     - +0.030
     - 
     - 0 (sign-off drc passes)
     - 529,800
     - Release 1.2: TDO output enable by ECO
   * - ``r12dev`` (``base_eco2_ant_tdo``), release 1.2's top
     - ``beryl_rcmc``
     - ECO stage on the rebuild; SIGNOFF PASS (30 passed); strict deck 0 markers; own checks, hand-off and ir-em pass
     - +0.067
     - 0.00
     - +0.030
     - 
     - 0 (sign-off drc passes)
     - 529,810
     - Release 1.2: TDO output enable by ECO
   * - ``rel12`` (``base_eco2``), release 1.2's release run, commit 9da9c53
     - ``rcmc_partition``
     - ``make signoff`` from a clean checkout; SIGNOFF PASS (28 passed)
     - +0.048
     - 0.00
     - +0.044
     - 
     - 0 (sign-off drc passes)
     - 337,849
     - Release 1.2: TDO output enable by ECO
   * - ``rel12`` (``base_eco2_ant_tdo``), release 1.2's release run, commit 9da9c53
     - ``beryl_rcmc``
     - ``make signoff`` from a clean checkout; release 1.2's top SIGNOFF PASS (30 passed), release 1.1's top as rebuilt SIGNOFF PASS (30 passed, held to its record); strict deck 0 markers; own checks pass but the floorplan check (pending); handoff and ir-em pass
     - +0.067
     - 0.00
     - +0.030
     - 
     - 0 (sign-off drc passes)
     - 529,812
     - Release 1.2: TDO output enable by ECO
   * - release 1.3's ECO trial on ``base`` of run ``rel12``
     - ``beryl_rcmc``
     - ECO stage only, after its mends; 60 cells added, 5 removed, 0 moved, 115 nets routed, +4,489.7 um of wire, no timing, limit or antenna miss
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3: a core reset ends an outstanding BIST command
   * - ``r13dev`` (``base_eco2_ant_tdo_bist``), release 1.3's top on run ``rel12``'s databases
     - ``beryl_rcmc``
     - ECO stage and sign-off; first run 29 passed (crossings entry matching nothing, goal on nets from the stage's count), then SIGNOFF PASS (30 passed); strict deck 0 markers; own checks pass
     - +0.067
     - 0.00
     - +0.031
     - 
     - 0 (sign-off drc passes)
     - 530,364
     - Release 1.3: a core reset ends an outstanding BIST command
   * - ``r13b`` (``base_eco2_ant_tdo_bist``), release 1.3's top after the stage was made repeatable
     - ``beryl_rcmc``
     - stage run twice side by side, same database byte for byte; SIGNOFF PASS (30 passed); release 1.2 held to its record (31 passed); scan, reset, flat timing and current density pass
     - +0.067
     - 0.00
     - +0.031
     - 
     - 0 (sign-off drc passes)
     - 530,364
     - Release 1.3: a core reset ends an outstanding BIST command
   * - ``rel13`` (``base_eco2_ant_tdo_bist``), release run of commit a07a3b4 from an empty ``build/``
     - ``rcmc_partition``, ``beryl_rcmc``
     - SIGNOFF PASS: partition 28, release 1.3's top 30, releases 1.1 and 1.2 as rebuilt held to their records (30, 31); signoff.csv byte-equal; stage +3,903.2 um as ``r13b``; strict deck 0 markers; own checks pass but the pending floorplan target; handoff and ir-em pass (1.03% / 0.93%)
     - +0.067
     - 0.00
     - +0.031
     - 
     - 0 (sign-off drc passes)
     - 530,364
     - Release 1.3: a core reset ends an outstanding BIST command
