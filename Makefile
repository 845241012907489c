# bpe build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

export PROJECT_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk

export BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(BUILD)/orfs \
  VERILOG_FILES="$(abspath $(RTL_FILES))"
ORFS_RESULTS := $(BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
STAGE := flow/stage.sh
PYTHON_EXE ?= python3
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
COMMON := flow/config.mk flow/load.tcl constraints/flow.sdc constraints/interfaces.sdc

.PHONY: census synth floorplan place cts route final check early picture unit-picture clock-picture gate-picture eco-picture picture-failures ci clean
.PHONY: do-synth do-floorplan do-macros do-pins do-scan do-pdn do-place do-timing
.PHONY: do-stitch do-tree do-repair do-report do-global_route do-detail_route do-eco do-antenna_probe do-antenna_eco do-final do-final_timing do-gds

# synthesis
synth:
	@mkdir -p $(STAMPS) $(LOGS)
	@$(STAGE) synth $(STAMPS)/synth $(BUILD)/1_synth.odb \
	  $(RTL_FILES) flow/config.mk flow/synth.tcl -- $(MAKE) --no-print-directory do-synth

do-synth:
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/
	cp $(BUILD)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(BUILD)/1_synth_stat.txt

# floorplan, macros, pins, scan flops and power grid
floorplan: synth
	@$(STAGE) floorplan $(STAMPS)/floorplan $(BUILD)/2_1_floorplan.odb \
	  $(STAMPS)/synth $(COMMON) flow/floorplan.tcl -- $(MAKE) --no-print-directory do-floorplan
	@$(STAGE) macros $(STAMPS)/macros $(BUILD)/2_2_macros.odb \
	  $(STAMPS)/floorplan $(COMMON) flow/macros.tcl -- $(MAKE) --no-print-directory do-macros
	@$(STAGE) pins $(STAMPS)/pins $(BUILD)/2_3_pins.odb \
	  $(STAMPS)/macros $(COMMON) flow/pins.tcl -- $(MAKE) --no-print-directory do-pins
	@$(STAGE) scan $(STAMPS)/scan $(BUILD)/2_4_scan.odb \
	  $(STAMPS)/pins $(COMMON) flow/scan.tcl -- $(MAKE) --no-print-directory do-scan
	@$(STAGE) pdn $(STAMPS)/pdn $(BUILD)/2_5_pdn.odb \
	  $(STAMPS)/scan $(COMMON) flow/pdn.tcl -- $(MAKE) --no-print-directory do-pdn

do-floorplan do-macros do-pins do-scan do-pdn:
	$(OPENROAD) flow/$(@:do-%=%).tcl 2>&1 | tee $(LOGS)/$(@:do-%=%).log

# global placement and its timing
place: floorplan
	@$(STAGE) place $(STAMPS)/place $(BUILD)/3_place.odb \
	  $(STAMPS)/pdn $(COMMON) flow/place.tcl -- $(MAKE) --no-print-directory do-place
	@$(STAGE) timing $(STAMPS)/timing $(BUILD)/3_place_timing_bist.rpt \
	  $(STAMPS)/place $(COMMON) flow/timing.tcl constraints/func.sdc constraints/bist.sdc \
	  -- $(MAKE) --no-print-directory do-timing

do-place:
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

do-timing:
	MODE=func $(OPENROAD) flow/timing.tcl 2>&1 | tee $(LOGS)/timing_func.log
	MODE=bist $(OPENROAD) flow/timing.tcl 2>&1 | tee $(LOGS)/timing_bist.log

# scan chains, clock tree, and setup and hold repair
cts: place
	@$(STAGE) stitch $(STAMPS)/stitch $(BUILD)/3_stitch.odb \
	  $(STAMPS)/place $(COMMON) flow/stitch.tcl -- $(MAKE) --no-print-directory do-stitch
	@$(STAGE) tree $(STAMPS)/tree $(BUILD)/4_1_tree.odb \
	  $(STAMPS)/stitch $(COMMON) flow/clock.tcl flow/tree.tcl -- $(MAKE) --no-print-directory do-tree
	@$(STAGE) repair $(STAMPS)/repair $(BUILD)/4_cts.odb \
	  $(STAMPS)/tree $(COMMON) flow/clock.tcl flow/repair.tcl -- $(MAKE) --no-print-directory do-repair
	@$(STAGE) cts_timing $(STAMPS)/cts_timing $(BUILD)/4_cts_timing_func.rpt \
	  $(STAMPS)/repair $(COMMON) flow/clock.tcl flow/report.tcl constraints/func.sdc \
	  -- $(MAKE) --no-print-directory do-report STAGE_NAME=4_cts

do-stitch do-tree do-repair:
	$(OPENROAD) flow/$(@:do-%=%).tcl 2>&1 | tee $(LOGS)/$(@:do-%=%).log

# global and detailed routing, and the last repairs on the routed design
route: cts
	@$(STAGE) global_route $(STAMPS)/global_route $(BUILD)/5_1_grt.odb \
	  $(STAMPS)/repair $(COMMON) flow/clock.tcl flow/global_route.tcl \
	  -- $(MAKE) --no-print-directory do-global_route
	@$(STAGE) detail_route $(STAMPS)/detail_route $(BUILD)/5_2_route.odb \
	  $(STAMPS)/global_route $(COMMON) flow/detail_route.tcl \
	  -- $(MAKE) --no-print-directory do-detail_route
	@$(STAGE) eco $(STAMPS)/eco $(BUILD)/5_3_eco.odb \
	  $(STAMPS)/detail_route $(COMMON) flow/extract.tcl flow/eco.tcl \
	  -- $(MAKE) --no-print-directory do-eco ECO_ROUNDS=$(ECO_ROUNDS) ECO_MAX_ROUNDS=$(ECO_MAX_ROUNDS) \
	  ECO_ACCEPT_SETUP=$(ECO_ACCEPT_SETUP) ECO_ACCEPT_HOLD=$(ECO_ACCEPT_HOLD)

# Three rounds, each judged on a fresh extraction, since one round's hold repair was judged on estimates
# for the nets it changed, and left -0.13 ns. The third catches detours that the second round's routes
# make: a nand3_1 rerouted around an SRAM row drove 143 fF, and setup fell from +0.364 ns as judged to
# +0.088 ns. The rounds after them go on until one passes the last routes on, since a round's own
# repairs are judged on global routes; the stage fails if none has by the last. The counts and margins
# are part of the stage's command, so that a change redoes the stage. Make exports command-line
# variables to the recipe, so the set rounds unset the margins, which would otherwise pass a third
# round's routes on before its repairs.
ECO_ROUNDS := 3
ECO_MAX_ROUNDS := 6
ECO_ACCEPT_SETUP := 0.32
ECO_ACCEPT_HOLD := 0.05
do-eco:
	STAGE_NAME=5_2_route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_2_route_extract.log
	from=5_2_route; \
	for round in $$(seq 1 $(ECO_MAX_ROUNDS)); do \
	  to=5_3_eco_$$round; \
	  accept=""; \
	  [ $$round -gt $(ECO_ROUNDS) ] && accept="ECO_ACCEPT_SETUP=$(ECO_ACCEPT_SETUP) ECO_ACCEPT_HOLD=$(ECO_ACCEPT_HOLD)"; \
	  env -u ECO_ACCEPT_SETUP -u ECO_ACCEPT_HOLD $$accept ECO_FROM=$$from ECO_TO=$$to $(OPENROAD) flow/eco.tcl 2>&1 \
	    | tee $(LOGS)/eco_$$round.log; \
	  if grep -q -E '^ECO: (nothing to repair|routes accepted)' $(LOGS)/eco_$$round.log; then \
	    cp $(BUILD)/$$to.odb $(BUILD)/5_3_eco.odb; \
	    echo "eco: round $$round passes the routes on"; \
	    exit 0; \
	  fi; \
	  STAGE_NAME=$$to $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/$${to}_extract.log; \
	  from=$$to; \
	done; \
	echo "eco: FAIL, no round passed the routes on in $(ECO_MAX_ROUNDS) rounds"; \
	exit 1

do-global_route do-detail_route:
	$(OPENROAD) flow/$(@:do-%=%).tcl 2>&1 | tee $(LOGS)/$(@:do-%=%).log

do-final:
	FINAL_FROM=5_4_antenna FINAL_TO=6_final $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

# A probe GDS of the ECO's database for the stricter antenna deck, whose flagged gates get diodes in the
# next stage. The deck fails on any violation, so only a count of them lets the probe pass.
PROBE := 5_3_probe
do-antenna_probe:
	FINAL_FROM=5_3_eco FINAL_TO=$(PROBE) $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/antenna_probe.log
	FINAL_TO=$(PROBE) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOGS)/antenna_probe_gds.log
	scripts/check_antenna_strict.sh $(BUILD)/$(PROBE).gds $(BUILD)/$(PROBE)_antenna > $(LOGS)/antenna_probe_strict.log 2>&1 || true
	tail -3 $(LOGS)/antenna_probe_strict.log
	grep -q -E '^check_antenna_strict: (PASS|FAIL, [0-9]+ violations in)' $(LOGS)/antenna_probe_strict.log

