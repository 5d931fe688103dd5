Release 1.2: TDO output enable by ECO
=====================================

Release 1.2 adds the top-level output ``jtag_tdo_en`` (Interface chapter, section TDO and its enable) as a functional ECO on release 1.1's routed top, ``base_eco2_ant``. The partition and the frozen RTL, testbench and flow scripts do not change, so make rebuilds release 1.1's databases as before.

The patch
---------

``eco/tdo_enable/rtl.patch`` adds one register to ``rcmc_tap`` beside the ``jtag_tdo`` register, on the falling edge of TCK with the same asynchronous reset, whose input is ``(state == SHIFT_IR) | (state == SHIFT_DR)``, and carries its output through ``rcmc_test`` to the new port of ``beryl_rcmc``. ``eco/tdo_enable/tb.patch`` connects the port to the bench's TAP driver, checks the enable against the bench's TAP model at every falling edge of TCK and low while TRST is low, holds the model in Test-Logic-Reset for the two rising edges after the release of TRST, and adds a TRST in the middle of a Shift-DR and two walks with TMS driven from the release (``test=tap_reset``) and a walk through Pause, Exit2 and Update in both scans (``test=bist``). The bench keeps its 11 runs. make applies both patches to a copy under ``build/eco/tdo_enable/`` (``make eco-sources``) and never to ``rtl/`` or ``tb/``.

On the patched copy, sign-off's function checks of the ECO's configuration (``make signoff-function-eco``, also in CI) give::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed

Coverage is 98.4% of lines and 98.0% of branches, with nothing left in ``rcmc_tap``. In ``test=tap_reset`` the bench makes 14,309 checks at falling edges of TCK (943 in a shift state, 22 with TRST low). Three broken copies of the patched RTL each failed it: the enable stuck at 0 and the enable one falling edge late (11 of 11 runs fail), and the enable without its clear on TRST (``test=tap_reset`` fails). A mutant run on the patched copy gave 26 of 30 and 19 of 20 in control; the draw put no mutant in the new register.

Release 1.1 rebuilt
-------------------

Commit 8d73acd (release 1.1's flow) was cloned into a new folder with ``build/`` a link to an empty folder under ``/var/cache``, and ``make signoff`` ran in it on the machine with 15 cores and 48 GiB, flow stages on 11 threads, from 12:48 to 17:28 (4 hours 40 minutes, against 2 hours 30 minutes for release 1.1's release run on the machine of that session). Its folder has no ``../shared``, so sign-off's lock check was not applicable there; ``signoff run --only lock`` passes on the project's own checkout.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - partition flow ``base`` to GDS
     - 13:34
   * - partition ECO rounds, release ``base_eco2``
     - 14:37
   * - top flow ``base`` to GDS
     - 15:36
   * - top ECO rounds ``base_eco`` and ``base_eco2``
     - 16:13
   * - top antenna stage, release ``base_eco2_ant`` (61 diodes in 3 rounds)
     - 16:55
   * - the top's sign-off, strict deck and own checks
     - 17:28

Both levels gave SIGNOFF PASS: ``rcmc_partition`` ``base_eco2`` 29 passed (setup +0.0476 ns, hold +0.0440 ns) and ``beryl_rcmc`` ``base_eco2_ant`` 30 passed (setup +0.0675 ns, hold +0.0296 ns, 2,859,009 um of wire, 183.46 mW). Every figure that ``runs/signoff.csv`` records for release 1.1's release run (27 for the partition, 28 for the top) equals the rebuilt one at the six digits that the record keeps, and sign-off's record check passed 29 of 29 and 30 of 30. The strict antenna deck found 0 markers over 200 on the rebuilt top's GDS, and the own checks passed but the floorplan check, which fails on the partition's utilization as CI expects. The databases of release 1.1's release run are not on this machine, so they were not compared byte for byte.

A mistaken ``make top-eco`` in a second folder whose ``build/`` linked to this run's results, without ORFS's logs beside them, made ORFS run the partition's ``base`` report again at 17:24. It rewrote ``rcmc_partition/base/6_final.def``, ``.v`` and ``.spef`` and removed ``6_final.odb`` before it was stopped. ``6_final.odb`` was restored from ``6_1_fill.odb``, which is byte for byte the final database in every variant of this flow, and the other three files have their earlier sizes. Nothing read them afterwards: the partition's release ``base_eco2`` and its views were not touched.

