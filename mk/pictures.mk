# Pictures of each level's released database, reduced for the repository and
# named by the variant; the partition's also shows its north edge, with the
# input diodes highlighted.
# The databases are read where they stand and are no prerequisite, since
# their rules would start the flow. The top's release 1.1 is variant
# VARIANT_eco2_ant, release 1.2 its ECO VARIANT_eco2_ant_tdo, and the
# partition's release VARIANT_eco2.
PICTURES = runs/images
PICTURES_WORK = build/pictures
PICTURE_COLORS = 24

define pictures
	@test -f $(1) || { echo "$(1) not found"; exit 1; }
	@mkdir -p $(PICTURES_WORK)/$(2)
	PICTURE_DESIGN=$(1) PICTURE_DIR=$(PICTURES_WORK)/$(2) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit flow/pictures.tcl
	for view in placement routed north_edge; do \
	  test -f $(PICTURES_WORK)/$(2)/$(2)_$$view.png || continue; \
	  convert $(PICTURES_WORK)/$(2)/$(2)_$$view.png +dither -colors $(PICTURE_COLORS) -strip $(PICTURES)/$(2)_$(3)_$$view.png; \
	done
endef

.PHONY: pictures-partition pictures-top
pictures-partition:
	$(call pictures,$(PARTITION_RELEASE)/6_final.odb,rcmc_partition,$(PARTITION_RELEASE_VARIANT))

pictures-top:
	$(call pictures,$(TOP_RELEASE)/6_final.odb,beryl_rcmc,$(TOP_RELEASE_VARIANT))
	$(call pictures,$(TOP_ECO)/6_final.odb,beryl_rcmc,$(TOP_ECO_VARIANT))
	$(call pictures,$(TOP_BIST_RESET)/6_final.odb,beryl_rcmc,$(TOP_BIST_VARIANT))

# Standard cells by class, placed and final, at both levels and for the whole
# design, placed in each level's flow variant and final in its release.
COUNT_TOP_VARIANT ?= $(VARIANT)
COUNT_TOP_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/beryl_rcmc/$(COUNT_TOP_VARIANT)

.PHONY: cell-count
cell-count:
	COUNT_PARTITION_PLACED=$(PARTITION_RESULTS)/3_place.odb COUNT_TOP_PLACED=$(COUNT_TOP_RESULTS)/3_place.odb \
	  COUNT_PARTITION_FINAL=$(PARTITION_RELEASE)/6_final.odb COUNT_TOP_FINAL=$(COUNT_TOP_RESULTS)_eco2_ant_tdo_bist/6_final.odb \
	  $(OPENROAD) -exit -no_init scripts/cell_count.tcl

# The TAP's corner of the strip before and after release 1.2's ECO, with the
# ECO's cells and routed nets highlighted
ECO_PICTURE_CELLS = u_test.u_tap.jtag_tdo$$_DFF_NN0_ u_test.u_tap.jtag_tdo_en$$_DFF_NN0_ tdo_enable_0 tdo_enable_1 tdo_enable_2 tdo_enable_3 output329
ECO_PICTURE_NETS = jtag_tdo_en tdo_enable_net_0 tdo_enable_net_1 tdo_enable_net_2 tdo_enable_net_3 tdo_enable_net_4 net14446 \
  u_test.u_tap.state\[13\] u_test.u_tap.state\[2\] u_test.u_tap.tap_rst_n

define eco_picture
	PICTURE_DESIGN=$(1)/6_final.odb PICTURE_PORT=jtag_tdo PICTURE_MARGIN=60 PICTURE_CELLS='$(ECO_PICTURE_CELLS)' \
	  PICTURE_NETS='$(ECO_PICTURE_NETS)' PICTURE_RESOLUTION=0.1 PICTURE_FILE=$(PICTURES_WORK)/$(2)_tap.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit $(TDO_ENABLE)/picture.tcl
	convert $(PICTURES_WORK)/$(2)_tap.png +dither -colors $(PICTURE_COLORS) -strip $(PICTURES)/beryl_rcmc_$(2)_tap.png
endef

.PHONY: pictures-eco
pictures-eco:
	@mkdir -p $(PICTURES_WORK)
	$(call eco_picture,$(TOP_RELEASE),$(TOP_RELEASE_VARIANT))
	$(call eco_picture,$(TOP_ECO),$(TOP_ECO_VARIANT))

# The TAP's and the BIST controller's corner of the strip after and before
# release 1.3's ECO, on the area of the new cells, with the ECO's cells and
# routed nets highlighted
define bist_picture
	PICTURE_DESIGN=$(1)/6_final.odb PICTURE_CHANGES=$(TOP_BIST_RESET)/bist_reset_changes.txt PICTURE_MARGIN=30 \
	  PICTURE_AREA_FILE=$(PICTURES_WORK)/bist_reset_area.txt \
	  PICTURE_RESOLUTION=0.1 PICTURE_FILE=$(PICTURES_WORK)/$(2)_test_corner.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit $(BIST_RESET)/picture.tcl
	convert $(PICTURES_WORK)/$(2)_test_corner.png +dither -colors $(PICTURE_COLORS) -strip $(PICTURES)/beryl_rcmc_$(2)_test_corner.png
endef

.PHONY: pictures-bist-reset
pictures-bist-reset:
	@mkdir -p $(PICTURES_WORK)
	rm -f $(PICTURES_WORK)/bist_reset_area.txt
	$(call bist_picture,$(TOP_BIST_RESET),$(TOP_BIST_VARIANT))
	$(call bist_picture,$(TOP_ECO),$(TOP_ECO_VARIANT))
