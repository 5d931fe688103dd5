HANDOFF_WORK = $(HANDOFF)/work
PARTITION_SIGNOFF ?= $(SIGNOFF_OUT)/rcmc_partition
# the top's hand-off is release 1.3's top, the ECO on release 1.2's
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/$(TOP_BIST_NAME)
HANDOFF_PARTITION_SETTINGS ?= $(PARTITION_RESULTS)/settings.tcl
HANDOFF_TOP_SETTINGS ?= $(TDO_ENABLE_WORK)/settings.tcl
typ_CORNER = typ_1p20V_25C
HANDOFF_MODES = func shift capture mbist

# ports whose arcs are compared with the routed level, each with the clock it is timed against
HANDOFF_ARCS_rcmc_partition = smp_data[0]:core_clk smp_valid:core_clk tbl_rdata[0]:core_clk bist_fail[0]:core_clk \
  scan_out[0]:core_clk fill_data[0]:core_clk prm_offset_start[0]:core_clk tbl_wdata[0]:core_clk rst_n:core_clk \
  scan_en:core_clk scan_mode:core_clk scan_in[0]:core_clk
HANDOFF_ARCS_beryl_rcmc = out_data[0]:core_clk out_valid:core_clk in_ready:core_clk s_axi_rdata[0]:axi_clk \
  jtag_tdo:tck jtag_tdo_en:tck scan_out[0]:core_clk in_data[0]:core_clk out_credit:core_clk s_axi_wdata[0]:axi_clk jtag_tdi:tck \
  scan_in[0]:core_clk scan_en:core_clk

# Sign-off's parasitics of a corner are used only where its run read the
# released database byte for byte; otherwise the flow's own extraction.
# $(1) release, $(2) sign-off output of the level, $(3) corner
handoff_spef = $(if $(and $(wildcard $(2)/parasitics/$($(3)_CORNER).spef),$(shell cmp -s $(2)/layout/final.odb $(1)/6_final.odb && echo same)),$(2)/parasitics/$($(3)_CORNER).spef,$(1)/6_final.spef)

# $(1) level, $(2) release, $(3) flow settings, $(4) sign-off output, $(5) hand-off LEFs of blocks inside
define handoff_level
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	cp -p $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp -p $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	$(foreach corner,$(VIEW_CORNERS),cp -p $(call handoff_spef,$(2),$(4),$(corner)) $(HANDOFF)/$(1)/$(1)_$(corner).spef
	)

	# the views read the blocks' hand-off Liberty
	sed -E 's#[^ {}]*/rcmc_partition_(slow|fast|typ)\.lib#$(abspath $(HANDOFF))/rcmc_partition/rcmc_partition_\1.lib#g' \
	  $(3) > $(HANDOFF_WORK)/$(1)/settings.tcl

	# abstract, with each signal pin's antenna areas, as the flow's views have them
	$(call write_lef,$(HANDOFF_WORK)/$(1)/settings.tcl,$(2)/6_final.odb,$(HANDOFF)/$(1)/$(1).lef,$(LEF_OPTIONS_$(1)) $(if $(5),--block-lef $(5)))
	mv $(HANDOFF)/$(1)/$(1).lef.new $(HANDOFF)/$(1)/$(1).lef

	# Liberty, one corner a session
	$(foreach corner,$(VIEW_CORNERS),FLOW_SETTINGS=$(HANDOFF_WORK)/$(1)/settings.tcl VIEW=$(corner) VIEW_DESIGN=$(2)/6_final.odb \
	  VIEW_PARASITICS=$(HANDOFF)/$(1)/$(1)_$(corner).spef VIEW_FILE=$(HANDOFF)/$(1)/$(1)_$(corner).lib \
	  $(OPENROAD) -exit -no_init -threads 1 flow/abstract.tcl
	)

	# constraints, one mode a session
	$(foreach mode,$(HANDOFF_MODES) view,FLOW_SETTINGS=$(HANDOFF_WORK)/$(1)/settings.tcl SDC_DESIGN=$(2)/6_final.odb SDC_MODE=$(mode) \
	  SDC_FILE=$(if $(filter view,$(mode)),$(HANDOFF_WORK)/$(1)/view.sdc,$(HANDOFF)/$(1)/$(1)_$(mode).sdc) $(OPENROAD) -exit -no_init -threads 1 scripts/handoff_sdc.tcl
	)
endef

