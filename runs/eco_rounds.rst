ECO rounds on the routed levels, and the top's drc
====================================================

This record follows the first full pass (``runs/full_pass.rst``). It finishes the top's whole sign-off run of variant ``grid``, and then runs ECO rounds on the routed databases of both levels with sign-off's own parasitics (commit 3f83443 and the commit that adds this record). The machine had 15 cores and 47 GiB. ECO rounds ran on 4 to 8 threads, as stated for each; sign-off ran with ``-j 6`` or ``-j 8``.

The ECO stage
-------------

``flow/eco.tcl`` reads a level's final database and sign-off's parasitics of it (``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``, read by corner), with the flow's routing layers and layer adjustments. It then runs the level's repair script (``flow/rcmc_partition/eco.tcl``, ``flow/beryl_rcmc/eco.tcl``): ``repair_design``, hold delay cells on failing setup paths swapped for buffers, ``repair_timing`` for setup and for hold with a 0.03 ns margin. Only new and resized cells move in legalization. Then it routes again, and ORFS reports and streams the result as a variant of its own. Two ways of routing again were used:

- ``ECO_REROUTE=all`` destroys every signal wire and lets the detailed router start clean from the guides. In the routing round, the incremental reroute of the partition had stalled at 137,000 markers.
- ``ECO_REROUTE=`` (empty) destroys only the wires of nets whose pins changed, and of nets on ports and macro pins.

``make eco-round-partition`` and ``make eco-round-top`` run one round from ``ECO_FROM`` to ``ECO_TO``, after a sign-off run of the parasitics check alone. ``make top-release`` runs the top's two rounds below.

The runs below were started by hand with the same commands as those targets. They read the parasitics from each input variant's whole sign-off run rather than from a parasitics-only run.

Top: the whole sign-off run of variant ``grid``
-----------------------------------------------

Command: ``make signoff-top SIGNOFF_VARIANT=grid SIGNOFF_RUN_JOBS=8``, started at 15:10 and finished at 16:35. Sign-off printed ``SIGNOFF FAIL beryl_rcmc (not signed off): 22 passed; failed: drc, levels``.

- Open: antenna, lvs, slack, clocks, electrical, constrained and record. The figures are as in ``runs/full_pass.rst``.
- levels: sign-off found nothing failing under the pending row and asked for the row to be removed. It has been removed.
- drc ended in an error after 5,122 s: ``klayout exited with -9``. The kernel killed the deck for want of memory.
  - Sign-off reads the top flat. That is 81 million shapes, with the four partitions and their SRAMs drawn in full.
  - At ``-j 8`` the decks ran side by side at 11 to 26 GB each. Over this run and the one before it, the kernel killed 13 of them: the back-end deck and the six parts of the extra rules.
  - The front-end deck and the well deck finished: 65 and 61 minutes, 0 markers each (``front.lyrdb``, ``wells.lyrdb``).
  - A run of drc alone at ``-j 1`` (``--only drc --out build/signoff/beryl_rcmc_drc``) runs the extra rules as one deck. That deck grew to 44.6 GB and was killed as well (``Out of memory: Killed process 15169 (klayout.bin) ... anon-rss:44630760kB``).
  - The top's drc therefore cannot finish on this machine. The item is pending with a reason that starts with 'tool:'.

A stand-in of the project's own, ``make check-top-drc`` (``scripts/kit_drc.py``), runs the kit's main deck ``ihp-sg13g2.drc`` as shipped, in KLayout's tiling mode (500 um tiles), on the top's released GDS.

- It fails on a bad input: two Metal1 shapes 0.10 um apart fail on M1.b (``make check-kit-drc-case``, in CI).
- On ``grid_eco2`` it was started at 18:47 with 8 threads:
  - about 10 minutes reading layers;
  - 25 minutes of derivations and connectivity;
  - at 19:33, 27 rules run (through Gat.g) at 16 GB.
- It had not finished when this record was written. There is no drc result for the top yet, from sign-off or from the stand-in.

Partition: three rounds, every net routed again
------------------------------------------------

