Release 1.3: a core reset ends an outstanding BIST command
==========================================================

Release 1.3 mends a fault of the memory BIST handshake (review row DR-42) as a functional ECO on release 1.2's routed top, ``base_eco2_ant_tdo``. In releases up to 1.2 the TAP cleared its outstanding command only while a two-flop synchronizer of the core reset on TCK showed the core in reset. A core reset that started and ended between two rising edges of TCK, as every reset does while TCK is stopped and many do below about 10 MHz, was never seen, ``rcmc_mbist`` never answers a command that a core reset ends, and every later ``MBIST_CTRL`` Update-DR with start was ignored until the TAP passed through Test-Logic-Reset.

The patch
---------

``eco/bist_reset/rtl.patch`` applies to release 1.2's patched copy, so that ``build/eco/bist_reset/`` holds both changes. The core toggles a new signal, ``lost_toggle``, once for each command that a core reset ends without an answer: a command whose toggle arrives while the core is in reset or settling from it, and an accepted run that a core reset cuts before its answer is sent, which a new flag ``owed`` marks from its acceptance. The TAP takes ``lost_toggle`` through a two-flop synchronizer on TCK, as it takes ``answer_toggle``, and clears its outstanding flag on each change. Its synchronizer of the core reset, ``u_core_reset_sync``, is removed, so every command ends with exactly one change of one of the two toggles. Both toggles are cleared while the core sees the TAP in reset and are taken as they stand while the TAP settles.

``eco/bist_reset/tb.patch`` adds the bench run ``test=bist_core_reset`` with five cases, each from a TAP reset and a stopped engine:

.. list-table::
   :header-rows: 1

   * - Case
     - TCK
     - Drives
   * - 1A, a run cut
     - 20 MHz for the command, then stopped
     - ``MBIST_CTRL`` 1001, ``rst_n`` low for 10 cycles about 300 cycles later; after the run time, ``MBIST_STATUS`` must read 0, and the next 1001 must run (``BIST_BUSY`` for 5,143 cycles, then ``MBIST_STATUS`` 0x1)
   * - 1B, a run cut
     - 1 MHz from the instruction load on
     - as 1A, with the reset between two rising edges of TCK
   * - 2A, a command lost
     - stopped, 20 MHz only to load the command
     - ``rst_n`` asserted before the first rising edge of ``clk`` after the TCK edge that leaves Update-DR, for 12 cycles; then as 1A
   * - 2B, a command lost
     - 1 MHz throughout
     - as 2A
   * - control
     - 20 MHz throughout
     - as 1A, with TCK rising twice during the reset

On release 1.2's RTL the run fails 4 of 5 cases, the control passing::

    case 1A run cut by a core reset, TCK stopped: FAIL, step 6: BIST_BUSY not set within 1000 cycles of the command
    case 1B run cut by a core reset, TCK at 1 MHz: FAIL, step 6: BIST_BUSY not set within 1000 cycles of the command
    case 2A command lost in a core reset, TCK stopped: FAIL, step 5: BIST_BUSY not set within 1000 cycles of the command
    case 2B command lost in a core reset, TCK at 1 MHz: FAIL, step 5: BIST_BUSY not set within 1000 cycles of the command
    case control run cut by a core reset, TCK at 20 MHz: PASS
    BENCH FAIL 4 of 5 sub-cases failed

On the patched RTL all five pass, and sign-off's function checks of the ECO's configuration (``make signoff-function-bist-reset``, also in CI) give::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

The same patch carries the probe of the 12-cycle bound from a bank's window read to the gate's second output beat (review row DR-43), built only by ``make check-window-latency``, since sign-off's bench may not reach inside the design. Every run with an input stream reads 12 cycles on the patched RTL (1,220 gates), and the bad case, one more register on the merger's output, stops at 13.

Trials and what they mended
---------------------------

The stage (``eco/bist_reset/eco.tcl``) was first tried on the top's routed flow database ``base`` of release 1.2's release run, then on that run's release 1.2 top.

- The first RTL mend judged a cut run by comparing the BIST sequencer's state. Synthesis then kept that state as a 4-bit binary code, where the database has it one-hot in nine registers, and the stage stopped on ``u_test.u_mbist.state[7]``, which the new netlist lacks. The mend now marks an accepted run by ``owed`` and leaves the state alone, and the patched netlist's registers differ from release 1.2's by exactly the five new and two removed ones.
- A new core-clock register joined the clock trunk net ``clknet_1_0_1_clk``, since the stage took the nearest net of the tree with room. Clock pins now take only leaf nets (``clknet_leaf_72_clk_regs``), and a reset takes a net nearer the root only when no leaf has room (every leaf of ``u_test.u_tap.tap_rst_n`` has 8 loads).
- The registers that go are now removed before the new ones are connected, so that their leaves' room is used.
- The scratch router left 3 Metal2 spacing markers between routed and held nets after 8 passes. The stage now releases the held net beside each marker and routes again, at most three times: two sessions cleared them, with ``_05854_``, ``_05841_``, ``u_test.u_tap.done`` and ``u_test.u_mbist.state[7]`` routed as well.
- A scope variable of the stage overwrote the prefix of the new cells' names.

