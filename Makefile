DESIGN := esfahan_cnr
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_OUT := build/$(DESIGN)
export QT_QPA_PLATFORM := offscreen

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OUT := $(FLOW_OUT)
LOGS := $(OUT)/logs
STAMPS := $(OUT)/stamps

YOSYS := yosys -c
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

RTL := rtl/cnr_pkg.sv $(filter-out rtl/cnr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
COMMON := flow/settings.tcl flow/lib.tcl
SIGNOFF := signoff/$(DESIGN).toml

.PHONY: all synth floorplan scan grid global stitch place image ci-flow check-place ci ci-model ci-function clean-flow clock-spread FORCE

all: place

synth: $(OUT)/1_synth.odb
floorplan: $(OUT)/2_1_floorplan.odb
scan: $(OUT)/2_2_scan.odb
grid: $(OUT)/2_3_grid.odb
global: $(OUT)/3_1_global.odb
stitch: $(OUT)/3_2_stitch.odb
place: $(OUT)/3_3_place.odb
image: $(OUT)/place.png

# stage stamps
# A stamp holds a hash of the stage's inputs and the tool versions. It is rewritten only when that hash
# changes, so a stage runs again when the content of its inputs changes, not their dates.
TOOLS := $(shell yosys -V; openroad -version)

define stamp
@mkdir -p $(@D)
@{ echo "threads $(THREADS)"; echo "tools $(TOOLS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# stage runs
# Each stage writes its log, adds its wall time and peak memory to times.txt and the host's processor to
# hosts.txt, and shows the end of the log when it fails.
define run
@mkdir -p $(LOGS)
@echo "$(2)"; start=$$(date +%s); status=0; \
  /usr/bin/time -v -o $(LOGS)/$(2).time $(1) > $(LOGS)/$(2).log 2>&1 || status=$$?; \
  peak=$$(awk '/Maximum resident set size/ {printf "%d", $$6 / 1024}' $(LOGS)/$(2).time); \
  echo "$(2) $$(( $$(date +%s) - start )) s $$peak MB" >> $(LOGS)/times.txt; \
  echo "$(2) $$(nproc) cpus, $$(grep -m1 'model name' /proc/cpuinfo | cut -d: -f2-)" >> $(LOGS)/hosts.txt; \
  if [ $$status -ne 0 ]; then tail -30 $(LOGS)/$(2).log; exit $$status; fi
endef

$(STAMPS)/synth: $(RTL) flow/synth.tcl $(COMMON) FORCE
	$(stamp)
$(OUT)/1_synth.v: $(STAMPS)/synth
	$(call run,$(YOSYS) flow/synth.tcl,1_synth)

$(STAMPS)/synth_db: $(OUT)/1_synth.v flow/synth_db.tcl $(COMMON) FORCE
	$(stamp)
$(OUT)/1_synth.odb: $(STAMPS)/synth_db
	$(call run,$(OPENROAD) flow/synth_db.tcl,1_synth_db)

$(STAMPS)/floorplan: $(OUT)/1_synth.odb flow/floorplan.tcl $(COMMON) FORCE
	$(stamp)
$(OUT)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)

$(STAMPS)/scan: $(OUT)/2_1_floorplan.odb flow/scan_replace.tcl $(COMMON) FORCE
	$(stamp)
$(OUT)/2_2_scan.odb: $(STAMPS)/scan
	$(call run,$(OPENROAD) flow/scan_replace.tcl,2_2_scan)

$(STAMPS)/grid: $(OUT)/2_2_scan.odb flow/grid.tcl $(COMMON) FORCE
	$(stamp)
$(OUT)/2_3_grid.odb: $(STAMPS)/grid
	$(call run,$(OPENROAD) flow/grid.tcl,2_3_grid)

$(STAMPS)/global: $(OUT)/2_3_grid.odb flow/place_global.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(OUT)/3_1_global.odb: $(STAMPS)/global
	$(call run,$(OPENROAD) flow/place_global.tcl,3_1_global)

$(STAMPS)/stitch: $(OUT)/3_1_global.odb flow/scan_stitch.tcl $(COMMON) FORCE
	$(stamp)
$(OUT)/3_2_stitch.odb: $(STAMPS)/stitch
	$(call run,$(OPENROAD) flow/scan_stitch.tcl,3_2_stitch)

$(STAMPS)/place: $(OUT)/3_2_stitch.odb flow/place.tcl flow/spares.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(OUT)/3_3_place.odb: $(STAMPS)/place
	$(call run,$(OPENROAD) flow/place.tcl,3_3_place)

$(STAMPS)/image: $(OUT)/3_3_place.odb flow/image.tcl $(COMMON) FORCE
	$(stamp)
$(OUT)/place.png: $(STAMPS)/image
	$(call run,$(OPENROAD) flow/image.tcl,image)

# checks on a placed database
# Both modes are checked at the slow corner: constraints that match nothing, unconstrained endpoints, macro
# legality, supply connections and the reserved tracks, with WNS and TNS.
define check
$(call run,env CHECK_STAGE=$(1) CHECK_MODE=func $(OPENROAD) flow/check.tcl,check_$(1)_func)
$(call run,env CHECK_STAGE=$(1) CHECK_MODE=shift $(OPENROAD) flow/check.tcl,check_$(1)_shift)
@cat $(OUT)/reports/$(1)_check_func.txt $(OUT)/reports/$(1)_check_shift.txt
endef

ci-flow: $(OUT)/3_2_stitch.odb
	$(call check,3_2_stitch)

check-place: $(OUT)/3_3_place.odb
	$(call check,3_3_place)

# continuous integration
# The model's unit tests and a regeneration of the cases come first, then the bench with coverage and mutants,
# then the flow through global placement and scan stitching with its checks, and on the detail-placed database
# the early sign-off, the floorplan and scan targets and the supply grid's rail runs.
ci: ci-model ci-function ci-flow $(OUT)/3_3_place.odb
	signoff run $(SIGNOFF) --early $(OUT)/3_3_place.odb --out build/signoff/early -j $(THREADS)
	$(MAKE) check-targets STAGE=3_3_place
	$(MAKE) grid-runs GRID_STAGE=3_3_place

ci-model:
	python3 -m unittest discover -s model
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

ci-function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# clock spread report on a database from the tree on, read without depending on it
SPREAD_STAGE ?= 6_final
clock-spread:
	@test -f $(OUT)/$(SPREAD_STAGE).odb || { echo "FAIL clock-spread: $(OUT)/$(SPREAD_STAGE).odb does not exist"; exit 1; }
	$(call run,env SPREAD_STAGE=$(SPREAD_STAGE) $(OPENROAD) flow/clock_spread.tcl,clock_spread_$(SPREAD_STAGE))
	@cat $(OUT)/reports/clock_spread_$(SPREAD_STAGE).txt

clean-flow:
	rm -rf $(OUT)

FORCE:

include flow/backend.mk
include flow/coupling.mk
include checks/checks.mk
include integration/integration.mk