do-antenna_eco:
	ANTENNA_FROM=5_3_eco ANTENNA_TO=5_4_antenna ANTENNA_GDS=$(BUILD)/$(PROBE).gds \
	  ANTENNA_REPORT=$(BUILD)/$(PROBE)_antenna/antenna.lyrdb PYTHON_EXE=$(PYTHON_EXE) \
	  $(OPENROAD) flow/antenna_eco.tcl 2>&1 | tee $(LOGS)/antenna_eco.log

# final database, netlist, GDS and timing report
final: route
	@$(STAGE) antenna_probe $(STAMPS)/antenna_probe $(BUILD)/$(PROBE)_antenna/antenna.lyrdb \
	  $(STAMPS)/eco $(COMMON) flow/clock.tcl flow/final.tcl flow/gds.py scripts/check_antenna_strict.sh \
	  -- $(MAKE) --no-print-directory do-antenna_probe
	@$(STAGE) antenna_eco $(STAMPS)/antenna_eco $(BUILD)/5_4_antenna.odb \
	  $(STAMPS)/antenna_probe $(COMMON) flow/antenna_eco.tcl scripts/antenna_sinks.py scripts/check_port_route.py \
	  -- $(MAKE) --no-print-directory do-antenna_eco
	@$(STAGE) final $(STAMPS)/final $(BUILD)/6_final.odb \
	  $(STAMPS)/antenna_eco $(COMMON) flow/clock.tcl flow/final.tcl -- $(MAKE) --no-print-directory do-final
	@$(STAGE) gds $(STAMPS)/gds $(BUILD)/6_final.gds \
	  $(STAMPS)/final flow/config.mk flow/gds.py -- $(MAKE) --no-print-directory do-gds
	@$(STAGE) final_timing $(STAMPS)/final_timing $(BUILD)/6_final_timing_func.rpt \
	  $(STAMPS)/final $(COMMON) flow/clock.tcl flow/extract.tcl flow/report.tcl constraints/func.sdc \
	  -- $(MAKE) --no-print-directory do-final_timing

