Specification
=============

Beryl-RCMC performs range cell migration correction and azimuth compression on corner-turned range-Doppler data. It is built in IHP SG13G2 for 115 MHz at the slow corner (1.08 V, 125 C) as two levels: the top level ``beryl_rcmc`` and four placed copies of the hardened partition ``rcmc_partition``. The ports, registers and their behaviour at limits and in reset are specified in the Interface chapter and are not repeated here.

Data flow
---------

A Doppler bin's range line of up to 1,024 samples arrives on the 64-bit input stream, two samples per beat. The distributor at the top deals the lines round robin to the four partitions, and four consecutive lines form a group. With each line the distributor reads the bin's parameters from parameter SRAMs A and B and sends them to the partition on the parameter broadcast.

Each partition has two line slots, one being read and one being filled, and a parameter set belongs to each slot. The lines are held in two 512x64 line banks. Words are interleaved across the banks by bit 0 of the word address, rows 0 to 255 of both banks hold slot 0, and rows 256 to 511 hold slot 1. A group starts reading when all four of its lines are filled and all four partitions have issued the last gate of the previous group. The four partitions then read their lines side by side, one range gate every two cycles.

In a partition, the offset accumulator holds the read position in 24 bits (11 signed integer bits and 13 fraction bits) and adds the line's step once per range gate. The integer part addresses the window of samples in the banks. The top seven fraction bits select one of 128 coefficient phases in the 256x48 coefficient SRAM, and the window is interpolated with 6 taps (``TAPS`` in ``rcmc_pkg``, accepted range 6 to 8). A second accumulator steps the reference phase once per gate. Its top 9 bits address the 512x32 sine/cosine SRAM, and the interpolated sample is multiplied by that reference, rounded and saturated to 16-bit I and Q. The arithmetic is defined in the Interface chapter, section Processing.

The merger at the top holds a skew FIFO of 16 entries (``FIFO_DEPTH``) per partition. It takes the samples of one range gate from all four FIFOs and sends them as two beats on the output stream, which is paid for by credits from the azimuth IFFT engine.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Contents
     - Estimate
   * - ``beryl_rcmc``
     - 1
     - Distributor, parameter SRAMs A and B, merger and skew FIFOs, AXI4-Lite slave and registers, memory BIST controller, TAP, strip registers above the partitions
     - 13,000 cells
   * - ``rcmc_partition``
     - 4
     - Line banks 0 and 1, offset and phase accumulators, window, interpolator, coefficient SRAM, sine/cosine SRAM, reference multiplier, BIST comparators, port registers
     - 18,000 cells each

The plan's estimate for the whole design is 4 x 18,000 + 13,000 = 85,000 placed cells and 18 SRAMs. ``TAPS`` is the parameter that moves the size most, and it was set at the first synthesis to bring the design nearest that figure. The first placed partition had 29,686 cells at 8 taps and 25,990 at 6, and the synthesized top about 11,400, so ``TAPS`` is 6. The first placement then gave 25,930 cells per partition and 19,213 at the top, 122,933 in all (run record "Sizing by TAPS"). The statement of work's 85,000 counts the whole design as placed, so the corrected size is the whole: four partitions and the top, placed. With the carry-save arithmetic that is 105,922 cells with the flow's buffers and ties and 78,500 without them, 8% under the plan (partition and top runs ``csa``, ``scripts/cell_count.tcl``), against 123,855 and 96,176 before it (runs ``base`` and ``grid``, run record "Layout pictures and the whole design's cell count"). At 8 taps each partition would hold about 3,700 cells more, 10% over the plan, so ``TAPS`` stays at 6, the accepted value nearest it. Both levels lie under the specification's ceilings of 36,000 and 26,000 cells. The cell counts elsewhere in this chapter are the plan's estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Port
     - Period
     - Use and relation
   * - ``core_clk``
     - ``clk``
     - 8.695 ns (115 MHz)
     - Datapath, top logic and memory BIST
   * - ``axi_clk``
     - ``axi_aclk``
     - 17.39 ns (57.5 MHz)
     - ``clk`` divided by two outside the block, synchronous, with rising edges aligned at the pins
   * - ``tck``
     - ``jtag_tck``
     - 50 ns (20 MHz)
     - Asynchronous to both

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns on all three clocks in all modes. Sign-off applies 5% OCV derate at the slow and fast corners.

