# model self-test and the committed cases against their generator
.PHONY: check-model check-cases-generated
check-model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# the generator writes beside itself, so it runs in a copy of what it reads
REGENERATED = $(CHECKS_WORK)/cases_regenerated
check-cases-generated:
	rm -rf $(REGENERATED)
	mkdir -p $(REGENERATED)/tests/cases $(REGENERATED)/rtl/common
	cp -r model $(REGENERATED)/
	cp rtl/common/rcmc_pkg.sv $(REGENERATED)/rtl/common/
	cp tests/cases/generate.py $(REGENERATED)/tests/cases/
	$(PYTHON) $(REGENERATED)/tests/cases/generate.py
	for run in $$(cd $(REGENERATED)/tests/cases && ls -d */); do \
	  diff -r tests/cases/$$run $(REGENERATED)/tests/cases/$$run || exit 1; \
	done

# sign-off's function checks, one folder a run
SIGNOFF_JOBS ?= 6

.PHONY: signoff-function-partition signoff-function-top
signoff-function-partition:
	$(SIGNOFF) run signoff/rcmc_partition.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff_ci/rcmc_partition_function

signoff-function-top:
	$(SIGNOFF) run signoff/beryl_rcmc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff_ci/beryl_rcmc_function

# the ECOs' patched RTL and testbench: release 1.2's, and release 1.3's
.PHONY: signoff-function-eco signoff-function-bist-reset
signoff-function-eco: eco-sources
	$(SIGNOFF) run $(TOP_ECO_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	  --out build/signoff_ci/$(TOP_ECO_NAME)_function

signoff-function-bist-reset: bist-reset-sources
	$(SIGNOFF) run $(TOP_BIST_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff_ci/$(TOP_BIST_NAME)_function

# sign-off's early checks: the partition on its CI placement, the top on its synthesized netlist
.PHONY: early-partition-ci early-top-ci
early-partition-ci:
	$(SIGNOFF) run signoff/rcmc_partition.toml --early $(WORK_HOME)/results/ihp-sg13g2/rcmc_partition/ci/3_place.odb \
	  --out build/signoff_ci/rcmc_partition_early

early-top-ci:
	$(MAKE) --no-print-directory VARIANT=ci top-synth
	$(SIGNOFF) run signoff/beryl_rcmc.toml --early $(WORK_HOME)/results/ihp-sg13g2/beryl_rcmc/ci/1_2_yosys.v \
	  --out build/signoff_ci/beryl_rcmc_early

# registers behind SRAM inputs cleared on a clock edge, on the latest database of each level
SRAM_RESET_PARTITION ?= $(PARTITION_RESULTS)/3_place.odb
SRAM_RESET_TOP ?= $(TOP_RESULTS)/3_place.odb

.PHONY: check-sram-reset check-sram-reset-case
check-sram-reset:
	CHECK_DESIGN=$(SRAM_RESET_PARTITION) $(OPENROAD) -exit -no_init scripts/sram_reset_check.tcl
	CHECK_DESIGN=$(SRAM_RESET_TOP) $(OPENROAD) -exit -no_init scripts/sram_reset_check.tcl

SRAM_RESET_CASE = tests/cases/sram_reset_bad
check-sram-reset-case:
	@mkdir -p $(CHECKS_WORK)/cases
	CHECK_DAMAGE=$(SRAM_RESET_CASE)/damage.tcl CHECK_DESIGN=$(WORK_HOME)/results/ihp-sg13g2/rcmc_partition/ci/3_place.odb \
	  $(OPENROAD) -exit -no_init scripts/sram_reset_check.tcl > $(CHECKS_WORK)/cases/sram_reset_bad.log 2>&1; test $$? -ne 0
	grep 'FAIL$$' $(CHECKS_WORK)/cases/sram_reset_bad.log | awk -F '  +' '{print $$1}' | LC_ALL=C sort > $(CHECKS_WORK)/cases/sram_reset_bad.failed
	diff $(SRAM_RESET_CASE)/expected_failures $(CHECKS_WORK)/cases/sram_reset_bad.failed

.PHONY: check-sram-reset-ci
check-sram-reset-ci:
	$(MAKE) --no-print-directory check-sram-reset SRAM_RESET_PARTITION=$(WORK_HOME)/results/ihp-sg13g2/rcmc_partition/ci/3_place.odb \
	  SRAM_RESET_TOP=$(WORK_HOME)/results/ihp-sg13g2/beryl_rcmc/ci/1_synth.odb

# what CI runs on every landing, with a count of the steps at the end
CI_STEPS = check-model check-cases-generated signoff-function-partition signoff-function-top signoff-function-eco \
           signoff-function-bist-reset check-window-latency check-gate0-delay check-bist-fault \
           ci-flow early-partition-ci early-top-ci check-cases check-sram-reset-ci check-sram-reset-case \
           check-booth-sum

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole sign-off: both levels rebuilt to GDS, release 1.2's and release
# 1.3's ECOs on the top, the command at each level and the project's own
# checks on the results. Beside the top's flow (11 threads) run the
# partition's sign-off and its power and drop under memory BIST (4 jobs),
# and the patched RTL of both ECOs is synthesized. Once the partition has
# passed, release 1.1's top is signed off as rebuilt, and then release 1.2's
# top, each held to its record, beside the two ECO stages and release 1.3's
# sign-off; beside that run the strict antenna deck on its GDS and its BIST
# power and drop. A top's sign-off comes after the partition's, since its
# LVS takes the partition's clean run as the partitions' proof, and the
# other own checks read the partition's and release 1.3's runs.
# Every step runs even when one before it fails, the target fails at the end
# if any did, and the background steps' logs are in build/logs.
SIGNOFF_RUN_JOBS ?= 8
SIGNOFF_PARTITION_JOBS ?= 4
SIGNOFF_FROZEN_JOBS ?= 4
SIGNOFF_LOGS = build/logs
OWN_CHECKS ?= check-floorplan check-sram-reset check-scan-shift check-reset-xcheck check-flat-timing check-current-density \
              check-window-latency check-top-antenna

.PHONY: signoff signoff-partition signoff-top signoff-top-frozen signoff-top-previous own-checks
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/top_eco.status
	$(MAKE) --no-print-directory partition-views
	@failed=""; \
	( $(MAKE) --no-print-directory signoff-partition SIGNOFF_RUN_JOBS=$(SIGNOFF_PARTITION_JOBS) > $(SIGNOFF_LOGS)/signoff_partition.log 2>&1; \
	  status=$$?; $(MAKE) --no-print-directory bist-ir-partition > $(SIGNOFF_LOGS)/bist_ir_partition.log 2>&1 || status=1; exit $$status ) & \
	partition=$$!; \
	$(MAKE) --no-print-directory eco-sources eco-synth bist-reset-sources bist-reset-synth > $(SIGNOFF_LOGS)/eco_synth.log 2>&1 & synth=$$!; \
	$(MAKE) --no-print-directory top-views || failed="$$failed top-flow"; \
	wait $$synth || failed="$$failed top-eco-synth"; \
	wait $$partition || failed="$$failed signoff-partition"; \
	echo "== signoff-partition ($(SIGNOFF_LOGS)/signoff_partition.log)"; tail -n 2 $(SIGNOFF_LOGS)/signoff_partition.log; \
	frozen=""; \
	case "$$failed" in *top-flow*) echo "the earlier releases' sign-off and the ECOs not run: the top's flow failed"; failed="$$failed signoff-top-frozen top-eco";; \
	  *top-eco-synth*) echo "the ECOs not run: the patched RTL's synthesis failed ($(SIGNOFF_LOGS)/eco_synth.log)"; failed="$$failed top-eco";; \
	  *) ( $(MAKE) --no-print-directory signoff-top-frozen SIGNOFF_RUN_JOBS=$(SIGNOFF_FROZEN_JOBS) > $(SIGNOFF_LOGS)/signoff_top_frozen.log 2>&1; \
	       status=$$?; until [ -e $(SIGNOFF_LOGS)/top_eco.status ]; do sleep 20; done; \
	       if [ "$$(cat $(SIGNOFF_LOGS)/top_eco.status)" = 0 ]; then \
	         $(MAKE) --no-print-directory signoff-top-previous SIGNOFF_RUN_JOBS=$(SIGNOFF_FROZEN_JOBS) > $(SIGNOFF_LOGS)/signoff_top_previous.log 2>&1 || status=1; \
	       else echo "release 1.2's ECO failed" > $(SIGNOFF_LOGS)/signoff_top_previous.log; status=1; fi; exit $$status ) & frozen=$$!; \
	     $(MAKE) --no-print-directory top-eco || failed="$$failed top-eco";; esac; \
	case "$$failed" in *top-eco*) echo 1 > $(SIGNOFF_LOGS)/top_eco.status; echo "release 1.3's ECO not run: the top's flow or release 1.2's ECO failed"; failed="$$failed top-bist-reset";; \
	  *) echo 0 > $(SIGNOFF_LOGS)/top_eco.status; $(MAKE) --no-print-directory top-bist-reset || failed="$$failed top-bist-reset";; esac; \
	case "$$failed" in *top-bist-reset*) echo "signoff-top not run: the top's flow or an ECO failed"; failed="$$failed signoff-top";; \
	  *) $(MAKE) --no-print-directory check-top-antenna > $(SIGNOFF_LOGS)/check_top_antenna.log 2>&1 & antenna=$$!; \
	     $(MAKE) --no-print-directory bist-ir-top > $(SIGNOFF_LOGS)/bist_ir_top.log 2>&1 & bist=$$!; \
	     $(MAKE) --no-print-directory signoff-top || failed="$$failed signoff-top"; \
	     wait $$bist || failed="$$failed bist-ir-top"; \
	     wait $$antenna || failed="$$failed check-top-antenna"; \
	     echo "== check-top-antenna ($(SIGNOFF_LOGS)/check_top_antenna.log)"; tail -n 3 $(SIGNOFF_LOGS)/check_top_antenna.log;; esac; \
	if [ -n "$$frozen" ]; then \
	  wait $$frozen || failed="$$failed signoff-top-frozen-or-previous"; \
	  echo "== signoff-top-frozen ($(SIGNOFF_LOGS)/signoff_top_frozen.log)"; tail -n 2 $(SIGNOFF_LOGS)/signoff_top_frozen.log; \
	  echo "== signoff-top-previous ($(SIGNOFF_LOGS)/signoff_top_previous.log)"; tail -n 2 $(SIGNOFF_LOGS)/signoff_top_previous.log; \
	fi; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(filter-out check-top-antenna,$(OWN_CHECKS))" || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# SIGNOFF_VARIANT names the flow variant that sign-off reads (default: each
