# Lockstep comparison of the RTL with a reference commit

LOCKSTEP_REF ?= 5014333
LOCKSTEP_WORK := build/lockstep

.PHONY: lockstep lockstep-failure

lockstep:
	@mkdir -p $(LOCKSTEP_WORK)
	LOCKSTEP_REF=$(LOCKSTEP_REF) WORK_DIR=$(LOCKSTEP_WORK) scripts/lockstep.sh 2>&1 | tee $(LOCKSTEP_WORK)/lockstep.log

# Each case drops one write condition from a copy of the RTL and must fail the lockstep on that group.
lockstep-failure:
	@mkdir -p build/lockstep_failure
	python3 -u tests/cases/lockstep_enable.py --ref $(LOCKSTEP_REF) --work build/lockstep_failure 2>&1 \
	  | tee build/lockstep_failure/lockstep_failure.log
