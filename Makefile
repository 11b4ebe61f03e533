# Electrum-LRX: top-level targets
SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "make ci        the checks that run on every landing"
	@echo "make bench     the chip testbench on the RTL, every run"
	@echo "make unit      the unit benches of the RTL units"
	@echo "make model     the protocol models (outside CI)"

-include model/model.mk
-include flow/flow.mk

ci:
	python3 scripts/ci.py

bench:
	signoff run signoff/lrx_chip.toml --only lock,design,bench

UNIT_BENCHES := $(wildcard tests/unit/*/Makefile)

unit:
	@test -n "$(UNIT_BENCHES)" || { echo "no unit benches found"; exit 1; }
	@for bench in $(dir $(UNIT_BENCHES)); do $(MAKE) -C $$bench || exit 1; done

.PHONY: help ci bench unit