``core_clk`` and ``axi_clk`` are timed as related clocks. The clock tree builder balances each clock separately, so the difference in insertion delay appears as skew on the paths between them and is closed like any other path. Every transfer between the two domains is a handshake on request and response levels, so a one-cycle core event is held until the AXI side has taken it, and no transfer depends on which ``clk`` edge falls between two ``axi_clk`` edges.

Between ``tck`` and ``core_clk``, data is held in registers and qualified by a toggle that crosses through a two-flop synchronizer (``rcmc_sync``). The held data is bounded by ``set_max_delay`` of one period of the receiving clock, because it must be stable before the synchronized toggle is used two edges later. Each timing exception carries its reason in the constraints.

.. list-table:: Crossings between ``tck`` and ``core_clk``
   :header-rows: 1

   * - Signal
     - From
     - Crossing
     - Use
   * - ``command_toggle``, with ``command_mask`` held
     - TAP
     - Toggle, two flops on ``clk``
     - A BIST command from ``MBIST_CTRL``
   * - ``answer_toggle``, with ``answer_refused``, ``answer_fail`` and ``answer_flags`` held
     - Core
     - Toggle, two flops on TCK
     - The answer to a command, a refusal or the result of a run
   * - ``lost_toggle``
     - Core
     - Toggle, two flops on TCK
     - The end of a command that a core reset cut off without an answer, which clears the TAP's outstanding command
   * - ``tap_reset``
     - TAP
     - Level, two flops on ``clk``
     - Test-Logic-Reset, which aborts a run

The TAP has no synchronizer of the core reset, because a core reset that starts and ends between two TCK edges, as every reset does while TCK is stopped, would pass it unseen and leave a command outstanding. The core reports instead each command that a core reset ends, by a change of ``lost_toggle`` (section Resets).

Port budgets
~~~~~~~~~~~~

Top-level ports are registered next to their pins. The external delays are the specification's, and the time left inside the block is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - Input stream, including ``in_ready``
     - ``core_clk``
     - 3.5 ns
     - 4.94 ns
   * - Output stream and ``out_credit``
     - ``core_clk``
     - 4.3 ns
     - 4.14 ns
   * - AXI4-Lite
     - ``axi_clk``
     - 8.7 ns
     - 8.43 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_tdo_en``
     - ``tck``
     - 22.5 ns (45% of the period)
     - 27.24 ns on inputs, 2.24 ns on ``jtag_tdo`` and ``jtag_tdo_en``

``jtag_tdo`` and ``jtag_tdo_en`` are launched on the falling edge of TCK, so each has 25 ns less 22.5 ns and the uncertainty to reach its pin. Neighbouring blocks are modelled as ``sg13g2_buf_4`` drivers, and every output of the block sees 20 fF. A partition output sees 100 fF, the wire of up to about 400 um up the channel to its strip register with the register's pin.

Every partition port is registered within about 100 um of its pin, and the strip register above the partition is the other end of each top-level path, so the path across the partition boundary is a flop and a short wire on each side.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``axi_aclk``
     - ``jtag_tck``
     - Use
   * - ``func``
     - 115 MHz
     - 57.5 MHz
     - 20 MHz
     - Normal operation
   * - ``shift``
     - 25 MHz
     - 25 MHz
     - 20 MHz
     - Scan shift, ``scan_mode`` and ``scan_en`` high
   * - ``capture``
     - 115 MHz
     - 57.5 MHz
     - 20 MHz
     - Scan capture, ``scan_mode`` high and ``scan_en`` low
   * - ``mbist``
     - 115 MHz
     - 57.5 MHz
     - 20 MHz
     - Memory BIST

All three clocks exist in all modes. In ``shift`` both ``core_clk`` and ``axi_clk`` have a period of 40 ns.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a reset synchronizer (``rcmc_reset_sync``) clocked by the domain's clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Logic reset
   * - ``rst_n``
     - ``core_clk``
     - Distributor, partitions, skew FIFOs, merger, credit counter, registers and memory BIST controller. In scan mode it is the reset of all scanned flops.
   * - ``axi_aresetn``
     - ``axi_clk``
     - AXI4-Lite slave, and the core-side request and response stage
   * - ``jtag_trst_n``
     - ``tck``
     - TAP

