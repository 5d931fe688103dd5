# Release 1.2: the TDO output enable, a functional ECO on release 1.1's top.
# The frozen RTL and testbench stay as they are; make applies the ECO's
# patches to a copy, synthesizes the patched RTL with the top's settings and
# runs the ECO stage on release 1.1's top database.
TDO_ENABLE = eco/tdo_enable
TDO_ENABLE_WORK = build/eco/tdo_enable
TOP_ECO_VARIANT = $(TOP_RELEASE_VARIANT)_tdo
TOP_ECO = $(WORK_HOME)/results/ihp-sg13g2/beryl_rcmc/$(TOP_ECO_VARIANT)
TOP_ECO_SYNTH_VARIANT = $(VARIANT)_tdo_synth
TOP_ECO_SYNTH = $(WORK_HOME)/results/ihp-sg13g2/beryl_rcmc/$(TOP_ECO_SYNTH_VARIANT)
TOP_ECO_CONFIG = signoff/beryl_rcmc_tdo_enable.toml
TOP_ECO_NAME = beryl_rcmc_1_2

# patched copy of the RTL and testbench, its design description, and the
# top's constraints with the new port's, in one file for the flow's readers
TDO_ENABLE_SOURCES = $(shell find rtl tb -type f)
$(TDO_ENABLE_WORK)/design.json: design.json $(TDO_ENABLE)/rtl.patch $(TDO_ENABLE)/tb.patch $(TDO_ENABLE_SOURCES) scripts/eco_design.py
	rm -rf $(TDO_ENABLE_WORK)/rtl $(TDO_ENABLE_WORK)/tb
	@mkdir -p $(TDO_ENABLE_WORK)
	cp -r rtl tb $(TDO_ENABLE_WORK)/
	cd $(TDO_ENABLE_WORK) && patch -s -p1 < $(CURDIR)/$(TDO_ENABLE)/rtl.patch && patch -s -p1 < $(CURDIR)/$(TDO_ENABLE)/tb.patch
	$(PYTHON) scripts/eco_design.py --design design.json --copy $(TDO_ENABLE_WORK) \
	  --sdc $(TDO_ENABLE)/tdo_enable.sdc --out $@

$(TDO_ENABLE_WORK)/beryl_rcmc.sdc: constraints/beryl_rcmc.sdc $(TDO_ENABLE)/tdo_enable.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

# the top's flow settings with the ECO's constraints
$(TDO_ENABLE_WORK)/settings.tcl: $(TOP_RESULTS)/settings.tcl $(TDO_ENABLE_WORK)/beryl_rcmc.sdc
	sed -E 's#^set env\(CONSTRAINTS\) .*#set env(CONSTRAINTS) {$(abspath $(TDO_ENABLE_WORK))/beryl_rcmc.sdc}#' $< > $@

.PHONY: eco-sources
eco-sources: $(TDO_ENABLE_WORK)/design.json $(TDO_ENABLE_WORK)/beryl_rcmc.sdc

