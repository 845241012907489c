# Own sign-off checks on the layout

CONFIG := bpe
FINAL_DIR := $(BUILD)
DESIGN_JSON := design.json
SIGNOFF_OUT := build/signoff
CHECKS_OUT := build/checks
POWER_WORK := build/power
FINAL_ODB := $(FINAL_DIR)/6_final.odb
FINAL_NETLIST := $(FINAL_DIR)/6_final.v
FINAL_DEF := $(FINAL_DIR)/6_final.def
FINAL_GDS := $(FINAL_DIR)/6_final.gds
IR_MAPS := $(CHECKS_OUT)/ir_maps
CHECK_ENV := BUILD=$(FINAL_DIR) ODB=$(FINAL_ODB) SIGNOFF_OUT=$(SIGNOFF_OUT) DESIGN_JSON=$(DESIGN_JSON)
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 6
OWN_CHECKS := skew utilization power ir-maps scan-shift reset-x sram-observe antenna-strict model
MODEL_OUT := $(CHECKS_OUT)/model
MODELS = --model slow=views/$(CONFIG)_$(SLOW).lib --model fast=views/$(CONFIG)_$(FAST).lib
SIGNOFF_TARGETS := $(OWN_CHECKS:%=check-%) bist-final activity

.PHONY: signoff signoff-config $(OWN_CHECKS:%=check-%) check-failures check-failures-config
.PHONY: check-model-failure clock-power place-power

# Power of both workloads on the placed design, with parasitics estimated from placement and an ideal
# clock, to judge the clock gates before the tree. Only the ratio and the difference between two
# placements mean something here.
PLACE_POWER := $(BUILD)/place_power
place-power: place
	@mkdir -p $(PLACE_POWER)
	echo 'read_db $(BUILD)/3_place.odb; write_verilog $(PLACE_POWER)/3_place.v' > $(PLACE_POWER)/netlist.tcl
	openroad -no_init -exit $(PLACE_POWER)/netlist.tcl > $(PLACE_POWER)/netlist.log 2>&1
	ODB=$(BUILD)/3_place.odb SPEF=$(PLACE_POWER)/none.spef WORK_DIR=$(PLACE_POWER) DESIGN_JSON=design.json BUILD_UNOPTIMIZED=1 \
	  scripts/check_power.sh $(PLACE_POWER)/3_place.v 2>&1 | tee $(PLACE_POWER)/power.log

# Run both corners, each in a session of its own, even when the first fails. The limits are the release
# targets at each corner.
SKEW_LIMIT_slow ?= 0.45
SKEW_LIMIT_fast ?= 0.25
check-skew:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	for corner in slow fast; do \
	  limit=$(SKEW_LIMIT_slow); [ $$corner = fast ] && limit=$(SKEW_LIMIT_fast); \
	  $(CHECK_ENV) CORNER=$$corner SKEW_LIMIT=$$limit timeout 1800 openroad -no_init -exit -threads 2 scripts/check_skew.tcl 2>&1 \
	    | tee $(CHECKS_OUT)/skew_$$corner.log || status=1; \
	done; \
	exit $$status

check-utilization:
	@mkdir -p $(CHECKS_OUT)
	$(CHECK_ENV) timeout 600 openroad -no_init -exit scripts/check_utilization.tcl 2>&1 | tee $(CHECKS_OUT)/utilization.log

check-power:
	@mkdir -p $(CHECKS_OUT)
	$(CHECK_ENV) WORK_DIR=$(POWER_WORK) scripts/check_power.sh $(FINAL_NETLIST) 2>&1 | tee $(CHECKS_OUT)/power.log

# Split the clock group of signoff's power by part, master and tree level, with the clock gates'
# enable duties. It reads the activity that check-power leaves and signoff's typical parasitics, and
# is no part of make signoff.
clock-power:
	@mkdir -p $(CHECKS_OUT)/clock_power
	$(CHECK_ENV) SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef SAIF=$(POWER_WORK)/power_virus.saif \
	  WORKLOAD_SAIF=$(POWER_WORK)/workload.saif OUT=$(CHECKS_OUT)/clock_power \
	  timeout 1800 openroad -no_init -exit -threads 2 scripts/clock_power.tcl 2>&1 | tee $(CHECKS_OUT)/clock_power/clock_power.log

# The maps take the power virus's activity that check-power leaves. A VDD pin off every strap must
# fail the tap check (check-failures).
check-ir-maps:
	@mkdir -p $(CHECKS_OUT)
	$(CHECK_ENV) ACTIVITY=$(POWER_WORK)/power_virus.saif $(PYTHON_EXE) scripts/ir_maps.py $(IR_MAPS) 2>&1 | tee $(CHECKS_OUT)/ir_maps.log

check-scan-shift:
	@mkdir -p $(CHECKS_OUT)
	WORK_DIR=$(CHECKS_OUT)/scan_shift scripts/check_scan_shift.sh $(FINAL_NETLIST) 2>&1 | tee $(CHECKS_OUT)/scan_shift.log

