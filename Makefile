FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff
NUM_CORES ?= 11
VARIANT ?= base

WORK_HOME := $(CURDIR)/build/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)
PARTITION = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rcmc_partition/config.mk
PARTITION_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/rcmc_partition/$(VARIANT)
PARTITION_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/rcmc_partition/$(VARIANT)
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/beryl_rcmc/config.mk
TOP_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/beryl_rcmc/$(VARIANT)
TOP_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/beryl_rcmc/$(VARIANT)

.PHONY: all partition top FORCE
all: partition top
partition: partition-views
top: top-views

# setup: the flow's own settings, as ORFS resolves them, for the scripts run outside it
FLOW_SETTINGS = DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES \
                CONSTRAINTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS RCX_RULES FILL_CELLS LAYER_PARASITICS_FILE

define settings
	@mkdir -p $(dir $(2))
	$(1) $(addprefix print-,$(FLOW_SETTINGS)) | sed -n 's/^\([A-Z_]*\): *\(.*[^ ]\) *$$/set env(\1) {\2}/p' > $(2).new
	@cmp -s $(2).new $(2) && rm $(2).new || mv $(2).new $(2)
endef

$(PARTITION_RESULTS)/settings.tcl: FORCE
	$(call settings,$(PARTITION),$@)

$(TOP_RESULTS)/settings.tcl: FORCE
	$(call settings,$(TOP),$@)

# ORFS follows the netlist, constraints and views; an edited flow script sends
# its level back to the first stage that reads it
FLOORPLAN_SCRIPTS = flow/lib.tcl flow/tracks.tcl flow/scan_replace.tcl
PLACE_SCRIPTS = flow/post_global_place.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/connect_supplies.tcl
CLOCK_SCRIPTS = flow/layout.mk flow/post_cts.tcl

define restart
$(1)/synth.stamp: flow/common.mk $(wildcard flow/$(2)/config.mk flow/$(2)/synthesis.tcl)
	@mkdir -p $(1)
	rm -f $(1)/1_* $(1)/2_*.odb $(1)/3_*.odb
	@touch $$@

