# Hand-off views, switching activity and memory BIST on the final netlist

VIEWS := build/views
VIEWS_THREADS := 2
VIEWS_ENV := BUILD=$(FINAL_DIR) VIEWS_THREADS=$(VIEWS_THREADS) ODB=$(FINAL_ODB)
VIEWS_OPENROAD := timeout 1800 openroad -no_init -exit -threads $(VIEWS_THREADS)
SLOW := slow_1p08V_125C
FAST := fast_1p32V_m40C
TYPICAL := typ_1p20V_25C
COMMITTED_VIEWS := bpe.lef bpe_$(SLOW).lib bpe_$(FAST).lib
ACTIVITY := build/activity
BIST_OUT := build/bist

.PHONY: views views-commit views-failures activity bist-final bist-final-failure

views: $(VIEWS)/bpe.gds $(VIEWS)/bpe.v $(VIEWS)/bpe.lef $(VIEWS)/bpe_$(SLOW).lib $(VIEWS)/bpe_$(FAST).lib \
  $(VIEWS)/bpe_$(SLOW).spef $(VIEWS)/bpe_$(FAST).spef $(VIEWS)/bpe_func.sdc $(VIEWS)/bpe_shift.sdc $(VIEWS)/bpe_bist.sdc
	$(PYTHON_EXE) scripts/check_abstract.py $(VIEWS)/bpe.lef
	@ls -l $^

# copies of the final layout and netlist
$(VIEWS)/bpe.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/bpe.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/bpe.lef: $(FINAL_ODB) scripts/views_abstract.tcl
	@mkdir -p $(@D)
	LEF_OUT=$@ $(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/views_abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS)/abstract.log; exit 1; }

# parasitics, the flow's where it wrote them
$(VIEWS)/bpe_%.spef: $(FINAL_ODB) scripts/views_spef.sh scripts/views_extract.tcl
	$(VIEWS_ENV) scripts/views_spef.sh $(firstword $(subst _, ,$*)) $@

# constraints of each mode as timed at the slow corner
$(VIEWS)/bpe_%.sdc: constraints/%.sdc constraints/interfaces.sdc $(VIEWS)/bpe_$(SLOW).spef scripts/views_sdc.tcl scripts/views_load.tcl
	CORNER=slow MODE=$* SPEF=$(VIEWS)/bpe_$(SLOW).spef SDC_OUT=$@ $(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/views_sdc.tcl \
	  > $(VIEWS)/sdc_$*.log 2>&1 || { tail -5 $(VIEWS)/sdc_$*.log; exit 1; }

# The models take the functional constraints without driving cells and loads on any port, since
# write_timing_model would count the driving cells into the arcs, and the consumer's constraints
# count both again.
$(VIEWS)/bpe_model.sdc: $(VIEWS)/bpe_func.sdc
	grep -v -E '^set_(driving_cell|load) ' $< > $@
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@) )); \
	expected=$$(grep -c -E '^set_(driving_cell|load) ' $<); \
	[ $$removed -eq $$expected ] && [ $$removed -gt 0 ] && ! grep -q -E 'set_(driving_cell|load|drive) ' $@ \
	  || { echo "views: driving cells or loads left in $@"; rm $@; exit 1; }

# The transition that each driving cell gives at its port, at each corner, takes the cell's place in
# the model session (scripts/views_slews.tcl says why).
$(VIEWS)/bpe_%.slews: $(VIEWS)/bpe_%.spef $(VIEWS)/bpe_func.sdc scripts/views_slews.tcl scripts/views_load.tcl
	CORNER=$(firstword $(subst _, ,$*)) SPEF=$< SDC=$(VIEWS)/bpe_func.sdc SLEWS_OUT=$@ $(VIEWS_ENV) \
	  $(VIEWS_OPENROAD) scripts/views_slews.tcl > $(VIEWS)/slews_$*.log 2>&1 \
	  || { tail -5 $(VIEWS)/slews_$*.log; exit 1; }

$(VIEWS)/bpe_%.model.sdc: $(VIEWS)/bpe_model.sdc $(VIEWS)/bpe_%.slews
	cat $^ > $@

# keep them for a look
.PRECIOUS: $(VIEWS)/bpe_%.slews $(VIEWS)/bpe_%.model.sdc

# Write each corner in a session of its own. With both loaded, the fast model would get the slow
# clock-to-output and hide hold misses at the top. The check arcs then get the derates and the
# latency-free bounds of the constraints (scripts/views_model.tcl says why).
$(VIEWS)/bpe_%.lib: $(VIEWS)/bpe_%.spef $(VIEWS)/bpe_%.model.sdc scripts/views_model.tcl scripts/views_load.tcl \
  scripts/model_derates.py
	CORNER=$(firstword $(subst _, ,$*)) SPEF=$< SDC=$(VIEWS)/bpe_$*.model.sdc LIB_OUT=$@ \
	  CORRECTIONS_OUT=$(VIEWS)/bpe_$*.corrections $(VIEWS_ENV) \
	  $(VIEWS_OPENROAD) scripts/views_model.tcl > $(VIEWS)/model_$*.log 2>&1 \
	  || { tail -5 $(VIEWS)/model_$*.log; exit 1; }
	$(PYTHON_EXE) scripts/model_derates.py $@.raw $(VIEWS)/bpe_$*.corrections $@

# Copy the abstract and the models into views/ for a commit.
views-commit: views
	@mkdir -p views
	for view in $(COMMITTED_VIEWS); do cp $(VIEWS)/$$view views/$(CONFIG)$${view#bpe}; done

# Show that the abstract check fails on a pin moved off its edge and on a missing obstruction.
views-failures: $(VIEWS)/bpe.lef
	$(PYTHON_EXE) scripts/check_abstract.py --selftest $(VIEWS)/bpe.lef

# Activity and power of both tests, on the typical corner's parasitics. The bench that check-power
# built on the same netlist is taken over where its key matches.
activity: $(VIEWS)/bpe_$(TYPICAL).spef
	@mkdir -p $(ACTIVITY)
	ODB=$(FINAL_ODB) WORK_DIR=$(ACTIVITY) SPEF=$< DESIGN_JSON=$(DESIGN_JSON) BENCH_FROM=$(POWER_WORK) \
	  scripts/check_power.sh $(FINAL_NETLIST) 2>&1 | tee $(ACTIVITY)/activity.log

# memory BIST on the final netlist, and once with a broken memory model
bist-final:
	@mkdir -p $(BIST_OUT)
	scripts/bist_final.sh $(FINAL_NETLIST) $(BIST_OUT)/final 2>&1 | tee $(BIST_OUT)/final.log

bist-final-failure:
	@mkdir -p $(BIST_OUT)
	@if BROKEN_SRAM_MODEL=1 scripts/bist_final.sh $(FINAL_NETLIST) $(BIST_OUT)/broken > $(BIST_OUT)/broken.log 2>&1; then \
	  cat $(BIST_OUT)/broken.log; echo "bist-final-failure: passed with a broken memory model"; exit 1; \
	fi; \
	grep -E '^bist_final: (BIST_RESULT|SRAM|FAIL)' $(BIST_OUT)/broken.log; \
	grep -Eq '^bist_final: SRAM 12 .* fail$$' $(BIST_OUT)/broken.log \
	  || { echo "bist-final-failure: failed, but not on SRAM 12"; exit 1; }; \
	echo "bist-final-failure: failed on SRAM 12 as it should"
