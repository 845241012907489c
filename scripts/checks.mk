# Own sign-off checks on the layout

FINAL_ODB := $(BUILD)/6_final.odb
FINAL_NETLIST := $(BUILD)/6_final.v
FINAL_GDS := $(BUILD)/6_final.gds
SIGNOFF_OUT := build/signoff
CHECKS_OUT := build/checks
IR_MAPS := $(CHECKS_OUT)/ir_maps
POWER_WORK := build/power
CHECK_ENV := ODB=$(FINAL_ODB) SIGNOFF_OUT=$(SIGNOFF_OUT)
SIGNOFF_ARGS ?=
OWN_CHECKS := skew utilization power ir-maps scan-shift reset-x sram-observe antenna-strict model
MODEL_OUT := $(CHECKS_OUT)/model

.PHONY: signoff $(OWN_CHECKS:%=check-%) check-failures check-model-failure clock-power

# Run both corners, each in a session of its own, even when the first fails.
check-skew:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	for corner in slow fast; do \
	  $(CHECK_ENV) CORNER=$$corner timeout 1800 openroad -no_init -exit -threads 2 scripts/check_skew.tcl 2>&1 \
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
	scripts/check_scan_shift.sh $(FINAL_NETLIST) 2>&1 | tee $(CHECKS_OUT)/scan_shift.log

check-reset-x:
	@mkdir -p $(CHECKS_OUT)
	scripts/check_reset_x.sh $(FINAL_NETLIST) 2>&1 | tee $(CHECKS_OUT)/reset_x.log

# The stricter antenna deck takes about 12 minutes on one core and 2.5 GB on the final GDS.
check-antenna-strict:
	@mkdir -p $(CHECKS_OUT)
	scripts/check_antenna_strict.sh $(FINAL_GDS) $(CHECKS_OUT)/antenna_strict 2>&1 | tee $(CHECKS_OUT)/antenna_strict.log

check-sram-observe:
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/check_sram_observe.py $(FINAL_NETLIST) 2>&1 | tee $(CHECKS_OUT)/sram_observe.log

# Time every port through the committed models and flat at each corner, and fail beyond 20 ps.
check-model:
	@mkdir -p $(CHECKS_OUT)
	$(CHECK_ENV) $(PYTHON_EXE) scripts/check_model.py --out $(MODEL_OUT) 2>&1 | tee $(CHECKS_OUT)/model.log

# A slow model whose LLR valid delay is a quarter too long must fail on that port.
check-model-failure:
	$(CHECK_ENV) scripts/check_model_failure.sh $(CHECKS_OUT)

# Run signoff and then every own check, each even when an earlier one failed, and fail at the end if
# any did. The checks read the flow's final views and signoff's parasitics, so the flow runs once, here.
# The hand-off views are built first, since signoff compares the committed ones with them.
signoff: final views
	@mkdir -p $(CHECKS_OUT)
	@failed=""; \
	for file in $(FINAL_ODB) $(FINAL_NETLIST) $(FINAL_GDS); do \
	  [ -f $$file ] || { echo "signoff: $$file is missing"; failed="$$failed inputs"; }; \
	done; \
	echo "signoff: running signoff run signoff/bpe.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)"; \
	signoff run signoff/bpe.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(CHECKS_OUT)/signoff.log || failed="$$failed signoff"; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(CHECKS_OUT)/signoff.log | tail -1 || true); \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: running check-$$check"; \
	  $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	echo; \
	echo "signoff summary"; \
	echo "  signoff run: $${verdict:-no verdict}"; \
	for check in signoff $(OWN_CHECKS); do \
	  case " $$failed " in *" $$check "*) result=FAIL ;; *) result=PASS ;; esac; \
	  printf '  %-14s %s\n' $$check $$result; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL ($$failed )"; exit 1; fi; \
	echo "signoff: every check passed"