The effect of each reset alone is specified in the Interface chapter, section Resets. Two structures support it. First, the flops that drive SRAM inputs and the core-side AXI4-Lite request stage are cleared on a clock edge after the reset is asserted, with the SRAM enables cleared first, so an asynchronous reset cannot move an address or data pin while an access is enabled (DR-23). The clock must therefore run while a reset is asserted. Second, the TAP and the core exchange commands and results by toggles with held data. After its own reset, each side takes the other side's settled toggle as its previous value and ignores a change caused by the other side's reset, so a core reset after a finished BIST does not start another and a TAP reset does not make an old result look new (DR-20). A third toggle, ``lost_toggle``, goes from the core to the TAP. The core changes it once for each command that a core reset ends without an answer, which is a command whose toggle arrives while the core is in reset or settling from it, or an accepted run that the reset cuts, and the TAP clears its outstanding command on each change, so a new command can follow whatever TCK does during the reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - Line banks 0 and 1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2 per partition
     - 784.48 x 191.34
     - 150,102
   * - Coefficients
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 1 per partition
     - 596.48 x 118.78
     - 70,850
   * - Sine/cosine
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1 per partition
     - 416.64 x 191.34
     - 79,720
   * - Parameters A and B
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2 at the top
     - 784.48 x 191.34
     - 150,102

The partitions hold 16 SRAMs and the top holds 2, which makes 18 in all. The macro area is 450,770 um2 per partition and 300,200 um2 at the top. Every macro sits behind a wrapper (``rcmc_sram_512x64``, ``rcmc_sram_256x48`` or ``rcmc_sram_512x32``) with ``A_DLY`` tied to 1, ``A_BIST_CLK`` on ``clk`` and both bit masks tied high, because only full words are written.

SRAM timing
~~~~~~~~~~~

Every SRAM data output goes straight into flops placed beside the macro. At the slow corner, with the slew and load expected here, a 512-word macro takes 6.45 ns from clock to output and the 256x48 macro takes 5.26 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - 512 words
     - 256x48
   * - Period
     - 8.695 ns
     - 8.695 ns
   * - Setup uncertainty
     - 0.26 ns
     - 0.26 ns
   * - Clock to output with 5% derate
     - 6.77 ns
     - 5.52 ns
   * - Left for wire, setup and clock-tree derate
     - 1.66 ns
     - 2.91 ns

The capturing flop's setup time (up to about 0.2 ns at the slow corner) and the derate on the unshared part of the clock tree come out of the 1.66 ns, which leaves about 1.3 ns for the wire from a 512-word macro's output pins to their flops.

The macros' Liberty gives hold times of up to 1.38 ns on ``A_ADDR`` and 1.07 to 1.25 ns on ``A_DIN`` and ``A_BM`` at the slow corner, and up to 0.64 ns at the fast corner. Hold buffers are therefore expected on all SRAM inputs, including the line bank address driven by the stall loop, whose setup is checked again after hold repair (DR-13).

Pipeline
--------

A range gate always takes two cycles. The word that the next gate needs, if any, is read from its bank in the first cycle of the current gate. A fill write has priority, so if a fill write takes the same bank in that cycle the read is tried again in the second cycle. Fill writes alternate banks, so the retry always succeeds and no gate is lost to fill writes. With a step of at most 2.0 samples per gate a gate needs at most one new word. The offset add (24 bits), the bank compare and the stall select form one single-cycle loop that registers the bank address and enable, and this loop is not pipelined.

The new word only feeds the newer half of the window (taps 3 to 5), because the older half (taps 0 to 2) holds samples already read. The older half-window is therefore processed while the new word is fetched, and the coefficient words are read in the order 2p then 2p+1 to match.