The ECO stage
-------------

``make top-eco`` runs ``eco/tdo_enable/eco.tcl`` on ``base_eco2_ant/6_final.odb`` on 4 threads, then ORFS's report and GDS of the variant ``base_eco2_ant_tdo``. The patched RTL is synthesized first with the top's settings (``make eco-synth``, variant ``base_tdo_synth``); its netlist holds one register more than release 1.1's, 3,631 against 3,630, with every other register name the same. The new register ``u_test.u_tap.jtag_tdo_en$_DFF_NN0_`` reads a cone of two inverters and a NAND2 on ``state[13]`` and ``state[2]``, the one-hot bits of Shift-IR and Shift-DR.

The stage:

#. copies the register and its cone into the database under new names (``tdo_enable_0`` to ``tdo_enable_2``), joins the register's clock to ``net14446`` of the inverter ``_14577__14448`` that clocks ``jtag_tdo``'s register (1 load before, 2 after) and its reset to ``u_test.u_tap.tap_rst_n`` (3 loads before), and drives the port through ``output329`` (``sg13g2_buf_1``, like ``jtag_tdo``'s);
#. gives a leaf net that the cone takes over the kit's fanout of 8 a buffer beside the new cells, which takes the cone's input and the old load nearest them (``state[2]``: ``tdo_enable_3`` takes ``_12069_``);
#. places ``jtag_tdo_en`` on Metal2 at x 2123.52 um, between ``jtag_tdo`` (2121.60) and ``jtag_tms`` (2125.92), on the track nearest the midpoint;
#. places each new cell on the nearest run of fill cells beside ``jtag_tdo``'s register whose pins stay clear of other nets' Metal1 and Metal2, removes only the fill under it, legalizes with every other instance locked, and fills the gaps again with fill cells named ``tdo_enable_fill_``;
#. routes the new nets and those that gain a pin in a scratch session read from the patched DEF, in which every other net, of any signal type, is held as special wiring with its router patches, and copies the routed wiring back with ``dbWireEncoder``; it decodes every net before and after and fails if any other net's wiring changed;
#. checks antennas on the routed nets (0 violations, so no diode), and the new paths' setup and hold and the routed nets' slew, capacitance and fanout on its own extraction, with both SDCs;
#. fills, connects the supplies and writes ``6_1_fill.odb``.

The stage's lines on the release::

    [INFO FLW-1027] 6 cells added: u_test.u_tap.jtag_tdo_en$_DFF_NN0_ (sg13g2_dfrbpq_1), tdo_enable_0 (sg13g2_inv_1), tdo_enable_1 (sg13g2_inv_1), tdo_enable_2 (sg13g2_nand2_1), tdo_enable_3 (sg13g2_buf_1), output329 (sg13g2_buf_1)
    [INFO FLW-1053] u_test.u_tap.state\[2\] over the fanout limit: tdo_enable_3 drives 1 new and 1 old loads (_12069_), 8 loads left
    [INFO FLW-1029] jtag_tdo_en on Metal2 at x 2123.520 um, between jtag_tdo at 2121.600 and jtag_tms at 2125.920
    [INFO FLW-1040] 0 new paths miss setup or hold, 0 pins of the routed nets miss a slew, capacitance or fanout limit
    [INFO FLW-1042] cells: 11 added (5 of them fill), 25 removed (fill: 25), 0 moved
    [INFO FLW-1043] nets: 10 with new or changed wires (u_test.u_tap.state\[13\], u_test.u_tap.state\[2\], u_test.u_tap.tap_rst_n, net14446, tdo_enable_net_0, tdo_enable_net_1, tdo_enable_net_2, tdo_enable_net_3, tdo_enable_net_4, jtag_tdo_en), 0 others
    [INFO FLW-1044] routed signal wire: 2859008.7 um before, 2859873.0 um after (+864.2 um)
    [INFO FLW-1046] steps (s): read 20.875 netlist 0.719 pin 0.014 placement 12.666 routing 59.98 antennas 0.106 timing 48.491 fill 17.646 write 0.498

