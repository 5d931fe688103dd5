PYTHON ?= python3
STA ?= sta
CHECKS_WORK ?= build/checks
SIGNOFF_OUT ?= build/signoff

# a whole sign-off run's netlists; a placed database (.odb) serves too
PARTITION_NETLIST ?= $(SIGNOFF_OUT)/rcmc_partition/layout/final.v
# the top's is release 1.3's ECO
TOP_NETLIST ?= $(SIGNOFF_OUT)/$(TOP_BIST_NAME)/layout/final.v

# scan shift through every chain
.PHONY: check-scan-shift check-scan-shift-partition check-scan-shift-top
check-scan-shift: check-scan-shift-partition check-scan-shift-top

check-scan-shift-partition:
	$(PYTHON) scripts/scan_shift.py --level rcmc_partition --netlist $(PARTITION_NETLIST) \
	  --work $(CHECKS_WORK)/scan_shift/rcmc_partition

# release 1.3's ECO adds two core-clock registers after the chains were stitched
TOP_OFF_CHAIN = --off-chain "lost-command toggle" 'u_test\.u_mbist\.(lost_toggle|owed).*' \
  "added by release 1.3's ECO to the frozen layout, whose chains are not stitched again"
check-scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --level beryl_rcmc --netlist $(TOP_NETLIST) --partition $(PARTITION_NETLIST) \
	  $(TOP_OFF_CHAIN) --work $(CHECKS_WORK)/scan_shift/beryl_rcmc

# control outputs known after reset, in the RTL and in the netlists
.PHONY: check-reset-xcheck check-reset-xcheck-rtl check-reset-xcheck-netlist
check-reset-xcheck: check-reset-xcheck-rtl check-reset-xcheck-netlist

# release 1.3: the patched RTL and the ECO's netlist, with the TDO output enable
check-reset-xcheck-rtl: bist-reset-sources
	$(PYTHON) scripts/reset_xcheck.py --design $(BIST_RESET_WORK)/design.json --extra-outputs jtag_tdo_en \
	  --work $(CHECKS_WORK)/reset_xcheck/rtl

check-reset-xcheck-netlist:
	$(PYTHON) scripts/reset_xcheck.py --netlist $(TOP_NETLIST) --partition $(PARTITION_NETLIST) \
	  --extra-outputs jtag_tdo_en --work $(CHECKS_WORK)/reset_xcheck/netlist

# release 1.1's RTL, as frozen
.PHONY: check-reset-xcheck-frozen
check-reset-xcheck-frozen:
	$(PYTHON) scripts/reset_xcheck.py --work $(CHECKS_WORK)/reset_xcheck/frozen

# Window read to output port, by the top's bench built with its probe. The
# probe reaches inside the design, so sign-off's bench never carries it and
# only release 1.3's patched testbench has it.
WINDOW_LATENCY_DESIGN ?= $(BIST_RESET_WORK)/design.json
# runs without an input stream, where no gate is issued
WINDOW_LATENCY_SKIP = +test=bist_core_reset

.PHONY: check-window-latency
check-window-latency: $(WINDOW_LATENCY_DESIGN)
	$(PYTHON) scripts/window_latency.py --design $(WINDOW_LATENCY_DESIGN) --skip $(WINDOW_LATENCY_SKIP) --work $(CHECKS_WORK)/window_latency

# Gate 0's delay after grp_start at the partition's pin (Interface, Timing of
# a partition), by the partition's bench with the kit's SRAM models and a probe
# beside it. Release 1.3 leaves the partition's RTL as it was.
GATE0_DELAY_DESIGN = designs/rcmc_partition.json

.PHONY: check-gate0-delay
check-gate0-delay:
	$(PYTHON) scripts/gate0_delay.py --design $(GATE0_DELAY_DESIGN) --work $(CHECKS_WORK)/gate0_delay