The stage on release 1.2's top
------------------------------

On ``base_eco2_ant_tdo`` of release 1.2's release run, on 4 threads::

    [INFO FLW-1062] 2 registers go: u_test.u_tap.u_core_reset_sync.sync_out$_DFF_PN0_, u_test.u_tap.u_core_reset_sync.stage1$_DFF_PN0_
    [WARNING FLW-1050] clknet_leaf_187_clk_regs has 8 loads, so the new register joins clknet_leaf_72_clk_regs (4 loads) of the same tree under clk
    [INFO FLW-1070] 5 cells go: ... hold15473 (sg13g2_dlygate4sd3_1), _12067_ (sg13g2_o21ai_1), _12065_ (sg13g2_nand3_1)
    [INFO FLW-1053] u_test.u_tap.state\[2\] over the fanout limit: bist_reset_54 drives 1 new and 1 old loads, 8 loads left
    [INFO FLW-1040] 0 paths of the new and changed registers miss setup or hold, 0 pins of the routed nets miss a slew, capacitance or fanout limit
    [INFO FLW-1042] cells: 144 added (84 of them fill), 220 removed (fill: 215, logic: 5), 0 moved
    [INFO FLW-1043] nets: 115 with new or changed wires, 5 gone, 0 others changed
    [INFO FLW-1044] routed signal wire: 2859873.0 um before, 2863688.1 um after (+3815.1 um)

The cone of the outstanding flag and of the five new registers holds 54 gates, copied whole from the patched RTL's synthesis, since the synthesis and the database name their gates differently. The stage took 13 minutes, 10 of them in three routing sessions.

Sign-off of release 1.3's top (run ``r13dev``)
-----------------------------------------------

The stage ran from a second checkout of the project (commit e65c777), whose ``build/`` linked the partition's results and sign-off run and release 1.2's top from release 1.2's release run (``runs/release_1_2.rst``, section "Release run of commit 9da9c53"), by the steps of ``make top-bist-reset``: the stage on 4 threads, then ORFS's report and GDS of the variant ``base_eco2_ant_tdo_bist`` on 11. The patched RTL was synthesized with the top's settings on release 1.2's partition views.

The first sign-off run failed two checks, each a fault of the configuration, not of the layout:

- ``crossings``: the entry for the synchronized core reset (``u_core_reset.stage2``) matched no crossing, since its only crossing was into the TAP's synchronizer that the ECO removes. The entry is gone from release 1.3's configuration.
- ``goals``: ``nets_rerouted`` read 120 against a goal of 115 taken from the stage, because sign-off counts the five nets that go as rerouted. The goal is now the trial's sign-off figure.

With those two changes (commit 9405d2e), ``signoff run signoff/beryl_rcmc_bist_reset.toml -D variant=base_eco2_ant_tdo_bist -D frozen=base_eco2_ant_tdo -D partition=base -j 8 --record`` gave::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  bench        17 of 17 items passed, 105 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  crossings    13 of 13 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  parasitics   3 of 3 items passed, 209 s
    PASS  electrical   37 of 37 items passed, 211 s
    PASS  frozen       6 of 6 items passed, 214 s
    PASS  slack        78 of 78 items passed, 216 s
    PASS  corners      18 of 18 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  macros       11 of 11 items passed, 494 s
    PASS  exceptions   3 of 3 items passed, 538 s
    PASS  clocks       44 of 44 items passed, 538 s
    PASS  constrained  33 of 33 items passed, 538 s
    PASS  power        5 of 5 items passed, 542 s
    PASS  sdc          40 of 40 items passed, 546 s
    PASS  gatesim      24 of 24 items passed, 549 s
    PASS  routing      6 of 6 items passed, 558 s
    PASS  ir           2 of 2 items passed, 1070 s
    PASS  rtl          6 of 6 items passed, 1210 s
    PASS  lvs          11 of 11 items passed, 1245 s
    PASS  drc          3 of 3 items passed, 1302 s
    PASS  mutants      2 of 2 items passed, 1336 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS beryl_rcmc_1_3: 30 passed; not applicable: lock, rebuilt, faults, record