The stage took 2.7 minutes and ORFS's report and GDS about 2 minutes. Release 1.1's ECO rounds route every net on a port or partition pin again (2,410 nets in the second top round for 3 changed nets), because the detailed router reads the pin-access jogs of those nets back as non-orthogonal wires and stops (DRT-1010). Holding them as special wiring in a session of its own keeps the router from reading them at all, so 10 nets are routed and the other 23,486 keep their wiring exactly.

.. list-table:: Nets routed by the stage
   :header-rows: 1

   * - Net
     - Before (um)
     - After (um)
   * - ``u_test.u_tap.state[13]``
     - 17.2
     - 198.3
   * - ``u_test.u_tap.state[2]``
     - 70.0
     - 287.1
   * - ``u_test.u_tap.tap_rst_n``
     - 363.5
     - 404.0
   * - ``net14446`` (inverted TCK)
     - 3.5
     - 8.2
   * - five new nets of the cone, the register and the fanout buffer
     - 0
     - 257.4
   * - ``jtag_tdo_en``
     - 0
     - 163.4

The two state nets come out about 200 um longer, because the fill beside ``jtag_tdo``'s register that is clear of other wires lies that far from the state register. At a TCK period of 50 ns their paths keep over 23 ns of slack.

Trials and what they mended
---------------------------

The stage was tried first on release 1.1's flow top ``base`` and then on the release ``base_eco2_ant``. Sign-off's routing check on the first trial read 8 Metal2 and Metal3 min-area faults on the routed nets and one Metal2 spacing fault between ``tdo_enable_net_1`` and the TCK leaf ``clknet_4_14__leaf_jtag_tck``. The router had ended at 0 markers in the scratch session. Two faults of the wire copy caused them:

- The Tcl binding of ``dbWireDecoder::getRect`` takes its four deltas as ``int &`` and cannot be called, and the first form read the router's patches from the wrong shape, so they came back empty. The deltas are now read from the wire's data at the patch's opcode and the three after it (``eco/tdo_enable/wires.tcl``). The next trial had no min-area fault.
- ``dbWirePathItr`` leaves the patches out, so the held nets lost theirs in the scratch session and the router placed ``tdo_enable_net_1`` beside a patch of the TCK leaf that it did not see. Held nets now carry their patches as special boxes.

The full sign-off of the second trial (patches mended) passed 29 checks and failed electrical alone, on the fanout of ``u_test.u_tap.state[2]$_DFF_PN0_/Q``, 9 against the kit's 8, in every mode and corner. The stage's own limit check had not seen it, because the flow's constraints set no fanout limit. The stage now sets the kit's limit of 8 for that check and buffers a leaf net that the cone takes over it (step 2 above), which gave one cell and one net more than the trial and the ECO's goals of 6 cells and 10 nets.

``[frozen]`` keeps placement, outline, pins, pin order and the clock tree against ``base_eco2_ant/6_final.odb``. It lists ``jtag_tdo_en``, the new pin, ``jtag_tms``, whose place is unchanged but which now follows the new pin in the north edge's order, and the new register, a new sink of the inverted TCK. The check counts no removed fill cell as a change.

The new port's budget
---------------------

The ECO's configuration gives ``jtag_tdo_en`` an output budget of 45% of TCK in every mode. To see that sign-off's sdc check reads it on the port, a scratch copy of the configuration read an ECO SDC with 10 ns in place of 22.5 ns, and the check failed::

    fail output_delay/mbist: jtag_tdo_en: [0, 10] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 22.5)

With the committed SDC the sdc check passes 40 of 40 items, and the output path reads +1.610 ns at the slow corner, +1.845 ns typical and +1.985 ns fast, against +1.614 ns in the stage's own extraction.

Sign-off of release 1.2's top (run ``r12dev``)
-----------------------------------------------

