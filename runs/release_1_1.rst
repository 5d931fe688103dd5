Release 1.1 runs
================

Release 1.1 is made when one ``make signoff`` from a clean checkout of its commit, with an empty ``build/``, runs end to end and both levels give SIGNOFF PASS, with ``make handoff`` and ``make ir-em`` on that run's databases. The release run of commit 97dde3e (last section) did so: both levels give SIGNOFF PASS in the run itself, and ``make handoff`` and ``make ir-em`` passed on its databases. The strict antenna deck on its top GDS misses the bar of 200 by 1.8 on one gate of the top's strip; three attempts at that gate in the top's antenna stage are recorded below, the third of which cleared the deck and failed sign-off, and a development stage after them. This record gives each attempt and what it found, in order.

Release run of commit a944105
-----------------------------

Commit a944105 was cloned into a new folder beside the project's limits, with ``build/`` a link to an empty folder, and ``make signoff SIGNOFF_RECORD=1`` ran in it on a machine with 15 cores and 48 GiB, flow stages on 11 threads. Nothing was reused from the development build. It stopped in the top's antenna stage and failed at the partition's sign-off. Timeline (file times of the stage results; the session's clock):

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Took
   * - start
     - 02:03
     -
   * - partition flow ``base`` to GDS
     - 02:53 (routed; report and GDS after)
     - 50 min
   * - partition ECO round, release ``base_eco``, views
     - 03:37
     - 44 min
   * - top flow ``base`` to GDS on the partition's views (partition sign-off beside it, 04:05)
     - 04:30
     - 53 min
   * - top ECO round 1 (``base_eco``)
     - 05:02
     - 32 min
   * - top ECO round 2 (``base_eco2``), no net changed, so nothing routed
     - 05:08
     - 6 min
   * - antenna stage: its sign-off parasitics on ``base_eco2`` failed, so the stage stopped; the top's sign-off was not run
     - 05:11
     - 3 min

The partition's routed database ``5_route.odb`` and its ECO's ``6_final.odb`` are byte for byte those of the development build, so the flow repeats at 11 threads.

Partition
~~~~~~~~~

