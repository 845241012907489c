# Release 1.2: the APP timeout register as a functional ECO on the release 1.1 database

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_BUILD := $(ECO)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
SOURCE_FILES := $(shell find rtl tb model tests/cases -type f | sort) design.json

.PHONY: eco-sources eco-synth

# patched copies of the RTL, model, bench and design description
eco-sources:
	@mkdir -p $(STAMPS)
	@$(STAGE) eco_sources $(STAMPS)/eco_sources $(ECO_SRC)/design.json \
	  $(SOURCE_FILES) $(ECO_PATCHES) scripts/eco_sources.sh scripts/eco_design.py \
	  -- scripts/eco_sources.sh $(ECO_SRC)

# the patched RTL through the frozen synthesis script
eco-synth: eco-sources
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# netlist patch on the release 1.1 database
ECO_OLD_NETLIST ?= build/flow/1_2_yosys.v
ECO_NEW_NETLIST ?= $(ECO_BUILD)/1_2_yosys.v
ECO_BASE_ODB ?= build/flow/6_final.odb
ECO_NETLIST := $(ECO)/netlist
ECO_PATTERNS := eco/counterexamples.json

.PHONY: eco-netlist eco-proof

eco-netlist:
	@mkdir -p $(ECO_NETLIST)
	ECO_FROM=$(ECO_BASE_ODB) ECO_DUMP=$(ECO_NETLIST)/base_dump.json \
	  openroad -python -no_init -exit scripts/eco_dump.py
	python3 scripts/eco_netlist.py --old $(ECO_OLD_NETLIST) --new $(ECO_NEW_NETLIST) \
	  --dump $(ECO_NETLIST)/base_dump.json --plan $(ECO_NETLIST)/plan.json --patterns $(ECO_PATTERNS)
	ECO_PLAN=$(ECO_NETLIST)/plan.json ECO_FROM=$(ECO_BASE_ODB) ECO_TO=$(ECO_NETLIST)/eco_netlist.odb \
	  ECO_REPORT=$(ECO_NETLIST)/eco_apply.json openroad -python -no_init -exit scripts/eco_apply.py
	ECO_DB=$(ECO_NETLIST)/eco_netlist.odb ECO_VERILOG=$(ECO_NETLIST)/eco_netlist.v \
	  openroad -no_init -exit scripts/eco_verilog.tcl

# equivalence of the patched database with the patched synthesis, scan_en held low
eco-proof: eco-netlist
	python3 scripts/eco_proof.py --gold $(ECO_NEW_NETLIST) --gate $(ECO_NETLIST)/eco_netlist.v \
	  --work $(ECO_NETLIST)/proof
