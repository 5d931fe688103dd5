# the kit's antenna deck, made stricter at run time, on the GDS of release 1.3's top
STRICT_ANTENNA_GDS ?= $(TOP_BIST_RESET)/6_final.gds

.PHONY: check-top-antenna check-top-antenna-case
check-top-antenna:
	$(PYTHON) scripts/strict_antenna.py --gds $(STRICT_ANTENNA_GDS) --top beryl_rcmc \
	  --work $(CHECKS_WORK)/strict_antenna/beryl_rcmc

# two gates on long wires whose drivers join them on Metal3 only: one over the allowed ratio, one within it
ANTENNA_CASE_WORK = $(CASES_WORK)/antenna_bad
check-top-antenna-case:
	@mkdir -p $(ANTENNA_CASE_WORK)
	$(PYTHON) $(CASES)/antenna_bad/generate.py $(ANTENNA_CASE_WORK)/antenna_bad.gds
	$(call expect_failures,antenna_bad,$(PYTHON) scripts/strict_antenna.py \
	  --gds $(ANTENNA_CASE_WORK)/antenna_bad.gds --top antenna_bad --work $(ANTENNA_CASE_WORK))

# Antenna repair on a routed top, from ANTENNA_FROM into a variant of its
# own, which ORFS then reports and streams. Sign-off's parasitics of the
# input come from a run of that check alone, as in an ECO round.
# It runs on the flow's thread count, since the detailed router's result
# depends on it (release 1.0 ran it on 5 threads, as in run csa2_eco2_ant5).
ANTENNA_FROM ?= $(TOP_ECO2_VARIANT)
ANTENNA_TO ?= $(ANTENNA_FROM)_ant
ANTENNA_THREADS = $(NUM_CORES)
ANTENNA_ROUNDS ?= 5
ANTENNA_GUARD_LENGTH ?=
ANTENNA_KEEP_GUIDES ?= 1
# macro inputs within this margin (%) of the limit are repaired too, since the
# kit's deck counts the SRAMs' own wiring that check_antennas doesn't
ANTENNA_MACRO_MARGIN ?= 45
# other gates within this margin (%) of the limit are repaired too, since the
# kit's deck read one gate of the top's strip at 201.8 where check_antennas
# read it under 200 (release 1.1's release run of commit 97dde3e)
ANTENNA_CELL_MARGIN ?= 10
# guard diodes at cell inputs within this margin (%) on nets that a round
# routes again, so that no later round's reroute takes them over the limit
ANTENNA_GUARD_MARGIN ?= 25
# a margin or guard diode whose net's reroute comes out more than twice as
# long and at least this many um longer is taken out again, and the net is
# routed on its old guides (run of commit f661891: two reset nets 4 to 5
# times longer, which broke sign-off's slew and recovery)
ANTENNA_DETOUR_LENGTH ?= 500
# the driver of a rerouted net whose slew or capacitance stands over its
# limit less this margin (%), on sign-off's extraction, is sized up (run
# antd: two SRAM address inputs at 0.7214 and 0.6213 ns against 0.5952)
ANTENNA_ELECTRICAL_MARGIN ?= 5
ANTENNA_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/beryl_rcmc/$(ANTENNA_TO)
ANTENNA_SCRIPT = flow/beryl_rcmc/antenna_repair.tcl

.PHONY: antenna-repair-top
antenna-repair-top:
	@mkdir -p $(ANTENNA_RESULTS)
	$(SIGNOFF) run signoff/beryl_rcmc.toml -D variant=$(ANTENNA_FROM) -D partition=$(VARIANT) --only parasitics -j 3 \
	  --out $(ECO_SIGNOFF)/$(ANTENNA_FROM)/beryl_rcmc
	FLOW_SETTINGS=$(TOP_RESULTS)/settings.tcl \
	  ANTENNA_DESIGN=$(WORK_HOME)/results/ihp-sg13g2/beryl_rcmc/$(ANTENNA_FROM)/6_final.odb \
	  ANTENNA_PARASITICS=$(ECO_SIGNOFF)/$(ANTENNA_FROM)/beryl_rcmc/parasitics ANTENNA_RESULTS=$(ANTENNA_RESULTS) \
	  ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) ANTENNA_GUARD_LENGTH=$(ANTENNA_GUARD_LENGTH) ANTENNA_KEEP_GUIDES=$(ANTENNA_KEEP_GUIDES) ANTENNA_MACRO_MARGIN=$(ANTENNA_MACRO_MARGIN) ANTENNA_CELL_MARGIN=$(ANTENNA_CELL_MARGIN) \
	  ANTENNA_GUARD_MARGIN=$(ANTENNA_GUARD_MARGIN) ANTENNA_DETOUR_LENGTH=$(ANTENNA_DETOUR_LENGTH) ANTENNA_ELECTRICAL_MARGIN=$(ANTENNA_ELECTRICAL_MARGIN) ANTENNA_OPENROAD=$(OPENROAD) \
	  $(OPENROAD) -exit -no_init -threads $(ANTENNA_THREADS) $(ANTENNA_SCRIPT)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(ANTENNA_RESULTS)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ANTENNA_TO) NUM_CORES=$(NUM_CORES) \
	  DESIGN_CONFIG=$(CURDIR)/flow/beryl_rcmc/config.mk PARTITION_VIEWS=$(PARTITION_RESULTS) do-6_report do-gds