check-reset-x:
	@mkdir -p $(CHECKS_OUT)
	WORK_DIR=$(CHECKS_OUT)/reset_x DESIGN_JSON=$(DESIGN_JSON) SYNTH_NETLIST=$(FINAL_DIR)/1_2_yosys.v \
	  scripts/check_reset_x.sh $(FINAL_NETLIST) 2>&1 | tee $(CHECKS_OUT)/reset_x.log

# The stricter antenna deck takes about 12 minutes on one core and 2.5 GB on the final GDS.
check-antenna-strict:
	@mkdir -p $(CHECKS_OUT)
	scripts/check_antenna_strict.sh $(FINAL_GDS) $(CHECKS_OUT)/antenna_strict 2>&1 | tee $(CHECKS_OUT)/antenna_strict.log

check-sram-observe:
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/check_sram_observe.py $(FINAL_NETLIST) 2>&1 | tee $(CHECKS_OUT)/sram_observe.log

# Time every port through the configuration's committed models and flat at each corner, and fail
# beyond 20 ps.
check-model:
	@mkdir -p $(CHECKS_OUT)
	$(CHECK_ENV) $(PYTHON_EXE) scripts/check_model.py --out $(MODEL_OUT) $(MODELS) 2>&1 | tee $(CHECKS_OUT)/model.log

# A slow model whose LLR valid delay is a quarter too long must fail on that port.
check-model-failure:
	$(CHECK_ENV) SLOW_MODEL=views/$(CONFIG)_$(SLOW).lib scripts/check_model_failure.sh $(CHECKS_OUT)

# Build the database and the views, then run signoff and every own check, and fail at the end if any
# failed. The checks read the flow's final files and signoff's parasitics, so the flow runs once, here.
# The views come before signoff, which compares the committed ones with them. Each check runs even when
# an earlier one failed.
signoff: final
	@$(MAKE) --no-print-directory views
	@start=$$(date +%s); \
	status=0; \
	$(MAKE) --no-print-directory signoff-config || status=1; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) min after the views"; \
	exit $$status

