Interface
=========

Beryl-RCMC takes corner-turned range-Doppler lines on a 64-bit input stream, corrects range cell migration by sinc interpolation (6 taps), multiplies each sample by an azimuth matched-filter reference and sends four lines at a time, interleaved by range gate, on a credit-controlled output stream. Software loads the tables and controls the engine over AXI4-Lite. Memory BIST is run through an IEEE 1149.1 test access port.

Every port of the top level, ``beryl_rcmc``, and of the hardened partition, ``rcmc_partition``, is listed here with its timing and its behaviour in normal operation, at limits, in reset and wherever two requests can meet on one resource.

Sample format
-------------

A sample is 32 bits: the in-phase part I in bits 15:0 and the quadrature part Q in bits 31:16, both signed two's complement. A 64-bit beat carries two samples, the earlier one in bits 31:0.

Top-level ports
---------------

All ports are synchronous to ``clk`` (SDC clock ``core_clk``) unless the table says otherwise. Outputs are driven from flops.

.. list-table:: Clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 115 MHz (8.695 ns). 25 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion, released through a synchronizer. In scan mode it is the reset of every flop that has one.
   * - ``axi_aclk``
     - in
     - 1
     - AXI4-Lite clock (``axi_clk``), ``clk`` divided by two outside the block, rising edges aligned with ``clk`` at the pins.
   * - ``axi_aresetn``
     - in
     - 1
     - AXI reset, active low, asynchronous assertion, released through a synchronizer on ``axi_aclk``.
   * - ``jtag_tck``
     - in
     - 1
     - Test clock (``tck``), up to 20 MHz, asynchronous to ``clk``.
   * - ``jtag_trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous assertion, released through a synchronizer on ``jtag_tck``, so the TAP stays in Test-Logic-Reset for the first two rising edges of TCK after the release. It has no effect while ``scan_mode`` is high, when the TAP takes its reset from ``rst_n``.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Turns every clock gate on and hands the reset of every flop to ``rst_n``. Held low in functional operation.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 16
     - Bits 7:0 load the eight chains of all four partitions in parallel. Bits 15:8 load the top's own eight chains.
   * - ``scan_out``
     - out
     - 40
     - Bits 8p+7:8p unload partition p. Bits 39:32 unload the top's chains. Tied low in the RTL, because the chains are stitched in the flow.

