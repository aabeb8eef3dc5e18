TRIAL_VIEWS ?= views
INTEGRATION_OUT ?= build/integration
INTEGRATION_THREADS ?= 4
BUS_NETS ?= 256
ROUTE_ITERATIONS ?= 16
SELFTEST_OUT ?= $(INTEGRATION_OUT)_selftest
SELFTEST_BUS_NETS ?= 32

export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen

comma := ,
INTEGRATION_OPENROAD = openroad -no_init -no_splash -threads $(INTEGRATION_THREADS) -exit

.PHONY: integration integration-selftest integration-supplies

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
$(call integration_step,$(2),cts_control,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) INTEGRATION_CTS_CONTROL=1 $(INTEGRATION_OPENROAD) integration/cts.tcl)
$(call integration_step,$(2),timing_cts_SS,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) INTEGRATION_CORNER=SS INTEGRATION_TIMING_STAGE=2_cts.odb INTEGRATION_RESULTS=control.txt INTEGRATION_LABEL="f. with the insertion$(comma)" $(INTEGRATION_OPENROAD) integration/timing.tcl)
$(call integration_step,$(2),timing_control_SS,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) INTEGRATION_CORNER=SS INTEGRATION_TIMING_STAGE=2_cts_control.odb INTEGRATION_RESULTS=control.txt INTEGRATION_LABEL="f. without the insertion$(comma)" $(INTEGRATION_OPENROAD) integration/timing.tcl)
$(call integration_step,$(2),timing_cts_FF,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) INTEGRATION_CORNER=FF INTEGRATION_TIMING_STAGE=2_cts.odb INTEGRATION_RESULTS=control.txt INTEGRATION_LABEL="f. with the insertion$(comma)" $(INTEGRATION_OPENROAD) integration/timing.tcl)
$(call integration_step,$(2),timing_control_FF,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) INTEGRATION_CORNER=FF INTEGRATION_TIMING_STAGE=2_cts_control.odb INTEGRATION_RESULTS=control.txt INTEGRATION_LABEL="f. without the insertion$(comma)" $(INTEGRATION_OPENROAD) integration/timing.tcl)
$(call integration_step,$(2),route,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) INTEGRATION_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(INTEGRATION_OPENROAD) integration/route.tcl)
$(call integration_step,$(2),checks,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) $(INTEGRATION_OPENROAD) integration/checks.tcl)
$(call integration_step,$(2),timing_SS,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) INTEGRATION_CORNER=SS $(INTEGRATION_OPENROAD) integration/timing.tcl)
$(call integration_step,$(2),timing_FF,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) INTEGRATION_CORNER=FF $(INTEGRATION_OPENROAD) integration/timing.tcl)
$(call integration_step,$(2),image,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) $(INTEGRATION_OPENROAD) integration/image.tcl)
@python3 integration/summary.py $(2)
endef

integration:
	$(call integration_run,$(TRIAL_VIEWS),$(INTEGRATION_OUT))

# supply trial: (1) views folder, (2) output folder
# The parent netlist, the floorplan with its mesh and the layout checks on the floorplan, without the tree, the
# routing and the timing, whose items then fail for want of a result.
define integration_supplies
@rm -rf $(2) && mkdir -p $(2)/logs
$(call integration_step,$(2),parent,python3 integration/parent.py --views $(1) --platform $(FLOW_HOME)/platforms/asap7 --bus-nets $(SELFTEST_BUS_NETS) --out $(2))
$(call integration_step,$(2),floorplan,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) $(INTEGRATION_OPENROAD) integration/floorplan.tcl)
$(call integration_step,$(2),checks,env INTEGRATION_VIEWS=$(1) INTEGRATION_OUT=$(2) INTEGRATION_STAGE=1_floorplan.odb $(INTEGRATION_OPENROAD) integration/checks.tcl)
@python3 integration/summary.py $(2)
endef

# The views and a copy of them whose VSS strap pins stand a tenth of a pitch east of their place go through the
# supply trial. The supply pins must pass on the views and fail on the copy, whose run must fail.
integration-selftest:
	@rm -rf $(SELFTEST_OUT)_views && mkdir -p $(SELFTEST_OUT)_views
	@python3 integration/damage.py --views $(TRIAL_VIEWS) --out $(SELFTEST_OUT)_views
	@status=0; $(MAKE) --no-print-directory -f integration/integration.mk integration-supplies TRIAL_VIEWS=$(TRIAL_VIEWS) \
	  INTEGRATION_OUT=$(SELFTEST_OUT)/views > $(SELFTEST_OUT)_views/views.log 2>&1 || status=$$?; \
	  grep -E "^(PASS|FAIL) d\. " $(SELFTEST_OUT)/views/results.txt; \
	  grep -q "^PASS d. M9 supply pins" $(SELFTEST_OUT)/views/results.txt \
	    || { echo "integration-selftest: FAIL (the views do not pass the supply pins, see $(SELFTEST_OUT)_views/views.log)"; exit 1; }
	@status=0; $(MAKE) --no-print-directory -f integration/integration.mk integration-supplies TRIAL_VIEWS=$(SELFTEST_OUT)_views \
	  INTEGRATION_OUT=$(SELFTEST_OUT)/damaged > $(SELFTEST_OUT)_views/damaged.log 2>&1 || status=$$?; \
	  grep -E "^(PASS|FAIL) [cd]\. " $(SELFTEST_OUT)/damaged/results.txt; grep "^integration:" $(SELFTEST_OUT)_views/damaged.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL d. M9 supply pins" $(SELFTEST_OUT)/damaged/results.txt \
	      && grep -q "^integration: FAIL" $(SELFTEST_OUT)_views/damaged.log; then \
	    echo "integration-selftest: PASS (the damaged views fail on the supply pins)"; \
	  else \
	    echo "integration-selftest: FAIL (exit $$status, see $(SELFTEST_OUT)_views/damaged.log)"; exit 1; \
	  fi

integration-supplies:
	$(call integration_supplies,$(TRIAL_VIEWS),$(INTEGRATION_OUT))