do-final_timing:
	STAGE_NAME=6_final $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/6_final_extract.log
	$(MAKE) --no-print-directory do-report STAGE_NAME=6_final

do-gds:
	$(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOGS)/gds.log

REPORT_MODE ?= func
do-report:
	STAGE_NAME=$(STAGE_NAME) MODE=$(REPORT_MODE) $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/$(STAGE_NAME)_timing_$(REPORT_MODE).log

# floorplan and scan targets on the placed database
check: place
	openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# sign-off of constraints and taps before routing
early: place
	signoff run signoff/bpe.toml --early $(BUILD)/3_place.odb --out $(BUILD)/signoff_early

# layout picture of the placed design
picture: place
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/3_place.odb $(BUILD)/layout.png

# Cells coloured by design unit, the clock tree, and the flops coloured by clock gate, from any database
# after the clock tree (ODB=).
ODB ?= $(BUILD)/6_final.odb
unit-picture:
	$(PYTHON_EXE) scripts/unit_picture.py $(ODB) build/unit_picture.png

clock-picture:
	$(PYTHON_EXE) scripts/clock_picture.py $(ODB) build/clock_picture.png

gate-picture:
	$(PYTHON_EXE) scripts/gate_picture.py $(ODB) build/gate_picture.png

# Added cells, rerouted nets and removed cells of an ECO on its database, from the list of their names
# (LIST=). The removed cells' sites are drawn when the database before the ECO is given (BEFORE=).
LIST ?= build/eco_changes.json
eco-picture:
	$(PYTHON_EXE) scripts/eco_picture.py $(ODB) $(LIST) build/eco_picture.png $(BEFORE)