# Each view's port arcs beside the routed level's timing at the same corner.
# A corner's table is written even when a port has no arc, and the level then fails.
# $(1) level, $(2) release
define handoff_arcs
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  work=$(HANDOFF_WORK)/$(1)/arcs_$$corner; mkdir -p $$work; \
	  FLOW_SETTINGS=$(HANDOFF_WORK)/$(1)/settings.tcl ARCS_SIDE=routed ARCS_CORNER=$$corner ARCS_WORK=$$work \
	    ARCS_DESIGN=$(2)/6_final.odb ARCS_PARASITICS=$(HANDOFF)/$(1)/$(1)_$$corner.spef ARCS_SDC=$(HANDOFF_WORK)/$(1)/view.sdc ARCS_PORTS='$(HANDOFF_ARCS_$(1))' \
	    $(OPENROAD) -exit -no_init -threads 1 scripts/handoff_arcs.tcl > $$work/routed.log 2>&1 || { status=1; continue; }; \
	  FLOW_SETTINGS=$(HANDOFF_WORK)/$(1)/settings.tcl ARCS_SIDE=view ARCS_CORNER=$$corner ARCS_WORK=$$work \
	    ARCS_VIEW=$(HANDOFF)/$(1)/$(1)_$$corner.lib ARCS_PORTS='$(HANDOFF_ARCS_$(1))' ARCS_TABLE=$(HANDOFF_WORK)/arcs.txt \
	    $(STA) -no_splash -exit scripts/handoff_arcs.tcl > $$work/view.log 2>&1 || status=1; \
	done; \
	test $$status -eq 0 || { echo "$(1): a view or its routed level misses an arc, see $(HANDOFF)/view_arcs.txt"; exit 1; }
endef

# the bad case: the partition's hand-off LEF with one pin moved and one left out
HANDOFF_LEF_CASE = $(CHECKS_WORK)/cases/handoff_lef_bad

.PHONY: handoff handoff-partition handoff-top check-handoff-lef check-handoff-lef-case
handoff:
	rm -rf $(HANDOFF)/rcmc_partition $(HANDOFF)/beryl_rcmc $(HANDOFF_WORK) $(HANDOFF)/view_arcs.txt
	@mkdir -p $(HANDOFF_WORK)
	printf '%-16s %-5s %-22s %-20s %8s %8s %8s\n' level corner port check routed view view-routed > $(HANDOFF_WORK)/arcs.txt
	status=0; \
	$(MAKE) --no-print-directory handoff-partition || status=1; \
	$(MAKE) --no-print-directory handoff-top || status=1; \
	cp $(HANDOFF_WORK)/arcs.txt $(HANDOFF)/view_arcs.txt; \
	$(MAKE) --no-print-directory check-handoff-lef || status=1; \
	test $$status -eq 0

handoff-partition:
	$(call handoff_level,rcmc_partition,$(PARTITION_RELEASE),$(HANDOFF_PARTITION_SETTINGS),$(PARTITION_SIGNOFF))
	$(call handoff_arcs,rcmc_partition,$(PARTITION_RELEASE))

handoff-top: $(HANDOFF_TOP_SETTINGS)
	$(call handoff_level,beryl_rcmc,$(TOP_BIST_RESET),$(HANDOFF_TOP_SETTINGS),$(TOP_SIGNOFF),$(HANDOFF)/rcmc_partition/rcmc_partition.lef)
	$(call handoff_arcs,beryl_rcmc,$(TOP_BIST_RESET))

check-handoff-lef:
	$(PYTHON) scripts/handoff_lef_check.py --level rcmc_partition --lef $(HANDOFF)/rcmc_partition/rcmc_partition.lef \
	  --gds $(HANDOFF)/rcmc_partition/rcmc_partition.gds --odb $(PARTITION_RELEASE)/6_final.odb
	$(PYTHON) scripts/handoff_lef_check.py --level beryl_rcmc --lef $(HANDOFF)/beryl_rcmc/beryl_rcmc.lef \
	  --gds $(HANDOFF)/beryl_rcmc/beryl_rcmc.gds --odb $(TOP_BIST_RESET)/6_final.odb \
	  --block rcmc_partition=$(HANDOFF)/rcmc_partition/rcmc_partition.gds