# Show that each own check fails on a bad input or a limit that no layout meets.
check-failures:
	@mkdir -p $(CHECKS_OUT)
	@failed=""; \
	expect_failure() { \
	  name=$$1; shift; \
	  if "$$@" > $(CHECKS_OUT)/$$name.expected_failure.log 2>&1; then \
	    echo "$$name: passed where it should have failed"; failed="$$failed $$name"; \
	  else \
	    tail -1 $(CHECKS_OUT)/$$name.expected_failure.log; echo "$$name: failed as it should"; \
	  fi; \
	}; \
	expect_failure skew env $(CHECK_ENV) CORNER=slow SKEW_LIMIT=0.01 openroad -no_init -exit -threads 2 scripts/check_skew.tcl; \
	expect_failure utilization env $(CHECK_ENV) UTILIZATION_LIMIT=20 openroad -no_init -exit scripts/check_utilization.tcl; \
	expect_failure power env $(CHECK_ENV) WORK_DIR=$(POWER_WORK) MIN_RATIO=100 scripts/check_power.sh $(FINAL_NETLIST); \
	expect_failure ir_maps env $(CHECK_ENV) ACTIVITY=tests/cases/foreign_activity.saif \
	  $(PYTHON_EXE) scripts/ir_maps.py $(CHECKS_OUT)/ir_maps_foreign; \
	expect_failure clock_power env $(CHECK_ENV) SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  SAIF=tests/cases/foreign_activity.saif WORKLOAD_SAIF=$(POWER_WORK)/workload.saif OUT=$(CHECKS_OUT)/clock_power_foreign \
	  openroad -no_init -exit -threads 2 scripts/clock_power.tcl; \
	printf '%s\n' 'read_db $(FINAL_ODB)' 'set pin [odb::dbBPin_create [[ord::get_db_block] findBTerm VDD]]' \
	  'odb::dbBox_create $$pin [[ord::get_db_tech] findLayer TopMetal1] 0 0 2000 2000' \
	  '$$pin setPlacementStatus FIRM' 'write_db $(CHECKS_OUT)/stray_pin.odb' > $(CHECKS_OUT)/stray_pin.tcl; \
	openroad -no_init -exit $(CHECKS_OUT)/stray_pin.tcl > $(CHECKS_OUT)/stray_pin.log 2>&1; \
	expect_failure ir_maps_tap env $(CHECK_ENV) ODB=$(CHECKS_OUT)/stray_pin.odb ACTIVITY=$(POWER_WORK)/power_virus.saif \
	  $(PYTHON_EXE) scripts/ir_maps.py $(CHECKS_OUT)/ir_maps_stray_pin; \
	$(PYTHON_EXE) tests/cases/antenna_long_wire.py $(CHECKS_OUT)/antenna_long_wire.gds > $(CHECKS_OUT)/antenna_long_wire.log; \
	expect_failure antenna_strict scripts/check_antenna_strict.sh $(CHECKS_OUT)/antenna_long_wire.gds \
	  $(CHECKS_OUT)/antenna_long_wire antenna_case; \
	grep -q 'FAIL, 14 violations' $(CHECKS_OUT)/antenna_strict.expected_failure.log \
	  || { echo "antenna_strict: not the 14 violations that the case draws"; failed="$$failed antenna_strict"; }; \
	expect_failure antenna_sinks $(PYTHON_EXE) scripts/antenna_sinks.py $(FINAL_GDS) tests/cases/antenna_sinks_wrong_pin.txt; \
	for case in stub_port stub_via taper; do \
	  $(PYTHON_EXE) tests/cases/port_route_stub.py $$case $(CHECKS_OUT)/port_route_$$case.def > /dev/null; \
	  expect_failure port_route_$$case $(PYTHON_EXE) scripts/check_port_route.py $(CHECKS_OUT)/port_route_$$case.def clk; \
	done; \
	if $(CHECK_ENV) scripts/check_model_failure.sh $(CHECKS_OUT) > $(CHECKS_OUT)/model_failure.log 2>&1; then \
	  tail -2 $(CHECKS_OUT)/model_failure.log; \
	else \
	  tail -1 $(CHECKS_OUT)/model_failure.log; failed="$$failed model"; \
	fi; \
	if [ -n "$$failed" ]; then echo "check-failures: FAIL ($$failed )"; exit 1; fi; \
	echo "check-failures: every own check failed on its bad input"
