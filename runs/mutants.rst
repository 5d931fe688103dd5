Mutant survivors at both levels
===============================

The sign-off mutation check left six survivors in the partition's draw and five in the top's. Each was traced through the RTL against the Interface chapter. One was a gap in the testbench and now has a directed test. The others change nothing that the specification defines at the ports, or need a fault that a fault-free SRAM model cannot give. The reasons are below, one short proof each.

New test. ``+test=clear_preload`` in the partition's own testbench (``rcmc_partition_tb``, an extra bench in the partition's sign-off configuration) starts a group, clears it with ``grp_clear`` as its preload begins, fills a one-word line with its parameters and starts the next group two cycles after the clear. Only tap 2 is set, so gates 0 and 1 must return the new line's samples 0 and 1 and every other gate must be zero. With the sequencer's preload read no longer limited to the PRELOAD state (survivor 95), the reads left over from the cleared preload run on in IDLE and into START, where they shorten the new preload, and gate 0 returns 0 instead of ``fc1801f4``. The test takes about 110 cycles. The default runs and their figures are unchanged (``bench_cycles`` 34,987, ``bench_samples_per_cycle`` 1.9864, ``bench_group_latency_cycles`` 28, step periods 2,062 cycles with 14 lost, as in the run table).

Survivors without a test, partition:

- 1, ``pending_read[1]`` stuck at 1 in the table port. ``tbl_rdata`` then also loads on the acknowledge of a write. The Interface chapter defines ``tbl_rdata`` only with the acknowledge of a read, and the register file answers every table write with 0 (``access_write``), so no defined output changes.
- 11, ``capture[1]`` stuck at 1 at the bank 1 capture gate. The IHP model changes ``A_DOUT`` only on an access with ``A_REN`` high. Every such access is a read that sets ``capture[1]`` for the next edge, so the captured word is the same from that edge on, and the register loads no other value in between.
- 91, ``prm_valid_q`` without its reset. During reset the flag follows ``prm_valid`` and can load a slot's parameters. A reset empties both slots, and every line must bring its own parameters before its ``fill_done``, so the loaded values are overwritten before any group reads them.
- 96, ``preload_timer == '0`` stuck at 1 in the first PRELOAD branch. It only acts with ``gates_left`` at 0, a group of zero gates, which then returns to IDLE after one preload cycle instead of eight. The top never sends ``grp_len`` 0 (``LINE_LEN`` has a minimum), no sample is sent for such a group, and the Interface chapter does not state when ``grp_idle`` rises for it. A test would need that case to be specified first.
- 99, ``fill_slot`` reset to 1 instead of 0. The slots are symmetric: fill rows, parameter registers and the read slot all follow ``fill_slot`` and its inverse, and ``read_count`` counts only words written since the reset or clear. Starting from the other slot changes no output.

Survivors without a test, top:

- 8, bank 1 fail flag of partition 0 stuck at 0. The flag can only rise on a read mismatch, which the IHP model never gives in March C-, and the testbench has no way to place a fault in an SRAM without reaching inside the design, so sign-off's mutation check still counts it as a survivor. The project's own check ``make check-bist-fault`` (in CI) now places the fault from outside the bench: it builds release 1.3's bench beside a fault injector (``scripts/bist_fault_inject.sv``) that holds bit 0 of one SRAM's data output at 1 while that SRAM's ``A_BIST_EN`` is high, and runs ``test=bist`` once for each of the 18 SRAMs. Each run must stop at its first ``MBIST_STATUS`` check with done, fail and that SRAM's own flag, and no other, added to the expected value. All 18 faults are reported so, and the run without a fault passes. Its bad case (``check-bist-fault-case``) holds partition 0's bank 1 flag at 0 where it leaves the partition, which at the ports is what mutant 8 does: the fault in that SRAM is then not reported, while bank 0 and partition 1's bank 1 still are.
- 15, Booth ``middle`` stuck at 1 in ``~high & middle``. It changes the ``two`` digit only for ``high`` 0, ``middle`` 0 and ``low`` 1, where ``one`` is 1, and ``rcmc_booth_sum`` takes the single multiple whenever ``one`` is set. The digits feed nothing else, so the mutant is equivalent.
- 17, ``bist_men`` of the BIST stage for partitions 2 and 3 stuck at 1 outside reset. The partitions' BIST reads need ``bist_en``, and the BIST controller raises ``bist_wen`` and ``bist_ren`` only with ``bist_men``, so the fail flags do not change. What changes is ``A_BIST_MEN`` while ``A_BIST_EN`` is low and in the idle cycles around its changes, which the model ignores and no port shows.
- 21, ``A_REN`` of bank 1 in partition 3 stuck at 1. A fill write then also drives ``A_DOUT`` with the written word, as the IHP model's write-through does. A write and a read of one bank never share a cycle, so ``capture[1]`` is low on the edge after a write and the word is never captured.
- 104, the issue condition inverted for ``reg_write`` in the AXI4-Lite bridge. ``reg_write`` then loads ``request_write`` whenever the stage is idle without a new request. ``request_write`` changes at least one ``axi_aclk`` cycle before ``request`` rises, so the value is already loaded when the request is issued, unless the stage is waiting for an acknowledge owed to a request cut off by ``axi_aresetn``. After ``axi_aresetn`` rises the bridge needs six ``axi_aclk`` edges (twelve ``clk`` cycles) before it can raise a new request, and a table or parameter access that was cut off is acknowledged in about nine cycles from its issue, so the case cannot arise. This count was read from the RTL and not simulated.

.. list-table:: Mutants caught, before and after the new test
   :header-rows: 1

   * - Level, group
     - Before
     - After
   * - Partition, all
     - 28 of 30
     - 28 of 30
   * - Partition, control
     - 16 of 20
     - 17 of 20
   * - Top, all
     - 26 of 30
     - 26 of 30
   * - Top, control
     - 19 of 20
     - 19 of 20

The figures come from one run at each level after the change. The draw depends only on the RTL, and in the partition's run only ``rcmc_partition_tb.test=clear_preload`` caught mutant 95, so the column before is that run without it. The top's testbench and its test list did not change, so its two columns are the same run. The reports read::

    rcmc_partition  all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    rcmc_partition  control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    beryl_rcmc      all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
    beryl_rcmc      control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

Bench, coverage and mutants passed at both levels. Both runs gave ``bench_cycles`` 34,987 and ``bench_samples_per_cycle`` 1.9864, as the run table records.

Commands::

    signoff run signoff/rcmc_partition.toml -D variant=csa_eco --only bench,coverage,mutants -j 4 --out build/signoff_mutants/rcmc_partition
    signoff run signoff/beryl_rcmc.toml -D variant=csa -D partition=csa --only bench,coverage,mutants -j 4 --out build/signoff_mutants/beryl_rcmc

The top was run with ``csa``, since ``csa2_eco2`` has not been built. The test was also run with Verilator outside sign-off, on a copy of the RTL with mutant 95 written in, where it fails, and on the RTL, where it passes. Survivor 96 stays open: it needs the zero-gate group's ``grp_idle`` timing in the Interface chapter. Survivor 8 stays a survivor in sign-off's mutation check, whose bench rules allow no SRAM fault, and is caught by the project's own check ``make check-bist-fault`` on RTL. Equivalence of 11 and 21 rests on the IHP behavioural model's ``A_DOUT``, which was not checked against the macro's datasheet.