.. list-table:: ``rcmc_partition``, sign-off at the slow corner unless stated
   :header-rows: 1

   * - Run
     - From
     - ECO's own estimate after repair
     - Setup WNS / TNS (endpoints)
     - Hold, fast
     - Electrical, slow corner
     - Clock slew, typical
     - Checks passed
   * - base
     - the flow
     - 
     - -2.735 / -56.6 (53)
     - +0.007
     - 2 slew, 3 capacitance
     - 227 ps on 4 pins
     - 25
   * - base_eco
     - base, 8 threads
     - -1.008
     - -1.409 / -46.4 (44)
     - +0.029
     - 15 slew, 3 capacitance
     - 241 ps on 4 pins
     - 25
   * - eco2
     - base_eco, 6 threads
     - -0.654
     - -1.435 / -42.0 (42)
     - +0.001
     - 1 slew, 3 capacitance
     - 234 ps on 4 pins
     - 25
   * - eco3
     - eco2, 6 threads
     - -0.540
     - -1.776 / -38.1 (35)
     - +0.037
     - 0 slew, 3 capacitance (1 slew at the fast corner)
     - passes
     - 26

Each round passed drc, lvs, routing and antenna at sign-off. Each round's detailed route took 12 to 25 minutes and reached 0 router markers. Up to three antenna rounds followed, each adding a few diodes: 45, then 3 in base_eco.

- The first round took the mixer's output sum from -2.735 to -1.409 ns. It resized 66 cells: the two ``nand*_1`` gates that drove 99 and 107 fF of detoured wire, and the gates beside them.
  - It found no way to buffer those nets (RSZ-0075, ``makeBufferedNet failed``).
  - Its ``repair_design`` added a ``buf_1`` (``fanout9485``) that ended up driving 393 fF once routed. The antenna diodes on ``bist_wdata`` gave 2.51 ns of slew at its seven registers, and a -1.40 ns setup miss there.
- The second round repaired those misses.
- The third round added ``buffer_far_clock_sinks``. The tree builder had given three leaves of ``u_capture_bank1``'s gated clock registers 390 to 650 um from their buffer. A ``buf_8`` at each group's centroid now drives them, and the clock slew check passes.
- Each round's estimate after repair came out 0.4 to 1.2 ns better than sign-off's figure after routing. Every reroute makes new detours, on new nets:
  - base_eco: the mixer;
  - eco3: ``_23958_``, a ``nand3_1`` driving 147 fF, on the path from ``u_capture_coef.q[28]`` to ``u_interpolator.product_i[0][78]``.
- The setup misses that remain are in the mixer's output sum and in the interpolator's tap products. In eco2, 9 ns of logic runs from ``u_mixer.qs_high[1]`` to ``u_mixer.smp_data[11]``, against 8.3 ns after uncertainty. The interpolator's 16 x 12 products miss by up to 1.17 ns. These paths need a register stage or Booth-recoded multipliers (``runs/booth_multipliers.rst``), not more rounds.
- Two items are unchanged by the rounds:
  - Capacitance on ``u_window.u_words.q[42]`` (354 to 395 fF), the last flop of chain 7. It drives a long wire to the ``scan_out_gate_7`` beside the port, and ``repair_design`` did not split that net in any round.
  - Capture-mode output setup to ``scan_out[7]``: -0.855 to -1.105 ns.

**Not adopted.** The partition still releases its flow variant ``base``. The rounds moved the routing's extent in the partition's abstract by 0.48 um, from 2.735 - 857.425 to 3.215 - 857.905 um in x on every routing layer. The top was routed against base's abstract. Releasing eco3 needs the top routed against the new abstract, and a drc that can see the partition's edge, which the top's drc cannot give on this machine.

Top: two rounds
---------------

.. list-table:: ``beryl_rcmc``, sign-off at the slow corner
   :header-rows: 1

   * - Run
     - From, rerouting
     - Setup WNS / TNS (endpoints)
     - Hold
     - Slew / capacitance pins, slow
     - Antenna nets
     - Checks passed
   * - grid
     - the flow and the grid ECO
     - -0.699 / -6.48 (19)
     - -0.224 (33 endpoints)
     - 14 / 66
     - 251
     - 22
   * - grid_eco
     - grid, every net (8 threads)
     - -1.316 / -5.78 (11)
     - +0.019
     - 63 / 60
     - 274
     - 21
   * - grid_eco2
     - grid_eco, touched nets only (4 threads)
     - **-0.095 / -0.15 (2)**
     - **-0.0007 (1 endpoint)**
     - 28 / 48
     - 268
     - 21
   * - grid_eco3
     - grid_eco2, touched nets only (8 threads), not released
     - -1.105 / -2.72 (6)
     - see its report
     - 42 / 16
     - 273
     - 