From the edge at which a bank samples a gate's first read try to the edge that loads the partition's output register there are at most 8 cycles, and the top adds 4. The table counts edges from edge 0, at which the bank samples the first try. The rows marked partition give the planned assignment of work, and the binding figures are the 8 and 4 cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Loaded at this edge
   * - 0
     - partition
     - First read try sampled by the bank. Coefficient word 2p sampled.
   * - 1
     - partition
     - Retry sampled by the bank, if a fill write took the first try. Coefficient word 2p captured, with the Booth digits of its taps, and word 2p+1 sampled.
   * - 2
     - partition
     - New word captured beside the macro, after a retry. Older half-window tap products, summed in carry-save form. Coefficient word 2p+1 captured, with its digits.
   * - 3
     - partition
     - Window shifted and newer half-window taps selected. Carry-propagate add of the older half-window sum.
   * - 4, 5
     - partition
     - Newer half-window tap products in carry-save form, then their carry-propagate add, in two stages
   * - 6
     - partition
     - Sum of the two half-windows, rounded and saturated. Sine/cosine word captured, with the Booth digits of the cosine and sine.
   * - 7
     - partition
     - Reference products and the rounding constant, summed in carry-save form
   * - 8
     - partition
     - Carry-propagate add, rounding and saturation. Partition output register (``smp_data``).
   * - 9
     - top
     - Strip register above the partition
   * - 10
     - top
     - Skew FIFO entry at the merger
   * - 11
     - top
     - First output beat (lines 4k and 4k+1)
   * - 12
     - top
     - Second output beat (lines 4k+2 and 4k+3)

Every product is formed from radix-4 Booth digits of the coefficient or of the sine and cosine, which are encoded from the SRAM's output and captured beside the word, because the table port reads the word itself back. The partial products of a half-window (or of one output of the mixer) go through one carry-save tree, and the carry-propagate add waits for the next stage, which had slack to spare. The sine's digits change sign for the I output, so that the product is negated without an adder. The split follows the sign-off run ``base``, where the old reference sum at edge 8 missed setup by 2.735 ns and the tap products by 1.231 ns (run record "Carry-save arithmetic").

The bound of 12 cycles from window read to output port follows from the credits of the IFFT engine. The project's check ``make check-window-latency`` measures it from edge 0 to the second beat, for every gate issued with the FIFOs empty and credits available, by a probe in release 1.3's patched testbench that only that check builds, on RTL. Sign-off's bench may not reach inside the design and its netlist simulations keep neither the sequencers nor the merger, so the bound is not measured on a netlist.

The longest sample path runs about 3 mm, from partition 0's strip register (x = 470 um) to the merger at the east end (x = 3,450 um). With repeaters on Metal5 or TopMetal1 it takes about 1 to 1.5 ns at the slow corner, so it fits in one stage (edge 9 to edge 10), and the FIFO credits return over the same distance in one stage.

A partition issues a gate only while it holds a credit for an entry of its skew FIFO. A credit is taken when the gate is issued and comes back about 15 cycles later, after the entry leaves the FIFO and the credit crosses the strip register. At one gate every two cycles this keeps about 8 credits in flight, and the rest of the 16 entries absorb the skew between partitions. That skew comes only from the group start, because no gate is lost to fill writes.

Throughput
----------

The input and output streams each carry one beat of two samples per cycle, so a group of four lines of 1,024 samples takes 2,048 cycles at each end. The group period is 2,048 cycles plus the group-start handshake and the window preload, which take 14 cycles (a group period of 2,062 cycles at ``LINE_LEN`` 1,024). The specification's floor is 1.9 samples per cycle, measured by the sustained workload of the testbench. At ``LINE_LEN`` = 1,024 it allows 4,096 / 1.9 - 2,048 = 107 cycles of overhead per group. The 14 cycles give 4,096 / 2,062 = 1.986 samples per cycle.

Floorplan
---------

Utilization is the standard-cell area over the core area less the macro area. It is measured by the project's floorplan check on the placed design. The outlines below are estimates. They are fixed at RTL freeze from the placed cell area, and the measured outlines and utilization are in the run records.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Macro area (um2)
     - Outline (um)
     - Aspect
   * - ``rcmc_partition``
     - 18,000
     - 390,000 (21.7 um2 a cell)
     - 450,770
     - 880 x 1,320
     - 1.5:1
   * - ``beryl_rcmc``
     - 13,000
     - 280,000
     - 300,200
     - 3,630 x 1,600
     - 2.3:1