# signoff and every own check, with a result line for each in the checks folder
signoff-config:
	@mkdir -p $(CHECKS_OUT)
	@results=$(CHECKS_OUT)/signoff_results.txt; \
	rm -f $$results; \
	failed=""; \
	for file in $(FINAL_ODB) $(FINAL_NETLIST) $(FINAL_GDS); do \
	  [ -f $$file ] || { echo "signoff: $$file is missing"; failed="$$failed inputs"; }; \
	done; \
	echo "signoff: running signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)"; \
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 \
	  | tee $(CHECKS_OUT)/signoff.log || failed="$$failed signoff"; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(CHECKS_OUT)/signoff.log | tail -1 || true); \
	for target in $(SIGNOFF_TARGETS); do \
	  check=$${target#check-}; \
	  echo "signoff: running $$target"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$check"; \
	  echo "signoff: $$target took $$(( $$(date +%s) - start )) s"; \
	done; \
	{ \
	  echo "verdict $${verdict:-no verdict}"; \
	  for check in inputs signoff $(SIGNOFF_TARGETS:check-%=%); do \
	    case " $$failed " in *" $$check "*) echo "$$check FAIL" ;; *) echo "$$check PASS" ;; esac; \
	  done; \
	} > $$results; \
	echo; \
	echo "signoff summary of $(CONFIG)"; \
	echo "  signoff run: $${verdict:-no verdict}"; \
	awk '$$1 != "verdict" {printf "  %-14s %s\n", $$1, $$2}' $$results; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL on $(CONFIG) ($$failed )"; exit 1; fi; \
	echo "signoff: every check passed on $(CONFIG)"

# Show that each own check fails on a bad input or a limit that no layout meets.
check-failures: check-failures-config

# A case passes only when the check fails for the reason that the case gives, so that a missing
# input does not pass for a bad one, nor a bad input that could not be written. The cases that draw
# their own GDS or DEF read nothing of the configuration, and the wrong pin of antenna_sinks lies on
# the release 1.1 GDS alone, so these run in bpe only.
check-failures-config:
	@mkdir -p $(CHECKS_OUT)
	@failed=""; \
	expect_failure() { \
	  name=$$1; reason=$$2; shift 2; \
	  log=$(CHECKS_OUT)/$$name.expected_failure.log; \
	  if "$$@" > $$log 2>&1; then \
	    echo "$$name: passed where it should have failed"; failed="$$failed $$name"; \
	  elif grep -Eq -- "$$reason" $$log; then \
	    grep -E -- "$$reason" $$log | tail -1; echo "$$name: failed as it should"; \
	  else \
	    grep FAIL $$log | tail -1 || tail -1 $$log; \
	    echo "$$name: failed, but not with $$reason"; failed="$$failed $$name"; \
	  fi; \
	}; \
	expect_failure skew 'check_skew: [a-z_]+ FAIL skew [0-9.]+ ns, limit 0.010 ns' \
	  env $(CHECK_ENV) CORNER=slow SKEW_LIMIT=0.01 openroad -no_init -exit -threads 2 scripts/check_skew.tcl; \
	expect_failure utilization 'check_utilization: FAIL, [0-9.]+% of the core, limit 20.0%' \
	  env $(CHECK_ENV) UTILIZATION_LIMIT=20 openroad -no_init -exit scripts/check_utilization.tcl; \
	expect_failure power 'check_power: FAIL, the power virus takes [0-9.]+ times .* not more than 100$$' \
	  env $(CHECK_ENV) WORK_DIR=$(POWER_WORK) MIN_RATIO=100 scripts/check_power.sh $(FINAL_NETLIST); \
	expect_failure ir_maps 'ir_maps: FAIL, tests/cases/foreign_activity.saif annotates only' \
	  env $(CHECK_ENV) ACTIVITY=tests/cases/foreign_activity.saif \
	  $(PYTHON_EXE) scripts/ir_maps.py $(CHECKS_OUT)/ir_maps_foreign; \
	expect_failure clock_power 'took (its|their) activity from tests/cases/foreign_activity.saif' \
	  env $(CHECK_ENV) SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  SAIF=tests/cases/foreign_activity.saif WORKLOAD_SAIF=$(POWER_WORK)/workload.saif OUT=$(CHECKS_OUT)/clock_power_foreign \
	  openroad -no_init -exit -threads 2 scripts/clock_power.tcl; \
	printf '%s\n' 'read_db $(FINAL_ODB)' 'set pin [odb::dbBPin_create [[ord::get_db_block] findBTerm VDD]]' \
	  'odb::dbBox_create $$pin [[ord::get_db_tech] findLayer TopMetal1] 0 0 2000 2000' \
	  '$$pin setPlacementStatus FIRM' 'write_db $(CHECKS_OUT)/stray_pin.odb' > $(CHECKS_OUT)/stray_pin.tcl; \
	openroad -no_init -exit $(CHECKS_OUT)/stray_pin.tcl > $(CHECKS_OUT)/stray_pin.log 2>&1 || true; \
	expect_failure ir_maps_tap 'ir_maps: FAIL, pins that feed no grid' \
	  env $(CHECK_ENV) ODB=$(CHECKS_OUT)/stray_pin.odb ACTIVITY=$(POWER_WORK)/power_virus.saif \
	  $(PYTHON_EXE) scripts/ir_maps.py $(CHECKS_OUT)/ir_maps_stray_pin; \
	grep -v '^u_llr_out.entry$$' scripts/reset_x_gated.txt > $(CHECKS_OUT)/reset_x_gated_short.txt; \
	expect_failure reset_x_gated 'reset_x_gated: FAIL, gated flip-flops without a reset that the list does not name: u_llr_out.entry \(364\)' \
	  python3 scripts/reset_x_gated.py $(FINAL_NETLIST) $(CHECKS_OUT)/reset_x_gated_short.txt; \
	$(PYTHON_EXE) tests/cases/antenna_long_wire.py $(CHECKS_OUT)/antenna_long_wire.gds > $(CHECKS_OUT)/antenna_long_wire.log || true; \
	expect_failure antenna_strict 'check_antenna_strict: FAIL, 14 violations' \
	  scripts/check_antenna_strict.sh $(CHECKS_OUT)/antenna_long_wire.gds $(CHECKS_OUT)/antenna_long_wire antenna_case; \
	expect_failure antenna_sinks 'antenna_sinks: FAIL, gates .* reach none of their candidate pins' \
	  $(PYTHON_EXE) scripts/antenna_sinks.py $(FINAL_GDS) tests/cases/antenna_sinks_wrong_pin.txt; \
	$(PYTHON_EXE) tests/cases/trunk_gap.py $(FINAL_DEF) $(CHECKS_OUT)/trunk_gap.def > /dev/null || true; \
	expect_failure net_route 'check_net_route: FAIL, net clock_trunk_0 joins its pins in [0-9]+ pieces' \
	  $(PYTHON_EXE) scripts/check_net_route.py $(CHECKS_OUT)/trunk_gap.def clock_trunk_0 $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef; \
	for case in stub_port stub_via taper; do \
	  $(PYTHON_EXE) tests/cases/port_route_stub.py $$case $(CHECKS_OUT)/port_route_$$case.def > /dev/null || true; \
	  expect_failure port_route_$$case 'check_port_route: FAIL, .*port clk' \
	    $(PYTHON_EXE) scripts/check_port_route.py $(CHECKS_OUT)/port_route_$$case.def clk; \
	done; \
	if $(CHECK_ENV) SLOW_MODEL=views/$(CONFIG)_$(SLOW).lib scripts/check_model_failure.sh $(CHECKS_OUT) \
	    > $(CHECKS_OUT)/model_failure.log 2>&1; then \
	  tail -2 $(CHECKS_OUT)/model_failure.log; \
	else \
	  tail -1 $(CHECKS_OUT)/model_failure.log; failed="$$failed model"; \
	fi; \
	if [ -n "$$failed" ]; then echo "check-failures: FAIL on $(CONFIG) ($$failed )"; exit 1; fi; \
	echo "check-failures: every own check failed on its bad input on $(CONFIG)"
