TRIAL_VIEWS ?= views
INTEGRATION_OUT ?= build/integration
INTEGRATION_THREADS ?= 4
BUS_NETS ?= 256
SELFTEST_OUT ?= $(INTEGRATION_OUT)_selftest
SELFTEST_BUS_NETS ?= 32

export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen

INTEGRATION_OPENROAD = openroad -no_init -no_splash -threads $(INTEGRATION_THREADS) -exit

.PHONY: integration integration-selftest

# integration step: (1) output folder, (2) step name, (3) command
# A step that fails ends the run with the end of its log.
define integration_step
@echo "$(2)"; start=$$(date +%s); \
  $(3) > $(1)/logs/$(2).log 2>&1 || { tail -20 $(1)/logs/$(2).log; \
    echo "FAIL $(2): did not run to the end" | tee -a $(1)/results.txt; \
    python3 integration/summary.py $(1); exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start ))" >> $(1)/logs/times.txt
endef

# trial run: (1) views folder, (2) output folder
define integration_run
@rm -rf $(2) && mkdir -p $(2)/logs
@date +%s > $(2)/logs/start
$(call integration_step,$(2),parent,python3 integration/parent.py --views $(1) --platform $(FLOW_HOME)/platforms/asap7 --bus-nets $(BUS_NETS) --out $(2))
$(call integration_step,$(2),floorplan,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) $(INTEGRATION_OPENROAD) integration/floorplan.tcl)
$(call integration_step,$(2),cts,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) $(INTEGRATION_OPENROAD) integration/cts.tcl)
$(call integration_step,$(2),route,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) $(INTEGRATION_OPENROAD) integration/route.tcl)
$(call integration_step,$(2),checks,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) $(INTEGRATION_OPENROAD) integration/checks.tcl)
$(call integration_step,$(2),timing_SS,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) INTEGRATION_CORNER=SS $(INTEGRATION_OPENROAD) integration/timing.tcl)
$(call integration_step,$(2),timing_FF,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) INTEGRATION_CORNER=FF $(INTEGRATION_OPENROAD) integration/timing.tcl)
@python3 integration/summary.py $(2)
endef

integration:
	$(call integration_run,$(TRIAL_VIEWS),$(INTEGRATION_OUT))

# A copy of the views whose VSS strap pins stand a tenth of a pitch east of their place. The run on it must
# fail on the supply pins, whatever else it finds. Fewer bus nets keep it short, since the damage is in the
# supplies.
integration-selftest:
	@rm -rf $(SELFTEST_OUT)_views && mkdir -p $(SELFTEST_OUT)_views
	@python3 integration/damage.py --views $(TRIAL_VIEWS) --out $(SELFTEST_OUT)_views
	@status=0; $(MAKE) --no-print-directory -f integration/integration.mk integration TRIAL_VIEWS=$(SELFTEST_OUT)_views \
	  INTEGRATION_OUT=$(SELFTEST_OUT) BUS_NETS=$(SELFTEST_BUS_NETS) > $(SELFTEST_OUT)_views/run.log 2>&1 || status=$$?; \
	  tail -25 $(SELFTEST_OUT)_views/run.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL d. M9 supply pins" $(SELFTEST_OUT)/results.txt \
	      && grep -q "^integration: FAIL" $(SELFTEST_OUT)_views/run.log; then \
	    echo "integration-selftest: PASS (the damaged views fail on the supply pins)"; \
	  else \
	    echo "integration-selftest: FAIL (exit $$status, see $(SELFTEST_OUT)_views/run.log)"; exit 1; \
	  fi
