Integration
===========

``beryl_rcmc`` is delivered as a hard block with no pads. It takes range lines on a 64-bit input stream from the west, sends interleaved samples to the azimuth IFFT engine on a credit-controlled output stream to the east, and is controlled over AXI4-Lite and an IEEE 1149.1 test access port on the north edge. Its four partitions are copies of one hardened block, ``rcmc_partition``, and their internal ports are not seen at the chip. Port behaviour and registers are specified in the Interface chapter.

Clocks
------

``axi_aclk`` must be ``clk`` divided by two from the same source, with rising edges aligned at the pins. ``jtag_tck`` runs at up to 20 MHz and has no relation to the other two.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``axi_aclk``
     - ``jtag_tck``
   * - Functional and memory BIST
     - 115 MHz
     - 57.5 MHz, ``clk`` divided by two
     - up to 20 MHz
   * - Scan shift
     - 25 MHz
     - 25 MHz, in phase with ``clk``
     - not needed
   * - Scan capture
     - 115 MHz
     - 57.5 MHz, ``clk`` divided by two
     - not needed

In scan shift ``axi_aclk`` is not divided, so the chip's clock generator must be able to pass ``clk`` to both pins.

The register handshake between the two domains has no synchronizer. The core side reads the AXI side's request flag on every ``clk`` edge, and the AXI side reads the response flag on every ``axi_aclk`` edge, so these paths are timed as synchronous paths, with one ``clk`` period for setup at the tightest and zero cycles for hold. Inside the block a buffer chain on ``axi_aclk`` brings the AXI registers to the insertion delay of the core tree (4.79 ns against a core mean of 4.25 ns at the slow corner in run ``csa2_eco2``, whose clock tree the release ``csa2_eco2_ant`` keeps, since its antenna stage routes no clock net again), which holds only if the two edges are aligned at the pins. A buffer chain in front of each partition's clock pin likewise brings the partitions' flops to the core mean. An ``axi_aclk`` edge later than the ``clk`` edge takes setup margin from the paths into the core and hold margin from the paths out of it, and an earlier edge does the reverse. The Liberty view has no arcs for these internal paths, so any offset between the pins must be checked on the block's netlist and SPEF with the two clocks related as in the block's SDC. An ``axi_aclk`` that is not derived from ``clk`` is not supported, because a register access could then be lost or corrupted without any error response.

Resets
------

The three resets are active low, asserted asynchronously and released through synchronizers inside the block. Each can be used alone, and they can be asserted and released in any order. The effect of each reset alone is specified in the Interface chapter, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock that must run
     - Requirement
   * - ``rst_n``
     - ``clk``
     - Held low for at least 10 cycles of ``clk``, which the BIST sequencer needs to come out of power-up in a known state.
   * - ``axi_aresetn``
     - ``axi_aclk``
     - Held low for at least 4 cycles of ``axi_aclk``, together with the reset of the AXI4-Lite master, because a transaction in flight gets no response.
   * - ``jtag_trst_n``
     - ``jtag_tck`` for the release
     - Asserted at power-up, and may be asserted while TCK is stopped. The release takes effect at TCK edges, as the section Test access port describes.

The clocks must run while ``rst_n`` and ``axi_aresetn`` are low, because the flops that drive SRAM inputs and the core-side AXI4-Lite request stage are cleared on a clock edge rather than asynchronously. At power-up all three resets are asserted with the clocks running. The tables are loaded after ``rst_n`` and ``axi_aresetn`` are released, and a BIST command is issued only after ``rst_n`` has been released, because a command issued during a core reset is lost.

The SRAM contents are kept through every reset, so the tables need not be loaded again after one. The exception is a core reset during memory BIST. It leaves test patterns in the SRAMs of the groups that the run had reached and clears ``STATUS``, so ``STATUS.TBL_STALE`` does not show it, and software must reload those tables.

Port budgets and loads
----------------------

