Antennas at the top
===================

The top's release ``grid_eco2`` failed sign-off's antenna check on 268 nets (305 gate pins). The worst cumulative ratio was 1,690.9 on Metal5 into ``_12576_/A``, against the limit of 200. This record finds why, and tries an ECO stage that places diodes and routes the nets again (``flow/beryl_rcmc/antenna_repair.tcl``). It also runs a stricter copy of the kit's antenna deck on the release (``make check-top-antenna``).

Every run below worked on copies of ``grid_eco2``'s ``6_final.odb`` and of sign-off's parasitics of it, on 3 threads. The machine was shared with a partition flow run and a KLayout run.

Cause
-----

The rule is checked layer by layer, as the metal is etched. A gate is protected once drain diffusion joins its wire, and every driving cell at the top has at least 0.63 um2 of drain on its output. Through the technology LEF's ``ANTENNACUMDIFFAREARATIO`` table that lifts the limit above 12,000. A gate therefore fails only while its wire has no driver yet.

Every one of the 266 failing pins on nets driven by a cell fails on a layer below the highest layer of its net. The strip's east-west wires run on Metal3 and Metal5. Where the hop at the driver's end is on Metal4 or TopMetal1, the gate at the far end sees the whole run alone while that run is etched. Most of these nets are long. Their median routed length is 949 um, and 117 of the 268 are over 1 mm.

The other 39 pins are on nets driven by a port (26) or by a partition output (13). The checker sees no drain there, because a port has none and the partition's abstract gives no antenna figures. Any wire longer than about 100 to 150 um into a small gate then fails. ``antennas.tcl`` places diodes at the partitions' edges before global routing, but places none at the ports. The 13 partition nets end in hold delay cells that timing repair added after those diodes.

Nothing repairs the rest. The top skips the flow's antenna repair after detailed routing (``SKIP_ANTENNA_REPAIR_POST_DRT``), and its ECO rounds run no antenna rounds (``ECO_ANTENNA_ROUNDS_beryl_rcmc`` is 0).

.. list-table:: The 305 failing pins of ``grid_eco2``, from sign-off's ``antenna.rpt``
   :header-rows: 1

   * - Gate
     - Pins
     - Driver of the net
     - Nets
   * - placement and wire buffers (mostly ``buf_1``)
     - 105
     - buffer
     - 123
   * - strip registers (``u_strip*``)
     - 54
     - register
     - 94
   * - other logic gates
     - 52
     - port
     - 26
   * - other registers
     - 35
     - partition output
     - 13
   * - hold delay cells and buffers
     - 33
     - logic gate
     - 12
   * - parameter SRAM inputs
     - 17
     -
     -
   * - port input buffers
     - 9
     -
     -

The lowest failing layer was Metal3 for 218 pins, Metal4 for 50 and Metal5 for 37. Only 15 of the 268 nets held a diode already.

Repair stage
------------

``flow/beryl_rcmc/antenna_repair.tcl`` reads a routed top and sign-off's parasitics, as the ECO stage does. Each round then runs:

1. ``check_antennas``, whose report gives the failing pins;
2. ``global_route -start_incremental``;
3. an ``sg13g2_antennanp`` beside each failing pin that has no diode within 15 um;
4. ``detailed_placement`` with every other cell locked;
5. ``global_connect``;
6. ``odb::dbWire_destroy`` on the failing nets;
7. ``global_route -end_incremental``;
8. ``odb::dbWire_destroy`` on every other net with a port or macro pin;
9. ``detailed_route``.

Rounds repeat up to ``ANTENNA_ROUNDS`` (3 unless set) while pins fail. Fill and the timing on the flow's own extraction follow.

The nets on ports and macro pins must be routed again in every round. Left routed, they stop the detailed router with DRT-1010, as in the ECO stage.

Results
-------

Four runs tried the stage. ``ant3`` ran the committed script with ``ANTENNA_ROUNDS=1``. The others ran it as it stood at the time, with the differences given in the table.

