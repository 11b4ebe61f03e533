# Labelled pictures of a chip layout from its DEF: the whole die, and close views of a list of cells
# An ECO's make file includes this after flow/flow.mk and sets PICTURE_DEF and CLOSE_CELLS; on its own it is
# run as make -f flow/pictures.mk chip-pictures.

ifndef PLATFORM_DIR
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/flow.mk)
endif

# Labels and highlights need OpenROAD's GUI mode, here on an offscreen display
LABELLED_PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash

PICTURE_DEF ?= $(BUILD)/lrx_chip_feco/final.def
PICTURE_LANE_LEF ?= $(BUILD)/lrx_lane_eco/views/lrx_lane.lef
PICTURE_LEFS ?= $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(SRAM_DIR)/lef/$(SRAM).lef $(PICTURE_LANE_LEF)
PICTURE_PNG ?= $(LRX_ROOT)/runs/lrx_chip_final.png
PICTURE_WIDTH ?= 1600
PICTURE_LOG ?= $(BUILD)/pictures/chip_pictures.log

# Close views: glob patterns on instance names, one window per group of cells within CLOSE_REACH um of each
# other, each at least CLOSE_SIZE um wide; the windows are written beside CLOSE_PNG as _1.png, _2.png and so on
CLOSE_CELLS ?= u_control.u_clocks.u_dac_count_reset_sync.* lrx_feco_* lrx_reset_*_middle lrx_reset_*_north lrx_reset_*_south lrx_sram_trunk2_*
CLOSE_PNG ?= $(LRX_ROOT)/runs/lrx_chip_feco_close.png
CLOSE_REACH ?= 150
CLOSE_SIZE ?= 60
CLOSE_WIDTH ?= 1200

.PHONY: chip-pictures
chip-pictures:
	@test -f $(PICTURE_DEF) || { echo "chip-pictures: no layout at PICTURE_DEF=$(PICTURE_DEF)"; exit 1; }
	mkdir -p $(dir $(PICTURE_LOG)) $(dir $(PICTURE_PNG)) $(dir $(CLOSE_PNG))
	LRX_LEFS="$(PICTURE_LEFS)" LRX_DEF=$(PICTURE_DEF) LRX_PNG=$(PICTURE_PNG) LRX_WIDTH=$(PICTURE_WIDTH) \
	  LRX_SRAM_MASTER=$(SRAM) LRX_LANE_MASTER=lrx_lane \
	  LRX_CLOSE_PATTERNS='$(CLOSE_CELLS)' LRX_CLOSE_PNG=$(CLOSE_PNG) LRX_CLOSE_REACH=$(CLOSE_REACH) \
	  LRX_CLOSE_SIZE=$(CLOSE_SIZE) LRX_CLOSE_WIDTH=$(CLOSE_WIDTH) \
	  $(LABELLED_PICTURE) $(LRX_ROOT)/flow/picture_labels.tcl > $(PICTURE_LOG) 2>&1 || \
	  { tail -5 $(PICTURE_LOG); exit 1; }
	@grep "^picture:" $(PICTURE_LOG)