The block is timed with the external delays below, in every mode. They are counted from the clock at the block's own port registers rather than from the clock pin. The core tree's mean register arrival at the slow corner is 4.248 ns after ``clk`` in run ``csa2_eco2``, whose tree the release keeps (2.670 ns typical, 1.816 ns fast), and the chip's clock tree must deliver the neighbouring registers' clock at that latency for the budgets to hold. Minimum delays are 0 on every port, so data into the block must be held until the clock has reached the block's registers. Every input is timed as driven by an ``sg13g2_buf_4``, and every output as loaded with 20 fF. A chip-level driver or load beyond these must be checked against the block's Liberty view.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input or output delay, max
   * - ``in_data``, ``in_bin``, ``in_first``, ``in_last``, ``in_eof``, ``in_valid``, ``in_ready``
     - ``core_clk``
     - 3.5 ns
   * - ``out_data``, ``out_last``, ``out_valid``, ``out_link``, ``out_credit``
     - ``core_clk``
     - 4.3 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 4.35 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - 8.7 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_tdo_en``
     - ``tck``
     - 22.5 ns
   * - ``rst_n``, ``axi_aresetn``, ``jtag_trst_n``
     - none
     - at most 8.695 ns from the pin to the synchronizers, no hold check

``jtag_tdo`` and ``jtag_tdo_en`` are launched on the falling edge of TCK, so the chip has 22.5 ns of the following half period and the rising edge after it to sample them. The time left inside the block for each budget is derived in the Specification chapter, section Port budgets.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - Input stream (``in_*``)
   * - East
     - Output stream (``out_*``)
   * - North
     - AXI4-Lite (``s_axi_*``), ``clk``, ``rst_n``, ``axi_aclk``, ``axi_aresetn``, TAP (``jtag_*``), scan (``scan_*``)
   * - North and south
     - ``VDD`` and ``VSS`` taps on TopMetal2

The block is 3,528.96 x 1,632.96 um. Signals inside use every layer up to TopMetal1, and TopMetal2 carries the block's own supply straps, so chip routing must pass around the block on all layers.

Input stream
------------

A line is a run of beats from one with ``in_first`` to one with ``in_last``, normally ``LINE_LEN``/2 beats with two samples each. ``in_bin`` must be held for the whole line. The last line of a frame carries ``in_eof`` together with its ``in_last``, which closes a partial group (the flush command). A frame whose line count is a multiple of four needs no ``in_eof``, but it does no harm. Lines with missing or extra beats are handled as the Interface chapter describes, and each sets a status bit.

``in_ready`` is registered and does not depend on ``in_valid``. It is low during a core reset, while memory BIST runs, for one cycle after each line, while ``CTRL.RUN`` is 0 between lines, and between lines while the partition that gets the next line has no free slot. After a core reset, once ``CTRL.RUN`` is set again, beats without ``in_first`` are accepted and discarded, so the source can go on sending through a core reset and only a line cut by the reset is lost.

Credit link to the IFFT engine
------------------------------

The output stream has no ready signal. A beat is sent only while the block holds a credit, and each beat uses one. The receiver returns a credit by holding ``out_credit`` high for one cycle per freed buffer entry, and a returned credit can pay for a beat three cycles later. The block counts credits in 8 bits, so the receiver's buffer may hold at most 255 beats. For one beat per cycle the buffer must cover the receiver's own time to free an entry and return its credit, plus those three cycles and the flop stages on the wires between the two blocks.

``out_link`` is low during a core reset and for seven cycles after its release, and the credit counter is then 0. Credits offered while ``out_link`` is low are ignored. After ``out_link`` rises the receiver must return its full credit count, one credit for each entry of its buffer, whether or not it had returned them before the reset. The link has no other way to realign the two counts, so a receiver that is reset alone must be followed by a core reset of the block.

Each range gate is sent as two beats, lines 4k and 4k+1 first and lines 4k+2 and 4k+3 second, and ``out_last`` marks the second beat of the last gate of a group. Lines that were missing from a group closed by ``in_eof`` arrive as zeros.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The SRAM array supply is joined to ``VDD`` inside the block. Each rail has six taps on TopMetal2, three on the outermost strap along the north edge and three on the outermost strap along the south edge. Each tap is a 20 um length of a 10 um wide strap, centred at one sixth, one half and five sixths of the block width (588.16, 1,764.48 and 2,940.79 um from the west edge). The chip grid must connect all twelve taps.

