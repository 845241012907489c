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
