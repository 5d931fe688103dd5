Design Review
=============

The plan was reviewed against the statement of work before design work began, by working concrete cases through it and recomputing its budgets. Rows DR-1 to DR-19 come from that review, and rows DR-20 to DR-25 from a second review of the revised plan. Rows DR-26 to DR-31 come from a review of the carry-save arithmetic (Specification, section Pipeline), made against the statement of work before its RTL was written, with a bit-level model of the scheme and register-to-register syntheses of the old and new stages at the slow corner without wires. The fixes are in the Specification and Interface chapters. Row DR-32 comes from the project's strict antenna deck, run on release 1.0's top GDS, and from the measurements in its run record. Rows DR-33 to DR-41 come from a review of release 1.2's change, made against the statement of work, the Interface text of ``jtag_tdo_en`` and the ECO plan (Specification, section Changes after release) before the ECO stage was written and without its patch. Bench runs are named by their test argument (``test=lines``), and the status gives the result of the run named there, on the RTL and placement of the commit that updated it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - In a fill burst the written bank alternates every cycle. At a step of 1.0 a new word is due every four cycles in alternating banks, so after the first stall every read meets a write to its bank. That gives 102 stalls per burst and a group of 2,150 cycles, at most 1.905 samples per cycle before the group handshake, against a floor of 1.9.
     - serious
     - A gate always takes two cycles. The next gate's word is read in the first cycle and retried in the second, which cannot conflict because fill writes alternate banks.
     - ``test=steps`` (steps 1.0, 1.05, 1.5 and 2.0, samples per cycle and stalls per burst), ``test=workload``
     - passed on RTL: group period 2,062 cycles at every step, no cycle lost to bank conflicts, 1.9864 samples per cycle
   * - DR-2
     - With 103 stall cycles per burst in one partition, the other three run 52 gates ahead. The skew FIFOs would need about 6,700 flops, more than the whole top estimate, and a sample could wait about 115 cycles between window read and port.
     - serious
     - DR-1 removes that skew. The FIFOs hold 16 entries for the group-start skew and the credit round trip, and a partition issues a gate only while it holds a FIFO credit.
     - ``test=credits`` (FIFO overflow assertion), ``test=workload``, ``make check-window-latency`` (window read to port, at most 12 cycles)
     - passed on RTL: no FIFO overflow in any run, first beat 28 cycles after the group's last line (bound 40), window read to port 12 cycles (RTL only, DR-43)
   * - DR-3
     - One register per partition pitch on the 3 mm path from the strip register of partition 0 to the merger adds three stages, 15 cycles against 12.
     - serious
     - Sample and credit buses cross the strip in one repeated stage of about 1 to 1.5 ns at the slow corner.
     - Slow-corner setup of the strip-to-merger paths after placement, ``test=credits``
     - met after placement: strip to merger +4.17 ns at the slow corner
   * - DR-4
     - A turned bank and a turned coefficient SRAM on one edge need 784.48 + 596.48 = 1,380.96 um against a partition height of 1,330 um, before halos.
     - serious
     - The coefficient SRAM lies unturned and mirrored on the south edge with its pins north. The sine/cosine SRAM stands turned below the west bank (1,201 um).
     - CI placement run (illegal macro), floorplan check
     - passed after placement: macros legal and in their planned places (floorplan check)
   * - DR-5
     - In a turned SRAM the Metal4 supply bars run parallel to the planned Metal5 straps. At a strap pitch of 44.96 um and a bar pitch of 11.24 um per net, every strap can land on ground bars and no supply pin is reached.
     - serious
     - TopMetal1 straps cross the turned macros and join their bars by stacked vias. Metal5 straps cross only the unturned coefficient SRAM.
     - CI unconnected-supply check after the floorplan, sign-off grid and IR-drop checks
     - partition: sign-off's grid and macros checks pass on the routed database (run ``base``); top: grid and macros pass in run ``grid``, after the channel straps joined each rail's straps over the partitions to the strip (``runs/full_pass.rst``)
   * - DR-6
     - Partition 0 receives the parameters of line 4k+4 as group k starts and reads line 4k for about 2,048 cycles more. With one parameter set, line 4k runs on the step of bin 4k+4.
     - serious
     - Each slot has a parameter set, selected with the slot at group start.
     - ``test=params`` (different parameters for every bin, checked against the model)
     - passed on RTL
   * - DR-7
     - With the receiver's 16-entry buffer full and the counter at 0, a 5-cycle core reset ignores 5 returned credits. A reset of 16 cycles or more leaves the counter at 0 and the output hangs, and a receiver that shares the reset and returns 16 credits overruns its buffer.
     - serious
     - ``out_link`` is low in reset and for four cycles after release, credits count only while it is high, and the receiver returns its full count after it rises.
     - ``test=core_reset`` (credits in flight, a credit in the first cycle after release), ``test=credits``
     - passed on RTL
   * - DR-8
     - A table read in flight when ``rst_n`` asserts loses its core request and ``s_axi_rvalid`` never rises, while the address ready outputs stay high in reset. After an AXI reset during a parameter read waiting behind the distributor, the stale completion answers the next read.
     - serious
     - AXI ready outputs are low during a core reset, and a request cut off by it ends with SLVERR. An AXI reset also clears the core-side request and response stage. The Interface chapter states what each reset does to registers and to a write in flight.
     - ``test=core_reset``, ``test=axi_reset`` (each reset alone in mid-transaction, an access in the first cycle after release)
     - passed on RTL
   * - DR-9
     - The upstream source is not reset with the core. After a core reset it presents beat 200 of a line, which is taken as beat 0 of a new line for partition 0, and all later lines go to the wrong partition.
     - serious
     - After a core reset the distributor discards beats and sets a status bit. The discard up to the first ``in_last`` was replaced by the ``in_first`` rule of DR-24.
     - ``test=core_reset`` (reset at beat 200, a beat in the first cycle after release)
     - passed on RTL
   * - DR-10
     - With lines of 1,024, 1,024, 600 and 1,024 samples in one group, partition 2 ends at gate 600 and the other three fill their FIFOs and deadlock. A late or missing ``in_last`` writes word 512 into row 0 of the other slot. A frame of 510 bins leaves two lines waiting for a group that never fills.
     - serious
     - One gate count per group (``LINE_LEN``), zero padding after an early ``in_last``, beats past ``LINE_LEN``/2 dropped, and a fill address kept within its slot. A flush closes a partial group (``in_eof``, DR-25). Sticky status bits report each case.
     - ``test=lines`` (early, late and missing ``in_last``, ``LINE_LEN`` at 16 and 1,024, a 510-bin frame)
     - passed on RTL
   * - DR-11
     - A BIST started from the TAP while lines stream breaks the macro's rule of no access in the cycle before and after ``A_BIST_EN`` changes. During the run functional accesses are ignored while ``in_ready`` stays high, March data leave as samples, and the tables keep March patterns. A TAP reset abort can drop ``A_BIST_EN`` next to an access.
     - serious
     - A start is accepted only with the engine stopped and its slots empty. During BIST ``in_ready`` is low, output stops and table accesses end with SLVERR. One entry and one exit sequence with idle enables serve completion and abort. Afterwards the slots are cleared and the tables marked stale.
     - ``test=bist`` (refused start while streaming, BIST passing on all SRAMs on the final netlist), ``test=tap_reset`` (TAP reset during BIST, then traffic)
     - passed on RTL and on the routed partition's netlist (sign-off gatesim, run ``base``); the top's final netlist does not exist yet
   * - DR-12
     - Four partitions of height r times their width give a top of about 4/r to 1 before the strip, so r = 1.6 with a 320 um strip gives 2.1:1, and 2.5:1 would need r = 1.33.
     - serious
     - r = 1.5 and the thinnest strip that holds the parameter SRAMs, which gives about 2.3:1. Both ratios are within about 10% of their targets, and the outline is fixed at RTL freeze from the placed cell area.
     - Floorplan check (both ratios and utilization on the placed design)
     - partition 1.451:1 at 56.7% (met); top 2.16:1 (missed): the strip that holds the parameter SRAMs at 2.28:1 did not route, and 40 rows more under the SRAMs (366.7 um) were needed for the strip's east-west wires (``runs/top_strip.rst``, run ``base``)
   * - DR-13
     - SRAM input hold was understated. The Liberty gives up to 1.38 ns on ``A_ADDR`` and 1.07 to 1.25 ns on ``A_DIN`` and ``A_BM`` at the slow corner, and up to 0.64 ns at the fast corner.
     - minor
     - Figures corrected. Hold buffers are budgeted on all SRAM inputs, including the address driven by the stall loop.
     - Sign-off hold at the fast corner, slow-corner setup of the stall loop after hold repair
     - partition after routing: hold met at every corner, +0.007 ns at the fast corner with a hold repair margin of 0.08 ns (sign-off, run ``base``, commit 9bd7e81)
   * - DR-14
     - About 350 partition port flops at 63.5 um2 fill a 447 x 50 um band completely, so they cannot all sit within 50 um of their pins.
     - minor
     - Port registers are placed within about 100 um of their pins.
     - Floorplan check
     - passed after placement: every port register within 81 um of its pin
   * - DR-15
     - A parameter SRAM draws about 75 pJ a cycle (8.6 mW) under March C- against 0.13 pJ in operation, and a bank about 1.5 times its functional peak. Checks at functional power do not see BIST.
     - minor
     - The drop and current-density checks also run on the BIST activity.
     - IR-drop and current-density scripts on the ``mbist`` activity from ``test=bist``
     - passed: every strap and via is at most 0.242 of the allowed density at 1.25 times the currents on the sustained workload and 0.216 under memory BIST (32.8 mW) in the partition (run ``base``), and 0.592 and 0.513 at the top (run ``grid``), with every segment of the drop reports matched to a shape. The top's drop analysis counts the partitions' power only as their Liberty views state it
   * - DR-16
     - Metal5 straps over logic run beside the Metal1 rails, join only TopMetal1 and take tracks on the most crowded layer.
     - minor
     - No Metal5 straps over logic. The rails join TopMetal1 through via stacks.
     - Partition IR drop at sign-off, congestion map at global route
     - partition: no Metal5 strap over logic, static drop 0.169% on VDD against its 0.6% share (run ``base``); top: 0.48% on VDD against its 1.0% share (run ``grid``)
   * - DR-17
     - With done and a fail flag set in the same core cycle, Capture-DR can read done high and fail low, so a failing SRAM reads as passing. Commands can arrive torn in the same way.
     - minor
     - Held data is qualified by a synchronized toggle, and the flags are frozen before done is sent.
     - ``test=bist`` (runs at two TCK phases, RTL assertion that the flags are stable while the synchronized done is high), sign-off clock-domain crossing check
     - passed on RTL at two TCK phases; sign-off's crossings check passes on the top's release (14 of 14 items, release 1.0 run at commit 31d6375), which checks the scheme's structure and leaves the data's stability to the bench
   * - DR-18
     - A one-cycle core pulse between two ``axi_clk`` edges is not seen, and ``s_axi_rvalid`` hangs.
     - minor
     - The core side tracks the AXI clock phase from a toggled flop, and all transfers between the domains are handshakes.
     - ``test=tables`` (accesses whose core completion falls on both phases of ``axi_clk``)
     - passed on RTL
   * - DR-19
     - A bin's parameters took four AXI writes, and a distributor read between them ran a line with the new start and the old step.
     - minor
     - Each 64-bit word is written in one SRAM write through a staging register, and a bin is rewritten only while none of its lines is being dealt.
     - ``test=params`` (a bin rewritten while another bin streams, both checked against the model)
     - passed on RTL
   * - DR-20
     - A core reset alone clears the core's toggle synchronizer and previous-value flop to 0 while the TAP's toggle stays at 1, so a finished BIST starts again. A TAP reset alone can make an old done look new.
     - serious
     - After its own reset each side takes the other side's settled toggle as its previous value, and a change caused by the other side's reset is ignored.
     - ``test=bist`` (core reset after a finished BIST), ``test=tap_reset``
     - passed on RTL
   * - DR-21
     - The 24-bit read position overflows. With start 100, step 2.0 and ``LINE_LEN`` 1,024, the position wraps to 0 at gate 974, and gates 974 to 1,023 repeat samples 0 to 98. A reference model with the same 24-bit format hides the fault.
     - serious
     - The window's fetch address is counted in 11 bits of its own, one word at a time, so it never wraps within a line, and every word past the line's end reads as zero. A sticky flag was planned, but with this counter it would change no output. The reference model uses exact arithmetic.
     - ``test=lines``
     - passed on RTL
   * - DR-22
     - The stage table did not hold 12 cycles. Counting the retry cycle, the coefficient word order and the second output beat gives 15.
     - serious
     - The older half-window is processed before the new word arrives. The recount gives 8 cycles in the partition and 4 at the top to the second beat.
     - ``test=credits`` (latency check at the ports), ``make check-window-latency``, slow-corner timing after placement
     - passed on RTL: 28 cycles at the ports, and 12 cycles from window read to the second beat in every gate that qualifies (DR-43); not measured on a netlist
   * - DR-23
     - Asynchronous reset assertion can change SRAM address bits before the write enable clears. An AXI reset during a parameter write to bin 300 writes bin 44.
     - serious
     - Flops that drive SRAM inputs, and the core-side request stage, clear on a clock edge with the enables first.
     - ``test=axi_reset``, ``test=core_reset`` (no table corrupted), and a structural check of the netlist, because RTL simulation cannot show the race itself
     - passed after placement: none of the 215 registers behind the partition's SRAM inputs and the 93 at the top has an asynchronous reset (``scripts/sram_reset_check.tcl``, which fails on its bad case); the runs pass on RTL
   * - DR-24
     - After every core reset the distributor discarded beats up to the first ``in_last``, which lost the first complete line after power-up or after a reset between lines.
     - serious
     - New input ``in_first``. After a core reset, beats are discarded only until one with ``in_first``.
     - ``test=core_reset``
     - passed on RTL
   * - DR-25
     - A flush from AXI4-Lite had no defined order against lines still arriving.
     - moderate
     - The flush is carried on the stream as ``in_eof`` with the last ``in_last`` of the frame, so it is ordered with the lines.
     - ``test=lines`` (510-bin frame)
     - passed on RTL
   * - DR-26
     - The plan Booth-encoded the reference inside the edge-7 stage. Its path then ran from a ``sincos_word`` bit (fanout 38) through the encoder and three buffer levels to six full-adder levels, 5.55 ns against 4.77 ns for the old 16x8 products, in a stage that had +0.10 ns at sign-off. The setup miss would move from edge 8 to edge 7.
     - serious
     - The Booth digits of the reference and of the coefficients are encoded from the SRAM outputs and captured beside ``sincos_word`` and ``coef_word`` with the same enables. The words stay raw for the table port. Synthesized alone, the stage takes 4.29 ns (mixer) and 4.32 ns (interpolator, against 4.99 ns).
     - Sign-off setup at the slow corner on the routed partition, ``test=params``
     - passed at sign-off: the mixer's stages at +1.030 ns (edge 7) and +0.690 ns (edge 8) in run ``csa``, and the partition's release ``csa_eco`` at +0.059 ns
   * - DR-27
     - The interpolator's product stage gained only 0.67 ns without wires, and the old stage missed by 1.231 ns at sign-off, where its routed path ran about 1.8 times the unwired figure.
     - moderate
     - Registered coefficient digits (DR-26), and the flow's wire capacitance fitted to sign-off's extraction so that repair sizes drivers for the routed loads (the operand flop drove 165 fF with 1.04 ns clock-to-output in run ``base``).
     - Sign-off setup at the slow corner on the routed partition
     - passed at sign-off: the tap products at +0.667 ns in run ``csa``
   * - DR-28
     - A unit testbench of the carry-save unit counts in neither sign-off's coverage nor its mutants. A mutant on a low-weight bit of the tree changes a sample only when the sum lands on a rounding boundary, about e/2^15 of samples at the mixer, so the random cases may not catch it.
     - moderate
     - A directed run of the top-level testbench with sums on exact rounding boundaries (``y_i`` = 16384 with cosine 1 gives a sum of exactly 2^15), and ``y_q`` = -32768 with an even sine.
     - Sign-off mutants at both levels, ``test=rounding``
     - passed: 28 of 30 and 16 of 20 in the partition (run ``csa_eco``), 26 of 30 and 19 of 20 at the top (run ``csa``); one drawn mutant on the Booth encoder's ``two`` cannot change a sum, because the single multiple wins whenever ``one`` is set
   * - DR-29
     - Negating the 16-bit ``y_q`` for the I sum needs a 17-bit operand and an incrementer ahead of the partial products.
     - minor
     - The sine's digits change sign instead, which negates the product without an adder and keeps -(-32768) exact.
     - ``test=params``, bit-level model of every corner operand
     - passed on RTL (all bench cases bit-exact against the model)
   * - DR-30
     - The plan gave the mixer's sum a bound of 2^31 + 2^14. The true range is -2^31 + 2^15 + 2^14 to 2^31 - 2^14, which fits 32 signed bits.
     - minor
     - The sum keeps 33 bits, as before, which holds the true range.
     - Bit-level model
     - passed on RTL
   * - DR-31
     - The new units were missing from the design's file lists, and the low bits of the carry rows are constant.
     - minor
     - The units are listed, and synthesis removes the constant flops.
     - Sign-off design and structure checks
     - passed on RTL (bench and equivalence checks)
   * - DR-32
     - Release 1.0's top GDS, read by the kit's antenna deck made stricter, had 268 markers over the kit's limit of 200 on 27 gates, 25 of them inside the partitions. Sign-off passed both levels, because the top read the partition through an abstract without antenna values.
     - serious
     - A diode under each of the partition's 282 inputs, antenna values in its abstract, margin diodes in the partition's ECO rounds and in the top's antenna stage, and the strict deck held to 200 (``runs/input_diodes.rst``).
     - ``make check-top-antenna`` on the top's released GDS (and its bad case), ``make antenna-probe-cases``
     - closed: no strict-deck marker over 200 on the top's GDS in release 1.1's release run (commit 4d5eaba), after four attempts (``runs/release_1_1.rst``)
   * - DR-33
     - The ECO's sign-off configuration cannot include the top's own configuration (``design`` is set twice). With only the locked limits, the new port's budget and the patched RTL, it lacks the scan and shift-mode port budgets, the crossings, ``[[inserted]]`` and the macros, and sdc, crossings and equiv fail.
     - moderate
     - ``signoff/beryl_rcmc_tdo_enable.toml`` restates every entry of the top's configuration. Only the name, ``design``, ``files.synth``, the modes' SDC lists, the new port's budget and ``[frozen]`` differ.
     - ``signoff validate``, the ECO's sign-off run
     - closed: sdc, crossings and equiv pass in run ``r12dev`` (``runs/release_1_2.rst``)
   * - DR-34
     - Gates and nets copied from the patched synthesis carry names such as ``_13457_`` that release 1.1's database may already hold, so an instance is not created or a net merges into an unrelated one.
     - moderate
     - Copied instances and nets get new names with the prefix ``tdo_enable_`` past any in use. Only the leaf nets are found by name, as the outputs of the registers of those names.
     - The ECO stage's log (cells and nets created), sign-off's equiv and lvs
     - closed: the new cells are ``tdo_enable_0`` to ``tdo_enable_3`` and ``output329``; equiv and lvs pass in run ``r12dev``
   * - DR-35
     - The new register's reset pin and the cone's inputs join existing nets. The TAP's reset tree holds about 60 flops, and a leaf net already at the kit's fanout of 8 would reach 9.
     - moderate
     - The stage reads every joined net's fanout, slew and capacitance after its reroute and stops on a violation.
     - The ECO stage's limit report, sign-off's electrical check
     - closed: the release trial read a fanout of 9 on ``u_test.u_tap.state[2]``; the stage now buffers it, and electrical passes 37 of 37 in run ``r12dev``
   * - DR-36
     - Only the new nets are checked for antennas, but the clock, reset and state nets that gain a pin are routed again too.
     - moderate
     - Every net that the stage routes is checked with ``check_antennas``, and the strict deck reads release 1.2's GDS.
     - The ECO stage's antenna count, sign-off's antenna check, ``make check-top-antenna``
     - closed: 0 violations on the 10 routed nets, sign-off's antenna check passes and the strict deck finds 0 markers over 200 in run ``r12dev``
   * - DR-37
     - ``[frozen]`` exceptions named by pin match no change, because the clock-tree comparison reports the added sink by instance.
     - minor
     - The exceptions name the new port and the new register's instance.
     - Sign-off's frozen check
     - closed: ``[frozen]`` passes 6 of 6 in run ``r12dev``
   * - DR-38
     - Clock-tree nets have the signal type CLOCK, so a scratch session that holds only SIGNAL nets leaves the tree free to be rerouted.
     - minor
     - The scratch session holds every net that the stage does not route, whatever its type, and the stage compares each held net's wiring before and after.
     - The ECO stage's wiring comparison, sign-off's frozen ``nets_rerouted``
     - closed: the stage finds every other net's wiring unchanged, and ``nets_rerouted`` is 10 in run ``r12dev``
   * - DR-39
     - The ``jtag_tdo`` row said the pin is low outside Shift-IR and Shift-DR, while it holds the last bit for half a period after the TAP leaves Shift and is low for half a period after it enters.
     - minor
     - The Interface row describes ``jtag_tdo`` by falling edges, as the section TDO and its enable does.
     - ``test=tap_reset`` and ``test=bist`` on the patched bench, which check both outputs at every falling edge
     - closed in the Interface chapter
   * - DR-40
     - After a TRST release the TAP reaches Run-Test/Idle at the third rising edge, or at the fourth if the release falls within the synchronizer's recovery time of the first, but one place said the third without the exception.
     - minor
     - The Interface text gives both cases.
     - ``test=tap_reset`` on the patched bench (TMS low from the release)
     - closed in the Interface chapter
   * - DR-41
     - The Integration chapter still said ``jtag_tdo`` cannot share a TDO line, and the port budget tables left out the new port.
     - minor
     - The Integration and Specification chapters describe the shared line through a three-state buffer enabled by ``jtag_tdo_en`` and give it the 2.24 ns of ``jtag_tdo``.
     - None, a document change
     - closed in the Integration and Specification chapters
   * - DR-42
     - The TAP cleared its outstanding command only while a synchronizer of the core reset on TCK showed the reset, so a core reset that started and ended between two TCK edges (always with TCK stopped, often below about 10 MHz) left the command outstanding, and every later ``MBIST_CTRL`` start was ignored until a TAP reset. Releases up to 1.2 have this fault.
     - major
     - Release 1.3 (ECO): the core toggles ``lost_toggle`` once for each command that a core reset ends without an answer, and the TAP clears its outstanding command on each change. The TAP's synchronizer of the core reset is removed.
     - ``test=bist_core_reset`` on release 1.3's patched bench: a run cut and a command lost, each with TCK stopped and at 1 MHz, and a control at 20 MHz; the four cases fail on release 1.2's RTL
     - mended in release 1.3, released on run ``rel13`` (SIGNOFF PASS at every level)
   * - DR-43
     - The Specification said that the testbench checks the 12 cycles from a bank's window read to the gate's second output beat, but no check counted them. Sign-off's bench may not reach inside the design, and its netlist simulations keep neither the sequencers nor the merger.
     - minor
     - Release 1.3's patched bench carries a probe, built only by the project's own check ``make check-window-latency`` on RTL; every run reads 12 cycles, and a merger with one more register fails it at 13.
     - ``make check-window-latency`` and its bad case; not measured on a netlist
     - closed on RTL; the netlists are not measured
   * - DR-44
     - The section Timing of a partition says that gate 0 is issued 13 cycles after ``grp_start`` reaches the partition's pin; a partition simulation with stand-in SRAM models gave 11 from the pin, 13 counting from the distributor's group decision.
     - minor
     - The section gives 11 cycles from the edge that samples ``grp_start`` at the pin to gate 0's edge 0, and 13 from the distributor's ``grp_start`` register, whose value reaches the pin through the strip's register.
     - ``make check-gate0-delay``: the partition's own bench with the kit's SRAM models and a probe beside it reads 11 cycles at each of three group starts; a sequencer with one more preload cycle fails it at 12
     - closed in the Interface chapter, on RTL
   * - DR-45
     - The AXI4-Lite write address and data rows say the readies rise only while both valids are high, but they rise in the cycle after both valids were high, the same fault as the read row had.
     - minor
     - The Interface row says that both readies rise for one cycle, in the cycle after one in which the slave was idle and both valids were high, as ``rcmc_axi_bridge`` registers them.
     - None, a document change read against the bridge's RTL
     - closed in the Interface chapter