check-handoff-lef-case:
	@mkdir -p $(HANDOFF_LEF_CASE)
	$(PYTHON) scripts/handoff_lef_check.py --make-bad $(HANDOFF)/rcmc_partition/rcmc_partition.lef \
	  $(HANDOFF_LEF_CASE)/rcmc_partition.lef $(HANDOFF_LEF_CASE)/expected_faults
	$(PYTHON) scripts/handoff_lef_check.py --level rcmc_partition --lef $(HANDOFF_LEF_CASE)/rcmc_partition.lef \
	  --gds $(HANDOFF)/rcmc_partition/rcmc_partition.gds > $(HANDOFF_LEF_CASE)/check.log 2>&1; test $$? -ne 0
	grep 'FAIL$$' $(HANDOFF_LEF_CASE)/check.log | awk -F '  +' '{print $$1}' > $(HANDOFF_LEF_CASE)/failed
	printf 'pins against GDS\nhand-off lef\n' | diff - $(HANDOFF_LEF_CASE)/failed
	while read -r fault; do grep -qF -- "$$fault" $(HANDOFF_LEF_CASE)/check.log || { echo "not reported: $$fault"; exit 1; }; done \
	  < $(HANDOFF_LEF_CASE)/expected_faults

# Drop and current density at 1.25 times each activity's power. Static drop
# and currents are linear in the load currents, so sign-off's figures are
# scaled by 1.25. The top is run again with each partition drawing its own
# run's power for the activity at its supply pins (scripts/ir_em_grid.tcl),
# and once without them. Sign-off's run of the top counts each partition at
# its workload run's power, so scripts/ir_em_report.py compares it with the
# own workload run with the partitions; with a sign-off that counts them at
# 0 W it compares it with the run without them.
IR_EM = $(HANDOFF)/ir_em
PARTITION_BIST ?= $(BIST_OUT)/rcmc_partition
TOP_BIST ?= $(BIST_OUT)/beryl_rcmc
power_watts = $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] / 1e3)' $(1)/report.json)

# $(1) activity, $(2) top's power run, $(3) partition's power run, $(4) partitions drawing (with) or not (without)
define top_grid
	for net in VDD VSS; do \
	  FLOW_SETTINGS=$(HANDOFF_TOP_SETTINGS) GRID_DESIGN=$(TOP_BIST_RESET)/6_final.odb GRID_POWER=$(2)/power/instances.tsv \
	    GRID_BLOCK_POWER="rcmc_partition $(if $(filter with,$(4)),$(call power_watts,$(3)),0)" GRID_NET=$$net \
	    GRID_OUT=$(IR_EM)/beryl_rcmc/$(1)_$(4) \
	    $(OPENROAD) -exit -no_init -threads 1 scripts/ir_em_grid.tcl > $(IR_EM)/beryl_rcmc/$(1)_$(4)_$$net.log 2>&1 || exit 1; \
	done
endef

.PHONY: ir-em
ir-em: $(HANDOFF_TOP_SETTINGS)
	rm -rf $(IR_EM)
	@mkdir -p $(IR_EM)/beryl_rcmc
	$(call top_grid,workload,$(TOP_SIGNOFF),$(PARTITION_SIGNOFF),with)
	$(call top_grid,workload,$(TOP_SIGNOFF),$(PARTITION_SIGNOFF),without)
	$(call top_grid,bist,$(TOP_BIST),$(PARTITION_BIST),with)
	$(call top_grid,bist,$(TOP_BIST),$(PARTITION_BIST),without)
	-$(PYTHON) scripts/current_density.py --db $(PARTITION_RELEASE)/6_final.odb --workload $(PARTITION_SIGNOFF)/ir \
	  --bist $(PARTITION_BIST)/ir --work $(IR_EM)/rcmc_partition > $(IR_EM)/rcmc_partition_current_density.txt 2>&1
	-$(PYTHON) scripts/current_density.py --db $(TOP_BIST_RESET)/6_final.odb --workload $(IR_EM)/beryl_rcmc/workload_with \
	  --bist $(IR_EM)/beryl_rcmc/bist_with --work $(IR_EM)/beryl_rcmc > $(IR_EM)/beryl_rcmc_current_density.txt 2>&1
	$(PYTHON) scripts/ir_em_report.py --partition-odb $(PARTITION_RELEASE)/6_final.odb --top-odb $(TOP_BIST_RESET)/6_final.odb \
	  --partition-workload $(PARTITION_SIGNOFF) --partition-bist $(PARTITION_BIST) \
	  --top-workload $(TOP_SIGNOFF) --top-bist $(TOP_BIST) --top-runs $(IR_EM)/beryl_rcmc \
	  --density rcmc_partition=$(IR_EM)/rcmc_partition_current_density.txt \
	  --density beryl_rcmc=$(IR_EM)/beryl_rcmc_current_density.txt > $(IR_EM)/summary.txt; \
	  status=$$?; cat $(IR_EM)/summary.txt; exit $$status