# Every fail flag of the memory BIST, each seen at MBIST_STATUS with a
# stuck-at fault in its SRAM during BIST, by release 1.3's bench with a fault
# injector beside it, on RTL
BIST_FAULT_DESIGN ?= $(BIST_RESET_WORK)/design.json

.PHONY: check-bist-fault
check-bist-fault: $(BIST_FAULT_DESIGN)
	$(PYTHON) scripts/bist_fault.py --design $(BIST_FAULT_DESIGN) --work $(CHECKS_WORK)/bist_fault

# Current density of each level's grid, at the peak workload and under memory
# BIST. The BIST currents come from a sign-off run of power and ir alone, with
# the bench's BIST run as its workload, written under BIST_OUT.
BIST_OUT ?= $(CHECKS_WORK)/ir_bist

.PHONY: check-current-density check-current-density-partition check-current-density-top
check-current-density: check-current-density-partition check-current-density-top

check-current-density-partition: level = rcmc_partition
check-current-density-partition: run = rcmc_partition
check-current-density-top: level = beryl_rcmc
check-current-density-top: run = $(TOP_BIST_NAME)
check-current-density-partition check-current-density-top:
	$(PYTHON) scripts/current_density.py --db $(SIGNOFF_OUT)/$(run)/layout/final.odb \
	  --workload $(SIGNOFF_OUT)/$(run)/ir --bist $(BIST_OUT)/$(level)/ir \
	  --work $(CHECKS_WORK)/current_density/$(level)

# flat timing, one mode and corner a session; an empty TOP_PARASITICS times the netlists without parasitics
TOP_PARASITICS ?= $(SIGNOFF_OUT)/$(TOP_BIST_NAME)/parasitics
PARTITION_PARASITICS ?= $(SIGNOFF_OUT)/rcmc_partition/parasitics
slow_CORNER = slow_1p08V_125C
fast_CORNER = fast_1p32V_m40C
FLAT_MODES = func shift capture mbist
FLAT_CORNERS = slow fast
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
FLAT_WORK = $(CHECKS_WORK)/flat_timing
# sessions at once, each on one thread and about 1 GB
FLAT_JOBS ?= 4
FLAT_NETLISTS = $(FLAT_WORK)/netlists
flat_netlist = $(if $(filter %.odb,$(1)),$(FLAT_NETLISTS)/$(2).v,$(1))
FLAT_TOP = $(call flat_netlist,$(TOP_NETLIST),beryl_rcmc)
FLAT_PARTITION = $(call flat_netlist,$(PARTITION_NETLIST),rcmc_partition)

$(FLAT_NETLISTS)/rcmc_partition.v: $(PARTITION_NETLIST)
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_FILE=$@ $(OPENROAD) -exit -no_init scripts/write_netlist.tcl

$(FLAT_NETLISTS)/beryl_rcmc.v: $(TOP_NETLIST)
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_FILE=$@ $(OPENROAD) -exit -no_init scripts/write_netlist.tcl

.PHONY: check-flat-timing check-flat-timing-slow check-flat-timing-fast check-flat-timing-placed $(addprefix check-flat-timing-,$(FLAT_RUNS))
check-flat-timing: runs = $(FLAT_RUNS)
check-flat-timing-slow: runs = $(foreach mode,$(FLAT_MODES),$(mode)-slow)
check-flat-timing-fast: runs = $(foreach mode,$(FLAT_MODES),$(mode)-fast)

# Every run goes ahead when another fails, and the last line of each run's
# log is listed at the end: its verdict, the check that stopped it, or, for a
# run that crashed or timed out, no result.
check-flat-timing check-flat-timing-slow check-flat-timing-fast:
	@rm -f $(addprefix $(FLAT_WORK)/,$(addsuffix .log,$(runs)))
	+-$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) --output-sync=target $(addprefix check-flat-timing-,$(runs))
	@echo "== flat timing, $(words $(runs)) runs"; \
	failed=0; \
	for run in $(runs); do \
	  line=$$(tail -n 1 $(FLAT_WORK)/$$run.log 2>/dev/null | grep '  \(PASS\|FAIL\)$$') || \
	    line="$$(echo $$run | tr - ' ') flat timing: no result in $(FLAT_WORK)/$$run.log  FAIL"; \
	  echo "$$line"; \
	  case "$$line" in *" flat timing "*PASS) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "flat timing: $$failed of $(words $(runs)) runs failed"; \
	test $$failed -eq 0