# What the top's check_antennas sees on nets into the partitions, with the
# strict deck's worst marker on the gates behind each partition input
# (scripts/abstract_antenna_probe.py). antenna-probe reads the top's
# release as it stands, with the abstract that it holds. antenna-probe-cases
# reads a routed top's DEF over three abstracts of its partition: as
# released, with the partition's true antenna values (scripts/pin_antenna.py,
# scripts/antenna_lef.py), and with a diode's diffusion added on every input;
# PROBE_FLOW names the flow folder of the build to read (release 1.0's, say)
# and PROBE_MARKERS the strict deck's report on its top.
PROBE_OUT = $(CHECKS_WORK)/antenna_probe
PROBE_FLOW ?= $(WORK_HOME)
PROBE_PARTITION = $(PROBE_FLOW)/results/ihp-sg13g2/rcmc_partition
PROBE_TOP = $(PROBE_FLOW)/results/ihp-sg13g2/beryl_rcmc
PROBE_MARKERS ?= $(CHECKS_WORK)/strict_antenna/beryl_rcmc/strict_antenna.lyrdb
PROBE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
PROBE = $(OPENROAD) -python -exit -no_init -threads 3 scripts/abstract_antenna_probe.py check

.PHONY: antenna-probe antenna-probe-cases
antenna-probe:
	@mkdir -p $(PROBE_OUT)
	$(PROBE) --odb $(TOP_RELEASE)/6_final.odb --block-db $(PARTITION_RELEASE)/6_final.odb \
	  $(if $(wildcard $(PROBE_MARKERS)),--markers $(PROBE_MARKERS)) --report $(PROBE_OUT)/release

antenna-probe-cases:
	@mkdir -p $(PROBE_OUT)/cases
	PIN_ANTENNA_DESIGN=$(PROBE_PARTITION)/$(PARTITION_RELEASE_VARIANT)/6_final.odb PIN_ANTENNA_FILE=$(PROBE_OUT)/cases/partition.pins \
	  $(OPENROAD) -python -exit -no_init -threads 1 scripts/pin_antenna.py
	$(PYTHON) scripts/antenna_lef.py --lef $(PROBE_PARTITION)/$(VARIANT)/rcmc_partition.lef --pins $(PROBE_OUT)/cases/partition.pins \
	  --settings $(PROBE_PARTITION)/$(VARIANT)/settings.tcl --out $(PROBE_OUT)/cases/true.lef
	$(PYTHON) scripts/abstract_antenna_probe.py diodes --lef $(PROBE_PARTITION)/$(VARIANT)/rcmc_partition.lef \
	  --pins $(PROBE_OUT)/cases/partition.pins --out $(PROBE_OUT)/cases/diodes.pins
	$(PYTHON) scripts/antenna_lef.py --lef $(PROBE_PARTITION)/$(VARIANT)/rcmc_partition.lef --pins $(PROBE_OUT)/cases/diodes.pins \
	  --settings $(PROBE_PARTITION)/$(VARIANT)/settings.tcl --inputs-protected --out $(PROBE_OUT)/cases/diodes.lef
	for case in released:$(PROBE_PARTITION)/$(VARIANT)/rcmc_partition.lef true:$(PROBE_OUT)/cases/true.lef diodes:$(PROBE_OUT)/cases/diodes.lef; do \
	  $(PROBE) --def $(PROBE_TOP)/$(TOP_RELEASE_VARIANT)/6_final.def --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    --lef $(PROBE_LEFS) $${case#*:} --block-db $(PROBE_PARTITION)/$(PARTITION_RELEASE_VARIANT)/6_final.odb \
	    $(if $(wildcard $(PROBE_MARKERS)),--markers $(PROBE_MARKERS)) --report $(PROBE_OUT)/cases/$${case%%:*} \
	    > $(PROBE_OUT)/cases/$${case%%:*}.log 2>&1 || exit 1; \
	  tail -n 3 $(PROBE_OUT)/cases/$${case%%:*}.log; \
	done

# Figures of each round of both levels' releases, from their routed
# databases: antenna diodes, routed signal wire and the nets that
# check_antennas finds (scripts/round_figures.py); ROUND_FLOW names the flow
# folder of the build to read. Setup and hold per round are in the rounds'
# logs.
ROUND_FLOW ?= $(WORK_HOME)
ROUND_RESULTS = $(ROUND_FLOW)/results/ihp-sg13g2
.PHONY: round-figures
round-figures:
	$(OPENROAD) -python -exit -no_init -threads 2 scripts/round_figures.py \
	  $(foreach v,$(VARIANT) $(PARTITION_ECO1_VARIANT) $(PARTITION_RELEASE_VARIANT),rcmc_partition/$(v)=$(ROUND_RESULTS)/rcmc_partition/$(v)/6_final.odb) \
	  $(foreach v,$(VARIANT) $(VARIANT)_eco $(VARIANT)_eco2 $(TOP_RELEASE_VARIANT),beryl_rcmc/$(v)=$(ROUND_RESULTS)/beryl_rcmc/$(v)/6_final.odb)