# level's release; the top's is release 1.3's ECO)
SIGNOFF_VARIANT ?=
variant_of_rcmc_partition = -D variant=$(or $(SIGNOFF_VARIANT),$(PARTITION_RELEASE_VARIANT))
variant_of_beryl_rcmc = -D variant=$(or $(SIGNOFF_VARIANT),$(TOP_BIST_VARIANT)) -D frozen=$(TOP_ECO_VARIANT) -D partition=$(VARIANT)
config_of_rcmc_partition = signoff/rcmc_partition.toml
config_of_beryl_rcmc = $(TOP_BIST_CONFIG)

# SIGNOFF_RECORD = 1 renews the record (runs/signoff.csv) from each level's
# run, after a change that moves its figures
SIGNOFF_RECORD ?=
signoff-partition:
	$(SIGNOFF) run signoff/rcmc_partition.toml $(variant_of_rcmc_partition) -j $(SIGNOFF_RUN_JOBS) $(if $(SIGNOFF_RECORD),--record)

# the top's sign-off reads release 1.3's top unless SIGNOFF_VARIANT names another
signoff-top: bist-reset-sources $(BIST_RESET_WORK)/synth/1_2_yosys.v
	$(SIGNOFF) run $(TOP_BIST_CONFIG) $(variant_of_beryl_rcmc) -j $(SIGNOFF_RUN_JOBS) $(if $(SIGNOFF_RECORD),--record)