Its figures: cells_added 60, cells_removed 5, cells_resized 0, cells_moved 0, nets_rerouted 120; setup +0.0668 ns (slow corner; release 1.2 +0.0674), hold +0.0306 ns (fast corner; +0.0297), clock slew 82.7 ps, port skew 0.234 ns, IR drop 0.569%, 183.49 mW (183.46), 2,863,688 um of wire, 530,364 um2 of cells, 45,410 timed endpoints (45,394), mutants 26 of 30 and 18 of 20 in control. The lock check is not applicable in that checkout, which has no ``../shared``. ``runs/signoff.csv`` holds the run's figures under ``beryl_rcmc_1_3``.

The project's own checks on the same results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 8 of 8 and 40 of 40 chains; 4,628 of 4,628 scan flops at the top on a chain, and 78 flops off the chains: the TAP's 76 and the ECO's ``lost_toggle`` and ``owed``, each matched by an entry with its reason
   * - Reset (four-state)
     - 12 of 12 control outputs known on the patched RTL and on release 1.3's netlist
   * - Flat timing
     - 0 of 8 runs failed
   * - Current density
     - 0 failing
   * - Window read to output port
     - worst 12 cycles over 1,220 gates in 11 runs (``test=bist_core_reset`` has no input stream and is left out)
   * - Strict antenna deck on release 1.3's GDS
     - 0 markers over 200 (klayout 19.6 minutes)
   * - SRAM reset
     - not run again (see Not done)

Pictures: ``runs/images/beryl_rcmc_base_eco2_ant_tdo_test_corner.png`` and ``beryl_rcmc_base_eco2_ant_tdo_bist_test_corner.png`` show the TAP's and the BIST controller's corner of the strip before and after, with the ECO's cells and routed nets highlighted (``make pictures-bist-reset``).

The stage repeats exactly (run ``r13b``)
----------------------------------------