The block's drop limits cover the path from its taps inward. They are 1.0% in the top grid and 0.6% in a partition at the peak workload's power, which together make 2% at 1.25 times that power. The drop in the chip grid up to the taps is not part of that figure and must be budgeted by the chip. At the workload's power sign-off measures 0.186% on ``VDD`` and 0.184% on ``VSS`` in a partition (release ``csa_eco``) and 0.556% in the top grid with each partition drawing its own run's power (release ``csa2_eco2_ant``). At 1.25 times the power the two levels sum to 0.93% at most, under memory BIST 0.85% (run record "Hand-off views and the grid at 1.25 times the power"). The top's figures are estimates, because the partitions draw their currents as their abstract views place them.

Software
--------

Table loading
~~~~~~~~~~~~~

Coefficient and sine/cosine tables and ``LINE_LEN`` can be written only while the engine is stopped (``CTRL.RUN`` at 0 and ``STATUS.IDLE`` at 1). After power-up, after memory BIST has set ``STATUS.TBL_STALE``, after a core reset during BIST, and after scan test, the tables are loaded in this order:

#. Clear ``CTRL.RUN`` and wait for ``STATUS.IDLE``. The lines of a group that was not closed stay in the slots and keep ``STATUS.IDLE`` at 0, so the last frame must end with ``in_eof`` before the engine is stopped. A beat with ``in_first`` that ends an open line while ``CTRL.RUN`` is 0 is held at the input. Such a beat keeps ``STATUS.IDLE`` at 0 until ``CTRL.RUN`` is set.
#. Write ``LINE_LEN`` if it differs from 1,024.
#. Write the 256 coefficient entries and the 512 sine/cosine entries. Each write goes to the copies of all four partitions.
#. Write parameter words A and B for every bin that the next frame uses.
#. Clear ``STATUS.TBL_STALE`` and the line status bits by writing ones.
#. Set ``CTRL.RUN``.

A 64-bit or 48-bit entry is written as its low word and then its high word, and the high word write stores the whole entry in one SRAM write. The staging register for the low word is shared by the three wide tables, so the two writes of one entry must not be separated by the low word write of another entry. A bin's parameter words may be rewritten while the engine runs. A line takes words A and B of its bin once, when its first beat is dealt, so a bin whose two words must change together is rewritten only while none of its lines can start. Table reads return the copy of the partition selected by ``TBL_SEL``.

Test
----

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Chains
     - Load
     - Unload
     - Length (release ``csa_eco``)
   * - Eight in each partition, identical in all four copies
     - ``scan_in[7:0]``, shared by the four partitions
     - ``scan_out[8p+7:8p]`` for partition p
     - 226 to 232 flops
   * - Eight at the top
     - ``scan_in[15:8]``
     - ``scan_out[39:32]``
     - 100 to 647 flops, the shortest holding the ``axi_aclk`` flops

No chain mixes clocks. The longest top chain sets the shift length of a pattern at 647 cycles, 25.9 us at 25 MHz.

``scan_mode`` must be low in functional operation. In test it is held high, which turns on every clock gate and makes ``rst_n`` the reset of every flop that has one, the TAP's and the AXI4-Lite slave's included, so ``rst_n`` must be held high during shift and capture. ``scan_en`` selects shift. ``jtag_trst_n`` has no effect in scan mode. The TAP is not on any chain, and ``jtag_tck`` should be held still during scan test. The SRAMs are not on the chains, but the flops that drive their enables are, so capture cycles can write to them and the tables must be loaded again after scan test.

Patterns for the partition chains are generated once, on the netlist of ``rcmc_partition``, and applied to the four copies at the same time. This is the hierarchical arrangement of "Application of Test-View Modeling to Hierarchical ATPG", section II (Hierarchical ATPG Methodology), in which patterns are generated for a block and reused for its duplicate copies. All four copies have the same expected response, and a mismatch on ``scan_out[8p+7:8p]`` points to partition p. The partitions' inputs come from the top's strip registers, which are on the top's chains. Every partition port is registered at its pin, so partition patterns that leave the inputs unknown lose only the paths from the pins to those registers, and the top's patterns cover the paths from the strip registers across the boundary. The partition's port registers take the place of the isolation wrappers that section II of the same paper places at each block's ports.