# The top's names that hold a '/' are renamed alike in its netlist and SPEF
# (scripts/flat_names.py), since OpenSTA's readers spell them differently.
FLAT_NAMED = $(FLAT_WORK)/named
# the top's constraints with release 1.2's, which release 1.3 keeps
FLAT_SDC ?= $(TDO_ENABLE_WORK)/beryl_rcmc.sdc
$(addprefix check-flat-timing-,$(FLAT_RUNS)): check-flat-timing-%: $(PARTITION_RESULTS)/settings.tcl $(FLAT_SDC) \
                                              $(filter $(FLAT_NETLISTS)/%,$(FLAT_TOP) $(FLAT_PARTITION))
	@mkdir -p $(FLAT_NAMED)/$*
	@rm -f $(FLAT_WORK)/$*.log
	$(PYTHON) scripts/flat_names.py --netlist $(FLAT_TOP) $(FLAT_NAMED)/$*/beryl_rcmc.v \
	  $(if $(TOP_PARASITICS),--spef $(TOP_PARASITICS)/$($(corner)_CORNER).spef $(FLAT_NAMED)/$*/beryl_rcmc.spef)
	FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLOW_SETTINGS=$(PARTITION_RESULTS)/settings.tcl FLAT_SDC=$(FLAT_SDC) \
	  FLAT_TOP_NETLIST=$(FLAT_NAMED)/$*/beryl_rcmc.v FLAT_PARTITION_NETLIST=$(FLAT_PARTITION) \
	  FLAT_TOP_SPEF=$(if $(TOP_PARASITICS),$(FLAT_NAMED)/$*/beryl_rcmc.spef) \
	  FLAT_PARTITION_SPEF=$(if $(TOP_PARASITICS),$(PARTITION_PARASITICS)/$($(corner)_CORNER).spef) \
	  timeout 3600 $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1; \
	  status=$$?; cat $(FLAT_WORK)/$*.log; exit $$status

$(addprefix check-flat-timing-,$(FLAT_RUNS)): mode = $(firstword $(subst -, ,$*))
$(addprefix check-flat-timing-,$(FLAT_RUNS)): corner = $(lastword $(subst -, ,$*))

# the placed databases, until routed results exist
check-flat-timing-placed:
	$(MAKE) --no-print-directory check-flat-timing TOP_PARASITICS= FLAT_SDC=constraints/beryl_rcmc.sdc \
	  TOP_NETLIST=$(TOP_RESULTS)/3_place.odb PARTITION_NETLIST=$(PARTITION_RESULTS)/3_place.odb

# Each bad case must fail, on exactly the targets that it breaks.
CASES = tests/cases
CASES_WORK = $(CHECKS_WORK)/cases

define expect_failures
	@mkdir -p $(CASES_WORK)
	$(2) > $(CASES_WORK)/$(1).log 2>&1; test $$? -ne 0
	grep 'FAIL$$' $(CASES_WORK)/$(1).log | awk -F '  +' '{print $$1}' | LC_ALL=C sort > $(CASES_WORK)/$(1).failed
	diff $(CASES)/$(1)/expected_failures $(CASES_WORK)/$(1).failed
endef

SCAN_SHIFT_CASE = $(PYTHON) scripts/scan_shift.py --level rcmc_partition \
  --netlist $(CASES)/scan_shift_bad/rcmc_partition.v --work $(CASES_WORK)/scan_shift_bad
