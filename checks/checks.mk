STAGE ?= 3_3_place
CHECK_THREADS ?= 3
CHECKS_DIR := build/checks
CHECKS_FLOW = build/$(DESIGN)
CHECKS_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
NETLIST ?= $(if $(wildcard $(CHECKS_FLOW)/6_final.v),$(CHECKS_FLOW)/6_final.v,$(CHECKS_DIR)/netlist/3_3_place.v)
NETLIST_NAME = $(basename $(notdir $(NETLIST)))
SELFTEST_DIR := $(CHECKS_DIR)/selftest

.PHONY: grid-runs grid-runs-selftest check-targets check-targets-selftest check-targets-selftest-clock scan-shift scan-shift-selftest reset-x reset-x-selftest \
  check-abstract check-abstract-selftest own-checks

# These targets read the flow's databases without depending on them, so that a check never starts the flow.
# A database that is missing fails the check.

# target check: (1) database, (2) report folder
define target_check
@test -f $(1) || { echo "FAIL check-targets: $(1) does not exist"; exit 1; }
@mkdir -p $(2)
@status=0; \
  TARGETS_DB=$(1) TARGETS_SYNTH=$(CHECKS_FLOW)/1_synth.v TARGETS_REPORT=$(2)/targets.txt \
    $(CHECKS_OPENROAD) checks/targets.tcl > $(2)/targets.log 2>&1 || status=$$?; \
  grep -E '^(PASS|FAIL|INFO|targets) ' $(2)/targets.log || tail -20 $(2)/targets.log; \
  exit $$status
endef