.. list-table:: Input stream (west edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``in_data``
     - in
     - 64
     - Two samples of the current line.
   * - ``in_bin``
     - in
     - 9
     - Doppler bin of the line, 0 to 511. Held for the whole line and sampled with the beat that carries ``in_first``.
   * - ``in_first``
     - in
     - 1
     - First beat of a line.
   * - ``in_last``
     - in
     - 1
     - Last beat of a line.
   * - ``in_eof``
     - in
     - 1
     - End of frame, qualified by ``in_last``. Closes the current group after this line (the flush command).
   * - ``in_valid``
     - in
     - 1
     - Beat valid. A beat that has not been taken may be withdrawn or changed.
   * - ``in_ready``
     - out
     - 1
     - A beat is accepted in a cycle where ``in_valid`` and ``in_ready`` are both high. ``in_ready`` is registered and does not depend on ``in_valid`` in the same cycle.

.. list-table:: Output stream (east edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``out_data``
     - out
     - 64
     - One beat of two samples of the same range gate from two lines of a group.
   * - ``out_last``
     - out
     - 1
     - Last beat of a group.
   * - ``out_valid``
     - out
     - 1
     - Beat valid. There is no ready signal, and each beat uses one credit.
   * - ``out_link``
     - out
     - 1
     - Link up. Low during a core reset. It rises at the seventh rising edge of ``clk`` after ``rst_n`` rises.
   * - ``out_credit``
     - in
     - 1
     - One credit is returned for each cycle in which it is high while ``out_link`` is high.

.. list-table:: AXI4-Lite slave (north edge, ``axi_aclk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 16, 1, 1
     - Write address. ``s_axi_awprot`` is not present.
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - Write data. ``s_axi_awready`` and ``s_axi_wready`` rise together for one cycle, in the cycle after one in which the slave was idle and ``s_axi_awvalid`` and ``s_axi_wvalid`` were both high; an address without its data, or data without its address, waits. A master that keeps its valids high until the handshake, as AXI asks, completes both channels in that cycle.
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - Write response.
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 16, 1, 1
     - Read address. ``s_axi_arprot`` is not present. ``s_axi_arready`` rises for one cycle, and only if no write was offered in the cycle before.
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - Read data.

The slave takes one transaction at a time and raises no ready until the response of the previous one has been taken.

.. list-table:: Test access port (north edge, ``jtag_tck``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - Sampled on the rising edge of TCK.
   * - ``jtag_tdo``
     - out
     - 1
     - Changes on the falling edge of TCK. Carries shifted data from the falling edge after the TAP enters Shift-IR or Shift-DR to the falling edge after it leaves, and is driven low at every other falling edge. Never high-impedance.
   * - ``jtag_tdo_en``
     - out
     - 1
     - Output enable for a TDO driver outside the block, high exactly while ``jtag_tdo`` carries shifted data. Changes on the falling edge of TCK, together with ``jtag_tdo``. Added in release 1.2.

Input stream
------------

A line is a sequence of beats from one with ``in_first`` to one with ``in_last``. Normally a line has ``LINE_LEN``/2 beats. The distributor deals lines round robin. The n-th line after the start of a frame goes to partition n mod 4, and lines 4k to 4k+3 form group k.

``in_ready`` is high when the engine runs (``CTRL.RUN`` is 1), no memory BIST owns the SRAMs, the core is out of reset, and the beat can be taken. Inside a line that is always the case. Between lines it needs a free fill slot in the partition that gets the next line. ``in_ready`` is low in the cycle after each line ends (after a beat with ``in_last``, or after a beat whose ``in_first`` ends a line), because the next partition's slot is looked up in that cycle. Clearing ``CTRL.RUN`` takes effect at the next line boundary, so a line is never cut by it. A first beat that ends a line while ``CTRL.RUN`` is 0 is held until ``CTRL.RUN`` is set again. Such a beat keeps ``STATUS.IDLE`` at 0 until ``CTRL.RUN`` is set.

.. list-table:: Irregular lines
   :header-rows: 1

   * - Case
     - Behaviour
     - Status bit
   * - ``in_last`` before ``LINE_LEN``/2 beats
     - The rest of the line reads as zero.
     - ``SHORT_LINE``
   * - More than ``LINE_LEN``/2 beats
     - Beats past ``LINE_LEN``/2 are accepted and dropped up to ``in_last``. The fill address never leaves its slot.
     - ``LONG_LINE``
   * - ``in_first`` inside a line
     - The current line ends before this beat, as if the previous beat had carried ``in_last``, and a new line starts.
     - ``SHORT_LINE``
   * - A beat without ``in_first`` between lines
     - Accepted and discarded.
     - ``DISCARD``
   * - ``in_first`` and ``in_last`` on one beat
     - A line of one beat.
     - ``SHORT_LINE``
   * - ``in_eof`` with ``in_last`` of line 4k+j, j < 3
     - The group closes. Partitions j+1 to 3 take an empty line, which is output as zeros. The next line starts a new frame and goes to partition 0.
     - none
   * - ``in_eof`` without ``in_last``, or on a discarded beat
     - Ignored.
     - none

After a core reset the distributor discards every beat until one with ``in_first``, which starts a frame and goes to partition 0. A reset that cut a line therefore loses only that line, and a reset between lines loses nothing.

Output stream
-------------

Group k is output as ``LINE_LEN`` range gates of two beats each. For gate g, the first beat carries line 4k's sample in bits 31:0 and line 4k+1's in bits 63:32, and the second beat carries lines 4k+2 and 4k+3. ``out_last`` is high on the second beat of gate ``LINE_LEN``-1. Groups follow one another in input order.

The block holds a credit counter of 8 bits, 0 after reset. A beat is sent only while the counter is above zero, and each beat takes one credit. A credit offered in cycle c can pay for a beat in cycle c+3 at the earliest. The receiver may have at most 255 credits outstanding, because a 256th wraps the counter to 0 and those credits are lost. A credit offered while ``out_link`` is low is ignored. The receiver returns its whole credit count after it sees ``out_link`` high. With credits always available the stream carries one beat per cycle during a group, which is two samples a cycle.

Processing
----------

Per-bin parameters
~~~~~~~~~~~~~~~~~~

Each bin has a 64-bit word in parameter SRAM A and one in parameter SRAM B. The distributor reads both once per line, at the line's bin, when the line's first beat is dealt. A write whose response has come before a line's first beat is accepted reaches that line. A write whose address is taken in the cycle of that beat or later does not, unless that beat is held. The distributor sends the two words to the partition with the line, and they belong to that line's slot, so a partition reading one line and filling the next keeps two sets.

.. list-table:: Parameter words
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Format
   * - A
     - 23:0
     - Offset start, the read position of gate 0 in samples
     - signed, 11 integer and 13 fraction bits
   * - A
     - 55:32
     - Offset step per range gate
     - unsigned, 13 fraction bits. Values above 0x004000 (2.0 samples) are taken as 0x004000.
   * - B
     - 31:0
     - Phase start of gate 0, in turns
     - unsigned, 32 fraction bits
   * - B
     - 63:32
     - Phase step per range gate, in turns
     - unsigned, 32 fraction bits

Other bits are stored and read back but not used.

Sample of one range gate
~~~~~~~~~~~~~~~~~~~~~~~~

For range gate g of a line (g = 0 to ``LINE_LEN``-1), with exact integer arithmetic:

#. Position: ``pos = start + g * step``, in units of 2^-13 sample. The integer part is ``n = floor(pos / 8192)`` and the fraction ``f = pos mod 8192``.
#. Window: ``x[k]`` for k = 0 to ``TAPS``-1 is the line's sample ``n - TAPS/2 + 1 + k``. A sample with an index below 0, at or above ``LINE_LEN``, or beyond the last beat received for the line, is zero.
#. Coefficients: phase ``p = f >> 6`` (0 to 127). Coefficient SRAM word 2p holds taps 0 to ``TAPS``/2-1 and word 2p+1 taps ``TAPS``/2 to ``TAPS``-1. Tap j of a word is in bits 12j+11:12j, signed, 11 fraction bits.
#. Interpolation, on I and Q alike: ``acc = sum(h[k] * x[k])``, ``y = sat16((acc + 2^10) >> 11)``.
#. Reference: ``phi = (phase_start + g * phase_step) mod 2^32``. Sine/cosine SRAM word ``phi >> 23`` holds cosine in bits 15:0 and sine in bits 31:16, signed, 15 fraction bits.
#. Output: ``I = sat16((yI*cos - yQ*sin + 2^14) >> 15)``, ``Q = sat16((yI*sin + yQ*cos + 2^14) >> 15)``.

``>>`` is an arithmetic shift (floor), and ``sat16`` limits to -32768 and 32767. ``TAPS`` is 6 (``rcmc_pkg``), so word 2p holds taps 0 to 2 and word 2p+1 taps 3 to 5. No intermediate result is rounded or limited before the two steps that say so.

The partition holds the position in 24 bits (11 signed integer bits, 13 fraction bits), which wraps once it passes 1023.9999 samples. The window's fetch address is counted separately, one word at a time, in 11 bits that do not wrap within a line, and every word at or past the line's end reads as zero. The result therefore equals the exact arithmetic above even after the position wraps. With start 100, step 2.0 and ``LINE_LEN`` 1024, for example, gate g reads around sample n = 100 + 2g. Its window, samples n-2 to n+3, first lies wholly at or past sample 1024 at gate 463, so that gate and every later one give zeros.

Timing of a partition
~~~~~~~~~~~~~~~~~~~~~

A range gate takes exactly two cycles. The word that the next gate needs, if any, is read from its bank in the first cycle of the current gate, or in its second cycle if a fill write to the same bank took the first. Fill writes alternate banks, so the second try always succeeds and no gate is lost to fill writes. Before gate 0 the window is preloaded. The preload always takes its worst case, one refused read per word, so all four partitions issue their gates in step: gate 0 is issued (edge 0 of the Specification's stage table, at which its bank samples the first read try) exactly 11 cycles after the clock edge that first samples ``grp_start`` high at the partition's pin. The pin is driven by a register of the top's strip, which follows the distributor's ``grp_start`` register, so gate 0 comes 13 cycles after the edge at which the distributor starts the group. The project's check ``make check-gate0-delay`` counts the 11 cycles on the partition's own bench with the kit's SRAM models, on RTL.

A partition starts a gate only while it holds a credit for an entry of its skew FIFO at the top. From the clock edge at which a bank takes a gate's window read to the edge that launches the gate's second output beat there are at most 12 cycles, with the FIFOs empty and credits available. From the accepted beat with ``in_last`` of a group's fourth line, or of the line that carries ``in_eof``, to the group's first output beat there are at most 40 cycles, when the previous group has finished and credits are available.

Groups
~~~~~~

Each partition has two line slots, one being read and one being filled. A group starts reading when all four of its lines are filled (or empty after ``in_eof``) and all four partitions have issued every gate of the previous group. All four then start in the same cycle. The number of gates per group is ``LINE_LEN``, read at the group start.

Registers
---------

Byte addresses on the AXI4-Lite port. Every access is 32 bits wide at an aligned address. A write with ``s_axi_wstrb`` other than 4'hF, or to ``ID``, ends with SLVERR and changes nothing. An unmapped or unaligned address ends with DECERR, whatever the strobes, and its read data is 0. Bits that a register does not define read as 0 and are ignored on writes, except in the check of a ``LINE_LEN`` write.

.. list-table:: Control registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x42520100
     - Block identity and version.
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``RUN``: the engine accepts lines. It can be written at any time, and while memory BIST runs it takes effect when BIST ends.
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0x1
     - See the next table.
   * - 0x000C
     - ``LINE_LEN``
     - RW
     - 1024
     - Bits 10:0, range gates per group and samples per line. A write whose 32-bit value is not an even number from 16 to 1024, or any write while ``RUN`` is 1 or ``STATUS.IDLE`` is 0, ends with SLVERR and changes nothing. It can be written while memory BIST runs.
   * - 0x0010
     - ``TBL_SEL``
     - RW
     - 0
     - Bits 1:0, the partition whose coefficient and sine/cosine copy a table read returns.

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Set when
   * - 0
     - ``IDLE``
     - RO
     - No accepted beat waits at the input, no line is held in any slot, no group is being read, the skew FIFOs are empty and no beat is waiting for a credit. It does not fall while memory BIST runs.
   * - 1
     - ``BIST_BUSY``
     - RO
     - Memory BIST owns the SRAMs.
   * - 8
     - ``SHORT_LINE``
     - W1C
     - A line ended before ``LINE_LEN``/2 beats, or was ended by ``in_first``.
   * - 9
     - ``LONG_LINE``
     - W1C
     - Beats past ``LINE_LEN``/2 were dropped.
   * - 10
     - ``DISCARD``
     - W1C
     - A beat outside a line was discarded, after a core reset or between lines.
   * - 11
     - ``TBL_STALE``
     - W1C
     - A memory BIST run has ended or been aborted by the TAP, so the tables of the tested groups hold test patterns until rewritten.

Each bit follows its event within 8 cycles of ``clk``, and ``BIST_BUSY`` rises within 8 cycles of the TCK edge that leaves Update-DR. Writing ones to bits 11:8 of ``STATUS`` clears them, and the other bits of the write are ignored. An event in the same cycle as the clear sets its bit again.

.. list-table:: Table windows
   :header-rows: 1

   * - Address
     - Table
     - Entry i
     - Access allowed
   * - 0x1000 to 0x17FC
     - Coefficients, 256 x 48 bits
     - 0x1000 + 8i holds bits 31:0, 0x1004 + 8i bits 47:32 in 15:0
     - Engine stopped
   * - 0x2000 to 0x27FC
     - Sine/cosine, 512 x 32 bits
     - 0x2000 + 4i
     - Engine stopped
   * - 0x4000 to 0x4FFC
     - Parameters A, 512 x 64 bits
     - 0x4000 + 8i holds bits 31:0, 0x4004 + 8i bits 63:32
     - Always, except during BIST
   * - 0x6000 to 0x6FFC
     - Parameters B, 512 x 64 bits
     - 0x6000 + 8i holds bits 31:0, 0x6004 + 8i bits 63:32
     - Always, except during BIST

The engine is stopped when ``CTRL.RUN`` is 0, ``STATUS.IDLE`` is 1 and no BIST runs. An access that is not allowed ends with SLVERR, changes nothing and reads 0.

A 64-bit or 48-bit entry is written in one SRAM write. A write to the low word's address only loads a staging register, and a write to the high word's address writes the high word and the staging register to the entry. The staging register is shared by the three wide tables, holds the last low word written to any of them, and is 0 after a core reset. A read of either address reads the entry from its SRAM and returns that half. Coefficient and sine/cosine writes go to all four partitions' copies at once. Reads return bits not held by the table as 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Fill write and window read on one line bank in one cycle
     - The write is done. The read is tried again in the gate's second cycle, where no fill write can meet it, because consecutive fill words alternate banks. No range gate is lost. A refused preload read is tried again in the next cycle within the fixed preload time.
   * - AXI4-Lite write of a parameter word and the distributor's read of the same bin
     - Whichever reaches the SRAM first is done first. If both arrive in the same cycle the distributor reads first and the write follows one cycle later. The line gets the whole old word or the whole new word. Words A and B are written separately, so a line can get a new word A with an old word B. A bin whose two words must change together is rewritten only while none of its lines can start.
   * - Distributor read and AXI4-Lite read or write on a parameter SRAM in one cycle
     - The distributor reads first. The AXI4-Lite access waits one cycle and then completes with OKAY.
   * - Coefficient or sine/cosine access while the engine is not stopped
     - SLVERR. A write changes nothing and a read returns 0.
   * - Any table access while BIST runs
     - SLVERR, as above. An access that reaches the register file in the cycle in which BIST starts, or earlier, completes normally before BIST takes the SRAMs.
   * - ``CTRL`` or ``LINE_LEN`` write while BIST runs
     - Done, with OKAY. ``RUN`` takes effect when BIST ends.
   * - BIST command while ``CTRL.RUN`` is 1, ``STATUS.IDLE`` is 0, or a table or parameter access is waiting for its SRAM
     - Refused. ``MBIST_STATUS`` reports done and refused, and nothing else changes.
   * - ``CTRL.RUN`` set while a BIST command is on its way to the core
     - Not allowed. A start accepted one cycle after the write holds ``in_ready`` high for one cycle, and a line can begin as BIST takes the SRAMs. ``CTRL.RUN`` must stay 0 from the command until ``STATUS.BIST_BUSY`` reads 1 or ``MBIST_STATUS`` reports done.
   * - ``MBIST_CTRL`` Update-DR while a command is outstanding
     - Ignored. The held mask and the outstanding command are kept.
   * - TAP enters Test-Logic-Reset (by ``jtag_trst_n`` or by TMS) while BIST runs
     - BIST stops through its exit sequence. The run is not reported, the slots are cleared and ``STATUS.TBL_STALE`` is set.
   * - Core reset while BIST runs
     - BIST stops through its exit sequence. The reset ends the command, which is never answered, and a new command can be sent whatever TCK does during the reset (section Resets). The reset clears ``STATUS``, so ``TBL_STALE`` is not set, although the SRAMs of the groups already reached hold test patterns.
   * - ``in_eof`` on line 4k+j, j < 3, with the next frame's lines following at once
     - Partitions j+1 to 3 take their empty lines at once. The next line goes to partition 0 and waits, with ``in_ready`` low, until group k starts and frees that partition's fill slot. No beat of the next frame enters group k.
   * - ``in_eof`` on a line that completes its group
     - The group is already complete, so nothing is padded.
   * - Fill word at a partition's pins in the same cycle as ``grp_start``
     - The word belongs to the new fill slot, as its word 0.
   * - ``grp_start`` at a partition before ``fill_done`` of the line in its fill slot
     - The line is read with the words received so far, and later words go to the new fill slot. The top never does this, because a group starts only after all four lines are complete.
   * - ``grp_clear`` at a partition while fill words arrive
     - Both slots are emptied and a word in the same cycle is lost. The top sends ``grp_clear`` only at the end of BIST, when no line is open.
   * - ``tbl_req`` at a partition while it reads a group
     - The table access takes the coefficient or sine/cosine SRAM, and the gate in flight reads a wrong entry. The top never does this, because it refuses table access unless the engine is stopped.
   * - AXI4-Lite write and read presented in the same cycle
     - The write goes first. A read offered alone in the cycle before is taken first, even when a write is offered in the cycle of its ``s_axi_arready``.
   * - Low-word write of one wide entry between the low-word and high-word writes of another
     - The high-word write stores the last low word written, which belongs to the other entry.
   * - ``out_credit`` in the cycle in which a beat is sent
     - Both are counted.
   * - Credit on ``out_credit`` while ``out_link`` is low
     - Ignored.
   * - AXI4-Lite request held from the first cycle after ``rst_n`` rises
     - The readies stay low until the core is out of reset. The request is taken within five rising edges of ``axi_aclk`` after the release and completes with OKAY and the reset values. ``in_ready`` stays low until ``CTRL.RUN`` is set.
   * - AXI4-Lite request held from the first cycle after ``axi_aresetn`` rises
     - The readies stay low until the slave is out of reset. The request is taken within six rising edges of ``axi_aclk`` after the release and completes with OKAY. Registers, tables and the streams are unchanged.
   * - TAP access from the first cycle after ``jtag_trst_n`` rises
     - TMS is ignored at the first two rising edges of TCK, so the TAP leaves Test-Logic-Reset at the third at the earliest. IDCODE is selected and ``MBIST_STATUS`` reads 0. AXI4-Lite accesses and the streams are not affected.
   * - ``jtag_trst_n`` asserted while the TAP is in Shift-IR or Shift-DR
     - ``jtag_tdo`` and ``jtag_tdo_en`` go low at once. The shift is lost and the instruction returns to IDCODE.

Resets
------

Each clock domain has its own reset, and no port accepts a transfer while the logic behind it is in reset. The three resets can be asserted and released in any order.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n`` (core)
     - Clears the distributor, the partitions' slots and pipelines, the skew FIFOs, the merger, the credit counter and the staging register, and returns every register (``CTRL``, ``STATUS``, ``LINE_LEN``, ``TBL_SEL``) to its reset value. ``in_ready``, ``out_valid``, ``out_link`` and the AXI4-Lite ``awready``, ``wready`` and ``arready`` are low while it lasts. An AXI4-Lite transaction that it cuts off completes with SLVERR. The SRAM contents are kept, except that a table write cut off may or may not have been done, and that a BIST run cut off leaves test patterns (see Where requests meet). ``MBIST_STATUS`` keeps the last answer. After the release the distributor waits for ``in_first``.
   * - ``axi_aresetn``
     - Clears the AXI4-Lite slave and the core-side request and response stage. A transaction in flight gets no response. A write that had reached the core-side stage is done, and one that had not is dropped. The registers, tables and the data path keep running.
   * - ``jtag_trst_n``
     - Resets the TAP to Test-Logic-Reset with IDCODE selected, clears ``MBIST_STATUS`` and holds ``jtag_tdo`` and ``jtag_tdo_en`` low. A running BIST is aborted through the same exit sequence as its completion, so the SRAMs see no access in the cycle before and after ``A_BIST_EN`` falls. The status of the aborted run is not reported. Test-Logic-Reset reached by TMS has the same effect.

The TAP and the core pass commands and results by a toggle with held data. After its own reset, each side takes the other side's toggle as it stands, once it has settled, before acting on a change, and a change caused by the other side's reset is ignored. A core reset after a finished BIST therefore never starts another.

The core judges a BIST command's start conditions at the fourth rising edge of ``clk`` after the TCK edge that leaves Update-DR. A command counts as issued during a core reset when ``rst_n`` is asserted before the second of these edges, because it then reaches the core after the reset, and when its TCK edge comes while ``rst_n`` is low or before the fourth rising edge of ``clk`` after ``rst_n`` rises. If ``rst_n`` is asserted after the second edge and before the fourth, the command is refused, because the core does not count the engine as stopped from the moment ``rst_n`` is asserted, and the refusal is answered. A refusal judged before the reset is answered as well.

A core reset ends an outstanding command that was issued during the reset or has started a run, and a run that it cuts off stops through its exit sequence. That command is never answered, and the next ``MBIST_CTRL`` Update-DR with start sends a new one, whatever TCK does during the reset, if it leaves Update-DR at the fifth rising edge of TCK after ``rst_n`` is asserted or later.

Flops that drive SRAM inputs, and the core-side AXI4-Lite request stage, are cleared on a clock edge after reset assertion rather than asynchronously, and the SRAM enables go low first, so an asynchronous reset never changes an SRAM address or data pin while an access is enabled. The BIST sequencer has no asynchronous reset and is forced idle after six cycles of the synchronized core reset, which sets the minimum width of ``rst_n`` given in the Integration chapter.

Memory BIST
-----------

BIST runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with solid backgrounds over the SRAMs' own BIST ports, one group of SRAMs at a time, lowest group first. Each partition compares its reads locally and returns a sticky fail flag per SRAM.

.. list-table:: BIST groups
   :header-rows: 1

   * - Group
     - SRAMs
   * - 0
     - Parameter SRAMs A and B
   * - 1
     - Line banks 0 and 1 of all four partitions
   * - 2
     - Coefficient and sine/cosine SRAMs of all four partitions

Every group steps through 512 addresses. Addresses from 256 up do not reach the 256-word coefficient SRAM. A group takes 5,137 cycles of ``clk`` and a run adds 6, so ``STATUS.BIST_BUSY`` is high for 5,143 cycles with one group and 15,417 cycles with all three (134 us at 115 MHz).

A start is accepted only when the engine is stopped and no table or parameter access is waiting. While BIST runs, ``in_ready`` is low, no beat is sent and every table access ends with SLVERR. The functional and BIST enables are idle in the cycle before and after ``A_BIST_EN`` changes. When BIST ends, the slots are cleared as by a core reset and ``STATUS.TBL_STALE`` is set.

Test access port
----------------

The TAP follows IEEE 1149.1 for the state machine, a 4-bit instruction register that captures 0001, BYPASS and IDCODE. It has no boundary register.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE (after reset)
     - 32 bits, 0x0BE70001
   * - 1000
     - MBIST_CTRL
     - 4 bits
   * - 1001
     - MBIST_STATUS
     - 21 bits
   * - 1111 and all others
     - BYPASS
     - 1 bit

TDO and its enable
~~~~~~~~~~~~~~~~~~

``jtag_tdo`` and ``jtag_tdo_en`` come from two registers on the falling edge of TCK, clocked from the same inverted TCK. At each falling edge both take the state that the rising edge before it entered. In Shift-IR, ``jtag_tdo`` takes bit 0 of the instruction shift register and ``jtag_tdo_en`` is set. In Shift-DR, ``jtag_tdo`` takes bit 0 of the selected data register and ``jtag_tdo_en`` is set. In every other state both are cleared. The enable is therefore high from the falling edge after the TAP enters Shift-IR or Shift-DR to the falling edge after it leaves, which covers the last bit that the rising edge out of the Shift state samples. Both are cleared asynchronously while the TAP's reset is asserted, which is ``jtag_trst_n`` in functional operation and ``rst_n`` while ``scan_mode`` is high. Neither register is on a scan chain.

.. list-table:: ``jtag_tdo_en`` at TAP transitions
   :header-rows: 1

   * - Transition (rising edge of TCK)
     - ``jtag_tdo_en`` at the next falling edge
   * - Capture-DR to Shift-DR, Capture-IR to Shift-IR
     - Set
   * - Shift-DR to Shift-DR, Shift-IR to Shift-IR
     - Stays set
   * - Shift-DR to Exit1-DR, Shift-IR to Exit1-IR
     - Cleared
   * - Exit1 to Pause, Pause to Pause, Pause to Exit2
     - Stays cleared
   * - Exit2-DR to Shift-DR, Exit2-IR to Shift-IR
     - Set
   * - Exit1 or Exit2 to Update, Update to Run-Test/Idle or Select-DR-Scan
     - Stays cleared
   * - Any state to Test-Logic-Reset
     - Cleared

``jtag_trst_n`` asserted during a shift clears ``jtag_tdo`` and ``jtag_tdo_en`` at once, without a TCK edge. After the release the TAP stays in Test-Logic-Reset for the first two rising edges of TCK, so the enable stays low through them and through the falling edges that follow. With TMS low from the release, the TAP enters Run-Test/Idle at the third rising edge, or at the fourth if the release falls within the synchronizer's recovery time before the first, and the enable is first set at the falling edge after the TAP first enters Shift-DR or Shift-IR.

The output budget of ``jtag_tdo_en`` is that of ``jtag_tdo``, 45% of the TCK period, so it reaches its pin within 2.5 ns of the falling edge at 20 MHz. A chip that ties several TAPs to one TDO line drives the line's three-state buffer from ``jtag_tdo_en`` and its data from ``jtag_tdo``. A chain that leaves ``jtag_tdo_en`` unconnected sees ``jtag_tdo`` exactly as in release 1.1.

``MBIST_CTRL`` holds the group mask in bits 2:0 and start in bit 3. Capture-DR loads the held value. The held value is 0 after a TAP reset. Update-DR stores the shifted value, and with bit 3 set it sends a command, which the core answers once, by a refusal or by the result at the end of the run. A mask of 0 is refused. The TAP must stay out of Test-Logic-Reset until the answer has come.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - Done: the last command has been answered.
   * - 1
     - Refused: the last command was refused.
   * - 2
     - Fail: any fail flag is set.
   * - 3, 4
     - Fail flags of parameter SRAMs A and B.
   * - 5 + 4p + s
     - Fail flag of partition p, SRAM s: 0 bank 0, 1 bank 1, 2 coefficients, 3 sine/cosine.

Bits 2 to 20 are frozen before done is sent, and a capture reads them only with done set, so done and a fail flag are never read apart. Before done the register reads 0. Bit 0 of the register is shifted out first.

Partition ports
---------------

All partition ports are on its north edge, synchronous to ``clk``, and registered within about 100 um of their pins. The top drives ``rst_n`` from its synchronized core reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and reset.
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 64
     - The next word of the line in the fill slot, counted from 0. Words past 511, and words after ``fill_done``, are ignored.
   * - ``fill_done``
     - in
     - 1
     - The line in the fill slot is complete, and words not received read as zero. It may come with the last ``fill_valid`` or alone, which gives an empty line.
   * - ``prm_valid``, ``prm_offset_start``, ``prm_offset_step``, ``prm_phase_start``, ``prm_phase_step``
     - in
     - 1, 24, 24, 32, 32
     - The fill slot's parameters, once per line, before its ``fill_done``.
   * - ``grp_start``, ``grp_len``
     - in
     - 1, 11
     - Start reading the filled slot with ``grp_len`` gates. The slots swap.
   * - ``grp_clear``
     - in
     - 1
     - Empty both slots, stop reading and restore 16 credits, as after a core reset.
   * - ``grp_idle``
     - out
     - 1
     - No group is being issued. Low from the second cycle after ``grp_start`` reaches the pin until the last gate is issued.
   * - ``smp_valid``, ``smp_data``, ``smp_last``
     - out
     - 1, 32, 1
     - One output sample per gate in order, with ``smp_last`` on the last gate of the group.
   * - ``smp_credit``
     - in
     - 1
     - One skew FIFO entry freed. The partition starts with 16 credits.
   * - ``tbl_req``, ``tbl_write``, ``tbl_sel``, ``tbl_addr``, ``tbl_wdata``
     - in
     - 1, 1, 1, 9, 48
     - Table access while the engine is stopped. ``tbl_sel`` 0 selects the coefficients (address bits 7:0), 1 the sine/cosine table (bits 31:0 of the data).
   * - ``tbl_ack``, ``tbl_rdata``
     - out
     - 1, 48
     - One acknowledge per request, four cycles after ``tbl_req`` at the pin, with read data for a read.
   * - ``bist_en``
     - in
     - 2
     - ``A_BIST_EN`` of the line banks (bit 0) and of the coefficient and sine/cosine SRAMs (bit 1).
   * - ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``
     - in
     - 1, 1, 1, 9
     - One BIST operation on every SRAM of the enabled group. Addresses from 256 up do not reach the coefficient SRAM.
   * - ``bist_wdata``, ``bist_expect``
     - in
     - 1, 1
     - Write background (all ones when 1) and expected read background.
   * - ``bist_clear``
     - in
     - 1
     - Clear the fail flags.
   * - ``bist_fail``
     - out
     - 4
     - Sticky fail flags of bank 0, bank 1, the coefficients and the sine/cosine table.
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - Scan, as at the top.
