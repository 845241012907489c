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

ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs

# Netlist patch on the release 1.1 database, proved against the patched synthesis with scan_en held
# low before any layout step. The stage writes the patched database where the layout stages read it.
ECO_OLD_NETLIST ?= $(BUILD)/1_2_yosys.v
ECO_NEW_NETLIST ?= $(ECO_BUILD)/1_2_yosys.v
ECO_BASE_ODB ?= $(BUILD)/6_final.odb
ECO_NETLIST := $(ECO)/netlist
ECO_PATTERNS := eco/counterexamples.json

.PHONY: eco-netlist eco-proof do-eco_netlist

eco-netlist: eco-synth final
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@$(STAGE) eco_netlist $(ECO_STAMPS)/eco_netlist $(ECO_BUILD)/7_1_netlist.odb \
	  $(ECO_BUILD)/stamps/synth $(STAMPS)/final scripts/eco_dump.py scripts/eco_netlist.py scripts/eco_apply.py \
	  scripts/eco_verilog.tcl scripts/eco_proof.py $(ECO_PATTERNS) -- $(MAKE) --no-print-directory do-eco_netlist

do-eco_netlist:
	@mkdir -p $(ECO_NETLIST)
	ECO_FROM=$(ECO_BASE_ODB) ECO_DUMP=$(ECO_NETLIST)/base_dump.json \
	  openroad -python -no_init -exit scripts/eco_dump.py 2>&1 | tee $(ECO_LOGS)/eco_dump.log
	python3 scripts/eco_netlist.py --old $(ECO_OLD_NETLIST) --new $(ECO_NEW_NETLIST) \
	  --dump $(ECO_NETLIST)/base_dump.json --plan $(ECO_NETLIST)/plan.json --patterns $(ECO_PATTERNS) \
	  2>&1 | tee $(ECO_LOGS)/eco_plan.log
	ECO_PLAN=$(ECO_NETLIST)/plan.json ECO_FROM=$(ECO_BASE_ODB) ECO_TO=$(ECO_NETLIST)/eco_netlist.odb \
	  ECO_REPORT=$(ECO_NETLIST)/eco_apply.json openroad -python -no_init -exit scripts/eco_apply.py \
	  2>&1 | tee $(ECO_LOGS)/eco_apply.log
	ECO_DB=$(ECO_NETLIST)/eco_netlist.odb ECO_VERILOG=$(ECO_NETLIST)/eco_netlist.v \
	  openroad -no_init -exit scripts/eco_verilog.tcl 2>&1 | tee $(ECO_LOGS)/eco_verilog.log
	python3 scripts/eco_proof.py --gold $(ECO_NEW_NETLIST) --gate $(ECO_NETLIST)/eco_netlist.v \
	  --work $(ECO_NETLIST)/proof 2>&1 | tee $(ECO_LOGS)/eco_proof.log
	cp $(ECO_NETLIST)/eco_netlist.odb $(ECO_BUILD)/7_1_netlist.odb

# the proof alone, on the last patched database
eco-proof:
	python3 scripts/eco_proof.py --gold $(ECO_NEW_NETLIST) --gate $(ECO_NETLIST)/eco_netlist.v \
	  --work $(ECO_NETLIST)/proof

# The ECO's layout stages work on a copy of the release 1.1 final database in $(ECO_BUILD). The routed
# result is named as the frozen flow's ECO output, so that the frozen antenna, final, GDS and timing
# stages run on it unchanged.
START_BUILD ?= $(BUILD)
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) STAMPS=$(ECO_STAMPS) LOGS=$(ECO_LOGS) START_BUILD=$(START_BUILD)
ECO_COMMON := $(COMMON) eco/eco_lib.tcl

.PHONY: eco-layout eco-final do-eco_place do-eco_route

eco-layout: eco-netlist
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@$(STAGE) eco_place $(ECO_STAMPS)/eco_place $(ECO_BUILD)/7_2_place.odb \
	  $(ECO_STAMPS)/eco_netlist $(ECO_COMMON) eco/place.tcl -- $(ECO_MAKE) do-eco_place
	@$(STAGE) eco_route $(ECO_STAMPS)/eco_route $(ECO_BUILD)/5_3_eco.odb \
	  $(ECO_STAMPS)/eco_place $(STAMPS)/final_timing $(ECO_COMMON) eco/route.tcl scripts/eco_spef.py \
	  scripts/check_port_route.py scripts/check_net_route.py -- $(ECO_MAKE) do-eco_route

do-eco_place:
	ECO_START=$(START_BUILD)/6_final.odb ECO_FROM=7_1_netlist ECO_TO=7_2_place $(OPENROAD) eco/place.tcl 2>&1 | tee $(ECO_LOGS)/eco_place.log

do-eco_route:
	ECO_START=$(START_BUILD)/6_final.odb ECO_SPEF_DIR=$(START_BUILD) ECO_FROM=7_2_place ECO_TO=5_3_eco PYTHON_EXE=$(PYTHON_EXE) \
	  $(OPENROAD) eco/route.tcl 2>&1 | tee $(ECO_LOGS)/eco_route.log

# the frozen flow's last stages on the ECO's database
eco-final: eco-layout
	@$(STAGE) antenna_probe $(ECO_STAMPS)/antenna_probe $(ECO_BUILD)/$(PROBE)_antenna/antenna.lyrdb \
	  $(ECO_STAMPS)/eco_route $(COMMON) flow/clock.tcl flow/final.tcl flow/gds.py scripts/check_antenna_strict.sh \
	  -- $(ECO_MAKE) do-antenna_probe
	@$(STAGE) antenna_eco $(ECO_STAMPS)/antenna_eco $(ECO_BUILD)/5_4_antenna.odb \
	  $(ECO_STAMPS)/antenna_probe $(COMMON) flow/antenna_eco.tcl scripts/antenna_sinks.py scripts/check_port_route.py \
	  -- $(ECO_MAKE) do-antenna_eco
	@$(STAGE) final $(ECO_STAMPS)/final $(ECO_BUILD)/6_final.odb \
	  $(ECO_STAMPS)/antenna_eco $(COMMON) flow/clock.tcl flow/final.tcl -- $(ECO_MAKE) do-final
	@$(STAGE) gds $(ECO_STAMPS)/gds $(ECO_BUILD)/6_final.gds \
	  $(ECO_STAMPS)/final flow/config.mk flow/gds.py -- $(ECO_MAKE) do-gds
	@$(STAGE) final_timing $(ECO_STAMPS)/final_timing $(ECO_BUILD)/6_final_timing_func.rpt \
	  $(ECO_STAMPS)/final $(COMMON) flow/clock.tcl flow/extract.tcl flow/report.tcl constraints/func.sdc \
	  -- $(ECO_MAKE) do-final_timing