Section III.B (Intest Mode) of that paper notes that blocks are often tested a few at a time because of IO limits and power droop. Here the four partitions cannot be shifted apart, because they share ``scan_in[7:0]``, ``scan_en`` and ``clk``, so the chip's scan power budget must allow all four partitions and the top to shift and capture together.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 except that the block has no pads, and therefore no boundary register. EXTEST and SAMPLE/PRELOAD are not implemented. Chip-level boundary scan belongs to the chip's own TAP, and the block's TAP is reached through it, as "Heading off Test Problems Posed by SoC", section Capacity boundaries, describes for boundary scan serving as the port to built-in test logic.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Instruction register
     - 4 bits, captures 0001
   * - IDCODE
     - 0x0BE70001, selected after reset
   * - BYPASS
     - 1 bit, every code but 0001, 1000 and 1001
   * - TCK
     - up to 20 MHz

The block's TAP is normally chained in series with the chip's TAP, sharing TCK, TMS and TRST, with the chip's TDO path passing through ``jtag_tdi`` and ``jtag_tdo``. ``jtag_tdo`` is a plain output that is driven low outside Shift-IR and Shift-DR and is never high-impedance, so it must not be wired straight to a shared TDO line. From release 1.2 the block gives ``jtag_tdo_en``, which is high exactly while ``jtag_tdo`` carries shifted data (Interface chapter, section TDO and its enable). A chip that ties several TAPs to one TDO line puts a three-state buffer between ``jtag_tdo`` and the line and drives its enable from ``jtag_tdo_en``, so that the line is left to its pull-up or to another TAP at every other time. The buffer's enable and data change together on the falling edge of TCK, so the chip's own delay from the block's pins to the line must stay within the 22.5 ns budget. A chain that leaves ``jtag_tdo_en`` unconnected works as with release 1.1. After TRST is released the block's TAP ignores TMS for two rising edges of TCK, so TMS must stay high for at least three edges or the two TAPs leave Test-Logic-Reset on different edges. Entering Test-Logic-Reset, by TRST or by TMS, aborts a memory BIST run. Where the chip selects TAPs rather than chaining them, a deselected block TAP must be parked in Run-Test/Idle while its BIST runs.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on every SRAM at the functional clock, one group at a time, with all SRAMs of a group tested together, as "Heading off Test Problems Posed by SoC", section Shaving costs, describes for large memory arrays. Through the TAP:

#. Stop the engine over AXI4-Lite as in step 1 of Table loading, and keep ``CTRL.RUN`` at 0 until step 4.
#. Load the instruction ``MBIST_CTRL`` (1000) and shift in the group mask in bits 2:0 with bit 3 set. Update-DR sends the command.
#. Load the instruction ``MBIST_STATUS`` (1001) and capture it until bit 0 (done) is set. Bit 1 reports a refused command, bit 2 any failure, and the higher bits the failing SRAM. The TAP must not pass through Test-Logic-Reset before done is seen.
#. Load the tables of the groups that were tested, as above, before setting ``CTRL.RUN``.

A command issued while the core is in reset is lost and never answered, and so is a run that a core reset cuts, so the polling loop needs a time-out longer than the run time given in the Interface chapter, section Memory BIST. After the time-out, software sends the command again. From release 1.3 the TAP takes that command whatever TCK did during the reset. In releases up to 1.2 it ignores every ``MBIST_CTRL`` start after a core reset that began and ended between two rising edges of TCK, which always happens while TCK is stopped, until the TAP passes through Test-Logic-Reset, so software for those releases resets the TAP (five TCK cycles with TMS high, or ``jtag_trst_n``) before it sends the command again. Memory BIST on every SRAM passes in sign-off's gate-level simulation of the final netlists of both levels.

Hand-off views
--------------

``make handoff`` builds the views of both levels in ``build/handoff/``, from the partition's release ``base_eco2`` and release 1.3's top ``base_eco2_ant_tdo_bist``. The views of release 1.2's top ``base_eco2_ant_tdo`` come from ``make handoff`` at commit 9da9c53.

Release 1.2 changes the top's views only by the new output. The LEF has the pin ``jtag_tdo_en`` on Metal2 on the north edge at x 2123.52 um, between ``jtag_tdo`` and ``jtag_tms``, with its antenna areas. The Liberty views have the pin with its arc from the falling edge of ``jtag_tck``, as ``jtag_tdo`` has. The netlist has the new register, three gates, a fanout buffer and the port buffer, the SPEF their ten routed nets, and the SDC of each mode the port's output delay of 22.5 ns against TCK. The GDS is streamed from the ECO's database. The partition's views are those of release 1.1.