The top's ECO timer agreed with sign-off on grid to the picosecond: -0.699 ns setup and -0.224 ns hold before repair.

**grid_eco** (8 threads; two earlier attempts at 4 threads, below, were stopped):

- Repair: ``repair_design`` inserted 16 buffers and ``repair_timing`` 66 hold buffers. The estimate after repair was +0.019 ns setup and +0.034 ns hold.
- The full reroute: 22,936 nets in 25 minutes, to 0 markers.
- Hold was met at sign-off. The reroute made new long strip wires, which left a setup miss on ``u_distributor.fill_data`` into ``u_strip3`` and 60 capacitance misses.
- The two earlier attempts repaired antennas on the global routes. After 597 diodes, the reroute ran in FastRoute's maze router for 30 minutes, and in the second attempt, with ``-allow_congestion``, for more than 15 minutes. Both were stopped. The top's rounds repair no antennas.

**grid_eco2**:

- Repair: 9 cells resized, 3 buffers, 4 hold delay cells swapped for buffers, and 2 hold buffers.
- Routing: 2,443 nets routed again incrementally, 0 markers after 6 iterations.
- Setup and hold are within 0.1 ns of closure.

What remains open:

- Slew on nets that the partitions' outputs drive up the channels. Each partition drives its outputs through ``sg13g2_buf_1`` port buffers, sized for the partition's 20 fF output load, and at the top these drive over a millimetre of wire: up to 9.65 ns at a partition diode. ``repair_design`` does not split these nets.
- 48 capacitance misses, on strip buffers whose routed wires exceed their estimate.
- Antennas: 268 nets.
- Port skew: 0.72 ns on ``u_distributor.beat_valid``.
- lvs, constrained and record, as before.

**grid_eco3** aimed at those misses, and made things worse:

- Changes:
  - The 11 partition output nets with a load slew over 1.5 ns got a ``buf_8`` beside their pins (``ECO_OUTPUT_SLEW``).
  - ``repair_design`` ran with the flow's 25% margins (``ECO_DESIGN_MARGIN``). It resized 53 cells and added 53 buffers on 277 nets.
  - 2,638 nets were routed again.
- Results:
  - The estimate after repair read +0.106 ns setup.
  - At sign-off, the reroute had made new long wires. A ``wire`` buffer drives 1,014 fF, ``scan_out_gate_0/A`` sees 6.79 ns of slew, and setup misses by -1.105 ns on ``u_param_store.param_b[24]`` into ``u_strip3``.
- Both options stay in ``flow/beryl_rcmc/eco.tcl`` and are off in the release.

In the strip, every reroute moves wires that repair cannot foresee. The electrical misses want a change before routing:

- stronger port buffers in the partition, sized for the channel's load rather than the 20 fF of its constraints;
- or buffers placed at the partitions' outputs in the top's floorplan.

The release of the top is ``grid_eco2``. Its layout has no drc result: see above.

Pictures: ``images/beryl_rcmc_eco.png`` (``grid_eco2``) and ``images/rcmc_partition_eco3.png`` (``eco3``, not adopted). Each was drawn by ``flow/images.tcl`` at stage ``final`` and reduced to 64 colours with ImageMagick (``convert -colors 64 -strip``).

.. image:: images/beryl_rcmc_eco.png

.. image:: images/rcmc_partition_eco3.png

The project's own checks on the release
---------------------------------------

These ran on the partition's run ``base`` and the top's run ``grid_eco2``, linked as ``build/signoff_rel`` (``make check-scan-shift check-reset-xcheck check-flat-timing check-current-density VARIANT=base SIGNOFF_OUT=build/signoff_rel``). The floorplan and SRAM-reset checks ran their scripts directly on the placed databases of ``base`` and ``grid``.