# A netlist under build/checks/netlist is written from the database of its name whenever that is newer.
define netlist_from_database
@case "$(NETLIST)" in \
  $(CHECKS_DIR)/netlist/*.v) \
    database=$(CHECKS_FLOW)/$(NETLIST_NAME).odb; \
    test -f $$database || { echo "FAIL $(1): $$database does not exist"; exit 1; }; \
    if [ ! -f $(NETLIST) ] || [ $$database -nt $(NETLIST) ]; then \
      mkdir -p $(CHECKS_DIR)/netlist; \
      NETLIST_SOURCE=$$database NETLIST_ACTION=write NETLIST_TARGET=$(NETLIST) \
        $(CHECKS_OPENROAD) checks/netlist.tcl > $(NETLIST).log 2>&1 \
        || { echo "FAIL $(1): no netlist written from $$database"; exit 1; }; \
    fi;; \
esac
@test -f $(NETLIST) || { echo "FAIL $(1): $(NETLIST) does not exist"; exit 1; }
endef

# damaged copy of a database or netlist: (1) source, (2) damage, (3) target
define damaged_copy
@mkdir -p $(dir $(3))
@NETLIST_SOURCE=$(1) NETLIST_ACTION=$(2) NETLIST_TARGET=$(3) $(CHECKS_OPENROAD) checks/netlist.tcl > $(3).log 2>&1 \
  || { echo "FAIL: no $(2) damage in $(3), see $(3).log"; exit 1; }
endef

check-targets:
	$(call target_check,$(CHECKS_FLOW)/$(STAGE).odb,$(CHECKS_DIR)/$(STAGE))

# One damage at a time in a copy of the database, each of which must fail its own targets and no other. A
# third field names targets that the damage may fail as well: a taller die leaves the reserved tracks short of it.

check-targets-selftest:
	@test -f $(CHECKS_FLOW)/$(STAGE).odb || { echo "FAIL check-targets-selftest: $(CHECKS_FLOW)/$(STAGE).odb does not exist"; exit 1; }
	$(call damaged_copy,$(CHECKS_FLOW)/$(STAGE).odb,pin,$(SELFTEST_DIR)/targets/pin.odb)
	$(call damaged_copy,$(CHECKS_FLOW)/$(STAGE).odb,macro,$(SELFTEST_DIR)/targets/macro.odb)
	$(call damaged_copy,$(CHECKS_FLOW)/$(STAGE).odb,chain,$(SELFTEST_DIR)/targets/chain.odb)
	$(call damaged_copy,$(CHECKS_FLOW)/$(STAGE).odb,track,$(SELFTEST_DIR)/targets/track.odb)
	$(call damaged_copy,$(CHECKS_FLOW)/$(STAGE).odb,outline,$(SELFTEST_DIR)/targets/outline.odb)
	$(call damaged_copy,$(CHECKS_FLOW)/$(STAGE).odb,pin_track,$(SELFTEST_DIR)/targets/pin_track.odb)
	$(call damaged_copy,$(CHECKS_FLOW)/$(STAGE).odb,spare,$(SELFTEST_DIR)/targets/spare.odb)
	@status=0; \
	for damage in pin:pin_sides:pin_tracks macro:macro_row chain:scan_chains "track:supply_layers|reserved_tracks_empty" \
	    outline:die_outline:reserved_blockages pin_track:pin_tracks spare:spare_cells; do \
	  name=$${damage%%:*}; rest=$${damage#*:}; required=$${rest%%:*}; allowed=$${rest#$$required}; allowed=$${allowed#:}; \
	  TARGETS_DB=$(SELFTEST_DIR)/targets/$$name.odb TARGETS_REPORT=$(SELFTEST_DIR)/targets/$$name.txt \
	    TARGETS_SYNTH=$(CHECKS_FLOW)/1_synth.v \
	    checks/expect_failure "$$name damage" "$$required" "$$allowed" $(SELFTEST_DIR)/targets/$$name.targets.log \
	    $(CHECKS_OPENROAD) checks/targets.tcl || status=1; \
	done; exit $$status

# From the clock tree stage on: the first SRAM's clock pin hung on the clock port's net. The copy keeps the
# stage's name in front, so that the clock tree target runs on it.
check-targets-selftest-clock:
	@test -f $(CHECKS_FLOW)/$(STAGE).odb || { echo "FAIL check-targets-selftest-clock: $(CHECKS_FLOW)/$(STAGE).odb does not exist"; exit 1; }
	$(call damaged_copy,$(CHECKS_FLOW)/$(STAGE).odb,sram_clock,$(SELFTEST_DIR)/targets/$(STAGE)_sram_clock.odb)
	@TARGETS_DB=$(SELFTEST_DIR)/targets/$(STAGE)_sram_clock.odb TARGETS_REPORT=$(SELFTEST_DIR)/targets/sram_clock.txt \
	  TARGETS_SYNTH=$(CHECKS_FLOW)/1_synth.v \
	  checks/expect_failure "SRAM clock on the clock port's net" clock_tree "" $(SELFTEST_DIR)/targets/sram_clock.targets.log \
	  $(CHECKS_OPENROAD) checks/targets.tcl

scan-shift:
	$(call netlist_from_database,scan-shift)
	@python3 checks/scan_shift/run.py $(NETLIST) $(CHECKS_DIR)/scan_shift/$(NETLIST_NAME) --threads $(CHECK_THREADS)

# Two bad inputs, simulated side by side: the netlist with a link of chain 0 and one of chain 1 swapped, held
# to the intact netlist's chains, and the intact netlist held to a chain 5 one flop longer.
scan-shift-selftest:
	$(call netlist_from_database,scan-shift-selftest)
	$(call damaged_copy,$(NETLIST),chains,$(SELFTEST_DIR)/scan_shift/chains.txt)
	@awk '$$1 == "chain" && $$2 == 5 { $$3 += 1 } { print }' $(SELFTEST_DIR)/scan_shift/chains.txt \
	  > $(SELFTEST_DIR)/scan_shift/longer.txt
	$(call damaged_copy,$(NETLIST),chain,$(SELFTEST_DIR)/scan_shift/swapped.v)
	@checks/expect_failure "swapped chain links" "chain 0:|chain 1:|scan_shift:" "" $(SELFTEST_DIR)/scan_shift/swapped.log \
	  python3 checks/scan_shift/run.py $(SELFTEST_DIR)/scan_shift/swapped.v $(SELFTEST_DIR)/scan_shift/swapped \
	  --expect $(SELFTEST_DIR)/scan_shift/chains.txt > $(SELFTEST_DIR)/scan_shift/swapped.result & \
	swapped=$$!; status=0; \
	checks/expect_failure "chain 5 expected one flop longer" "chain 5:|scan_shift:" "" $(SELFTEST_DIR)/scan_shift/longer.log \
	  python3 checks/scan_shift/run.py $(NETLIST) $(SELFTEST_DIR)/scan_shift/longer \
	  --expect $(SELFTEST_DIR)/scan_shift/longer.txt > $(SELFTEST_DIR)/scan_shift/longer.result || status=1; \
	wait $$swapped || status=1; \
	cat $(SELFTEST_DIR)/scan_shift/swapped.result $(SELFTEST_DIR)/scan_shift/longer.result; \
	exit $$status

reset-x:
	$(call netlist_from_database,reset-x)
	@python3 checks/reset_x/run.py $(NETLIST) $(CHECKS_DIR)/reset_x/$(NETLIST_NAME)

reset-x-selftest:
	$(call netlist_from_database,reset-x-selftest)
	$(call damaged_copy,$(NETLIST),reset,$(SELFTEST_DIR)/reset_x/no_reset.v)
	@checks/expect_failure "clock gate without reset" "controls:|reset_x:" "stripe:" $(SELFTEST_DIR)/reset_x/no_reset.log \
	  python3 checks/reset_x/run.py $(SELFTEST_DIR)/reset_x/no_reset.v $(SELFTEST_DIR)/reset_x/no_reset

# supply grid: each rail segment's longest run to a stack, on a database from the grid stage on
GRID_STAGE ?= 6_final
grid-runs:
	@mkdir -p $(CHECKS_DIR)/grid
	@GRID_DB=$(CHECKS_FLOW)/$(GRID_STAGE).odb GRID_REPORT=$(CHECKS_DIR)/grid/$(GRID_STAGE).txt \
	  $(CHECKS_OPENROAD) checks/grid_runs.tcl

# Release 1.1's grid, which had no rail end stacks, built again from the scan stage's database.
grid-runs-selftest:
	@test -f $(CHECKS_FLOW)/2_2_scan.odb || { echo "FAIL grid-runs-selftest: $(CHECKS_FLOW)/2_2_scan.odb does not exist"; exit 1; }
	@rm -rf $(SELFTEST_DIR)/grid && mkdir -p $(SELFTEST_DIR)/grid
	@cp $(CHECKS_FLOW)/2_2_scan.odb $(SELFTEST_DIR)/grid/
	@FLOW_OUT=$(SELFTEST_DIR)/grid GRID_END_STACKS=0 $(CHECKS_OPENROAD) flow/grid.tcl > $(SELFTEST_DIR)/grid/grid.log 2>&1 \
	  || { echo "FAIL grid-runs-selftest: no grid without end stacks, see $(SELFTEST_DIR)/grid/grid.log"; exit 1; }
	@GRID_DB=$(SELFTEST_DIR)/grid/2_3_grid.odb GRID_REPORT=$(SELFTEST_DIR)/grid/runs.txt \
	  checks/expect_failure "release 1.1's grid" "grid-runs:" "VDD rail|VSS rail" $(SELFTEST_DIR)/grid/check.log \
	  $(CHECKS_OPENROAD) checks/grid_runs.tcl
	@grep -m1 -E " from x 115.776 " $(SELFTEST_DIR)/grid/runs.txt

# abstract LEF against the final database
ABSTRACT ?= $(CHECKS_FLOW)/views/$(DESIGN).lef

check-abstract:
	@test -f $(ABSTRACT) || { echo "FAIL check-abstract: $(ABSTRACT) does not exist"; exit 1; }
	@ABSTRACT=$(ABSTRACT) FLOW_OUT=$(CHECKS_FLOW) $(CHECKS_OPENROAD) checks/abstract.tcl

# One copy has one reserved M7 track obstructed, the other one M9 strap column (over the pin, whose spacing
# item then fails as well). They stay beside the abstract, whose grid report the check reads.
check-abstract-selftest:
	@test -f $(ABSTRACT) || { echo "FAIL check-abstract-selftest: $(ABSTRACT) does not exist"; exit 1; }
	@mkdir -p $(SELFTEST_DIR)/abstract
	python3 checks/abstract_damage.py $(ABSTRACT) $(dir $(ABSTRACT))abstract_damaged.lef
	@ABSTRACT=$(dir $(ABSTRACT))abstract_damaged.lef FLOW_OUT=$(CHECKS_FLOW) \
	  checks/expect_failure "one reserved track obstructed" "reserved tracks" "" $(SELFTEST_DIR)/abstract/damaged.log \
	  $(CHECKS_OPENROAD) checks/abstract.tcl
	python3 checks/abstract_damage.py $(ABSTRACT) $(dir $(ABSTRACT))abstract_damaged_m9.lef M9
	@ABSTRACT=$(dir $(ABSTRACT))abstract_damaged_m9.lef FLOW_OUT=$(CHECKS_FLOW) \
	  checks/expect_failure "one strap column obstructed" "M9 strap columns" "obstructions within spacing" \
	  $(SELFTEST_DIR)/abstract/damaged_m9.log \
	  $(CHECKS_OPENROAD) checks/abstract.tcl

# the project's own checks in a sign-off run, on the final database and the netlist written from it
own-checks:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift NETLIST=$(CHECKS_FLOW)/6_final.v || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x NETLIST=$(CHECKS_FLOW)/6_final.v || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-abstract || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) grid-runs || status=1; \
	exit $$status