$(1)/floorplan.stamp: $(FLOORPLAN_SCRIPTS) $(filter-out %/clock.tcl %/post_cts.tcl %/antennas.tcl %/layers.tcl %/eco.tcl %/eco_grid.tcl %/antenna_repair.tcl %/extract_rc.tcl,$(wildcard flow/$(2)/*.tcl)) $(1)/synth.stamp
	rm -f $(1)/2_*.odb $(1)/3_*.odb
	@touch $$@

$(1)/place.stamp: $(PLACE_SCRIPTS) $(1)/floorplan.stamp
	rm -f $(1)/3_*.odb
	@touch $$@

$(1)/clock.stamp: $(CLOCK_SCRIPTS) $(wildcard flow/$(2)/clock.tcl flow/$(2)/post_cts.tcl) $(1)/place.stamp
	rm -f $(1)/4_*.odb $(1)/5_*.odb $(1)/6_*
	@touch $$@
endef
$(eval $(call restart,$(PARTITION_RESULTS),rcmc_partition))
$(eval $(call restart,$(TOP_RESULTS),beryl_rcmc))

# synthesis; the top reads the partition as a hardened block from its views
.PHONY: partition-synth top-synth
partition-synth: $(PARTITION_RESULTS)/synth.stamp
	$(PARTITION) synth

top-synth: partition-views $(TOP_RESULTS)/synth.stamp
	$(TOP) synth

# floorplan, macros, pins and power grid
.PHONY: partition-floorplan top-floorplan
partition-floorplan: $(PARTITION_RESULTS)/floorplan.stamp
	$(PARTITION) floorplan

top-floorplan: partition-views $(TOP_RESULTS)/floorplan.stamp
	$(TOP) floorplan

# placement, with scan stitched after global placement
.PHONY: partition-place top-place
partition-place: $(PARTITION_RESULTS)/3_place.odb

$(PARTITION_RESULTS)/3_place.odb: $(PARTITION_RESULTS)/place.stamp FORCE
	$(PARTITION) place

top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: partition-views $(TOP_RESULTS)/place.stamp FORCE
	$(TOP) place

# clock tree, global and detailed route, fill, final database and GDS; ORFS
# redoes a stage only when the database before it is newer
define layout
$(1)/4_cts.odb: $(1)/3_place.odb $(1)/clock.stamp FORCE
	$(2) cts

$(1)/5_1_grt.odb: $(1)/4_cts.odb FORCE
	$(2) grt

$(1)/5_route.odb: $(1)/4_cts.odb FORCE
	$(2) route

$(1)/6_final.odb: $(1)/5_route.odb FORCE
	$(2) finish
endef
$(eval $(call layout,$(PARTITION_RESULTS),$(PARTITION)))
$(eval $(call layout,$(TOP_RESULTS),$(TOP)))

.PHONY: partition-cts partition-grt partition-route partition-final top-cts top-grt top-route top-final
partition-cts: $(PARTITION_RESULTS)/4_cts.odb
partition-grt: $(PARTITION_RESULTS)/5_1_grt.odb
partition-route: $(PARTITION_RESULTS)/5_route.odb
partition-final: $(PARTITION_RESULTS)/6_final.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb

# ECO rounds (flow/eco.tcl) on a level's final database. A round reads
# variant ECO_FROM and sign-off's parasitics of it, which a sign-off run of
# the parasitics check alone writes under ECO_SIGNOFF, repairs slew,
# capacitance, setup and hold at both corners, routes again and writes
# variant ECO_TO, which ORFS then reports and streams. ECO_REROUTE = all
# routes every signal net again from its guides; empty routes only the nets
# whose pins the repair changed, and those on ports and macro pins.
ECO_FROM ?= $(VARIANT)
ECO_TO ?= $(ECO_FROM)_eco
ECO_SIGNOFF ?= build/signoff_eco
ECO_REROUTE ?= all
ECO_SIGNOFF_VARS_beryl_rcmc = -D partition=$(VARIANT)
ECO_ROUTE_TCL_rcmc_partition = flow/global_route.tcl
ECO_ROUTE_TCL_beryl_rcmc = flow/beryl_rcmc/layers.tcl
# Antenna repair on the global routes of a full reroute, with a ratio margin
# in %, when set, and rounds of repair after detailed routing. The top does
# neither. Its repair on global routes stalled in maze routing (run
# grid_eco), its rounds after detailed routing did not converge on run base,
# and on run csa3 the reroute of its repair, on guides that the router takes
# only with -allow_congestion, took nets on long detours (runs/top_release.rst).
ECO_ANTENNA_MARGIN_rcmc_partition =
ECO_ANTENNA_MARGIN_beryl_rcmc =
ECO_ANTENNA_ROUNDS_rcmc_partition = 3
ECO_ANTENNA_ROUNDS_beryl_rcmc = 0
# The top's detailed router stops after 16 passes in an ECO round (run csa's
# stalled at 615 markers); the partition's runs to the router's own end
ECO_DROUTE_END_ITER_rcmc_partition =
ECO_DROUTE_END_ITER_beryl_rcmc = 16
# the top's options of run grid_eco3, off in the release (flow/beryl_rcmc/eco.tcl)
ECO_OUTPUT_SLEW ?=
ECO_DESIGN_MARGIN ?=

# $(1) level, $(2) the flow variant's results (settings and synthesis netlist)
define eco_round
	@mkdir -p $(WORK_HOME)/results/ihp-sg13g2/$(1)/$(ECO_TO)
	$(SIGNOFF) run signoff/$(1).toml -D variant=$(ECO_FROM) $(ECO_SIGNOFF_VARS_$(1)) --only parasitics -j 3 --out $(ECO_SIGNOFF)/$(ECO_FROM)/$(1)
	FLOW_SETTINGS=$(2)/settings.tcl ECO_DESIGN=$(WORK_HOME)/results/ihp-sg13g2/$(1)/$(ECO_FROM)/6_final.odb \
	  ECO_SCRIPT=flow/$(1)/eco.tcl ECO_PARASITICS=$(ECO_SIGNOFF)/$(ECO_FROM)/$(1)/parasitics \
	  ECO_RESULTS=$(WORK_HOME)/results/ihp-sg13g2/$(1)/$(ECO_TO) ECO_ROUTE_TCL=$(ECO_ROUTE_TCL_$(1)) ECO_REROUTE=$(ECO_REROUTE) \
	  ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN_$(1)) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS_$(1)) \
	  ECO_OUTPUT_SLEW=$(ECO_OUTPUT_SLEW) ECO_DESIGN_MARGIN=$(ECO_DESIGN_MARGIN) ECO_DROUTE_END_ITER=$(ECO_DROUTE_END_ITER_$(1)) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/eco.tcl
	cp $(2)/1_2_yosys.v $(2)/1_2_yosys.sdc $(WORK_HOME)/results/ihp-sg13g2/$(1)/$(ECO_TO)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_TO) NUM_CORES=$(NUM_CORES) \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PARTITION_VIEWS=$(PARTITION_RESULTS) do-6_report do-gds
endef

.PHONY: eco-round-partition eco-round-top
eco-round-partition: $(PARTITION_RESULTS)/settings.tcl
	$(call eco_round,rcmc_partition,$(PARTITION_RESULTS))

eco-round-top: $(TOP_RESULTS)/settings.tcl
	$(call eco_round,beryl_rcmc,$(TOP_RESULTS))

# The top's release: two ECO rounds on its routed database, each routing
# again the nets that it touches and those on ports and partition pins, then
# the antenna stage (mk/antenna.mk). The first round's reroute moves hold by
# a few tens of picoseconds, which the second repairs (run csa2: -0.025 ns at
# the fast corner after the first round). The antenna stage puts a diode
# beside each gate that still breaks the rule and routes those nets again,
# with every other net's guides put back (run csa2_eco2_ant5: 39 nets to 0).
TOP_ECO2_VARIANT = $(VARIANT)_eco2
TOP_ECO2 = $(WORK_HOME)/results/ihp-sg13g2/beryl_rcmc/$(TOP_ECO2_VARIANT)
TOP_RELEASE_VARIANT = $(VARIANT)_eco2_ant
TOP_RELEASE = $(WORK_HOME)/results/ihp-sg13g2/beryl_rcmc/$(TOP_RELEASE_VARIANT)
PARTITION_ECO1_VARIANT = $(VARIANT)_eco
PARTITION_RELEASE_VARIANT = $(VARIANT)_eco2
PARTITION_RELEASE = $(WORK_HOME)/results/ihp-sg13g2/rcmc_partition/$(PARTITION_RELEASE_VARIANT)

# The partition's release: two ECO rounds on its routed database, each routing
# again only the nets it touches, so that the abstract keeps its extent (run
# csa_eco). The second round reads sign-off's parasitics of the first, whose
# reroute can add wire to a path it repaired (release 1.1's first release run:
# -0.011 ns on one SRAM read after the first round's route). Its views are
# written beside the flow variant's results, where the top reads them.
$(PARTITION_RELEASE)/6_final.odb: $(PARTITION_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory eco-round-partition ECO_FROM=$(VARIANT) ECO_TO=$(PARTITION_ECO1_VARIANT) ECO_REROUTE=
	$(MAKE) --no-print-directory eco-round-partition ECO_FROM=$(PARTITION_ECO1_VARIANT) ECO_TO=$(PARTITION_RELEASE_VARIANT) ECO_REROUTE=

$(TOP_ECO2)/6_final.odb: $(TOP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory eco-round-top ECO_FROM=$(VARIANT) ECO_TO=$(VARIANT)_eco ECO_REROUTE=
	$(MAKE) --no-print-directory eco-round-top ECO_FROM=$(VARIANT)_eco ECO_TO=$(TOP_ECO2_VARIANT) ECO_REROUTE=

$(TOP_RELEASE)/6_final.odb: $(TOP_ECO2)/6_final.odb flow/beryl_rcmc/antenna_repair.tcl flow/beryl_rcmc/extract_rc.tcl mk/antenna.mk
	$(MAKE) --no-print-directory antenna-repair-top ANTENNA_FROM=$(TOP_ECO2_VARIANT) ANTENNA_TO=$(TOP_RELEASE_VARIANT)

.PHONY: top-release
top-release: $(TOP_RELEASE)/6_final.odb

# Grid ECO: the top's channel straps (flow/beryl_rcmc/channel_straps.tcl),
# added to a final database whose grid was built before the floorplan stage
# made them, into a variant of its own, which ORFS then reports and streams
# (run grid: the variant noant, routed before the straps were in the flow)
GRID_VARIANT = $(VARIANT)_grid
TOP_GRID_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/beryl_rcmc/$(GRID_VARIANT)

.PHONY: eco-top-grid
eco-top-grid: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/settings.tcl
	rm -rf $(TOP_GRID_RESULTS)
	mkdir -p $(TOP_GRID_RESULTS)
	cp -a $(TOP_RESULTS)/. $(TOP_GRID_RESULTS)/
	rm -f $(TOP_GRID_RESULTS)/6_*
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_GRID_RESULTS)/
	FLOW_SETTINGS=$(TOP_RESULTS)/settings.tcl ECO_DESIGN=$(TOP_RESULTS)/6_1_fill.odb ECO_RESULTS=$(TOP_GRID_RESULTS) \
	  $(OPENROAD) -exit -no_init flow/beryl_rcmc/eco_grid.tcl
	mv $(TOP_GRID_RESULTS)/6_final.odb $(TOP_GRID_RESULTS)/6_1_fill.odb
	rm -f $(TOP_GRID_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(GRID_VARIANT) NUM_CORES=$(NUM_CORES) \
	  DESIGN_CONFIG=$(CURDIR)/flow/beryl_rcmc/config.mk PARTITION_VIEWS=$(PARTITION_RESULTS) do-6_report do-gds

# Views of each level, beside its flow results: LEF, Liberty written one
# corner a session, and GDS, from the released database and its parasitics.
# CI stops at placement, so its partition views come from the placed
# database. A view is replaced only when its text changes, so that a rerun
# partition with the same result leaves the top alone.
define write_view
	FLOW_SETTINGS=$(1)/settings.tcl VIEW=$(2) VIEW_DESIGN=$(3) VIEW_PARASITICS=$(4) VIEW_FILE=$(5).new \
	  $(OPENROAD) -exit -no_init flow/abstract.tcl
	cmp -s $(5).new $(5) && rm $(5).new || mv $(5).new $(5)
endef

# The LEF carries each signal pin's antenna values: the gate and diffusion
# area on its net inside the level and the partial metal area of its wires
# there, so that the level above counts what lies inside (scripts/pin_antenna.py,
# scripts/antenna_lef.py). $(1) settings, $(2) database, $(3) LEF, $(4) options
define write_lef
	FLOW_SETTINGS=$(1) VIEW=lef VIEW_DESIGN=$(2) VIEW_PARASITICS= VIEW_FILE=$(3).abstract \
	  $(OPENROAD) -exit -no_init -threads 1 flow/abstract.tcl
	PIN_ANTENNA_DESIGN=$(2) PIN_ANTENNA_FILE=$(3).pins $(OPENROAD) -python -exit -threads 1 scripts/pin_antenna.py
	$(PYTHON) scripts/antenna_lef.py --lef $(3).abstract --pins $(3).pins --settings $(1) $(4) --out $(3).new
	rm -f $(3).abstract $(3).pins
endef
# every input of the partition has its diode (flow/rcmc_partition/port_diodes.tcl);
# CI's views come from the placed partition, where the clock's diode is not
# yet joined (it joins once the tree is built)
LEF_OPTIONS_rcmc_partition = --inputs-protected $(if $(filter ci,$(VARIANT)),--exempt clk)
LEF_OPTIONS_beryl_rcmc =

define views
$(1)/$(2).lef: $(3).odb $(1)/settings.tcl flow/abstract.tcl scripts/pin_antenna.py scripts/antenna_lef.py
	$$(call write_lef,$(1)/settings.tcl,$(3).odb,$$@,$(LEF_OPTIONS_$(2)))
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(1)/$(2)_%.lib: $(3).odb $(1)/settings.tcl flow/abstract.tcl constraints/$(2).sdc
	$$(call write_view,$(1),$$*,$(3).odb,$(4),$$@)

$(1)/$(2).gds: $(3).odb
	cmp -s $(3).gds $$@ || cp $(3).gds $$@
endef
PARTITION_VIEW_SOURCE = $(if $(filter ci,$(VARIANT)),$(PARTITION_RESULTS)/3_place,$(PARTITION_RELEASE)/6_final)
PARTITION_VIEW_PARASITICS = $(if $(filter ci,$(VARIANT)),,$(PARTITION_RELEASE)/6_final.spef)
$(eval $(call views,$(PARTITION_RESULTS),rcmc_partition,$(PARTITION_VIEW_SOURCE),$(PARTITION_VIEW_PARASITICS)))
$(eval $(call views,$(TOP_RESULTS),beryl_rcmc,$(TOP_RELEASE)/6_final,$(TOP_RELEASE)/6_final.spef))

VIEW_CORNERS = slow fast typ
.PHONY: partition-views top-views
partition-views: $(PARTITION_RESULTS)/rcmc_partition.lef $(foreach corner,$(VIEW_CORNERS),$(PARTITION_RESULTS)/rcmc_partition_$(corner).lib) \
                 $(if $(filter ci,$(VARIANT)),,$(PARTITION_RESULTS)/rcmc_partition.gds)
top-views: $(TOP_RESULTS)/beryl_rcmc.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_RESULTS)/beryl_rcmc_$(corner).lib) \
           $(TOP_RESULTS)/beryl_rcmc.gds

# Hand-off: views of both levels from the released databases, and the grid's
# drop and current density at the specification's power (mk/handoff.mk)
HANDOFF = build/handoff

# both levels from RTL to GDS and views, the partition first
.PHONY: flow-all
flow-all: partition-views top-views

# reports at one stage (place, cts, grt, route or final): both corners, worst
# paths, skew and latency, and pictures of the placement or the wiring
STAGE ?= place
place_DATABASE = 3_place.odb
cts_DATABASE = 4_cts.odb
grt_DATABASE = 5_1_grt.odb
route_DATABASE = 5_route.odb
final_DATABASE = 6_final.odb

.PHONY: partition-report top-report
partition-report: $(PARTITION_RESULTS)/$($(STAGE)_DATABASE) $(PARTITION_RESULTS)/settings.tcl
	FLOW_SETTINGS=$(PARTITION_RESULTS)/settings.tcl REPORT_DESIGN=$< REPORT_STAGE=$(STAGE) REPORT_DIR=$(PARTITION_REPORTS) \
	  $(OPENROAD) -exit -no_init flow/report.tcl
	REPORT_DESIGN=$< REPORT_STAGE=$(STAGE) REPORT_DIR=$(PARTITION_REPORTS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit flow/images.tcl

top-report: $(TOP_RESULTS)/$($(STAGE)_DATABASE) $(TOP_RESULTS)/settings.tcl
	FLOW_SETTINGS=$(TOP_RESULTS)/settings.tcl REPORT_DESIGN=$< REPORT_STAGE=$(STAGE) REPORT_DIR=$(TOP_REPORTS) \
	  $(OPENROAD) -exit -no_init flow/report.tcl
	REPORT_DESIGN=$< REPORT_STAGE=$(STAGE) REPORT_DIR=$(TOP_REPORTS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit flow/images.tcl

# checks: the flow's own (constraints, macros, supplies), and the floorplan and scan targets
.PHONY: check-flow-partition check-flow-top check-floorplan check-floorplan-partition check-floorplan-top
check-flow-partition: $(PARTITION_RESULTS)/3_place.odb $(PARTITION_RESULTS)/settings.tcl
	FLOW_SETTINGS=$(PARTITION_RESULTS)/settings.tcl CHECK_DESIGN=$< $(OPENROAD) -exit -no_init flow/checks.tcl

check-flow-top: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/settings.tcl
	FLOW_SETTINGS=$(TOP_RESULTS)/settings.tcl CHECK_DESIGN=$< $(OPENROAD) -exit -no_init flow/checks.tcl

check-floorplan: check-floorplan-partition check-floorplan-top

check-floorplan-partition: $(PARTITION_RESULTS)/3_place.odb $(PARTITION_RESULTS)/settings.tcl
	CHECK_LEVEL=rcmc_partition CHECK_DESIGN=$< CHECK_SETTINGS=$(PARTITION_RESULTS)/settings.tcl \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/settings.tcl
	CHECK_LEVEL=beryl_rcmc CHECK_DESIGN=$< CHECK_SETTINGS=$(TOP_RESULTS)/settings.tcl \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# the bad floorplan must fail, on exactly the targets it breaks
FLOORPLAN_CASE = tests/cases/floorplan_bad
.PHONY: check-floorplan-case
check-floorplan-case:
	@mkdir -p $(WORK_HOME)/cases
	CHECK_LEVEL=rcmc_partition CHECK_DESIGN=$(FLOORPLAN_CASE)/rcmc_partition.def CHECK_SETTINGS=$(FLOORPLAN_CASE)/settings.tcl \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(WORK_HOME)/cases/floorplan_bad.log 2>&1; \
	  test $$? -ne 0
	grep FAIL $(WORK_HOME)/cases/floorplan_bad.log | awk -F '  +' '{print $$1}' | LC_ALL=C sort > $(WORK_HOME)/cases/floorplan_bad.failed
	diff $(FLOORPLAN_CASE)/expected_failures $(WORK_HOME)/cases/floorplan_bad.failed

# sign-off's early checks on the placed databases
.PHONY: early-partition early-top
early-partition: $(PARTITION_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/rcmc_partition.toml --early $<

early-top: $(TOP_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/beryl_rcmc.toml --early $<

# CI: the partition placed in a variant of its own, held to the flow's checks
# and the floorplan targets. The targets that the partition misses are
# listed, with their figures in signoff/pending (floorplan_partition): the
# check must fail on exactly those, so that a new miss or a mended one shows.
FLOORPLAN_MISSES = tests/floorplan_partition_misses
.PHONY: ci-flow check-floorplan-partition-listed
ci-flow:
	$(MAKE) --no-print-directory VARIANT=ci check-flow-partition check-floorplan-partition-listed check-floorplan-case

check-floorplan-partition-listed: $(PARTITION_RESULTS)/3_place.odb $(PARTITION_RESULTS)/settings.tcl
	@mkdir -p $(WORK_HOME)/checks
	CHECK_LEVEL=rcmc_partition CHECK_DESIGN=$< CHECK_SETTINGS=$(PARTITION_RESULTS)/settings.tcl \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(WORK_HOME)/checks/floorplan_partition.log 2>&1; \
	  status=$$?; cat $(WORK_HOME)/checks/floorplan_partition.log; test $$status -ne 0
	grep 'FAIL$$' $(WORK_HOME)/checks/floorplan_partition.log | awk -F '  +' '{print $$1}' | LC_ALL=C sort > $(WORK_HOME)/checks/floorplan_partition.failed
	diff $(FLOORPLAN_MISSES) $(WORK_HOME)/checks/floorplan_partition.failed

# release 1.2's ECO, the project's own checks, and what CI runs
include mk/eco.mk
include mk/checks.mk mk/project.mk
include mk/handoff.mk
include mk/antenna.mk
include mk/pictures.mk