Aspect ratios
~~~~~~~~~~~~~

At 56% utilization the partition needs 390,000 / 0.56 + 450,770 = 1,147,200 um2. Four partitions of height r times their width W stand in a row, so before the strip is added the top is about 4/r to 1, and a taller partition brings the top closer to square. The specification's outline targets of about 1.6:1 for the partition and 2.5:1 for the top cannot both be met (DR-12).

.. list-table::
   :header-rows: 1

   * - Partition r
     - W x H (um)
     - Top with a 280 um strip (um)
     - Top aspect
   * - 1.33
     - 929 x 1,235
     - 3,825 x 1,515
     - 2.5:1
   * - 1.5
     - 875 x 1,312
     - 3,608 x 1,592
     - 2.3:1
   * - 1.6
     - 847 x 1,355
     - 3,497 x 1,635
     - 2.1:1

The top width is 4W plus three 25 um channels and about 35 um of margin at the east and west edges. The partition is taken at r = 1.5, which puts it 6% and the top 9% from their targets. Neither can come closer without moving the other away. The partition outline is rounded up to 880 x 1,320 um to leave room for halos and the port band. As built, the outlines fixed at RTL freeze are 862.08 x 1,251.18 um for the partition (1.451:1, 1.0786 mm2, 56.7% utilization) and 3,528.96 x 1,632.96 um for the top (2.16:1, 5.7627 mm2), with 20.16 um channels. The strip is 366.66 um high, because lower strips did not route globally (run record "Top strip height against east-west routing"), so the top misses the aspect target.

The partition's outline stays as fixed at freeze. As placed in release 1.1 its utilization is 49.7% (302,896 um2 of cells, antenna diodes counted), against 56.7% at freeze before the carry-save arithmetic took 12% of the cell area out. On the final database it is 55.4% (337,849 um2, without fill cells; the flow places no tap cells), and the same area over the die less the macros is 53.8%. With the present SRAM arrangement the core cannot be narrower than 818.4 um, because the coefficient SRAM's 10 um west keep-out must clear the 20 um keep-out on the sine/cosine SRAM's pin side, and at that width the placed cells would reach at most 53.4%, so 56% needs another SRAM arrangement. The project's floorplan check measures each macro's clearance to the standard cells, not the spacing between SRAMs against their keep-outs.

Partition
~~~~~~~~~

The two banks stand at the north ends of the west and east edges, turned so that their pins face a central logic column about 450 um wide. The column runs south from a band of port registers along the north edge. The width is 2 x 191.34 um of banks and 450 um of column, 833 um before halos.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Pins face
     - Position
   * - Line bank 0
     - R90
     - east
     - West edge, north end
   * - Line bank 1
     - R270
     - west
     - East edge, north end
   * - Sine/cosine
     - R90
     - east
     - West edge, below line bank 0
   * - Coefficients
     - MX
     - north
     - South edge, east end

The west edge holds 784.48 + 416.64 = 1,201.12 um of turned macros, which leaves 119 um of the 1,320 um height. The coefficient SRAM (118.78 um high) cannot stand below them with its halo, so it lies at the east end of the south edge, under line bank 1 and the column. Turned to face the column, the coefficient SRAM would have needed 784.48 + 596.48 = 1,380.96 um on one edge (DR-4).

The stall loop, the window and the tap multipliers sit between the banks, and the reference multiplier sits near the sine/cosine SRAM. About 350 port flops (22,200 um2 at 63.5 um2 each) fill the port band, which is held within about 100 um of the north edge because a 50 um band of the column's width would be full (DR-14). The arrangement is confirmed against the congestion map at the first global route.

Top
~~~

The four partitions stand in a row along the south edge, each in R0, with 25 um channels. The strip along the north edge is about 280 um high. It holds the parameter SRAMs side by side at its west end (R0, pins south, 1,569 um wide and 191.34 um high), the distributor at the west beside the input pins, the AXI4-Lite slave, TAP and BIST controller in the middle under their pins, and the merger at the east beside the output pins. Above each partition a strip register bank holds its fill, parameter, group and sample buses.