Release 1.3 changes no port, pin, arc or constraint. Its netlist has five registers more and two fewer in the TAP and the BIST controller, with the gates of their cones, and its SPEF the 115 routed nets that the ECO added or changed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of each level
   * - LEF
     - Abstract with outline, pins, supply taps and routing blockages
   * - Liberty
     - Timing model at the slow, typical and fast corners
   * - Netlist
     - Verilog gate-level netlist of each level, with scan chains stitched
   * - SPEF
     - Parasitics of each level, from the flow and from sign-off at each corner
   * - SDC
     - Constraints of each level for the modes ``func``, ``shift``, ``capture`` and ``mbist``

The SDC selects its mode from ``SIGNOFF_MODE`` (``func`` by default) and sources the sign-off command's SDC library for the mean clock arrival, which a chip flow without that command must replace. The IR-drop and current-density reports at 1.25 times the power are built by ``make ir-em`` into ``build/handoff/ir_em/``.

Each level's Liberty view was compared, port by port, with that level's own routed timing at the same corner (``build/handoff/view_arcs.txt``). The routed timing carries the 5% derate and the views do not, so the views read about 5% less on each arc: clock to output is earlier at its maximum and later at its minimum, and setup and hold slack at inputs are smaller. The largest differences are on ``scan_en``'s setup: 0.235 ns slow, 0.148 ns typical and 0.097 ns fast in the partition, and 0.458, 0.287 and 0.190 ns at the top. On the data ports at the top's slow corner ``out_data[0]`` reads 5.378 ns routed against 5.121 ns in the view, and ``in_data[0]``'s setup slack -2.601 ns against -2.848 ns. A chip-level timing run on the views should therefore add the 5% derate, or use the netlist and SPEF.

Known limitations
-----------------

Release 1.2 (commit 9da9c53) adds ``jtag_tdo_en`` by ECO on release 1.1's top and gives SIGNOFF PASS at both levels on the databases of one ``make signoff`` from a clean checkout of that commit (run record "Release 1.2: TDO output enable by ECO", section "Release run of commit 9da9c53"): the partition's release ``base_eco2`` and the top's ``base_eco2_ant_tdo``. The hand-off views and the IR and EM reports come from that run's databases. The kit's antenna deck made stricter and held to the kit's limit of 200 (``make check-top-antenna``) finds no marker on release 1.2's GDS.

Release 1.3 mends the end of a BIST command on a core reset (Memory BIST above) by a second ECO on release 1.2's top. Release 1.3 is released on the release run of commit a07a3b4, one ``make signoff`` from an empty ``build/`` that gave SIGNOFF PASS for the partition and release 1.3's top (run record "Release 1.3: a core reset ends an outstanding BIST command", section "Release run of commit a07a3b4"); the views to integrate are that run's. The Interface and Specification chapters describe release 1.3.

Release 1.1 (commit 4d5eaba) and release 1.0 (commit 31d6375) each gave SIGNOFF PASS at both levels in one ``make signoff`` from a clean checkout (run records "Release 1.1 runs" and "Release 1.0 from a clean checkout"). The block still misses the targets below, which the project's own checks measure; each stands in the pending list of the sign-off configuration or in the project's own checks. Top-level timing figures rest on the partitions' abstract views and are estimates, and the project's flat timing of both levels passes at both corners in all four modes.

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - State
   * - ``beryl_rcmc``
     - Outline
     - 2.16:1 against about 2.5:1, because the lower strips that would meet it did not route globally.
   * - ``rcmc_partition``
     - Utilization
     - 49.7% against 56% (release 1.1), because the carry-save arithmetic took 12% of the cell area out of the outline fixed at freeze. Every port register lies within 100 um of its pin (worst 98 um).

The block also has these lasting limitations:

- The TAP has no boundary register. ``jtag_tdo`` shares a TDO line only through the chip's three-state buffer, enabled by ``jtag_tdo_en`` (release 1.2).
- The partitions cannot be scan-shifted one at a time.
- The receiver may hold at most 255 credits, and it cannot be reset without a core reset of the block.
- ``axi_aclk`` must be derived from ``clk``.
- A core reset during memory BIST is not reported by ``STATUS.TBL_STALE``.
- In releases up to 1.2, a core reset that begins and ends between two rising edges of TCK leaves a BIST command outstanding in the TAP, so the TAP must pass through Test-Logic-Reset before the next command (Memory BIST above).
