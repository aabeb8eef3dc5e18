# bus coupling over the reserved tracks
# A copy of the final database gets a wire on every reserved M7 track, and the block is timed with its coupling
# to them at SS and FF in both modes, beside the same runs on its own extraction. Like the checks, these
# targets read the final database without depending on it.
COUPLING := $(OUT)/coupling
COUPLING_JOBS ?= $(THREADS)
COUPLING_PREFIX := bus_coupling_
COUPLING_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
COUPLING_RUNS := $(foreach source,bus block,$(foreach mode,func shift,$(foreach check,setup hold,$(source)_$(mode)_$(check))))
COUPLING_TCL = env COUPLING_DIR=$(COUPLING) $(COUPLING_OPENROAD) flow/coupling.tcl

.PHONY: coupling coupling-selftest

# extraction check: (1) SPEF, (2) folder of the wires step
# The block net with the longest M7 run beside a reserved track, or with none the longest M6 run under one,
# leads the list that the wires step writes.
define coupling_check
python3 flow/coupling_spef.py check --prefix $(COUPLING_PREFIX) --bus $(1) --block $(COUPLING)/block.spef \
  --beside $(2)/probe.txt --buses $$(awk '$$1 == "bus_nets" {print $$2}' $(2)/wires.txt)
endef

coupling:
	@test -f $(OUT)/6_final.odb || { echo "FAIL coupling: $(OUT)/6_final.odb does not exist"; exit 1; }
	@rm -rf $(COUPLING) && mkdir -p $(COUPLING)/timing
	@$(MAKE) --no-print-directory -j $(COUPLING_JOBS) $(OUT)/reports/coupling.txt
	@cat $(OUT)/reports/coupling.txt

$(COUPLING)/bus.odb $(COUPLING)/clock_nets.txt $(COUPLING)/beside.txt $(COUPLING)/probe.txt $(COUPLING)/wires.txt &:
	$(call run,env COUPLING_STEP=wires COUPLING_DB=$(COUPLING)/bus.odb $(COUPLING_TCL),coupling_wires)

$(COUPLING)/bus.spef: $(COUPLING)/bus.odb
	$(call run,env COUPLING_STEP=extract COUPLING_DB=$< COUPLING_SPEF=$@ $(COUPLING_TCL),coupling_extract_bus)

$(COUPLING)/block.spef:
	$(call run,env COUPLING_STEP=extract COUPLING_DB=$(OUT)/6_final.odb COUPLING_SPEF=$@ $(COUPLING_TCL),coupling_extract_block)

$(COUPLING)/check.txt: $(COUPLING)/bus.spef $(COUPLING)/block.spef $(COUPLING)/probe.txt $(COUPLING)/wires.txt
	$(call coupling_check,$(COUPLING)/bus.spef,$(COUPLING)) > $@.partial || { cat $@.partial; exit 1; }
	@mv $@.partial $@ && cat $@

$(COUPLING)/setup.spef $(COUPLING)/hold.spef $(COUPLING)/couplings.txt &: $(COUPLING)/bus.spef $(COUPLING)/block.spef \
    $(COUPLING)/clock_nets.txt
	python3 flow/coupling_spef.py split --prefix $(COUPLING_PREFIX) --spef $(COUPLING)/bus.spef \
	  --block $(COUPLING)/block.spef --clock-nets $(COUPLING)/clock_nets.txt --setup $(COUPLING)/setup.spef \
	  --hold $(COUPLING)/hold.spef --couplings $(COUPLING)/couplings.txt

# one session for each mode and check: the block's own extraction, or the bus coupling split for the check
# The bus runs wait for the extraction check.
coupling_field = $(word $(1),$(subst _, ,$*))

$(COUPLING)/timing/block_%.txt: $(COUPLING)/block.spef $(COUPLING)/clock_nets.txt
	$(call run,env COUPLING_STEP=timing COUPLING_MODE=$(call coupling_field,1) COUPLING_CHECK=$(call coupling_field,2) \
	  COUPLING_SPEF=$< COUPLING_RESULT=$@ $(COUPLING_TCL),coupling_block_$*)

$(COUPLING)/timing/bus_%.txt: $(COUPLING)/check.txt $(COUPLING)/couplings.txt
	$(call run,env COUPLING_STEP=timing COUPLING_MODE=$(call coupling_field,1) COUPLING_CHECK=$(call coupling_field,2) \
	  COUPLING_SPEF=$(COUPLING)/$(call coupling_field,2).spef COUPLING_RESULT=$@ $(COUPLING_TCL),coupling_bus_$*)

$(OUT)/reports/coupling.txt: $(addprefix $(COUPLING)/timing/,$(addsuffix .txt,$(COUPLING_RUNS)))
	$(call run,env COUPLING_STEP=report $(COUPLING_TCL),coupling_report)

# The check must fail on a copy whose bus nets have no wires. It needs the block's extraction from a coupling run.
coupling-selftest:
	@test -f $(COUPLING)/block.spef || { echo "FAIL coupling-selftest: $(COUPLING)/block.spef does not exist, run make coupling"; exit 1; }
	@rm -rf $(COUPLING)/selftest && mkdir -p $(COUPLING)/selftest
	$(call run,env COUPLING_STEP=wires COUPLING_UNWIRED=1 COUPLING_DIR=$(COUPLING)/selftest \
	  COUPLING_DB=$(COUPLING)/selftest/unwired.odb $(COUPLING_OPENROAD) flow/coupling.tcl,coupling_selftest_wires)
	$(call run,env COUPLING_STEP=extract COUPLING_DB=$(COUPLING)/selftest/unwired.odb \
	  COUPLING_SPEF=$(COUPLING)/selftest/unwired.spef $(COUPLING_TCL),coupling_selftest_extract)
	@checks/expect_failure "unwired bus nets" coupling-check "" $(COUPLING)/selftest/check.log \
	  $(call coupling_check,$(COUPLING)/selftest/unwired.spef,$(COUPLING)/selftest)