# release 1.2's top as rebuilt, held to its record (runs/signoff.csv)
signoff-top-previous:
	$(SIGNOFF) run $(TOP_ECO_CONFIG) -D variant=$(TOP_ECO_VARIANT) -D frozen=$(TOP_RELEASE_VARIANT) -D partition=$(VARIANT) -j $(SIGNOFF_RUN_JOBS)

# release 1.1's top as rebuilt, held to its record (runs/signoff.csv)
signoff-top-frozen:
	$(SIGNOFF) run signoff/beryl_rcmc.toml -D variant=$(TOP_RELEASE_VARIANT) -D partition=$(VARIANT) -j $(SIGNOFF_RUN_JOBS)

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# power and drop under memory BIST, the currents for the current-density check
.PHONY: bist-ir-partition bist-ir-top
bist-ir-partition bist-ir-top: level = $(if $(findstring partition,$@),rcmc_partition,beryl_rcmc)
bist-ir-top: bist-reset-sources $(BIST_RESET_WORK)/synth/1_2_yosys.v
bist-ir-partition bist-ir-top:
	$(SIGNOFF) run $(config_of_$(level)) $(variant_of_$(level)) -D workload=test=bist -D window_start=bist_start_ns -D window_end=bist_end_ns \
	  --only power,ir -j 4 --out $(BIST_OUT)/$(level)

# wire capacitance per layer fitted to sign-off's slow extraction of each
# level's release, the source of the figures in flow/*/parasitics.tcl
.PHONY: fit-wire-capacitance
fit-wire-capacitance:
	$(PYTHON) scripts/fit_wire_capacitance.py --def $(PARTITION_RELEASE)/6_final.def \
	  --spef $(SIGNOFF_OUT)/rcmc_partition/parasitics/slow_1p08V_125C.spef
	$(PYTHON) scripts/fit_wire_capacitance.py --def $(TOP_RELEASE)/6_final.def \
	  --spef $(SIGNOFF_OUT)/beryl_rcmc/parasitics/slow_1p08V_125C.spef
