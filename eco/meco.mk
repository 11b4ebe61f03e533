# Release 2.1: the sample format select (CONTROL bit 3), built into release 2.0's routed chip by a metal-only
# ECO on its spare cells. rtl/ and tb/ stay release 2.0's; the change is a patch for each, applied here to
# copies in build/meco_src, whose design description names the copies.

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow/flow.mk)

.PHONY: meco-sources

MECO_SRC := $(BUILD)/meco_src
MECO_RTL_PATCH := $(LRX_ROOT)/eco/offset_binary_rtl.patch
MECO_TB_PATCH := $(LRX_ROOT)/eco/offset_binary_tb.patch
MECO_PATCHES := $(MECO_RTL_PATCH) $(wildcard $(MECO_TB_PATCH))

# The copies of rtl/ and tb/ with the patches applied, and the design description that names them
# (design.json with each RTL and bench file moved into build/meco_src). A patch that does not apply cleanly
# fails the target.
meco-sources:
	@rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	@cp -r $(LRX_ROOT)/rtl $(LRX_ROOT)/tb $(MECO_SRC)/
	@for patch in $(MECO_PATCHES); do \
	  patch --quiet --forward --directory=$(MECO_SRC) --strip=1 --no-backup-if-mismatch < $$patch || \
	    { echo "meco-sources: $${patch#$(LRX_ROOT)/} does not apply to rtl/ and tb/"; exit 1; }; \
	done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = ["build/meco_src/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["build/meco_src/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=1)' $(LRX_ROOT)/design.json $(MECO_SRC)/lrx_chip_meco.json
	@echo "meco-sources: $(notdir $(MECO_PATCHES)) applied to copies of rtl/ and tb/ in build/meco_src"