SCAN_SHIFT_OFF_CHAIN_CASE = $(PYTHON) scripts/scan_shift.py --level beryl_rcmc \
  --netlist $(CASES)/scan_shift_off_chain_bad/beryl_rcmc.v --partition $(CASES)/scan_shift_off_chain_bad/rcmc_partition.v \
  --work $(CASES_WORK)/scan_shift_off_chain_bad
RESET_XCHECK_CASE = $(PYTHON) scripts/reset_xcheck.py \
  --rtl $(CASES)/reset_xcheck_bad/beryl_rcmc.sv --work $(CASES_WORK)/reset_xcheck_bad
CURRENT_DENSITY_CASE = $(PYTHON) scripts/current_density.py --shapes $(CASES)/current_density_bad/shapes.tsv \
  --workload $(CASES)/current_density_bad/workload --bist $(CASES)/current_density_bad/bist
FLAT_TIMING_CASE = FLAT_CORNER=slow FLOW_SETTINGS=$(CASES)/flat_timing_bad/settings.tcl \
  FLAT_SDC=$(CASES)/flat_timing_bad/beryl_rcmc.sdc FLAT_TOP_NETLIST=$(CASES)/flat_timing_bad/beryl_rcmc.v \
  FLAT_PARTITION_NETLIST=$(CASES)/flat_timing_bad/rcmc_partition.v $(STA) -no_splash -exit scripts/flat_timing.tcl

.PHONY: check-cases check-reset-xcheck-tdo-case check-scan-shift-off-chain-case check-scan-shift-case check-reset-xcheck-case check-current-density-case check-flat-timing-case \
        check-window-latency-case check-gate0-delay-case check-bist-fault-case
check-cases: check-scan-shift-case check-scan-shift-off-chain-case check-reset-xcheck-case check-reset-xcheck-tdo-case check-current-density-case \
             check-flat-timing-case check-booth-sum-case check-top-antenna-case check-window-latency-case check-gate0-delay-case \
             check-bist-fault-case

check-scan-shift-case:
	$(call expect_failures,scan_shift_bad,$(SCAN_SHIFT_CASE))

check-scan-shift-off-chain-case:
	$(call expect_failures,scan_shift_off_chain_bad,$(SCAN_SHIFT_OFF_CHAIN_CASE))

check-reset-xcheck-case:
	$(call expect_failures,reset_xcheck_bad,$(RESET_XCHECK_CASE))

# release 1.2's outputs: the TDO output enable's register without its reset
RESET_XCHECK_TDO_CASE = $(PYTHON) scripts/reset_xcheck.py --rtl $(CASES)/reset_xcheck_tdo_bad/beryl_rcmc.sv \
  --extra-outputs jtag_tdo_en --work $(CASES_WORK)/reset_xcheck_tdo_bad
check-reset-xcheck-tdo-case:
	$(call expect_failures,reset_xcheck_tdo_bad,$(RESET_XCHECK_TDO_CASE))

check-current-density-case:
	$(call expect_failures,current_density_bad,$(CURRENT_DENSITY_CASE))

check-flat-timing-case:
	$(call expect_failures,flat_timing_bad,$(FLAT_TIMING_CASE))

# The merger's output beat held one more cycle, so that every gate takes 13
# cycles. Two runs are enough, and every release's bench has them. The case
# is kept outside tests/cases, which stays as released.
WINDOW_LATENCY_CASE = tests/window_latency_bad
check-window-latency-case: $(WINDOW_LATENCY_DESIGN)
	@mkdir -p $(CASES_WORK)
	$(PYTHON) scripts/window_latency.py --design $(WINDOW_LATENCY_DESIGN) --rtl-patch $(WINDOW_LATENCY_CASE)/rtl.patch \
	  --runs +test=workload +test=lines --work $(CASES_WORK)/window_latency_bad > $(CASES_WORK)/window_latency_bad.log 2>&1; test $$? -ne 0
	grep 'FAIL$$' $(CASES_WORK)/window_latency_bad.log | awk -F '  +' '{print $$1}' | LC_ALL=C sort > $(CASES_WORK)/window_latency_bad.failed
	diff $(WINDOW_LATENCY_CASE)/expected_failures $(CASES_WORK)/window_latency_bad.failed
	grep -q '^window latency  *worst 13 ' $(CASES_WORK)/window_latency_bad.log