The strip's free area is about 3,630 x 280 - 300,200 = 716,000 um2, so the top's 280,000 um2 of cells fill about 40% of it. The remainder is kept for the repeaters of the sample and credit buses, which cross the strip in one stage.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - ``beryl_rcmc``
     - West
     - Input stream
   * - ``beryl_rcmc``
     - East
     - Output stream
   * - ``beryl_rcmc``
     - North
     - AXI4-Lite, clocks and resets, TAP, scan
   * - ``beryl_rcmc``
     - North and south
     - Supply taps on TopMetal2
   * - ``rcmc_partition``
     - North
     - All signal ports

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Power grid
   * - ``rcmc_partition``
     - Metal1 to Metal5
     - Metal1 rails, Metal5 over the coefficient SRAM, TopMetal1
   * - ``beryl_rcmc``
     - Metal1 to TopMetal1
     - TopMetal2, which carries power only

Power grid
----------

Partition grid
~~~~~~~~~~~~~~

The partition grid has Metal1 rails and vertical TopMetal1 straps, which are the partition's supply pins, joined by via stacks. The turned SRAMs' Metal4 supply bars (``VDD!``, ``VDDARRAY!`` and ``VSS!``, 2.81 um wide at 11.24 um pitch per net) run horizontally, so the TopMetal1 straps cross them and are joined to them by stacked vias. Metal5 straps parallel to those bars would join one only by chance (DR-5). The unturned coefficient SRAM gets Metal5 straps across its vertical Metal4 bars. Metal5 over the logic is left to signals, because straps there would run beside the Metal1 rails and join nothing (DR-16).

Top grid
~~~~~~~~

TopMetal2 carries power only and receives six taps per rail, three evenly spaced on each of the north and south edges. It is joined to the partitions' TopMetal1 pins and to the grid of the strip. The direction of the TopMetal2 straps is set by the first top grid, which shows whether the drop analysis carries current through the partitions' pins.

Limits
~~~~~~

The specification's limits apply at 1.25 times the power of the peak workload, in which all partitions stream full-scale random samples while lines fill. Static drop scales with current, so 2% at 1.25 times that power is 1.6% at that power. The drops of the two levels add, so the 1.6% is shared as 1.0% at the top and 0.6% in a partition, and each level's limit is set to its share.

The DC current density in every supply strap and via must stay under 70% of the technology LEF's ``DCCURRENTDENSITY`` after the currents in the drop report are multiplied by 1.25. This is checked by the project's current-density script.

A macro under March C- is accessed in each cycle. A parameter SRAM draws about 75 pJ a cycle (8.6 mW) under BIST against about 0.13 pJ a cycle in operation, and a line bank about 1.5 times its functional peak, so the drop and current-density checks also run on the ``mbist`` activity (DR-15).

Test
----

Scan
~~~~

Each partition has eight scan chains. The four copies are identical and load in parallel from ``scan_in[7:0]``, and partition p unloads on ``scan_out[8p+7:8p]``. This follows the hierarchical scan arrangement of "Application of Test-View Modeling to Hierarchical ATPG", section II (Hierarchical ATPG Methodology), in which patterns are generated once for a block and applied to its identical copies. The top has eight chains from ``scan_in[15:8]`` to ``scan_out[39:32]``.

No chain mixes clocks, ends on the first stage of a synchronizer, or includes the TAP. ``scan_mode`` turns all clock gates on and hands the flops' resets to ``rst_n``, and ``scan_en`` selects shift. The scan ports are declared in the RTL with the outputs tied low, and the chains are stitched in the flow. Chain lengths are measured after stitching and are in the run records.

Memory BIST
~~~~~~~~~~~

The BIST controller at the top runs March C- over the SRAMs' BIST ports, one group at a time, and each partition compares its reads locally and keeps a sticky fail flag per SRAM. March C- makes ten accesses per word, so a group of 512-word SRAMs takes at least 5,120 cycles. The groups, the start conditions and the status bits are given in the Interface chapter, section Memory BIST.