.. list-table:: ``grid_eco2`` before and after, by ``check_antennas``
   :header-rows: 1

   * - Run
     - Diodes
     - Nets routed again
     - Global route
     - Detailed route markers
     - Failing pins (nets)
     - Time
   * - ``grid_eco2``
     -
     -
     -
     - 0
     - 305 (268)
     -
   * - ``ant1``: guards at 150 um, round 1
     - 1,619
     - 2,611
     - 12 min, congested (GRT-0115)
     - 60,230 after the first pass
     - not reached, stopped
     - 44 min
   * - ``ant2``: failing pins only, round 1
     - 284
     - 2,611
     - 1.9 min, congested
     - 14,026 after the first pass, 0 after seven
     - 27 (24)
     - 24.6 min
   * - ``ant2``, round 2
     - 27
     - 2,415
     - 0.2 min
     - 10,033 after the first pass, 0 after seven
     - 10 (10)
     - 22.1 min
   * - ``ant3``: as ``ant2``, one round, port and macro nets destroyed after the global route
     - 284
     - 268 + 2,343
     - 1.8 min, congested
     - as ``ant2``, 0
     - 27 (24)
     - 23.4 min
   * - ``ant4``: as ``ant3``, no congestion iterations
     - 284
     - 268 + 2,343
     - 1.8 min, congested
     - as ``ant2``, 0
     - 27 (24)
     - 21.7 min

``ant1`` also placed a guard diode beside every gate on any long net that the round routes again (1,335 more, on nets of 150 um and more). The incremental global route took 12 minutes and left congestion, and the detailed router's first pass ended at 60,230 markers, against 9,246 in ``grid_eco2``'s own round. The run was stopped during the second pass. Guards are off unless ``ANTENNA_GUARD_LENGTH`` is set.

With diodes at the failing pins only (``ant2``), the first round fell from 305 to 27 failing pins. Of the 24 nets that failed then, 12 had failed before at another gate of the same net, which the new route left exposed. The other 12 were nets on ports and macro pins, routed again without a change. The second round left 10. Sign-off's antenna check on ``ant2`` (``signoff run ... -D variant=antx --only antenna``, with the result copied into the variant ``antx``) agreed::

    OPEN  antenna      0 of 1 items passed, 28 s
            fail nets: 10 nets break an antenna rule: scan_in[3] on Metal4 at input4754/A (ratio 239.42, at most 200.00),
            fill_data[22] on Metal3 at place12772/A (ratio 274.08, at most 200.00), param_b[21] on Metal4 at _14408_/A1
            (ratio 213.13, at most 200.00) and 7 more

The reroute, however, lengthened long nets that it had not been asked to change. In ``ant2``, 48 nets grew by over 500 um. The partitions' write data grew most (``tbl_wdata[38]`` from 954 to 7,461 um), and ``param_b[49]`` from 2,935 to 7,965 um. Its guides grew from 3.4 to 10.4 mm, so the global router had routed it again. ``ant3`` destroyed the wires of the port and macro nets only after the global route, and ``ant4`` also ran it with no congestion iterations. Neither changed anything: 55 nets grew by over 500 um in ``ant3``, and the detailed router's passes in ``ant2``, ``ant3`` and ``ant4`` were the same, marker for marker. The guides were therefore the same, and FastRoute's rip-up of overflow is not the cause.

The likely cause, not yet proven, is the incremental global route itself. On a database read from disk, ``-start_incremental`` seems to route every net afresh, and ``-end_incremental`` writes new guides for all of them. ``tbl_wdata[38]`` had no pin change and no diode, and still came out with 9.0 mm of guides against 1.1 mm before. The same would explain why every ECO round of the top made new long wires (see the record of the ECO rounds). The next step is to save the guides of every net that the round does not repair before ``-start_incremental``, and to put them back after ``-end_incremental``. Until then the stage is not fit for the release. It takes the failing pins from 305 to 10 in two rounds, at the cost of 0.8 ns of setup.

Timing
~~~~~~

The stage reads sign-off's parasitics before the repair and extracts its own afterwards, so the table compares the flow's extraction on both sides (one set of rules for both corners). On ``grid_eco2`` that extraction reads setup 0.36 ns better than sign-off's at the slow corner.

.. list-table:: Slack in ns, flow extraction, and the electrical checks' violators
   :header-rows: 1

   * - Run
     - Setup WNS / TNS, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Slew and capacitance violators
     - Signal wire (mm)
   * - ``grid_eco2``
     - +0.262 / 0
     - -0.009
     - +1.979
     - +0.022
     - 39
     - 2,856
   * - ``ant2``
     - -0.550 / -2.372
     - -0.005
     - +1.979
     - +0.017
     - 255
     - 3,010
   * - ``ant3``
     - -0.544 / -2.596
     - -0.016
     - +1.979
     - +0.022
     - not counted
     - 3,039
   * - ``ant4``
     - -0.544 / -2.596
     - -0.016
     - +1.979
     - +0.022
     - not counted
     - not measured