# the sequencer with one more preload cycle, which issues gate 0 at 12 cycles
GATE0_DELAY_CASE = tests/gate0_delay_bad
check-gate0-delay-case:
	@mkdir -p $(CASES_WORK)
	$(PYTHON) scripts/gate0_delay.py --design $(GATE0_DELAY_DESIGN) --rtl-patch $(GATE0_DELAY_CASE)/rtl.patch \
	  --work $(CASES_WORK)/gate0_delay_bad > $(CASES_WORK)/gate0_delay_bad.log 2>&1; test $$? -ne 0
	grep 'FAIL$$' $(CASES_WORK)/gate0_delay_bad.log | awk -F '  +' '{print $$1}' | LC_ALL=C sort > $(CASES_WORK)/gate0_delay_bad.failed
	diff $(GATE0_DELAY_CASE)/expected_failures $(CASES_WORK)/gate0_delay_bad.failed
	grep -q '^gate 0 delay  *\[12\] cycles ' $(CASES_WORK)/gate0_delay_bad.log

# partition 0's bank 1 fail flag held at 0 on its way to the strip, which a
# fault in that SRAM must then not be seen through; bank 0 and partition 1's
# bank 1 are reported as before
BIST_FAULT_CASE = tests/bist_fault_bad
check-bist-fault-case: $(BIST_FAULT_DESIGN)
	@mkdir -p $(CASES_WORK)
	$(PYTHON) scripts/bist_fault.py --design $(BIST_FAULT_DESIGN) --rtl-patch $(BIST_FAULT_CASE)/rtl.patch --faults 2 3 7 \
	  --work $(CASES_WORK)/bist_fault_bad > $(CASES_WORK)/bist_fault_bad.log 2>&1; test $$? -ne 0
	grep 'FAIL$$' $(CASES_WORK)/bist_fault_bad.log | awk -F '  +' '{print $$1}' | LC_ALL=C sort > $(CASES_WORK)/bist_fault_bad.failed
	diff $(BIST_FAULT_CASE)/expected_failures $(CASES_WORK)/bist_fault_bad.failed

# Booth-recoded product sums against exact arithmetic in the design's three
# uses, and a copy of the encoder with one wrong digit, which the bench must reject
BOOTH_SUM_WORK = $(CHECKS_WORK)/booth_sum
BOOTH_SUM_RTL ?= rtl/partition/rcmc_booth_digits.sv rtl/partition/rcmc_booth_sum.sv

.PHONY: check-booth-sum check-booth-sum-case
check-booth-sum:
	@mkdir -p $(BOOTH_SUM_WORK)
	iverilog -g2012 -o $(BOOTH_SUM_WORK)/bench $(BOOTH_SUM_RTL) tb/rcmc_booth_sum_tb.sv
	vvp -n $(BOOTH_SUM_WORK)/bench > $(BOOTH_SUM_WORK)/bench.log 2>&1; status=$$?; cat $(BOOTH_SUM_WORK)/bench.log; test $$status -eq 0
	grep -q '^rcmc_booth_sum: PASS$$' $(BOOTH_SUM_WORK)/bench.log

check-booth-sum-case:
	@mkdir -p $(CASES_WORK)
	iverilog -g2012 -o $(CASES_WORK)/booth_sum_bad $(CASES)/booth_sum_bad/rcmc_booth_digits.sv rtl/partition/rcmc_booth_sum.sv \
	  tb/rcmc_booth_sum_tb.sv
	vvp -n $(CASES_WORK)/booth_sum_bad > $(CASES_WORK)/booth_sum_bad.log 2>&1; test $$? -ne 0
	grep -q '^rcmc_booth_sum: FAIL$$' $(CASES_WORK)/booth_sum_bad.log
