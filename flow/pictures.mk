# Labelled pictures of a chip layout from its DEF: the whole die, and close views of a list of cells
# Run as make -f flow/pictures.mk chip-pictures after make signoff; PICTURE_DEF and CLOSE_CELLS name another
# layout and other cells.

ifndef PLATFORM_DIR
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/flow.mk)
endif

# Labels and highlights need OpenROAD's GUI mode, here on an offscreen display
LABELLED_PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash

PICTURE_DEF ?= $(BUILD)/lrx_chip/final.def
PICTURE_LANE_LEF ?= $(BUILD)/lrx_lane/views/lrx_lane.lef
PICTURE_LEFS ?= $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(SRAM_DIR)/lef/$(SRAM).lef $(PICTURE_LANE_LEF)
PICTURE_PNG ?= $(LRX_ROOT)/runs/lrx_chip_final.png
PICTURE_WIDTH ?= 1600
PICTURE_LOG ?= $(BUILD)/pictures/chip_pictures.log

# Close views: glob patterns on instance names, one window per group of cells within CLOSE_REACH um of each
# other, each at least CLOSE_SIZE um wide; the windows are written beside CLOSE_PNG as _1.png, _2.png and so on
CLOSE_CELLS ?= lrx_spare05_*
CLOSE_PNG ?= $(LRX_ROOT)/runs/lrx_chip_spare_close.png
CLOSE_REACH ?= 150
CLOSE_SIZE ?= 60
CLOSE_WIDTH ?= 1200
# CLOSE_FANOUT=1 adds each matched cell's fan-out through buffers and inverters to the first other cells
CLOSE_FANOUT ?= 0

.PHONY: chip-pictures
chip-pictures:
	@test -f $(PICTURE_DEF) || { echo "chip-pictures: no layout at PICTURE_DEF=$(PICTURE_DEF)"; exit 1; }
	mkdir -p $(dir $(PICTURE_LOG)) $(dir $(PICTURE_PNG)) $(dir $(CLOSE_PNG))
	LRX_LEFS="$(PICTURE_LEFS)" LRX_DEF=$(PICTURE_DEF) LRX_PNG=$(PICTURE_PNG) LRX_WIDTH=$(PICTURE_WIDTH) \
	  LRX_SRAM_MASTER=$(SRAM) LRX_LANE_MASTER=lrx_lane \
	  LRX_CLOSE_PATTERNS='$(CLOSE_CELLS)' LRX_CLOSE_PNG=$(CLOSE_PNG) LRX_CLOSE_REACH=$(CLOSE_REACH) \
	  LRX_CLOSE_SIZE=$(CLOSE_SIZE) LRX_CLOSE_WIDTH=$(CLOSE_WIDTH) LRX_CLOSE_FANOUT=$(CLOSE_FANOUT) \
	  $(LABELLED_PICTURE) $(LRX_ROOT)/flow/picture_labels.tcl > $(PICTURE_LOG) 2>&1 || \
	  { tail -5 $(PICTURE_LOG); exit 1; }
	@grep "^picture:" $(PICTURE_LOG)