A start is accepted only while the engine is stopped and its slots are empty. While BIST owns the SRAMs the input stream is not ready, no output beat is sent and table accesses end with SLVERR. Entry and exit leave the functional and BIST enables idle in the cycle before and after ``A_BIST_EN`` changes, as the macro's datasheet requires, and a TAP reset aborts a run through the same exit sequence. After BIST the slots are cleared as by a core reset, and ``STATUS.TBL_STALE`` is set until software clears it or a core reset clears ``STATUS``. Rewriting the tables does not clear it. BIST must pass on every SRAM in simulation of the final netlist.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with the state machine, a 4-bit instruction register, BYPASS and IDCODE, and adds the ``MBIST_CTRL`` and ``MBIST_STATUS`` data registers. The block has no pads, so it has no boundary register. The status flags are frozen before done is sent, so a capture reads done and the fail flags together (DR-17).

Changes after release
---------------------

Release 1.2: TDO output enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds one output to the top, ``jtag_tdo_en``, which a chip that shares one TDO line between several TAPs uses as the enable of its TDO buffer (Interface chapter, sections Test access port and TDO and its enable). It is made as a functional ECO on the routed top of release 1.1, ``base_eco2_ant``. The partition does not change.

The frozen design stays as it is. ``rtl/``, ``tb/`` and the flow scripts of release 1.1 are not edited, so make still rebuilds release 1.1's databases. The RTL and testbench changes are patches in ``eco/tdo_enable/``, which make applies to a copy under ``build/eco/tdo_enable/``. The patched RTL adds one register in ``rcmc_tap`` beside the ``jtag_tdo`` register, on the same falling edge and asynchronous reset, and carries its output through ``rcmc_test`` to the new port.

The ECO stage is a script on the top's release 1.1 database, run by make:

#. The patched RTL is synthesized with the top's synthesis settings. The new register and the gates of its input cone are copied from that netlist into the database under new names, and its leaf inputs are joined to the nets of the registers of the same names. The register's clock pin joins the net of the inverter that clocks the ``jtag_tdo`` register, so no clock-tree cell is added, and its reset pin joins the ``jtag_tdo`` register's reset net. A buffer drives the new port, as at every other output.
#. A leaf net that the cone would take over the kit's fanout of 8 gets a buffer beside the new cells, which drives the cone's input and the old load nearest them.
#. The new cells are placed on fill sites in the rows beside the TAP's registers, where their pins stay clear of other nets' Metal1 and Metal2, in place of the fill cells under them. Every other cell is locked, so no start cell moves.
#. The new pin is placed on the north edge in the test group, on the routing track nearest the midpoint between ``jtag_tdo`` and ``jtag_tms``. No other pin moves.
#. Only the new nets and the existing nets that gain a pin are routed. Every other net keeps its wires: in a scratch session read from the patched DEF, every other net is made special with its wires and the router's patches as special shapes, so that the router sees them as fixed metal, and the routed wiring of the changed nets is copied back into the database. The stage fails if any other net's wiring differs afterwards. The ECO rounds of release 1.1 route every net on a port or partition pin again (2,410 nets in the second top round for 3 changed nets), because the detailed router cannot read back the jogs of their pin access, and this stage avoids that.
#. The routed nets are checked for antennas, the new paths for setup and hold and the routed nets for slew, capacitance and fanout. The gaps are filled with fill cells, and the database is reported and streamed to GDS as variant ``base_eco2_ant_tdo``, release 1.2's top.

The new port's budget is that of ``jtag_tdo``, 45% of TCK, given in ``eco/tdo_enable/tdo_enable.sdc``, which every reader of the ECO'd top reads after ``constraints/beryl_rcmc.sdc``: the ECO stage's timing check, sign-off's four modes, flat timing, the views and the hand-off SDC. The frozen top's SDC stays as it is.

The ECO has its own sign-off configuration, ``signoff/beryl_rcmc_tdo_enable.toml``, named ``beryl_rcmc_1_2``. It includes the top's limits, reads the patched RTL and testbench, and adds the new port's budget. Its ``[frozen]`` table starts from release 1.1's database and keeps placement, outline, pins, pin order and the clock tree. The new pin, ``jtag_tms``, which now follows it in the pin order, and the new register, a new sink of the inverted TCK, are listed as exceptions. Its own goals, set from a trial of the stage on the rebuilt release 1.1 database, are at most 6 cells added, 0 cells moved and at most 10 nets rerouted.
