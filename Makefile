SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# DESIGN
# design.json lists the RTL in dependency order.
TOP := dunstable_ofdm
PARAMETERS := BFLY_WIDTH=16
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk

.PHONY: synth cases test ci eqcheck early

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# TEST CASES
cases:
	python3 model/gen_cases.py

# CHECKS
test:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff-bench

ci: test

eqcheck: eqcheck-run

# Constraints on the synthesized netlist. The layout flow can point EARLY_INPUT at a placed DEF,
# which adds the tap rule.
EARLY_INPUT ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_INPUT)
