Antenna protection at the partition's inputs
=============================================

Release 1.0's top GDS breaks the kit's antenna limit on gates that its sign-off never sees. This record gives the cause, what was tried on the way to release 1.1, and the figures before and after; ``runs/release_1_1.rst`` has the release run.

The cause
---------

The strict antenna deck (``make check-top-antenna``, ``scripts/strict_antenna.py``) reads the top's GDS whole, with the partitions inside it, and counts a layer's metal on a gate unless diffusion joins the net by that layer or below. On release 1.0's top (run at commit 31d6375) it found 268 markers over the kit's Ant.b limit of 200 on 27 gates (54 gate polygons); 72 of them, on 8 gates, stood over 220, the allowance that the check then gave, worst 289.0. By place and cell, read from the deck's report and the release databases:

.. list-table::
   :header-rows: 1

   * - Where
     - Gates over 200
     - Over 220
     - Worst
     - Net
   * - inside the partitions, at their north edge (reported in the top cell)
     - 12
     - 5
     - 289.0
     - a partition input driven by top wire; the gate is the hold delay cell that is the only load of the pin's net inside the partition
   * - inside the partition's SRAMs (reported in the partition's cell, so in all four copies)
     - 10
     - 3
     - 245.4
     - the partition's nets into SRAM inputs, with a Metal2 term of up to 79 in the deck's ratio
   * - the partition's own hold delay cells
     - 3
     - 0
     - 202.9
     - partition nets that ``check_antennas`` read at 197.3 to 199.0
   * - inside the top's parameter SRAM ``u_param_a``
     - 2
     - 0
     - 218.2
     - its clock net, which ``check_antennas`` read at 195.9

The partition's own antenna repair ends each input's net at its pin, and the top's ``check_antennas`` reads the partition through its abstract, which in 1.0 carried no antenna values. ``make antenna-probe-cases`` reads release 1.0's routed top over three abstracts of its partition (``scripts/abstract_antenna_probe.py``; run on release 1.0's build, 1,128 partition input pins on 1,112 top nets, about 45 s a case):

.. list-table::
   :header-rows: 1

   * - Abstract
     - Partition pins read as gates
     - Violations
     - The deck's gates over 220 at partition inputs that it flags
   * - as released in 1.0 (no antenna values)
     - 0
     - 0
     - 0 of 5
   * - with 1.0's true values (gate and diffusion area of the cells on each pin's net, partial metal of its wires)
     - 1,128
     - 4 nets, worst 273.95 on Metal3 at ``u_part2/tbl_wdata[30]``
     - 4 of 5 (none of the 7 between 200 and 220)
   * - the same with a diode's diffusion (2.0154 um2) on every input
     - 1,128
     - 0; the highest use of a limit is 0.84%
     - 0 of 5, all protected

So the top's ``check_antennas`` on 1.0's abstract could not have seen the gates at the partitions' edges; with antenna values in the abstract it sees them, and with a diode at every input it passes them. It does not read ``ANTENNAPARTIALMETALAREA`` (the abstract with and without those lines gives the same report), so the partition's own wire behind a pin counts only in the deck; that wire is most of the ratio on the edge gates that the checker missed.

What the flow does now
----------------------