Sign-off read ``grid_eco2`` at -0.095 ns setup and -0.001 ns hold. The worst path of ``ant2`` runs through the detoured ``param_b[49]``, which loads its register with 1.63 pF::

     8    1.630    4.546    1.589    5.648 ^ u_param_store.param_b[49]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     1    0.043    0.350    5.012   10.660 ^ place12257/X (sg13g2_buf_1)
                                    -0.550   slack (VIOLATED)

The stricter deck
-----------------

The kit's ``antenna.drc`` counts any diffusion on a net as its protection, however high the metal that joins it. It therefore passes a gate whose driver only a higher metal joins, and it passes most nets across a partition's edge. ``scripts/strict_antenna.py`` writes a copy of the deck at run time that counts a layer's area unless diffusion is joined by that layer or below, and never uses the limit with a diode. It fails on any cumulative metal ratio over 220 and on any other marker. ``make check-top-antenna`` runs it on ``$(TOP_RELEASE)/6_final.gds``.

.. list-table:: Gates over the ratio of 200, stricter deck
   :header-rows: 1

   * - Where
     - ``grid_eco2``, over 220
     - ``grid_eco2``, 200 to 220
     - ``ant2``, over 220
     - ``ant2``, 200 to 220
   * - top-level gates
     - 536 (worst 1,691.4)
     - 76
     - 12 (worst 423.6)
     - 8
   * - gates in a partition, reached from the top
     - 4 (worst 293.3)
     - 4
     - 2 (worst 308.1)
     - 12
   * - gates in the partition cell, the same in every copy
     - 2 (worst 226.9)
     - 10
     - 2 (worst 226.9)
     - 10

The run on ``grid_eco2`` took 16.1 minutes with a peak of 2.8 GB, and the run on ``ant2`` 17.6 minutes with 2.7 GB. ``ant2``'s GDS was streamed from its DEF by ORFS's ``def2stream.py`` with the release's own KLayout technology file.

On ``grid_eco2`` the worst marker stands at ``_12576_/A``, with the same ratio as sign-off's. The deck counts each layer over the whole net joined up to it, so it flags more top-level gates than ``check_antennas`` (536 against 305). Each gate gets one marker a layer from its first failing layer up, which makes 2,488 markers over the allowed ratio on ``grid_eco2`` and 76 on ``ant2``. The two gates inside the partition cell read 226.9 in the partition's own layout, where sign-off's check passes the partition. They are left to the partition.

``make check-top-antenna-case`` writes two gates, each on a long Metal2 wire that reaches its driver's drain only through a Metal3 jumper (``tests/cases/antenna_bad/generate.py``). One carries a ratio of 462.7, the other 210.4. The kit's deck passes both. The strict check fails, with 6 markers over 220 for the first gate and 6 within for the second, and the target expects that failure.

::

    strict antenna run              klayout exited with 0 after 16.1 min                              PASS
      Ant.b_Metal3           394 over      58 within 220  worst 910.9 at beryl_rcmc (2869.5,1378.26;...)
      Ant.b_Metal5           542 over      90 within 220  worst 1691.4 at beryl_rcmc (1910.09,1331.15;...)
    strict antenna markers          2488 over, 418 within                                             FAIL

Not done
--------

- ``make antenna-repair-top`` was not run, because it starts ORFS's report and stream stages. The runs above called the stage directly with the same settings. For sign-off and the strict deck, ``ant2``'s database was copied into the variant ``antx``, its DEF written by ``write_def`` and its GDS streamed by hand.
- Sign-off's timing, parasitics, routing, drc and lvs were not run on any repaired database. Its timing figures above are the flow's extraction only.
- The strict deck did not run on ``ant4``.
- The stage's timing effect was not separated from the reroute's. A diode adds 1.1 fF, which is small beside the detours.

Guides put back (later)
-----------------------

The next step named above was taken on the top's later release: with every net's guides saved before the round's global route and put back on each net that the round does not repair, the stage took run ``csa2_eco2``'s 39 antenna nets to 0 in two rounds with the total wire length unchanged, and sign-off passed with +0.094 ns of setup (run ``csa2_eco2_ant5``, record "Antenna stage on the top's release"). The stage is now part of the top's release. The strict deck on that run still finds 72 markers over 220 (worst 289.0, against 456 markers and 607.0 on ``csa2_eco2``), on 8 gates inside the partitions' outlines, which the top's diodes do not reach.