``signoff run signoff/rcmc_partition.toml -D variant=base_eco -j 4 --record`` (``build/logs/signoff_partition.log``) failed on one check::

    PASS  parasitics   3 of 3 items passed, 617 s
    PASS  electrical   37 of 37 items passed, 617 s
    PASS  slack        84 of 84 items passed, 618 s
    PASS  lvs          12 of 12 items passed, 832 s
    FAIL  clocks       16 of 20 items passed, 1029 s
            fail slew/func/typ_1p20V_25C: 193.97 ps (at most 150), u_capture_bank1.q[34]$_DFF_P_/CLK; 4 of 1850 pins over
            (the same in shift, capture and mbist)
    PASS  gatesim      22 of 22 items passed, 1549 s
    PASS  drc          3 of 3 items passed, 1626 s
    PASS  mutants      2 of 2 items passed, 1706 s
    SIGNOFF FAIL rcmc_partition (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.018 ns, hold +0.020 ns, 17,380 timed endpoints, 337,540 um2 of cells, 1,460,949 um of wire, 36.02 mW with the workload, throughput 1.9864 samples a cycle, group latency 28 cycles; the BIST power run gave 31.57 mW. The run wrote its figures to its own checkout's ``runs/signoff.csv``; since the level did not pass, main's record is not renewed from it.

The cause of the clock slew: the tree builder left the leaf buffers of ``u_capture_bank1``'s gated clock beside each other at about (634, 850) um, five of them 399 to 652 um from the centre of their four flops each (read from the database: the flops stand at x 800 to 835 um, y 378 to 436 um). The leaf with the failing pins has 219 fF of wire behind an ``sg13g2_buf_16``. In release 1.0's tree the same leaves stood 299 to 351 um from their flops, and sign-off read 98 ps at most. The partition's ECO now buffers every clock leaf whose driver stands over 300 um from its flops' centre (``flow/rcmc_partition/eco.tcl``).

The project's own checks of the same run on the partition: the floorplan check fails on utilization alone (49.7% against 56% +-2) and finds no port register beyond 100 um (worst ``tbl_rdata[34]``, 98 um); the SRAM-reset check, the partition's scan shift (8 of 8 chains) and the reset check pass.

Top
~~~

The top's global route on the partition's views had 73 overflows (release 1.0: 64), which detailed routing cleared: 37 antenna nets after its repair (1.0: 38). The first ECO round split 2 nets over their capacitance or slew limit, took 25 diodes off their nets for its fanout repair, changed 65 nets and routed 2,475 again. The second changed no net, so it routed nothing; but its fanout repair had taken 25 diodes off five nets and joined them again, and sign-off's parasitics then read those five nets open::

    FAIL  parasitics   0 of 3 items passed, 178 s
            fail slow_1p08V_125C: 5 of 23286 loaded nets have no or partial parasitics (unrouted or open?):
            part_bist_men\[0\], part_bist_men\[1\], part_bist_men\[2\], net14426, net14431

The ECO rounds now route again every net whose diodes left for the fanout repair (``flow/eco.tcl``).

After the run: fixes on main and development runs
-------------------------------------------------

Three changes came out of the run (commits e684eb5 and after):

- The partition's ECO buffers each clock leaf whose driver stands over 300 um from its flops' centre with an ``sg13g2_buf_16`` there (``buffer_far_clock_leaves``, ``flow/rcmc_partition/eco.tcl``); on the run's routed partition it buffered five leaves of ``u_capture_bank1``'s gated clock, 399 to 652 um.
- Its setup repair keeps a 0.05 ns margin and leaves buffer removal out (with the margin, buffer removal stopped the repair with GRT-0703).
- ECO rounds at both levels route again every net whose diodes left for the fanout repair.

**Partition, development ECO on the run's routed partition** (the same ``6_final.odb`` as the run's ``base``; the ECO run before the third change, which routes the BIST write data's net again as well; 6 threads):

- the repair resized 3 cells for the margin, and the flow read +0.058 ns setup and +0.032 ns hold after it; 99 nets changed and 1,352 were routed again; the antenna rounds placed 19, 2 and 0 diodes;
- ``signoff run signoff/rcmc_partition.toml -D variant=base_eco --only parasitics,slack,electrical,clocks``: clocks 20 of 20 (the slew is mended), parasitics and electrical pass, but slack fails at -0.011 ns at the slow corner in func, capture and mbist, on one endpoint: ``u_bank1.u_macro/A_DOUT[16]`` to ``u_capture_bank1.q[16]``. That path's flop is on a leaf that was not buffered; the net driven by ``wire8978`` (an ``sg13g2_buf_4``) reads 182.3 fF against 153.8 fF in the run's partition (+0.042 ns of slack there), so the route after the repair lengthened it. The same ECO without the margin gave the same -0.011 ns. Hold +0.036 ns;
- the strict deck on that partition's GDS alone finds no marker over 200 (6.7 minutes).

So main's partition flow is not yet shown to sign off: the last path needs a repair that sees the ECO's own routes, such as a second ECO round on sign-off's parasitics of the first, as the top has. It stands in ``signoff/pending`` (``rcmc_partition:slack``).

**Top, second ECO round again** (in the run's folder, on its ``base_eco`` and the partition's views of commit a944105, with the third change; 8 threads): the round changed 5 nets (the five whose diodes left and joined again) and routed 2,413 again, and sign-off's parasitics then passed (3 of 3). The antenna stage then ran on it (below).

Figures per round, release 1.0 against this run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Diodes, routed signal wire and the nets that ``check_antennas`` finds are read from each round's final database by ``scripts/round_figures.py`` (``make round-figures``; the wire is the database's routed length, which runs about 0.5% above sign-off's figure). Setup and hold are the flow's own figures at the start of each round and after its repair, from its log, on sign-off's parasitics of the round's input (slow-corner setup, fast-corner hold). Release 1.0 is its release run at commit 31d6375; 1.1 is the run of commit a944105, with the top's second round made again with the fix above. With 1.1's abstract, the top's ``check_antennas`` counts the gates behind each partition pin and each input's diode.

.. list-table::
   :header-rows: 1

   * - Round
     - Diodes (1.0 / 1.1)
     - Wire, um (1.0 / 1.1)
     - Antenna nets (1.0 / 1.1)
     - Setup at the start / after repair, ns (1.0 / 1.1)
     - Hold at the start / after repair, ns (1.0 / 1.1)
   * - partition flow ``base``
     - 335 / 589
     - 1,496,888 / 1,470,660
     - 0 / 0
     -
     -
   * - partition ECO ``base_eco``
     - 352 / 685
     - 1,496,957 / 1,471,245
     - 0 / 0
     - -0.238, +0.058 / -0.030, +0.011
     - -0.005, +0.033 / -0.034, +0.032
   * - top flow ``base``
     - 5,442 / 5,381
     - 2,897,192 / 2,859,904
     - 38 / 37
     -
     -
   * - top ECO round 1 ``base_eco``
     - 5,447 / 5,383
     - 2,886,970 / 2,857,719
     - 39 / 35
     - +0.158, +0.158 / +0.102, +0.102
     - -0.005, +0.030 / -0.018, +0.036
   * - top ECO round 2 ``base_eco2``
     - 5,447 / 5,383
     - 2,887,920 / 2,857,701
     - 39 / 36
     - +0.148, +0.148 / +0.054, +0.054
     - -0.026, +0.030 / +0.030, +0.030
   * - top antenna stage ``base_eco2_ant``
     - 5,487 / 5,424
     - 2,883,346 / 2,853,570
     - 0 / 0
     -
     -

The partition's 1.1 diodes include its 282 input diodes and the ECO's margin diodes. The top's antenna stage on 1.1 (8 threads; 1.0's ran on 5) counted 36 violating nets and 5 SRAM input pins within 45% of the limit, 38 violating pins before its repair (1.0: 39 nets), and placed 38, 1 and 2 diodes in three rounds, with 0 pins left after 62.4 minutes (1.0: 40 diodes in two rounds, 42.0 minutes). The flow's extraction after it read setup +0.626 ns (slow) and hold +0.024 ns (fast). Its database was read by ``scripts/round_figures.py`` before the stage's report and GDS step ended; neither the top's sign-off nor the strict deck was run on it in this session.