The ECO ran on the rebuilt release 1.1 top from a second checkout of the project (the ECO's commits on top of 8d73acd), whose ``build/`` linked the rebuilt flow results and the partition's sign-off run, by the steps of ``make eco-synth`` and ``make top-eco``, with the stage on 4 threads and ORFS on 11. ``signoff run signoff/beryl_rcmc_tdo_enable.toml -D variant=base_eco2_ant_tdo -D frozen=base_eco2_ant -D partition=base -j 8 --record`` then gave::

    PASS  electrical   37 of 37 items passed, 184 s
    PASS  slack        78 of 78 items passed, 192 s
    PASS  frozen       6 of 6 items passed, 241 s
    PASS  gatesim      22 of 22 items passed, 328 s
    PASS  clocks       44 of 44 items passed, 333 s
    PASS  sdc          40 of 40 items passed, 336 s
    PASS  routing      6 of 6 items passed, 838 s
    PASS  rtl          6 of 6 items passed, 1580 s
    PASS  mutants      2 of 2 items passed, 1695 s
    PASS  lvs          11 of 11 items passed, 1746 s
    PASS  drc          3 of 3 items passed, 1875 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS beryl_rcmc_1_2: 30 passed; not applicable: lock, rebuilt, faults, record

Its figures: cells_added 6, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 10; setup +0.0674 ns (slow corner; release 1.1 +0.0675), hold +0.0297 ns (fast corner; +0.0296), clock slew 82.7 ps, port skew 0.234 ns, IR drop 0.569%, 183.46 mW, 2,859,873 um of wire, 45,394 timed endpoints (45,382), mutants 26 of 30 and 18 of 20 in control. The lock check is not applicable in that checkout, which has no ``../shared``. ``runs/signoff.csv`` holds the run's figures under ``beryl_rcmc_1_2``.

The project's own checks on the same results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 8 of 8 and 40 of 40 chains; at the top 4,628 of 4,628 scan flops on a chain, and 75 flops off the chains, all the TAP's, ``u_test.u_tap.jtag_tdo_en$_DFF_NN0_`` among them
   * - Reset (four-state)
     - 12 of 12 control outputs known on the patched RTL and on the ECO's netlist, ``jtag_tdo_en`` among them
   * - Flat timing, with the ECO's constraints
     - 8 of 8 runs pass
   * - Current density
     - passes; at most 0.465 of the check's limit at the top (Metal1 of VDD, workload) and 0.337 in the partition
   * - SRAM reset
     - passes at both levels
   * - Strict antenna deck on release 1.2's GDS
     - 0 markers over 200 (klayout 19 minutes)
   * - Floorplan
     - not run again on release 1.2's top, since the ECO changes no placement; on the rebuilt release 1.1 it fails on the partition's utilization alone, as CI expects

``make handoff`` on the run's databases passed: the LEF against the GDS (330 LEF pins, 0 faults), and no view arc missing. ``jtag_tdo_en`` has its clock-to-output arc in each Liberty view, within 0.052 ns of the routed timing, as ``jtag_tdo``'s is::

    beryl_rcmc       slow  jtag_tdo               clock_to_output_max    26.056   26.005   -0.051
    beryl_rcmc       slow  jtag_tdo_en            clock_to_output_max    26.064   26.012   -0.052

``make ir-em`` on the same databases passed: drop at 1.25 times the power summed over both levels 1.03% on VDD and 0.93% on VSS (0.98% and 0.91% under memory BIST), and current density at most 0.471 of ``DCCURRENTDENSITY`` (Metal1 of the top's VDD under BIST), the figures of release 1.1.

Pictures: ``runs/images/beryl_rcmc_base_eco2_ant_tap.png`` and ``beryl_rcmc_base_eco2_ant_tdo_tap.png`` show the TAP's corner of the strip before and after, with ``jtag_tdo``'s register and the ECO's cells and routed nets highlighted; ``beryl_rcmc_base_eco2_ant_tdo_placement.png`` and ``_routed.png`` show release 1.2's top (``make pictures-eco``, ``make pictures-top``).

Release run of commit 9da9c53
-----------------------------

Commit 9da9c53 was cloned into a new folder with ``build/`` a link to an empty folder under ``/var/cache``, and ``make signoff SIGNOFF_RECORD=1`` ran in it on a new machine with 15 cores and 48 GiB, flow stages on 11 threads and the ECO stage on 4, from 01:43 to 04:50 (3 hours 7 minutes, against 4 hours 40 minutes for the rebuild of run ``r12dev`` on the previous machine).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - partition flow ``base`` to GDS
     - 02:09
   * - partition ECO rounds, release ``base_eco2``, and its views
     - 02:43
   * - partition sign-off
     - 03:00
   * - top flow ``base`` to GDS
     - 03:17
   * - top ECO rounds ``base_eco`` and ``base_eco2``
     - 03:38
   * - top antenna stage, release 1.1 ``base_eco2_ant`` (61 diodes in 3 rounds)
     - 04:12
   * - release 1.2's ECO stage and ORFS's report and GDS, ``base_eco2_ant_tdo``
     - 04:18
   * - strict antenna deck on release 1.2's GDS
     - 04:38
   * - sign-off of release 1.2's top and of release 1.1's top as rebuilt
     - 04:44
   * - own checks
     - 04:50

Every level gave SIGNOFF PASS::

    SIGNOFF PASS rcmc_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS beryl_rcmc_1_2: 30 passed; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS beryl_rcmc: 30 passed; not applicable: lock, frozen, rebuilt, faults

The run's folder has no ``../shared``, so the lock check was not applicable there; ``signoff lock`` passes on the project's own checkout. With ``SIGNOFF_RECORD=1`` the partition's and release 1.2's runs rewrote ``runs/signoff.csv``, and the file came out byte for byte as committed from run ``r12dev``. Release 1.1's top as rebuilt was held to its record and passed it. The ECO stage gave the figures of run ``r12dev`` exactly: 6 cells added, 0 moved, 10 nets rerouted, and 2,859,008.7 to 2,859,873.0 um of wire. Sign-off of release 1.2's top read setup +0.0674 ns (slow corner), hold +0.0297 ns (fast corner), clock slew 82.7 ps, port skew 0.234 ns, IR drop 0.569%, 183.46 mW, goals 5 of 5, ``[frozen]`` 6 of 6, and mutants 26 of 30 and 19 of 20 in control; the partition's setup +0.0476 ns and hold +0.0440 ns.

The own checks passed but the floorplan check, which fails on the partition's utilization alone (49.7% against 56% +-2), as CI expects and the pending list records; ``make signoff`` therefore ended with ``signoff: failed: own-checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Strict antenna deck on release 1.2's GDS
     - 0 markers over 200 (klayout 19.3 minutes)
   * - Scan shift
     - 8 of 8 and 40 of 40 chains; 1,850 of 1,850 flops on a chain in the partition and 4,628 of 4,628 at the top, with 75 flops off the chains, every one the TAP's
   * - Reset (four-state)
     - 12 of 12 control outputs known on the patched RTL and on release 1.2's netlist
   * - Flat timing
     - 0 of 8 runs failed
   * - Current density
     - 0 failing
   * - SRAM reset
     - passes at both levels

``make handoff`` then passed on the run's databases (the top's LEF: 330 pins against the GDS, 0 faults; no view arc missing; ``jtag_tdo_en``'s slow clock-to-output arc 26.012 ns in the view against 26.064 ns routed), and ``make ir-em`` passed with the figures of run ``r12dev``: drop at 1.25 times the power summed over both levels 1.03% on ``VDD`` and 0.93% on ``VSS`` (0.98% and 0.91% under memory BIST), and current density at most 0.471 of ``DCCURRENTDENSITY`` (Metal1 of the top's ``VDD`` under BIST). Release 1.2 is released on these results.

Not done
--------

- ``make signoff`` runs ``make top-eco``, whose prerequisites reach back through the top's flow. In a clean build they are up to date; in a folder that links another build's results without ORFS's logs, they send ORFS into the partition's report, as the mistaken call above showed.
- The four-state reset check runs TCK during reset, so it would pass an output register without its asynchronous clear whose input is known. The testbench's TRST in the middle of a Shift-DR covers the clear instead.
- The mutant draw put no mutant in the new register, and other seeds were not tried.