- **A diode at every input.** ``flow/rcmc_partition/port_diodes.tcl`` puts one ``sg13g2_antennanp`` under each of the partition's 282 input pins, in the two rows along the north edge, at most 0.24 um along the edge from its pin. Diodes were chosen over input buffers for every port group: a diode adds no stage to a port budget, and a buffer's own gate would face the top's wire alone. The diodes are placed before global placement and joined to their ports' nets after the ports are buffered (``buffer_ports`` moves every load of a port's net behind its buffer), again before global route and in each ECO round. The clock input's diode joins once the tree is built: on the tree's root net it stopped the tree builder's latency balancing with a segmentation fault.
- **Antenna values in the abstract.** The views' LEF carries each signal pin's ``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` and ``ANTENNAPARTIALMETALAREA`` per layer (``scripts/pin_antenna.py``, ``scripts/antenna_lef.py``), and writing the partition's fails if an input has no diffusion on its net. On release 1.0's partition that check lists 270 of 282 inputs.
- **Margins against the deck.** The deck reads more metal on a gate than ``check_antennas`` does, most of all behind an SRAM's input, so the partition's ECO round protects each SRAM input that ``check_antennas`` reads from a ratio of 110 on (45% under the limit) and any other gate from 180 on (10%), with a diode beside it where no diffusion joins its net: ahead of the round's timing repair, which then sees the diodes' load, and again in its antenna rounds after routing (``flow/rcmc_partition/antenna_margin.tcl``, ``flow/eco.tcl``). On release 1.0 a 45% margin everywhere would have taken 224 pins of the partition, 36 of them SRAM inputs. The top's antenna stage takes SRAM inputs within 45% of the limit as failing (``ANTENNA_MACRO_MARGIN``), which on release 1.0 would have taken the parameter SRAM's two clock pins.

  The first attempt gave the detailed route stage's ``repair_antennas`` a ``-ratio_margin 45`` and put a diode beside every gate within 45% in the ECO's antenna rounds. The stage's repair found 255 violations and placed 288 diodes, as it did again with the option taken out (release 1.0's placed 314), and left 154 gate pins between 110 and 200; the deck, run on that partition's GDS alone, still found 60 markers on 7 gates over 200 (worst 245.8), all inside the SRAMs (1.0: 13 gates, ten of them inside the SRAMs). The ECO's rounds then placed 155, 23 and 2 diodes, and the deck found no marker on the partition's GDS (9.6 minutes). But sign-off's slack check failed: -1.279 ns at the slow corner from ``bist_wdata`` to ``bist_din_bank1_hi_q``, through a ``sg13g2_buf_1`` driving 266 fF. The detailed route stage had put ten diodes on the BIST write data's net (sixteen loads over 1.6 mm), the ECO's ``repair_design`` split it for fanout, and, reading sign-off's parasitics, in which its new nets have no wire, it gave the split ``sg13g2_buf_1`` drivers for 1.3 mm of wire. The ECO's ``repair_design`` now reads the placement's estimate of every wire, and the timing repair after it sign-off's parasitics again; the margins come ahead of the repair, and only SRAM inputs take the wide one.

  That second form (commit 92dc45d) does not mend it. On the same routed partition (its ``5_route.odb`` is byte for byte the first form's: the stage's ``-ratio_margin`` changed nothing) the ECO placed 68 diodes ahead of its repair (70 gate pins within their margins) and 23 in its first antenna round, and its second round found none; but ``repair_design`` again split the BIST write data with one ``sg13g2_buf_1``, now driving 1,545 um and six loads. Sign-off's slack and electrical checks on it (``signoff run signoff/rcmc_partition.toml -D variant=base_eco --only parasitics,slack,electrical``): setup -1.551 ns at the slow corner in func, capture and mbist (8 of 4,220 endpoints, all behind ``fanout9701``), -0.079 ns at the typical corner, hold +0.028 ns, and ``fanout9701/X`` at 324.8 fF against 300. Sign-off counts a diode as capacitance and not as fanout; the flow's ``repair_design`` counts it as fanout, so the stage's ten diodes on that net made a fanout violation that the ECO mends with a weak buffer that ``repair_timing -match_cell_footprint`` cannot size up. The strict deck on that partition's GDS alone again finds no marker over 200 (8.6 minutes). 

  The third form (commits 1cc93c8 and a944105) makes the ECO's ``repair_design`` count fanout as sign-off does: on each net where diodes alone take the count over the kit's fanout limit of 8, they leave the net for the repair and join it again after (``repair_design_signoff_fanout`` in ``flow/eco.tcl``; the top's ECO rounds repair the same way). Made after the placement estimate, the disconnection stopped the repair with EST-0104, so the estimate is made once the diodes are off. On the same routed partition, ten diodes (those of the BIST write data) left their nets, and the repair changed nothing; the ECO placed 68 margin diodes ahead of its timing repair, which read +0.011 ns setup and +0.032 ns hold after it, then 26 and 2 diodes in its antenna rounds, and its third round found none. Sign-off's parasitics, slack and electrical checks on it pass: setup +0.018 ns, hold +0.020 ns, 37 of 37 electrical items. The strict deck on that partition's GDS alone finds no marker over 200 (8.2 minutes). The first release run was made on this form, at commit a944105; ``runs/release_1_1.rst`` records what it found (the partition's clock slew failed) and what was changed after it.

- **The kit's limit.** The strict deck's allowance of 220 is gone; it holds the gates to 200. No run measured the overstatement that the allowance rested on. The bad case now has its passing gate at a ratio of about 189, and still fails on its gate at 463.

Port registers
--------------

The floorplan's target puts each port register within 100 um of its pin. In release 1.0 the registers were held in 22 rows along the north edge for global placement only, and legalization pushed ``fill_done``'s to 103 um. The diodes take the top two rows over the input groups, where no register fits between them. Development runs in ``build/``, on 11 threads, each judged at placement or global route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Port registers beyond 100 um (worst)
     - Global route
   * - held for global placement in 22 rows, as in 1.0, with the diodes
     - 4 (``fill_data[1]``, 116 um)
     - not run
   * - locked through legalization in 20 rows under the diodes
     - 0 (95 um)
     - 76 overflows, 2,032,761 um of wire (1.0: none, 1,878,019 um), around the fill port group
   * - held as in 1.0, then each register beyond 95 um pulled back under its pin after legalization
     - the last two found no free place within reach: the fill group's 66 registers crowd the pins' reach
     - not run
   * - **locked through legalization in 21 rows under the diodes**
     - **0 (98 um, ``tbl_rdata[34]``)**
     - **no overflow, 1,843,992 um**

The last is the flow: ``flow/rcmc_partition/registers.tcl`` places the registers round-robin by their pins, clear of the diodes, ``flow/rcmc_partition/post_global_place.tcl`` locks them, and ``flow/rcmc_partition/detail_place.tcl`` frees them after detailed placement and pulls back any register still beyond 100 um (none). Utilization at placement is 49.7%.

Flat timing in every mode
-------------------------

``make check-flat-timing`` now runs func, shift, capture and mbist at both corners, each in a session of its own, checks that the timer sees each mode's case analysis and clocks, fails on any endpoint that nothing times, and in the test modes requires the scan paths, scan outputs and BIST paths to be timed. On release 1.0's databases all eight runs pass:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
     - Mode's own paths
   * - func
     - +0.059
     - +0.066
     - +2.005
     - +0.018
     -
   * - shift (25 MHz scan clock)
     - +1.112
     - +0.066
     - +2.005
     - +0.018
     - 12,028 of 12,028 scan inputs timed; scan chains +30.897 setup, +0.075 / +0.030 hold
   * - capture
     - +0.059
     - +0.066
     - +2.005
     - +0.018
     - 72 of 72 scan outputs timed, +0.760 setup
   * - mbist
     - +0.059
     - +0.066
     - +2.005
     - +0.018
     - 84 partition BIST pins, 1,020 partition and 152 top SRAM BIST inputs timed; worst +2.972 setup, +0.051 hold

Each session took 124 to 166 s with four at a time. Two weaknesses the check found and leaves standing, since it changes neither design nor constraints: the SRAMs' ``A_BIST_EN`` has no setup or hold check in their Liberty model, so the path from ``bist_en_q`` into it is untimed in every mode (sign-off has the same gap); and the mbist mode's constraints are func's, holding no BIST enable, so its whole-design figures equal func's.

Pictures and report excerpts
----------------------------

The partition's north edge on the second ECO form's database, with the input diodes highlighted in the two rows under the pins and the port registers' band below them: ``runs/images/rcmc_partition_base_eco_north_edge.png`` (the western 200 um of the pin span; the whole partition placed and routed: ``rcmc_partition_base_eco_placement.png``, ``_routed.png``).

The strict deck (``scripts/strict_antenna.py``, limit 200) on the routed partition of this flow, before the ECO::

    strict antenna run              klayout exited with 0 after 8.5 min     PASS
      Ant.b_Metal3             4 over       0 within 200  worst 209.9 at rcmc_partition (554.225,91.51;...)
      Ant.b_Metal4            14 over       0 within 200  worst 245.8 at rcmc_partition (542.495,83.11;...)
    strict antenna markers          60 over, 0 within                      FAIL

and on the second ECO form's partition::

    strict antenna run              klayout exited with 0 after 8.6 min     PASS
    strict antenna markers          0 over, 0 within                        PASS

The top's GDS has not been read by it on this flow, since the top has not been built on the new partition; its flow was run to global route on the views of the first ECO form's partition (4 overflows, against 64 in release 1.0) and stopped.