Strict deck on the top
~~~~~~~~~~~~~~~~~~~~~~

``scripts/strict_antenna.py`` (limit 200) on the top's GDS of the second round, before its antenna stage, with the partitions of commit a944105 inside (25.8 minutes)::

    strict antenna run              klayout exited with 0 after 25.8 min                              PASS
      Ant.b_Metal2             6 over       0 within 200  worst 212.6 at beryl_rcmc (1957.5,1400.94;...)
      Ant.b_Metal3            94 over       0 within 200  worst 1307.2 at beryl_rcmc (407.18,1316.03;...)
      Ant.b_Metal4            96 over       0 within 200  worst 1326.8 at beryl_rcmc (407.18,1316.03;...)
    strict antenna markers          484 over, 0 within                                                FAIL

Placed against the partitions' outlines in the top's DEF (``u_part0`` to ``u_part3``, each 862.08 x 1,251.18 um from y 7.56 um), all 96 gate polygons of those markers lie in the top's strip, none inside a partition's outline and none in the partition's or an SRAM's cell. On release 1.0's final GDS the deck found 25 gates over 200 inside the partitions: 12 at their north edges, 10 inside the partition's SRAMs and 3 of its hold delay cells (``runs/input_diodes.rst``). The markers here are top nets of the kind the antenna stage repairs; the deck was not run on the GDS after it in this session.

Second ECO round of the partition
---------------------------------

The partition's release became two ECO rounds (commit c12ea0b): the first on the routed flow variant into ``base_eco``, and a second on sign-off's parasitics of the first into ``base_eco2``, the release, to repair what the first round's reroute moved.

**Development ECO of both rounds** (development build on the same routed partition, 11 threads):

- round 1 on ``base``: slow setup -0.030 ns and fast hold -0.034 ns at its start; it buffered the five far clock leaves (399 to 652 um), placed 68 margin diodes, took 10 diodes off their nets for the fanout repair, changed 100 nets and routed 1,353 again; its antenna rounds placed 22 diodes, then 0;
- round 2 on ``base_eco``: setup +0.032 ns and hold +0.028 ns at its start, +0.115 ns and +0.039 ns after its repair; 19 nets changed and 1,333 routed again. Its clock leaf step buffered five nets again (421 to 674 um, one sink each): the nets from the old leaf drivers to the buffers of round 1, so that it put a second buffer beside each first one. The round's sign-off was not reached: the machine was replaced while it routed, and the release run of commit c12ea0b, then in the partition's detailed route, ended with it.

A second round now leaves a net whose only sinks are clock leaf buffers of an earlier round as it is (``FLW-0971``), and numbers its buffers after those already placed (commit 5b03ad8).

Release run of commit 5b03ad8
-----------------------------

``make signoff SIGNOFF_RECORD=1`` from a clean checkout of commit 5b03ad8, flow stages on 11 threads, stopped in the partition's second ECO round, 49 minutes after its start (log excerpt)::

    [INFO FLW-0941] before, slow: setup WNS 0.032 TNS 0.000, hold WNS 0.135
    [INFO FLW-0941] before, fast: setup WNS 1.275 TNS 0.000, hold WNS 0.028
    [INFO FLW-0971] clknet_4_9__leaf_u_capture_bank1.gated_clk: drives only clock leaf buffers of an earlier round, left as it is
    ...
    [INFO FLW-0970] 0 clock leaves buffered at their sinks
    [INFO FLW-0941] after repair, slow: setup WNS 0.094 TNS 0.000, hold WNS 0.135
    [INFO FLW-0941] after repair, fast: setup WNS 1.297 TNS 0.000, hold WNS 0.039
    [INFO FLW-0946] 11 nets changed by the repair
    [INFO FLW-0942] 1325 nets routed again
    [INFO ANT-0002] Found 5 net violations.
    Error: eco.tcl, 253 invalid command name "NULL"

Its first round repeated the development build's (100 nets changed, 1,353 routed again, antenna rounds of 22 and 0 diodes). In the second, the reroute of 1,325 nets left five nets over the antenna limit (ratios 200.2 to 287.4, all at SRAM inputs) and three more SRAM inputs within the 45% margin. Its antenna round then made its first diode under the name ``margin_diode_0``, which a diode of the first round already had, so no instance was made and the round stopped. The ECO rounds now name each new instance past those that the rounds before them left (``free_index``, ``flow/lib.tcl``; commit 1264415): the partition's margin diodes, and the top's split buffers, their diodes and its partition output buffers, which had the same fault but had not met it, since no second top round had split a net. A first round names its instances as before, so its database does not change.

Release run of commit 1264415
-----------------------------