The make targets were then tried in the folder of release 1.2's release run, updated to the commits above: ``make top-bist-reset`` with release 1.2's top held as built (``-o``), which resynthesized the patched RTL (the netlist equal to run ``r13dev``'s but for its source attributes) and ran the stage. It gave +3,888.1 um of wire and 86 fill cells, against +3,815.1 um and 84 in run ``r13dev`` on the same inputs. The stage ordered the registers of the cone and those that go, and the antenna pins, by their handles, which follow the session's memory. It now sorts them by name, and two runs side by side on release 1.2's release top wrote the same database byte for byte::

    [INFO FLW-1042] cells: 146 added (86 of them fill), 220 removed (fill: 215, logic: 5), 0 moved
    [INFO FLW-1043] nets: 115 with new or changed wires, 5 gone, 0 others changed
    [INFO FLW-1044] routed signal wire: 2859873.0 um before, 2863776.2 um after (+3903.2 um)

That database, given ORFS's report and GDS as ``make top-bist-reset`` does, was signed off with ``make signoff-top SIGNOFF_RECORD=1`` (commit 63ad55f)::

    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  bench        17 of 17 items passed, 73 s
    PASS  antenna      1 of 1 items passed, 111 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  crossings    13 of 13 items passed, 157 s
    PASS  parasitics   3 of 3 items passed, 202 s
    PASS  electrical   37 of 37 items passed, 206 s
    PASS  slack        78 of 78 items passed, 212 s
    PASS  corners      18 of 18 items passed, 213 s
    PASS  frozen       6 of 6 items passed, 221 s
    PASS  macros       11 of 11 items passed, 243 s
    PASS  gatesim      24 of 24 items passed, 328 s
    PASS  constrained  33 of 33 items passed, 555 s
    PASS  exceptions   3 of 3 items passed, 556 s
    PASS  clocks       44 of 44 items passed, 556 s
    PASS  power        5 of 5 items passed, 559 s
    PASS  sdc          40 of 40 items passed, 560 s
    PASS  coverage     3 of 3 items passed, 561 s
    PASS  ir           2 of 2 items passed, 1123 s
    PASS  routing      6 of 6 items passed, 1132 s
    PASS  rtl          6 of 6 items passed, 1216 s
    PASS  lvs          11 of 11 items passed, 1338 s
    PASS  drc          3 of 3 items passed, 1380 s
    PASS  mutants      2 of 2 items passed, 1398 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS beryl_rcmc_1_3: 30 passed; not applicable: lock, rebuilt, faults, record

Its figures: cells_added 60, cells_removed 5, cells_moved 0, nets_rerouted 120; setup +0.0672 ns, hold +0.0311 ns, clock slew 82.7 ps, port skew 0.233 ns, IR drop 0.569%, 183.49 mW, 2,863,776 um of wire, mutants 26 of 30 and 18 of 20 in control. ``runs/signoff.csv`` now holds this run's figures under ``beryl_rcmc_1_3`` in place of run ``r13dev``'s. ``make signoff-top-previous`` held release 1.2's top to its record in the same folder, and the own checks below ran on this run's results.

.. list-table::
   :header-rows: 1

   * - Check on run ``r13b``
     - Result
   * - ``make signoff-top-previous`` (release 1.2's top, held to its record)
     - SIGNOFF PASS, 31 passed
   * - Scan shift
     - 8 of 8 and 40 of 40 chains, 78 flops off the chains (the TAP's 76, ``lost_toggle`` and ``owed``)
   * - Reset (four-state)
     - 12 of 12 on the patched RTL and on the netlist
   * - Flat timing
     - 0 of 8 runs failed
   * - Current density (with ``make bist-ir-top``)
     - 0 failing
   * - Strict antenna deck, ``make handoff``, ``make ir-em``
     - not run on this database (the deck passed on run ``r13dev``'s, which has the same cells in other places)

Two faults of the make files showed on the way, and both are mended:

- ``make ir-em`` on run ``r13dev``'s hand-off stopped: the new results folder was named ``TOP_BIST``, which the ir-em rules already use for the top's BIST power run, so the BIST grid read release 1.3's database for that run's instances. The folder is now ``TOP_BIST_RESET``.
- A ``make signoff`` started again in the release run's folder, after ``make handoff`` had run there, sent ORFS into the partition's ``finish`` (a new GDS merge of ``base``) and began the partition's sign-off, which empties its folder. It was stopped within a minute, and ``make signoff-partition`` then gave SIGNOFF PASS again, 29 passed, with its record check passing. A clean checkout, as the release run uses, does not meet this.

Release run of commit a07a3b4 (run ``rel13``)
---------------------------------------------

Commit a07a3b4 was cloned into a new folder with ``build/`` a link to an empty folder under ``/var/cache``, and ``make signoff SIGNOFF_RECORD=1`` ran in it on the machine with 15 cores and 48 GiB, flow stages on 11 threads and the ECO stages on 4, from 07:41 to 11:34 (3 hours 53 minutes; a CI preview of a later commit shared the machine for 20 minutes of it). Its folder has no ``../shared``, so sign-off's lock check was not applicable there.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - partition sign-off
     - 09:04
   * - top flow, ECO rounds, antenna stage (release 1.1's ``base_eco2_ant``)
     - about 10:30
   * - release 1.2's ECO stage, release 1.3's ECO stage, ORFS's report and GDS of ``base_eco2_ant_tdo_bist``
     - about 10:48
   * - release 1.1's top as rebuilt, held to its record
     - 10:59
   * - strict antenna deck on release 1.3's GDS (17.5 min)
     - 11:06
   * - release 1.2's top as rebuilt, held to its record
     - 11:27
   * - own checks
     - 11:34

Every level gave SIGNOFF PASS::

    SIGNOFF PASS rcmc_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS beryl_rcmc_1_3: 30 passed; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS beryl_rcmc: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS beryl_rcmc_1_2: 31 passed; not applicable: lock, rebuilt, faults

Release 1.1's and release 1.2's tops as rebuilt were each held to their records and passed them. With ``SIGNOFF_RECORD=1`` the partition's and release 1.3's runs rewrote ``runs/signoff.csv``, and it came out byte for byte as committed from run ``r13b``. Release 1.2's ECO stage gave its 6 cells and +864.2 um again, and release 1.3's stage gave run ``r13b``'s figures exactly::

    [INFO FLW-1042] cells: 146 added (86 of them fill), 220 removed (fill: 215, logic: 5), 0 moved
    [INFO FLW-1043] nets: 115 with new or changed wires, 5 gone, 0 others changed
    [INFO FLW-1044] routed signal wire: 2859873.0 um before, 2863776.2 um after (+3903.2 um)

Sign-off of release 1.3's top: ``frozen`` 6 of 6, goals 5 of 5, setup +0.0672 ns (slow corner), hold +0.0311 ns (fast corner), 183.49 mW; the partition's setup +0.0476 ns and hold +0.0440 ns. The strict antenna deck found 0 markers on release 1.3's GDS. The own checks passed but the floorplan check, which fails on the partition's utilization alone (49.7% against 56%), as CI expects and the pending list records, so ``make signoff`` ended with ``signoff: failed: own-checks``; scan shift, the four-state reset check (12 of 12 outputs known), flat timing (0 of 8 runs failed), current density, the window-to-port check and the strict deck passed.

Not done
--------

- ``make handoff`` passed on run ``rel13``'s databases, as it had on run ``r13dev``'s. ``make ir-em`` then passed on run ``rel13``'s databases (``ir-em: 0 failing``): static drop summed over both levels at 1.25 times the power 1.03% on VDD and 0.93% on VSS for the workload, 0.98% and 0.91% under memory BIST, as release 1.2. The ECO changes no port, and its 60 cells add 0.03 mW to the top's 183.46 mW in sign-off's power figure.
- The SRAM-reset check reads the flow's placed databases, which the ECO does not change; it passed in release 1.2's release run and was not run again here.
- The 12-cycle bound is measured on RTL only (review row DR-43).