A first attempt ran them through make with ``VARIANT=grid``. Make's chain then started ORFS for the partition under the variant name ``grid``, which is a link to ``base``. That rewrote ``base``'s stages 1 to 4 (synthesis to clock tree) before it was stopped in global routing. The synthesized netlist came out byte for byte the same: its MD5 matches the copies that the ECO rounds had taken earlier. The final database, GDS, SPEF and views of ``base`` were not touched. Their files' dates are unchanged: 11:39 to 13:54, with the GDS streamed again at 15:46 from the same database. The rewritten stages were dated back before global routing, so that ORFS does not redo the later stages.

- Floorplan check: the partition passes every target. The top fails only its aspect ratio, 2.161.
- SRAM-reset check: passes at both levels.
- Scan shift: 8 of 8 partition chains, and 40 of 40 top chains.
- Reset check: 11 of 11 outputs known, in the RTL and in the netlists.
- Current density, as a share of the allowed density:
  - partition: at most 0.242 under the workload and 0.216 under memory BIST;
  - top: 0.597 and 0.520 (BIST run ``make bist-ir-top``, 38.92 mW).

The flat timing check (``make check-flat-timing``) turned out to have read the top's SPEF only in part:

- Sign-off writes the strip's flattened names with a '/' (``u_strip0/tbl_rdata[32]$_DFF_P_``). OpenSTA's Verilog reader keeps such a name escaped, and its SPEF reader does not. About 39,000 SPEF lines a corner matched nothing, with a warning each, and those nets were timed without wires.
- This also holds for the figures that the first full pass gave for run ``grid``.
- ``scripts/flat_names.py`` now renames those names alike in copies of both files.
- The check now fails on any driver that has loads but no parasitics. On the files as written it fails: 73 drivers unannotated and 4,360 partly, the first being ``u_strip0\/_18_/Y``. On the renamed files 0 remain. The 585 drivers left out are dummy clock loads with no load.

Flat timing of the release, mode func:

- Slow corner: setup -2.735 ns, inside the partitions. Across the boundary, setup reads -0.189 ns into the partitions and -0.197 ns out of them (``u_part1/u_table.u_rdata.q[39]`` to ``u_strip1/tbl_rdata[39]``). Hold reads +0.090 ns in all: +1.074 ns into the partitions and +0.162 ns out of them.
- Fast corner: every figure passes, with setup +1.987 ns and hold +0.005 ns.
- Sign-off's view-based timing of the same top reads -0.095 ns setup out of the partitions. The flat figure is 0.10 ns worse.

Excerpts
--------

Top ``grid_eco2``, from ``report.json`` of ``signoff run signoff/beryl_rcmc.toml -D variant=grid_eco2 -j 6 --only`` (every check but drc)::

    setup/func/slow_1p08V_125C -0.094571 ns (at least 0), u_part1/tbl_rdata[39] to u_strip1/tbl_rdata[39]$_DFF_P_/D; 2 of 10774 endpoints miss, by 0.1467 ns in all
    hold/func/slow_1p08V_125C -0.000704 ns (at least 0), u_part0/bist_fail[0] to u_strip0/bist_fail[0]$_DFF_PN0_/D; 1 of 10769 endpoints miss, by 0.000704 ns in all
    slew/func/slow_1p08V_125C 28 pins over; worst partition_diode_660/A 9.65 ns (at most 2.507), hold15162/A 8.436 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C 48 pins over; worst place11643/X 395.6 fF (at most 300), place10985/X 386.7 fF (at most 300)
    port_skew/func/slow_1p08V_125C/core_clk 0.7199 ns (at most 0.5), u_distributor.beat_valid$_DFFE_PN0P_/CLK at 4.489, mean 3.769; 1 of 153 port registers over

Partition ``eco2``, worst path at the slow corner (cells driving over 30 fF)::

     3   18.6886    0.1431    0.3957    2.2313 ^ u_mixer.qs_high[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2   53.8713    0.2244    0.3104    4.9896 ^ _38623_/Y (sg13g2_nand2_2)
     3   43.3931    0.2366    0.2976    7.3963 ^ _38966_/Y (sg13g2_nand2_2)
     3   43.3669    0.6125    0.6380    8.0343 v _38969_/Y (sg13g2_nand3_1)
     2   46.0446    0.6501    0.6971    9.1801 v _38980_/Y (sg13g2_nand3_1)
     4   65.7713    0.3299    0.3474   10.7054 v _39043_/Y (sg13g2_nand2_2)
                                       11.2370   data arrival time
                                       -1.4351   slack (VIOLATED)