Commit 1264415 was cloned into a new folder, with ``build/`` a link to an empty folder under ``/var/cache``, and ``make signoff SIGNOFF_RECORD=1`` ran in it on a machine with 15 cores and 48 GiB, flow stages on 11 threads. Nothing was reused from another build. Timeline (file times of the stage results; the session's clock):

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Took
   * - start
     - 14:14
     -
   * - partition flow ``base`` to GDS
     - 14:35
     - 21 min
   * - partition ECO round 1 (``base_eco``)
     - 14:50
     - 15 min
   * - partition ECO round 2 (``base_eco2``, the release), views
     - 15:03
     - 13 min
   * - top flow ``base`` to GDS on the partition's views (partition sign-off beside it)
     - 15:31
     - 28 min
   * - top ECO round 1 (``base_eco``)
     - 15:41
     - 10 min
   * - top ECO round 2 (``base_eco2``)
     - 15:53
     - 12 min
   * - top antenna stage (``base_eco2_ant``, the release), report and GDS
     - 16:13
     - 20 min
   * - top sign-off (strict deck and the top's BIST power beside it), then the project's own checks
     - 16:38
     - 25 min

Both partition rounds repeat the development build's (first round: 100 nets changed, 1,353 routed again, antenna rounds of 22 and 0 diodes), and the second round's final database is byte for byte that of the same round run on 4 threads in the folder of commit 5b03ad8's run. The second round: setup +0.032 ns and hold +0.028 ns at its start (sign-off's parasitics of the first), +0.094 ns and +0.039 ns after its repair; its clock leaf step left the five nets to the first round's buffers as they are (``FLW-0971``); 11 nets changed and 1,325 were routed again; its antenna rounds placed 8 diodes (five nets over the limit after the reroute, at SRAM inputs, and three SRAM inputs within the margin), then 0.

Partition
~~~~~~~~~

``signoff run signoff/rcmc_partition.toml -D variant=base_eco2 -j 4 --record``, in the run, passed every check but one::

    FAIL  slack        84 of 85 items passed, 576 s
            fail pending/*: nothing fails under the pending row rcmc_partition:slack: remove the row
    SIGNOFF FAIL rcmc_partition (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The pending list of commit 1264415 still held the row for the -0.011 ns of the development ECO, and the release's setup passed, so sign-off failed the stale row. Commit 39b3b00 removes the row and changes no input of the flow (the pending list and records only). The run's folder was moved to that commit with its ``build/`` kept, and ``make signoff-partition SIGNOFF_RUN_JOBS=4 SIGNOFF_RECORD=1`` ran again on the same database, beside the top's flow and before the top's sign-off. Every later step of the run (the top's second ECO round on, its antenna stage, the top's sign-off and the own checks) ran from that checkout::

    PASS  slack        84 of 84 items passed, 334 s
    PASS  clocks       20 of 20 items passed
    PASS  electrical   37 of 37 items passed
    SIGNOFF PASS rcmc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

So the partition's SIGNOFF PASS comes from a second sign-off run on the release run's database, at the commit after the run's own; no ``make signoff`` of commit 39b3b00 or later has run end to end from an empty ``build/``.

Its figures: setup +0.048 ns (capture at the slow corner; func +0.119 ns), hold +0.044 ns (fast corner), 17,380 timed endpoints, 337,849 um2 of cells, 1,468,475 um of wire, 36.05 mW with the workload, IR drop 0.208% (2.50 mV), clock slew 106.6 ps, port skew 0.074 ns, throughput 1.9864 samples a cycle, group latency 28 cycles; the BIST power run gave 31.59 mW. Against the first release run (commit a944105): setup +0.018 to +0.048 ns, hold +0.020 to +0.044 ns, clock slew 194 to 106.6 ps (the far leaves buffered), cells 337,540 to 337,849 um2 (the five clock leaf buffers and the round's diodes and resizing), wire 1,460,949 to 1,468,475 um (the two rounds' reroutes).

The strict deck (limit 200) on the release's partition GDS alone, ``base_eco2/6_final.gds``::

    strict antenna run              klayout exited with 0 after 4.1 min    PASS
    strict antenna markers          0 over, 0 within                       PASS

Pictures: ``runs/images/rcmc_partition_base_eco2_placement.png``, ``_routed.png`` and ``_north_edge.png`` (the western 200 um of the pin span, the input diodes highlighted in the two rows under the pins).

Top
~~~

``signoff run signoff/beryl_rcmc.toml -D variant=base_eco2_ant -D partition=base -j 8 --record``, in the run::

    PASS  slack        78 of 78 items passed, 178 s
    PASS  clocks       44 of 44 items passed, 411 s
    PASS  lvs          11 of 11 items passed, 825 s
    PASS  drc          3 of 3 items passed, 854 s
    SIGNOFF PASS beryl_rcmc: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.099 ns (slow corner, func, capture and mbist), hold +0.031 ns (fast corner), 45,382 timed endpoints, 2,858,502 um of wire, 183.46 mW with the workload, IR drop 0.569% (6.83 mV), clock slew 82.4 ps, port skew 0.234 ns. The flow's rounds: global route and detailed route of ``base`` on the new abstract; round 1 split 5 nets, changed 55 and routed 2,453 again (hold -0.018 ns at its start, +0.031 ns after; setup +0.135 ns); round 2 changed 3 nets and routed 2,410 again (setup +0.138 ns, hold +0.031 ns); the antenna stage found 31 violating pins and 2 SRAM inputs within 45%, and placed diodes in three rounds down to 0 pins left (39 diodes in all, 16.0 minutes).

The project's own checks of the run: scan shift (8 of 8 and 40 of 40 chains), reset, SRAM reset, flat timing (8 of 8 runs: four modes at both corners) and current density pass; the floorplan check fails on the partition's utilization alone (49.7%; no port register beyond 100 um, worst ``tbl_rdata[34]`` at 98 um), and the strict deck fails (below). ``make signoff`` ended with "signoff: failed: signoff-partition check-top-antenna own-checks": ``signoff-partition`` is the run's first partition sign-off, on the stale pending row.

Strict deck on the released top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-top-antenna`` (limit 200) in the run, on ``base_eco2_ant/6_final.gds``, 12.2 minutes::

    Ant.b_Metal3             2 over       0 within 200  worst 201.8 at beryl_rcmc (2399.66,1335.145;...)
    Ant.b_Metal4             2 over       0 within 200  worst 201.8 at beryl_rcmc (2399.66,1335.145;...)
    Ant.b_Metal5             2 over       0 within 200  worst 201.8 at beryl_rcmc (2399.66,1335.145;...)
    Ant.b_TopMetal1          2 over       0 within 200  worst 201.8 at beryl_rcmc (2399.66,1335.145;...)
    Ant.b_TopMetal2          2 over       0 within 200  worst 201.8 at beryl_rcmc (2399.66,1335.145;...)
    strict antenna markers          10 over, 0 within                        FAIL

All ten markers lie on one gate: the input of ``hold15533`` (``sg13g2_dlygate4sd3_1``), a hold delay cell of the top's strip at (2399.04, 1334.34) um on the net ``smp_data[68]``, which a register of the strip (``u_strip2``) drives, 76 um above the partitions' outlines (which end at y 1,258.74 um). No marker lies at a gate inside a partition (release 1.0: 72 markers over 220 and 25 gates over 200 inside them). ``check_antennas`` read the gate under 200, so the antenna stage left it; the deck counts more of the net's metal on it, as it does for the SRAM inputs that the stage protects with a 45% margin. So the bar "no marker over 200" is missed by 1.8 on one gate, and the bar "none at a gate inside a partition" is met.

Hand-off and IR on the run's databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` and then ``make ir-em`` ran in the run's folder on its databases, after its ``make signoff``; both exited 0. The LEF-against-GDS check passes at both levels (380 and 329 pins, every signal pin with ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``, the four partitions in the top's GDS as in their own), and the views' arcs stand beside routed timing at three corners with no arc missing (``build/handoff/view_arcs.txt``). The IR and EM report at 1.25 times the power: drop summed over both levels 1.03% on VDD and 0.93% on VSS with the workload, 0.98% and 0.91% under memory BIST (limit 2% per rail); current density at most 0.470 of ``DCCURRENTDENSITY`` (Metal1 of the top's VDD under BIST, limit 0.7).

Figures per round, release run of commit 1264415
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make round-figures`` on the run's databases (diodes, routed signal wire, nets that ``check_antennas`` finds):

.. list-table::
   :header-rows: 1

   * - Round
     - Diodes
     - Wire, um
     - Antenna nets
   * - partition flow ``base``
     - 589
     - 1,470,660
     - 0
   * - partition ECO round 1 ``base_eco``
     - 679
     - 1,478,592
     - 0
   * - partition ECO round 2 ``base_eco2``
     - 687
     - 1,478,764
     - 0
   * - top flow ``base``
     - 5,367
     - 2,882,229
     - 31
   * - top ECO round 1 ``base_eco``
     - 5,372
     - 2,875,592
     - 33
   * - top ECO round 2 ``base_eco2``
     - 5,372
     - 2,875,335
     - 33
   * - top antenna stage ``base_eco2_ant``
     - 5,411
     - 2,871,775
     - 0

Against release 1.0 (table above): the top's flow and rounds read 31 to 33 antenna nets before the antenna stage (1.0: 38 to 39), and the stage placed 39 diodes (1.0: 40). ``make cell-count``: 105,988 cells placed for the whole design, 78,500 without buffers and ties; 114,040 in the final databases, with 8,159 antenna diodes besides.

Development antenna stage with a margin at cell inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of the release run's build, the top's antenna stage ran again from the release run's ``base_eco2`` into ``base_eco2_antc`` with ``ANTENNA_CELL_MARGIN=10`` (every cell input that ``check_antennas`` reads within 10% of its limit counts as violating too, as in the partition's ECO), on 8 threads (the release ran on 11): 53 pins at the start, 51 diodes in round 1, 3 in round 2, and after round 3 two pins left (one over the limit), 54 diodes in 29.9 minutes. The strict deck on its GDS (10.6 minutes)::

    Ant.b_Metal3             2 over       0 within 200  worst 247.4 at beryl_rcmc (397.155,1442.145;...)
    strict antenna markers          10 over, 0 within                        FAIL

The margin put a diode on ``hold15533``'s net (``antenna_diode_43`` on ``smp_data[68]``, read from the stage's DEF) but the reroute of the 54 diodes' nets left a new violation in the top's strip at (397.2, 1442.1) um that the stage's three rounds did not mend, worse than the release's 201.8. The option stays off by default. A next attempt would give the stage's last round only the pins still over the limit, or place the margin diodes before the top's second ECO round, whose reroute the antenna stage follows.

Third attempt: margin and guard diodes, run of commit f661891
-------------------------------------------------------------

The development stage above left the round count as the limit: its third round's reroute put a gate over the limit that no round was left to mend. Commit f661891 changed the top's antenna stage (``flow/beryl_rcmc/antenna_repair.tcl``, ``mk/antenna.mk``) in four ways:

- ``ANTENNA_CELL_MARGIN=10`` by default: a cell input that ``check_antennas`` reads within 10% of its limit counts as violating, as in the partition's ECO;
- ``ANTENNA_GUARD_MARGIN=25``: on a net that the round routes again (one it repairs, or one on a port or partition pin, which every round routes again), each cell input within 25% of its limit gets a diode in that round, so that a later reroute can't take it over;
- up to five rounds (``ANTENNA_ROUNDS``), ending early once no pin is left to mend;
- a pin within its margin that already has a diode beside it starts no round of its own.

The stage was first run on a routed test block from the flow's own examples with exaggerated margins, to take every new branch (margin, guard, a pin within its margin that has a diode, names past those in use); it ran without error and left no pin. Then ``make signoff SIGNOFF_RECORD=1`` ran from a clean checkout of f661891 with an empty ``build/``, on 11 threads, from 18:43 to 21:10 (the session's clock). The partition's flow and both of its ECO rounds repeat the release run of commit 1264415 (the same setup and hold at each round's start and after its repair), and its sign-off gave SIGNOFF PASS (29 passed). The top's flow and ECO rounds are those of 1.1 too (setup +0.140 ns and hold +0.030 ns at the antenna stage's start). The stage:

- before its repair: 52 pins on 51 nets, 34 of them over the limit, the rest within the margins;
- round 1: 58 diodes, 7 of them guards; it routed 58 repaired nets and 2,386 nets on ports and partition pins again and left 2 pins, 1 over the limit;
- round 2: 3 diodes (1 guard), 1 pin left, none over the limit; round 3: 2 diodes (1 guard), 0 pins left;
- 63 diodes in 23.4 minutes.

The strict deck on its GDS (``make check-top-antenna``, 12.0 minutes)::

    strict antenna run              klayout exited with 0 after 12.0 min                              PASS
    strict antenna markers          0 over, 0 within                                                  PASS

But the top failed sign-off (28 passed; failed: slack, electrical)::

    FAIL  electrical   21 of 37 items passed, 103 s
            fail slew/func/slow_1p08V_125C: 22 pins over; worst _13268_/A2 3.898 ns (at most 2.507), antenna_diode_32/A 3.898 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout15989/X 576.5 fF (at most 300), fanout15743/X 561.3 fF (at most 300)
    FAIL  slack        70 of 78 items passed, 106 s
            fail recovery/func/slow_1p08V_125C: -1.3301 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to u_strip0/part_grp_start$_DFF_PN0_/RESET_B; 30 of 416 endpoints miss, by 20.1 ns in all
            fail setup/func/slow_1p08V_125C: -1.0808 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to u_part0/rst_n; 8 of 10743 endpoints miss, by 3.983 ns in all

and the flat timing check failed at the slow corner in all four modes (func -1.670 ns, into the partitions). The cause, read from the stage's input and output databases: two nets of the core reset's fanout tree each got a diode for the margin (``_13268_/A2`` on ``net15987`` stood at 187.6 against 200 at Metal3), and each came out 4 to 5 times longer after its reroute, ``net15987`` (behind ``fanout15989``) from 455 to 2,271 um and ``net15741`` (behind ``fanout15743``) from 749 to 2,743 um. Of the stage's other nets with diodes, none grew by more than 265 um. A repaired net was routed again on new guides from the incremental global route, which on these two nets took a long detour; the release run of commit 1264415 routed its 39 diodes' nets so, and sign-off found none of them over a limit.

Commit 04ab84e gave the repaired nets their guides from before the round back as well (``ANTENNA_KEEP_GUIDES=all``), so that each would be routed again along its old path; the detailed router extends a net's guides to a pin that lies outside them, here the new diode beside its gate. On the test block the stage then routed 103 diodes' nets with no violation. On the top (the stage alone, from the run's ``base_eco2`` into ``base_eco2_antk``, on 11 threads) it did not converge: round 1 placed the same 58 diodes and left 6 pins over the limit (with new guides: 1), and rounds 2 and 3 each placed 6 or 7 diodes and left the same 6 pins over the limit, two SRAM address inputs of ``u_param_store.u_param_b`` and four strip register inputs (``u_strip0/part_fill_data[1]``, ``u_strip3/part_prm_phase_step[23]``, ``u_strip3/part_fill_data[50]``, ``u_strip0/part_tbl_wdata[35]``). On its old guides the router joins the new diode from wherever the old route passes nearest, which need not be the low metal beside the gate, and the check counts a diode only where it joins by the layer or below. The stage was stopped in its fourth round, and the release run of commit 04ab84e, started beside it, was stopped in the partition's flow.

So the third attempt cleared the strict deck but not sign-off, and the release keeps 1.1's antenna stage: commit 97dde3e restores the stage and its settings to those of commit 3718269 (commit 1264415's behaviour), and its release run follows.

Development antenna stage with detours taken back
-------------------------------------------------

After the third attempt a development stage (``flow/beryl_rcmc/antenna_repair_guard.tcl``, ``make antenna-repair-top-guard``; the release's stage is unchanged) keeps its margin and guard diodes and new guides, and adds one step: after each round's detailed route, a diode placed for a margin or a guard (at a cell input under the limit) whose net came out more than twice as long and at least 500 um longer is taken out again, and that net is routed once more on its guides from before the round, as it was; its gates get no such diode later. A net repaired because it breaks the limit, or for the 45% margin at SRAM inputs, keeps its diode. On the test block the step, forced onto every net, took out 102 diodes and routed their 75 nets again with no violation.

It ran on the third attempt's ``base_eco2`` (run of commit f661891) into ``base_eco2_antd``, on 4 threads, with the steps of ``make antenna-repair-top-guard NUM_CORES=4`` (the stage, then the flow's report and GDS), from 21:44 to 22:35:

- before its repair: 52 pins on 51 nets, 34 of them over the limit, as in the third attempt;
- round 1: 58 diodes (7 guards); ``net15741`` came out 2,743.3 um long (748.7 before) and ``net15987`` 2,271.1 um (455.3), the same as in the third attempt; each lost its margin diode and was routed again on its old guides, to 777.6 and 448.5 um; 2 pins left, 1 over the limit;
- round 2: 3 diodes, 1 pin left, none over the limit; round 3: 2 diodes, 0 pins left; 61 diodes in 44.8 minutes.

The strict deck on its GDS (11.9 minutes)::

    strict antenna run              klayout exited with 0 after 11.9 min                              PASS
    strict antenna markers          0 over, 0 within                                                  PASS

``signoff run signoff/beryl_rcmc.toml -D variant=base_eco2_antd`` (4 jobs, its own output folder) gave SIGNOFF FAIL, 29 passed, failed electrical and record (the record is the clone's ``runs/signoff.csv``, which the run of commit f661891 had renewed with its own figures, setup -1.3301 ns; against it the setup of +0.0675 ns is out of bounds). Setup +0.067 ns, hold +0.030 ns, drc, lvs, routing, antenna and IR pass::

    PASS  slack        78 of 78 items passed, 393 s
    FAIL  electrical   33 of 37 items passed, 311 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_param_store.u_param_b.u_macro/A_ADDR[8] 0.7214 ns (at most 0.5952), u_param_store.u_param_b.u_macro/A_BIST_ADDR[5] 0.6213 ns (at most 0.5952)

The reset nets are mended and timing passes, but two address inputs of the parameter SRAM ``u_param_b`` break their slew limit at the slow corner, in every mode. Their nets were repaired for the limit or the SRAM margin, so they kept new guides and came out longer: of the stage's repaired nets, six grew by more than 100 um, among them ``net12948`` (``A_BIST_ADDR[5]``) from 356.7 to 552.5 um and ``net13280`` from 366.6 to 621.6 um (read from the input and output databases), with the diode beside an SRAM pin placed up to 77 um from it, outside the macro. In the third attempt the same nets grew alike (356.7 to 562.1 and 366.6 to 623.6 um), hidden there behind the reset nets' 22 pins. A next step would size up the drivers of repaired nets that reach an SRAM input, or route them again until their slew is met, before the stage ends. This stage was not run from a clean checkout, and the release keeps 1.1's stage.

Release run of commit 97dde3e
-----------------------------

Commit 97dde3e (the top's antenna stage as in commit 1264415) was cloned into a new folder, with ``build/`` a link to an empty folder under ``/var/cache``, and ``make signoff SIGNOFF_RECORD=1`` ran in it on the machine with 15 cores, flow stages on 11 threads; the development stage of the section above ran beside it on 4 threads until 22:35. Nothing was reused from another build. Timeline (file times of the stage results; the session's clock):

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Took
   * - start
     - 21:40
     -
   * - partition flow ``base`` to GDS
     - 22:03
     - 23 min
   * - partition ECO round 1 (``base_eco``)
     - 22:20
     - 17 min
   * - partition ECO round 2 (``base_eco2``, the release), views
     - 22:36
     - 16 min
   * - top flow ``base`` to GDS on the partition's views (partition sign-off beside it)
     - 23:11
     - 35 min
   * - top ECO round 1 (``base_eco``)
     - 23:21
     - 10 min
   * - top ECO round 2 (``base_eco2``)
     - 23:33
     - 12 min
   * - top antenna stage (``base_eco2_ant``, the release), report and GDS
     - 23:56
     - 23 min
   * - top sign-off (strict deck and the top's BIST power beside it), then the project's own checks
     - 00:16
     - 20 min

Every stage repeats the release run of commit 1264415: the partition's rounds (second round: setup +0.032 ns and hold +0.028 ns at its start, +0.094 ns and +0.039 ns after its repair, 11 nets changed), the top's rounds (round 1: hold -0.018 ns at its start and +0.031 ns after, 55 nets changed; round 2: 3 nets changed, setup +0.138 ns, hold +0.031 ns), the antenna stage's 39 diodes (here: 36 pins on 35 nets before its repair, 3, 1 and 0 pins left after its three rounds, 17.7 minutes) and every sign-off figure below.

``rcmc_partition`` ``base_eco2``: **SIGNOFF PASS** (29 passed; not applicable: frozen, rebuilt, levels, faults, record). Setup +0.0476 ns (capture, slow corner; func +0.119 ns), hold +0.0440 ns (fast corner), clock slew 106.6 ps, port skew 0.074 ns, IR drop 0.208%, 337,849 um2 of cells, 1,468,475 um of wire, 36.05 mW with the workload.

``beryl_rcmc`` ``base_eco2_ant``: **SIGNOFF PASS** (30 passed; not applicable: frozen, rebuilt, faults, record)::

    PASS  electrical   37 of 37 items passed, 162 s
    PASS  slack        78 of 78 items passed, 163 s
    PASS  clocks       44 of 44 items passed, 377 s
    PASS  ir           2 of 2 items passed, 671 s
    PASS  routing      6 of 6 items passed, 681 s
    PASS  lvs          11 of 11 items passed, 853 s
    PASS  drc          3 of 3 items passed, 886 s
    SIGNOFF PASS beryl_rcmc: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.0987 ns (slow corner, func, capture and mbist), hold +0.0306 ns (fast corner), 45,382 timed endpoints, 529,600 um2 of cells, 2,858,502 um of wire, 183.46 mW with the workload, IR drop 0.569% (6.83 mV), clock slew 82.4 ps, port skew 0.234 ns. The run renewed ``runs/signoff.csv`` from both levels.

The strict deck on the released top (``make check-top-antenna``)::

    Ant.b_TopMetal2          2 over       0 within 200  worst 201.8 at beryl_rcmc (2399.66,1335.145;2399.66,1335.565;2399.79,1335.565;2399.79,1335.145)
    strict antenna markers          10 over, 0 within                                                 FAIL

the same ten markers on the one gate ``hold15533`` as in the run of commit 1264415 (section "Strict deck on the released top" above); none at a gate inside a partition.

The project's own checks of the run: the SRAM-reset check, scan shift (8 of 8 and 40 of 40 chains), the reset checks on both final netlists (11 of 11 outputs known), flat timing (8 of 8 runs, four modes at both corners) and current density pass; the floorplan check fails on the partition's utilization alone (49.7%; no port register beyond 100 um, worst ``tbl_rdata[34]`` at 98 um), as ``tests/floorplan_partition_misses`` expects. ``make signoff`` ended at 00:16 with "signoff: failed: check-top-antenna own-checks" (2 hours 36 minutes). The placement and routing pictures that ``make pictures-partition`` and ``make pictures-top`` draw from the run's releases are byte for byte those committed from the run of commit 1264415 (``runs/images/rcmc_partition_base_eco2_*.png``, ``runs/images/beryl_rcmc_base_eco2_ant_*.png``), and the run's ``runs/signoff.csv`` is the committed one.

Hand-off and IR on the run's databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` and then ``make ir-em`` ran in the run's folder on its databases after its ``make signoff``; both exited 0 (00:14 to 00:23). The LEF-against-GDS check passes at both levels (380 and 329 pins with no fault, 378 and 327 signal pins with ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``, the four partitions in the top's GDS with their metal as in their own), and the views' arcs stand beside routed timing at three corners with no arc missing (``build/handoff/view_arcs.txt``). The IR and EM report at 1.25 times the power (``build/handoff/ir_em/summary.txt``)::

    activity   rail         partition    top, sign-off   top, own run  top, at blocks  factor              top              sum  verdict
    workload   VDD       3.12 (0.26%)     8.33 (0.69%)           9.20            7.42    1.00     9.20 (0.77%)    12.32 (1.03%)  PASS
    workload   VSS       2.59 (0.22%)     8.53 (0.71%)           7.89            8.23    1.08     8.53 (0.71%)    11.12 (0.93%)  PASS
    bist       VDD       2.79 (0.23%)     8.32 (0.69%)           9.02            6.54    1.00     9.02 (0.75%)    11.81 (0.98%)  PASS
    bist       VSS       2.28 (0.19%)     8.53 (0.71%)           7.99            7.30    1.08     8.64 (0.72%)    10.92 (0.91%)  PASS

Current density is at most 0.470 of ``DCCURRENTDENSITY`` (Metal1 of the top's VDD under BIST, limit 0.7); ``ir-em: 0 failing``. These are the figures of the run of commit 1264415.
