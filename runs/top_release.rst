Top on the partition's release
==============================

The top was built again from synthesis on the views of the partition's release ``csa_eco`` (run ``csa2``, commit 586cc22) and taken through the release's two ECO rounds (``csa2_eco2``). A variant from global route with a second diode pass (run ``csa3``) and a single ECO round at a larger hold margin were tried and dropped. Every run used 8 threads for the flow and read the same partition views. A clean build of the partition reproduces them: its detailed router gave the same marker count on every pass as run ``csa``.

Hold at the strip
-----------------

Run ``csa`` missed hold by 0.215 ns at the slow corner on the partitions' outputs into the strip registers. The path showed the cause. The partitions' clock pins were reached at 1.73 ns and their flops 1.43 to 1.70 ns later (the views' ``min_clock_tree_path`` and ``max_clock_tree_path``), while the tree builder had put the top's registers, gated and ungated, at 4.3 to 4.5 ns, with a chain of 18 delay buffers ahead of the ungated ones. The strip registers were therefore clocked about 1.1 ns after the flops that launch into them::

    2.2831    4.0152 v u_part0/tbl_rdata[5] (rcmc_partition)
    0.1926    4.5113 ^ clkbuf_leaf_287_clk_regs/X (sg13g2_buf_8)
   -0.3298    4.2337   library hold time
             -0.2153   slack (VIOLATED)

The flow's estimate had also put that partition clock pin 0.43 ns later than sign-off's extraction did, on a 1,800 um leaf wire that drove two partitions, so its hold repair saw +0.09 ns on the same path.

After the tree, ``flow/beryl_rcmc/post_cts.tcl`` now adds a chain of buffers in front of each partition's clock pin until the partition's flops (pin arrival plus the middle of the view's insertion delay) meet the top registers' mean arrival at the slow corner. Run ``csa2`` took 20 buffers and put the four partitions at 4.457 to 4.512 ns against the registers' 4.481 ns. The first buffer of each chain stands at the pin, so the long leaf wire now ends at a buffer input. In sign-off, hold on the partitions' outputs went from -0.215 ns to a pass, and before the ECO rounds only -0.0095 ns was left, on two scan paths inside the merger.

Antennas
--------

Diodes now go in before global route beside every cell input of a net of over 300 um half-perimeter, and of a net from an input port over 100 um (``flow/beryl_rcmc/antennas.tcl``), as well as at the partitions' edges. The antenna nets fell from 224 (run ``csa``) to 38 (``csa2``). Most of the 38 are at cells that global route's repair added after the diodes (hold and wire buffers) and at the parameter SRAMs' pins, which the pass leaves out.

Run ``csa3`` added a second pass after global route's repair for those, 226 diodes, which left 28 nets. But it also left 16 pins over the slew limit and -0.154 ns of setup before the ECO round, and that round's global route, with 279 hold buffers for a 0.1 ns margin, finished congested (GRT-0115). Its reroute took nets on long detours: ``part_smp_data[47]``, 70 um from its partition pin to its loads, grew from 0.042 pF to 0.866 pF, 47 pins broke the slew limit (worst 8.17 ns) and setup fell to -3.29 ns. Antenna repair after the round's detailed routing mended every antenna net there (53, then 1, then none), but only with ``-allow_congestion``, since ``repair_antennas`` marks its guides congested on the top and the router refuses them (DRT-0352), and that reroute made the same kind of detours. The top's release therefore keeps run ``csa2``'s single diode pass and repairs no antennas in its rounds, and the antenna nets that remain stay open.

Electrical
----------

Four fill-data nets of about 1 mm, driven by placement buffers, reach up to 0.78 fF/um in sign-off's extraction (778 fF against the 600 fF of ``sg13g2_buf_2``), beyond the flow's 25% margin. Run with sign-off's parasitics, ``repair_design`` counted them as mended without changing them, because it cannot estimate the wires of an annotated net that it splits. The top's ECO round now splits each net over its capacitance or slew limit with a buffer halfway to its farthest load, and a diode at the buffer's input.

ECO rounds
----------

Each top round routes again every net on a port or a partition pin once its repair changes a net (about 2,460 nets). Unlike run ``csa``, the rounds of run ``csa2`` converged (about 7,000 markers to none in eight passes). The first round's reroute moved hold from +0.030 ns to -0.025 ns at the fast corner, which the second round repairs. A round whose repair changes no net keeps its routing, and the top's detailed router stops after 16 passes.

Sign-off's drc of the top finished in 18.5 minutes at ``-j 4`` on run ``csa2`` and found nothing. The partitions are now black boxes there, since the top's ``[[macro]]`` names the partition's GDS and the partition's clean run is on record, and the channel straps and taps no longer break TopVia2 spacing and the pin grid.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - ``csa``
     - ``csa2``
     - ``csa2_eco2``, the release
     - ``csa3``
     - ``csa3_eco``, dropped
   * - Setup, slow (ns)
     - -0.209
     - passes
     - +0.139
     - -0.154
     - -3.294
   * - Hold (ns)
     - -0.215 slow, -0.053 fast
     - -0.0095 slow, -0.005 fast
     - +0.030
     - -0.044 slow, -0.014 fast
     - passes
   * - Antenna nets
     - 224
     - 38
     - 39
     - 28
     - 53
   * - Slew and capacitance pins over (slow)
     - none
     - 13 and 5
     - none
     - 16 and 6
     - 47 and 6
   * - drc, lvs, macros
     - not run, open, fails
     - drc passes, 18.5 minutes at ``-j 4``
     - pass
     - not run
     - not run
   * - Power (mW), static IR drop
     - 38.78 with the partitions at 0 W, 0.45%
     - not run
     - 183.65 with each partition at its own 36.05 mW, 0.556%
     - not run
     - not run

The release's whole sign-off run (``signoff run signoff/beryl_rcmc.toml -D variant=csa2_eco2 -D partition=csa2 -j 8 --record``, commit 80b4410, 22 minutes) failed only on antennas and on the pending rows that no longer had anything under them, which are gone since, and it wrote the top's rows of ``runs/signoff.csv``::

    OPEN  antenna      0 of 1 items passed, 68 s
    PASS  electrical   37 of 37 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 1286 s
    SIGNOFF FAIL beryl_rcmc (not signed off): 25 passed; failed: macros, drc, lvs, slack, record; open: antenna

The own checks on the release pass, except the floorplan's aspect ratio (2.161) and the strict antenna deck (456 markers over 220, worst 607.0): scan shift 40 of 40 chains, reset 11 of 11 outputs, flat timing at both corners (hold +0.064 ns slow and +0.023 ns fast, setup +0.059 ns inside a partition), current density at most 0.512 of the limit.

Not done on the release: ``make ir-em`` and ``make handoff``, whose records are still those of runs ``base`` and ``grid_eco2``.

The runs were checked with sign-off's own command, ``-D variant=RUN -D partition=RUN``, where the partition's variant names the views of ``csa_eco``. Runs ``csa3`` and ``csa3_eco`` were checked for antennas, electrical, slack and routing only.