# Show that the unit, clock and gate pictures refuse a renamed unit, flattened names, a database without
# clock nets and one without clock gates, and that the ECO picture refuses a cell or net that the database
# does not hold. The ECO cases name the antenna diodes of the release 1.1 database.
PICTURE_WORK := build/picture_work
picture-failures:
	@mkdir -p $(PICTURE_WORK)
	@failed=""; \
	dump=$(PICTURE_WORK)/$$(basename $(ODB) .odb)_picture.json; \
	openroad -python -no_init -no_splash scripts/picture_dump.py $(ODB) $$dump > $(PICTURE_WORK)/dump.log; \
	for case in angle:unit bist:unit flat:unit unclocked:clock flat:gate ungated:gate; do \
	  mode=$${case%%:*}; script=$${case#*:}_picture; \
	  python3 tests/cases/picture_renamed.py $$mode $$dump $(PICTURE_WORK)/$$mode.json; \
	  if $(PYTHON_EXE) scripts/$$script.py $(PICTURE_WORK)/$$mode.json $(PICTURE_WORK)/$$mode.png \
	      > $(PICTURE_WORK)/$${mode}_$$script.log 2>&1; then \
	    echo "$$mode, $$script: passed where it should have failed"; failed="$$failed $$mode"; \
	  else \
	    grep FAIL $(PICTURE_WORK)/$${mode}_$$script.log; echo "$$mode, $$script: failed as it should"; \
	  fi; \
	done; \
	for case in unknown_cell:antenna_strict_11 unknown_net:net99999; do \
	  mode=$${case%%:*}; name=$${case#*:}; \
	  if $(PYTHON_EXE) scripts/eco_picture.py $(ODB) tests/eco_picture/$$mode.json $(PICTURE_WORK)/$$mode.png \
	      > $(PICTURE_WORK)/$$mode.log 2>&1; then \
	    echo "$$mode: passed where it should have failed"; failed="$$failed $$mode"; \
	  elif grep -q "FAIL.*$$name" $(PICTURE_WORK)/$$mode.log; then \
	    grep FAIL $(PICTURE_WORK)/$$mode.log; echo "$$mode: failed as it should"; \
	  else \
	    grep FAIL $(PICTURE_WORK)/$$mode.log || true; echo "$$mode: failed without naming $$name"; failed="$$failed $$mode"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "picture-failures: FAIL ($$failed )"; exit 1; fi; \
	echo "picture-failures: every picture refused every bad input"

# Census of the load conditions before any new gate: every flip-flop of the synthesized RTL by its enable,
# the enable's duty in the workload and the power virus, and the clock power that a gate would save on a
# routed database of the previous release (CENSUS_ODB with its typical SPEF, CENSUS_SPEF).
CENSUS := build/census
CENSUS_ODB ?= $(BUILD)/6_final.odb
CENSUS_SPEF ?= build/views/bpe_typ_1p20V_25C.spef
CENSUS_RECORD ?= $(CENSUS)/census.rst
census: synth
	@mkdir -p $(CENSUS)
	python3 scripts/census/groups.py --rtlil $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil \
	  --work $(CENSUS)/work --out $(CENSUS)/groups.json 2>&1 | tee $(CENSUS)/groups.log
	scripts/census/duty.sh $(CENSUS)/work/probes.v $(CENSUS)/duty 2>&1 | tee $(CENSUS)/duty.log
	CENSUS_ODB=$(CENSUS_ODB) CENSUS_SPEF=$(CENSUS_SPEF) CENSUS_POWER=$(CENSUS)/power.json \
	  openroad -no_init -exit -threads 2 scripts/census/power.tcl 2>&1 | tee $(CENSUS)/power.log
	python3 scripts/census/table.py --groups $(CENSUS)/groups.json --power $(CENSUS)/power.json \
	  --workload $(CENSUS)/duty/workload.saif --virus $(CENSUS)/duty/power_virus.saif \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --out $(CENSUS)/census.json --rst $(CENSUS_RECORD) 2>&1 | tee $(CENSUS)/table.log

# checks run on every landing
ci:
	python3 -m pytest -q tests/model tests/cases_test.py tests/netlist_checks_test.py tests/antenna_check_test.py tests/model_check_test.py tests/model_derates_test.py tests/eco_netlist_test.py tests/eco_tools_test.py
	tests/unit/latency_run.sh
	tests/unit/lanes4_run.sh
	tests/unit/csr_reset_run.sh
	tests/unit/port_timing_run.sh
	signoff run signoff/bpe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory early

clean:
	rm -rf $(BUILD)
include scripts/checks.mk
include scripts/views.mk
include scripts/lockstep.mk

# run a Tcl script in openroad with the flow's settings, for a look at a stage's database
tcl:
	$(OPENROAD) $(SCRIPT)