# the patched RTL synthesized as the top is, on the partition's views
TDO_ENABLE_VERILOG = $(addprefix $(abspath $(TDO_ENABLE_WORK))/,rtl/common/rcmc_pkg.sv \
  $(filter-out rtl/common/rcmc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/top/*.sv)))
# The partition's views are read as they stand and are no prerequisite, since
# their rules would rewrite the partition's settings while the top's flow runs.
$(TDO_ENABLE_WORK)/synth/1_2_yosys.v: $(TDO_ENABLE_WORK)/design.json flow/common.mk flow/beryl_rcmc/config.mk flow/beryl_rcmc/synthesis.tcl
	@test -f $(PARTITION_RESULTS)/rcmc_partition_slow.lib || { echo "the partition's views are missing: make partition-views"; exit 1; }
	rm -rf $(TOP_ECO_SYNTH)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(TOP_ECO_SYNTH_VARIANT) \
	  NUM_CORES=$(NUM_CORES) DESIGN_CONFIG=$(CURDIR)/flow/beryl_rcmc/config.mk PARTITION_VIEWS=$(PARTITION_RESULTS) \
	  VERILOG_FILES="$(TDO_ENABLE_VERILOG)" synth
	@mkdir -p $(dir $@)
	cp $(TOP_ECO_SYNTH)/1_2_yosys.v $(TOP_ECO_SYNTH)/1_2_yosys.sdc $(dir $@)

.PHONY: eco-synth
eco-synth: $(TDO_ENABLE_WORK)/synth/1_2_yosys.v

# The ECO stage on release 1.1's top (eco/tdo_enable/eco.tcl), on a fixed
# thread count, into variant VARIANT_eco2_ant_tdo, which ORFS then reports
# and streams; the variant's synthesis netlist is the patched RTL's.
TDO_ENABLE_THREADS ?= 4
$(TOP_ECO)/6_final.odb: $(TOP_RELEASE)/6_final.odb $(TDO_ENABLE_WORK)/synth/1_2_yosys.v $(TOP_RESULTS)/settings.tcl \
                        $(wildcard $(TDO_ENABLE)/*.tcl) $(TDO_ENABLE)/tdo_enable.sdc flow/beryl_rcmc/layers.tcl flow/beryl_rcmc/extract_rc.tcl
	rm -rf $(TOP_ECO)
	@mkdir -p $(TOP_ECO)
	FLOW_SETTINGS=$(TOP_RESULTS)/settings.tcl ECO_DESIGN=$(TOP_RELEASE)/6_final.odb ECO_NETLIST=$(TDO_ENABLE_WORK)/synth/1_2_yosys.v \
	  ECO_PORT=jtag_tdo_en ECO_REFERENCE_PORT=jtag_tdo ECO_NEIGHBOUR_PORT=jtag_tms ECO_SDC=$(TDO_ENABLE)/tdo_enable.sdc \
	  ECO_ROUTE_TCL=flow/beryl_rcmc/layers.tcl ECO_EXTRACT_TCL=flow/beryl_rcmc/extract_rc.tcl ECO_RESULTS=$(TOP_ECO) \
	  ECO_THREADS=$(TDO_ENABLE_THREADS) ECO_OPENROAD=$(OPENROAD) \
	  $(OPENROAD) -exit -no_init -threads $(TDO_ENABLE_THREADS) $(TDO_ENABLE)/eco.tcl > $(TOP_ECO)/eco.log 2>&1; \
	  status=$$?; grep -E 'FLW-10[0-9][0-9]|ERROR' $(TOP_ECO)/eco.log; exit $$status
	cp $(TDO_ENABLE_WORK)/synth/1_2_yosys.v $(TDO_ENABLE_WORK)/synth/1_2_yosys.sdc $(TOP_ECO)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(TOP_ECO_VARIANT) NUM_CORES=$(NUM_CORES) \
	  DESIGN_CONFIG=$(CURDIR)/flow/beryl_rcmc/config.mk PARTITION_VIEWS=$(PARTITION_RESULTS) do-6_report do-gds

.PHONY: top-eco
top-eco: $(TOP_ECO)/6_final.odb

# Release 1.3: a core reset ends an outstanding BIST command at any TCK rate.
# A functional ECO on release 1.2's top: its patches apply to release 1.2's
# patched copy, so that the copy holds both changes.
BIST_RESET = eco/bist_reset
BIST_RESET_WORK = build/eco/bist_reset
BIST_RESET_PLUSARGS = +test=bist_core_reset

$(BIST_RESET_WORK)/design.json: $(TDO_ENABLE_WORK)/design.json $(BIST_RESET)/rtl.patch $(BIST_RESET)/tb.patch scripts/eco_design.py
	rm -rf $(BIST_RESET_WORK)/rtl $(BIST_RESET_WORK)/tb
	@mkdir -p $(BIST_RESET_WORK)
	cp -r $(TDO_ENABLE_WORK)/rtl $(TDO_ENABLE_WORK)/tb $(BIST_RESET_WORK)/
	cd $(BIST_RESET_WORK) && patch -s -p1 < $(CURDIR)/$(BIST_RESET)/rtl.patch && patch -s -p1 < $(CURDIR)/$(BIST_RESET)/tb.patch
	$(PYTHON) scripts/eco_design.py --design design.json --copy $(BIST_RESET_WORK) \
	  --sdc $(TDO_ENABLE)/tdo_enable.sdc --plusargs $(BIST_RESET_PLUSARGS) --out $@

.PHONY: bist-reset-sources
bist-reset-sources: $(BIST_RESET_WORK)/design.json

# the patched RTL synthesized as the top is, on the partition's views
TOP_BIST_SYNTH_VARIANT = $(VARIANT)_bist_synth
TOP_BIST_SYNTH = $(WORK_HOME)/results/ihp-sg13g2/beryl_rcmc/$(TOP_BIST_SYNTH_VARIANT)
BIST_RESET_VERILOG = $(addprefix $(abspath $(BIST_RESET_WORK))/,rtl/common/rcmc_pkg.sv \
  $(filter-out rtl/common/rcmc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/top/*.sv)))
$(BIST_RESET_WORK)/synth/1_2_yosys.v: $(BIST_RESET_WORK)/design.json flow/common.mk flow/beryl_rcmc/config.mk flow/beryl_rcmc/synthesis.tcl
	@test -f $(PARTITION_RESULTS)/rcmc_partition_slow.lib || { echo "the partition's views are missing: make partition-views"; exit 1; }
	rm -rf $(TOP_BIST_SYNTH)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(TOP_BIST_SYNTH_VARIANT) \
	  NUM_CORES=$(NUM_CORES) DESIGN_CONFIG=$(CURDIR)/flow/beryl_rcmc/config.mk PARTITION_VIEWS=$(PARTITION_RESULTS) \
	  VERILOG_FILES="$(BIST_RESET_VERILOG)" synth
	@mkdir -p $(dir $@)
	cp $(TOP_BIST_SYNTH)/1_2_yosys.v $(TOP_BIST_SYNTH)/1_2_yosys.sdc $(dir $@)

.PHONY: bist-reset-synth
bist-reset-synth: $(BIST_RESET_WORK)/synth/1_2_yosys.v

# The ECO stage on release 1.2's top (eco/bist_reset/eco.tcl): the cones of
# the TAP's outstanding flag and of the new registers copied from the patched
# RTL's synthesis, the TAP's synchronizer of the core reset and the logic
# that it leaves dead removed, into variant VARIANT_eco2_ant_tdo_bist.
TOP_BIST_VARIANT = $(TOP_ECO_VARIANT)_bist
TOP_BIST_RESET = $(WORK_HOME)/results/ihp-sg13g2/beryl_rcmc/$(TOP_BIST_VARIANT)
TOP_BIST_CONFIG = signoff/beryl_rcmc_bist_reset.toml
TOP_BIST_NAME = beryl_rcmc_1_3
BIST_RESET_THREADS ?= 4
BIST_RESET_REGISTERS = u_test.u_tap.pending* u_test.u_tap.lost_seen* u_test.u_tap.u_lost_sync.* u_test.u_mbist.lost_toggle* u_test.u_mbist.owed*
BIST_RESET_REFERENCES = u_test.u_tap.lost_seen* u_test.u_tap.answer_seen* \
  u_test.u_tap.u_lost_sync.stage1* u_test.u_tap.u_answer_sync.stage1* \
  u_test.u_tap.u_lost_sync.sync_out* u_test.u_tap.u_answer_sync.sync_out* \
  u_test.u_mbist.lost_toggle* u_test.u_mbist.answer_toggle* u_test.u_mbist.owed* u_test.u_mbist.answer_toggle*
$(TOP_BIST_RESET)/6_final.odb: $(TOP_ECO)/6_final.odb $(BIST_RESET_WORK)/synth/1_2_yosys.v $(TDO_ENABLE_WORK)/settings.tcl \
                         $(wildcard $(BIST_RESET)/*.tcl) $(TDO_ENABLE)/wires.tcl $(TDO_ENABLE)/route.tcl \
                         flow/beryl_rcmc/layers.tcl flow/beryl_rcmc/extract_rc.tcl
	rm -rf $(TOP_BIST_RESET)
	@mkdir -p $(TOP_BIST_RESET)
	FLOW_SETTINGS=$(abspath $(TDO_ENABLE_WORK))/settings.tcl ECO_DESIGN=$(TOP_ECO)/6_final.odb \
	  ECO_NETLIST=$(BIST_RESET_WORK)/synth/1_2_yosys.v ECO_REGISTERS="$(BIST_RESET_REGISTERS)" \
	  ECO_SCOPE="u_test.u_tap. u_test.u_mbist." ECO_REMOVED="u_test.u_tap.u_core_reset_sync.*" \
	  ECO_REFERENCES="$(BIST_RESET_REFERENCES)" ECO_PREFIX=bist_reset_ \
	  ECO_ROUTE_TCL=flow/beryl_rcmc/layers.tcl ECO_EXTRACT_TCL=flow/beryl_rcmc/extract_rc.tcl ECO_RESULTS=$(TOP_BIST_RESET) \
	  ECO_THREADS=$(BIST_RESET_THREADS) ECO_OPENROAD=$(OPENROAD) \
	  $(OPENROAD) -exit -no_init -threads $(BIST_RESET_THREADS) $(BIST_RESET)/eco.tcl > $(TOP_BIST_RESET)/eco.log 2>&1; \
	  status=$$?; grep -E 'FLW-10[0-9][0-9]|ERROR' $(TOP_BIST_RESET)/eco.log; exit $$status
	cp $(BIST_RESET_WORK)/synth/1_2_yosys.v $(BIST_RESET_WORK)/synth/1_2_yosys.sdc $(TOP_BIST_RESET)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(TOP_BIST_VARIANT) NUM_CORES=$(NUM_CORES) \
	  DESIGN_CONFIG=$(CURDIR)/flow/beryl_rcmc/config.mk PARTITION_VIEWS=$(PARTITION_RESULTS) do-6_report do-gds

.PHONY: top-bist-reset
top-bist-reset: $(TOP_BIST_RESET)/6_final.odb
