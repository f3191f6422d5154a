LEVEL ?= vru_slice
THREADS ?= 8
BUILD ?= build/$(LEVEL)
CORNERS ?= SS TT FF
export LEVEL BUILD THREADS RTL_LIST

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD = openroad -threads $(THREADS) -no_init -exit

.PHONY: synth floorplan pdn scan place cts route eco final handoff signoff flat-timing flat-timing-test check-routed scan-sim scan-sim-test abstract slice top times check-floorplan test-floorplan early flow-ci picture \
  ci ci-function ci-flow function-vru_slice function-vru xreset model handoff-test FORCE
.DELETE_ON_ERROR:
.SECONDARY:

place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/8_final.odb
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb

# each level in its own folder, whatever BUILD the caller exported
slice:
	$(MAKE) LEVEL=vru_slice BUILD=build/vru_slice place

top:
	$(MAKE) LEVEL=vru BUILD=build/vru place

times:
	@cat $(wildcard $(BUILD)/logs/*.time)

# run-time copies of the kit's Liberty
KIT_LIBERTY := $(patsubst $(PLATFORM)/lib/NLDM/%.lib.gz,$(BUILD)/lib/%.lib,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*.lib.gz)) \
  $(patsubst $(PLATFORM)/lib/NLDM/%.lib,$(BUILD)/lib/%.lib,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*.lib))
LIBERTY := $(foreach file,$(KIT_LIBERTY),$(if $(findstring _SRAM_,$(file)),,$(file)))

$(BUILD)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(BUILD)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# content stamps: a stage reruns when the hash of its inputs changes, whatever their dates
COMMON := flow/libraries.tcl flow/$(LEVEL)/config.tcl
synth_inputs = flow/synth.tcl flow/filelist.tcl $(COMMON) $(wildcard designs/$(LEVEL).json) $(RTL_LIST) \
  $(shell awk '$$1 == "file" {print $$2}' $(BUILD)/sources.txt 2>/dev/null)
SDC := $(wildcard constraints/$(LEVEL).*.sdc)
VIEWS = $(shell awk '$$1 == "view" {print $$2}' $(BUILD)/sources.txt 2>/dev/null)
ROUTE_COMMON = flow/setup.tcl flow/report.tcl $(COMMON) $(SDC) $(VIEWS)
floorplan_inputs = flow/floorplan.tcl flow/constraints.tcl $(ROUTE_COMMON) $(wildcard flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pins.tcl)
pdn_inputs = flow/pdn.tcl $(ROUTE_COMMON) $(wildcard flow/$(LEVEL)/pdn.tcl)
scan_inputs = flow/scan.tcl $(ROUTE_COMMON)
place_inputs = flow/place.tcl flow/boundary.tcl flow/report.tcl $(ROUTE_COMMON) $(wildcard flow/$(LEVEL)/pins.tcl)
cts_inputs = flow/cts.tcl flow/clock_trim.tcl flow/clock_balance.tcl flow/hold_ports.tcl $(ROUTE_COMMON) $(wildcard flow/$(LEVEL)/cts.tcl flow/$(LEVEL)/hold.tcl)
route_inputs = flow/route.tcl flow/hold_ports.tcl $(ROUTE_COMMON) $(wildcard flow/$(LEVEL)/route.tcl flow/$(LEVEL)/hold.tcl)
eco_inputs = flow/hold_ports.tcl $(wildcard flow/$(LEVEL)/hold.tcl) flow/eco.tcl flow/eco_tail.tcl flow/eco_difference.tcl flow/eco_route.tcl flow/clock_balance.tcl $(ROUTE_COMMON) $(wildcard flow/$(LEVEL)/route.tcl flow/$(LEVEL)/eco.tcl)
final_inputs = flow/final.tcl $(ROUTE_COMMON)
abstract_inputs = flow/abstract.tcl flow/views.tcl $(ROUTE_COMMON)

define update
cmp -s $@.new $@ || mv $@.new $@
rm -f $@.new
endef

$(BUILD)/sources.txt: FORCE
	@mkdir -p $(@D)
	@tclsh flow/filelist.tcl > $@.new
	@$(update)

$(BUILD)/stamps/synth.sum: $(BUILD)/sources.txt FORCE
	@mkdir -p $(@D)
	@sha256sum $(synth_inputs) > $@.new
	@$(update)

$(BUILD)/stamps/%.sum: $(BUILD)/sources.txt FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@$(update)

# stages
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sum | $(LIBERTY)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	/usr/bin/time -f "synth %e s %M kB" -o $(BUILD)/logs/synth.time \
	  yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

define openroad_stage
@mkdir -p $(BUILD)/logs $(BUILD)/reports
/usr/bin/time -f "$(1) %e s %M kB" -o $(BUILD)/logs/$(1).time \
  openroad -threads $(or $(2),$(THREADS)) -no_init -exit -log $(BUILD)/logs/$(basename $(@F)).log flow/$(1).tcl
endef

# each mode's constraints read alone on the netlist before the floorplan
MODES = $(patsubst constraints/$(LEVEL).%.sdc,%,$(SDC))

$(BUILD)/logs/1_constraints_%.log: $(BUILD)/1_synth.v $(BUILD)/stamps/floorplan.sum | $(LIBERTY)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	SDC=constraints/$(LEVEL).$*.sdc $(OPENROAD) -log $@ flow/constraints.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/stamps/floorplan.sum $(foreach mode,$(MODES),$(BUILD)/logs/1_constraints_$(mode).log) \
  | $(LIBERTY)
	$(call openroad_stage,floorplan)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(BUILD)/stamps/pdn.sum
	$(call openroad_stage,pdn)

$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb $(BUILD)/stamps/scan.sum
	$(call openroad_stage,scan)

# placement may run at a thread count of its own, since at 12 threads it mirrors one cell of the top
# differently from 8
PLACE_THREADS ?= $(THREADS)
$(BUILD)/5_place.odb: $(BUILD)/4_scan.odb $(BUILD)/stamps/place.sum
	$(call openroad_stage,place,$(PLACE_THREADS))

$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb $(BUILD)/stamps/cts.sum
	$(call openroad_stage,cts)

$(BUILD)/7_route.odb: $(BUILD)/6_cts.odb $(BUILD)/stamps/route.sum
	$(call openroad_stage,route)

# repair on extracted parasitics, rerouting only what it touched; a level that sets eco_rounds to 2 repairs the
# first round's routed result once more
ECO_ROUNDS = $(shell awk '$$1 == "set" && $$2 == "eco_rounds" {print $$3}' $(wildcard flow/$(LEVEL)/eco.tcl))
$(BUILD)/7_eco.odb: $(BUILD)/7_route.odb $(BUILD)/stamps/eco.sum
	$(call openroad_stage,eco)
	if [ "$(ECO_ROUNDS)" = 2 ]; then \
	  mv $@ $(BUILD)/7_eco_1.odb; \
	  ECO_INPUT=7_eco_1 $(OPENROAD) -log $(BUILD)/logs/7_eco_2.log flow/eco.tcl; \
	fi

# final database, netlist, parasitics of each corner and GDS
$(BUILD)/8_final.odb: $(BUILD)/7_eco.odb $(BUILD)/stamps/final.sum
	$(call openroad_stage,final)

# views of the latest database, each corner in a session of its own; the routed database's views
# take its parasitics
LATEST = $(lastword $(sort $(wildcard $(BUILD)/[0-9]_*.odb)))
VIEW_SCRIPT = $(if $(filter %8_final.odb,$(LATEST)),flow/views.tcl,flow/abstract.tcl)

abstract: $(BUILD)/$(LEVEL).lef $(foreach corner,$(CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib)

$(BUILD)/$(LEVEL).lef: $(LATEST) $(BUILD)/stamps/abstract.sum | $(LIBERTY)
	VIEW=lef DATABASE=$(LATEST) $(OPENROAD) -log $(BUILD)/logs/abstract_lef.log $(VIEW_SCRIPT)

$(BUILD)/$(LEVEL)_%.lib: $(LATEST) $(BUILD)/stamps/abstract.sum | $(LIBERTY)
	VIEW=$* DATABASE=$(LATEST) $(OPENROAD) -log $(BUILD)/logs/abstract_$*.log $(VIEW_SCRIPT)

# floorplan and scan targets, on the placed database unless CHECK_STAGE names another
CHECK_STAGE ?= 5_place
check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	LEVEL=$(LEVEL) BUILD=$(BUILD) DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

# the same check on copies of that database with one fault each, every one of which it must reject
test-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	LEVEL=$(LEVEL) BUILD=$(BUILD) DATABASE=$< OPENROAD="$(OPENROAD)" bash tests/floorplan/run.sh

# constraints and taps before routing: the slice on its placed database, the top on its netlist
EARLY_INPUT = $(if $(filter vru,$(LEVEL)),$(BUILD)/1_synth.v,$(BUILD)/5_place.odb)
early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(EARLY_INPUT) --out build/signoff-early-$(LEVEL)

# a small picture of the placed level for the run records, drawn off screen at twice its size, so that cells
# show, and reduced to 32 colours
picture: $(BUILD)/5_place.odb
	QT_QPA_PLATFORM=offscreen DATABASE=$< IMAGE=$(BUILD)/reports/5_place.png WIDTH=1800 $(OPENROAD) scripts/layout_image.tcl
	convert $(BUILD)/reports/5_place.png -resize 900x -colors 32 PNG8:runs/$(LEVEL)_place.png

# what CI builds: the slice through placement and its views, the top's floorplan with its grid, and both floorplan checks
flow-ci:
	$(MAKE) LEVEL=vru_slice BUILD=build/vru_slice place
	$(MAKE) LEVEL=vru_slice BUILD=build/vru_slice abstract check-floorplan
	$(MAKE) LEVEL=vru BUILD=build/vru pdn check-floorplan CHECK_STAGE=3_pdn

# utilization, SLVT share, insertion delay and skew of a routed level
check-routed: $(BUILD)/8_final.odb
	LEVEL=$(LEVEL) BUILD=$(BUILD) $(OPENROAD) scripts/check_routed.tcl

# scan shift through every chain of a level and the self-test on a broken chain of the slice, on the placed
# databases unless SCAN_STAGE names another
SCAN_STAGE ?= 5_place
scan-sim: $(BUILD)/$(SCAN_STAGE).odb
	SCAN_STAGE=$(SCAN_STAGE) bash tests/scan/run.sh $(LEVEL)

scan-sim-test:
	SCAN_STAGE=$(SCAN_STAGE) bash tests/scan/run.sh --self-test

# the testbenches, mutants and sign-off configuration of one level, by the sign-off command
function-vru_slice function-vru:
	signoff run signoff/$(@:function-%=%).toml -j $(THREADS) --only lock,design,bench,mutants \
	  --out build/signoff/$(@:function-%=%)-function

# four-state reset simulation, and its self-test on a copy with a reset removed
xreset:
	bash tests/xreset/run.sh build/xreset
	bash tests/xreset/run.sh --self-test build/xreset

# protocol models, outside CI (rumur)
model:
	bash formal/run.sh

# flat timing of the unit on both levels' routed netlists and parasitics, one sta session per corner
flat-timing:
	bash scripts/flat_timing.sh

# the flat timing check on its normal inputs at SS and on three bad ones
flat-timing-test:
	bash tests/flat/run_test.sh

# hand-off views of a routed level, gathered in one folder and read back in a fresh session
HANDOFF = build/handoff/$(LEVEL)
handoff: final abstract
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/8_final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(BUILD)/8_final.odb $(HANDOFF)/$(LEVEL).odb
	cp $(BUILD)/8_final.v $(HANDOFF)/$(LEVEL).v
	cp $(BUILD)/$(LEVEL).lef $(HANDOFF)/
	for corner in $(CORNERS); do \
	  cp $(BUILD)/$(LEVEL)_$$corner.lib $(HANDOFF)/; \
	  cp $(BUILD)/8_final_$$corner.spef $(HANDOFF)/$(LEVEL)_$$corner.spef; \
	done
	cp $(SDC) $(HANDOFF)/
	$(if $(filter vru_slice,$(LEVEL)),DATABASE=$(BUILD)/8_final.odb OUTPUT=$(HANDOFF)/pin_order.rst \
	  $(OPENROAD) -log $(HANDOFF)/pin_order.log scripts/pin_order.tcl)
	HANDOFF=$(HANDOFF) CORNERS="$(CORNERS)" $(OPENROAD) -log $(HANDOFF)/check.log scripts/handoff_check.tcl

# the read-back check on damaged copies of a gathered hand-off folder, every one of which it must reject
handoff-test:
	CORNERS="$(CORNERS)" OPENROAD="$(OPENROAD)" bash tests/handoff/run.sh

# every level from its sources to GDS, the sign-off command on each, and the project's own checks. A failing
# step does not stop the others; the target fails at the end if any did. Each level is built at the thread
# count of its recorded run (runs/index.rst), since a route repeats exactly only at the same count
SLICE_THREADS ?= 8
TOP_THREADS ?= 14
TOP_PLACE_THREADS ?= 8
SIGNOFF_STEPS = \
  "$(MAKE) LEVEL=vru_slice BUILD=build/vru_slice THREADS=$(SLICE_THREADS) handoff" \
  "$(MAKE) LEVEL=vru_slice BUILD=build/vru_slice check-routed" \
  "$(MAKE) LEVEL=vru_slice BUILD=build/vru_slice check-floorplan CHECK_STAGE=8_final" \
  "$(MAKE) LEVEL=vru_slice BUILD=build/vru_slice scan-sim scan-sim-test SCAN_STAGE=8_final" \
  "signoff run signoff/vru_slice.toml -j $(THREADS) --out build/signoff/vru_slice" \
  "$(MAKE) LEVEL=vru BUILD=build/vru THREADS=$(TOP_THREADS) PLACE_THREADS=$(TOP_PLACE_THREADS) handoff" \
  "$(MAKE) LEVEL=vru BUILD=build/vru check-routed" \
  "$(MAKE) LEVEL=vru BUILD=build/vru check-floorplan CHECK_STAGE=8_final" \
  "$(MAKE) LEVEL=vru BUILD=build/vru scan-sim SCAN_STAGE=8_final" \
  "signoff run signoff/vru.toml -j $(THREADS) --out build/signoff/vru" \
  "$(MAKE) flat-timing" \
  "$(MAKE) xreset"

signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if ! bash -c "$$step"; then echo "FAILED: $$step"; failed=1; fi; \
	done; \
	exit $$failed

# CI: the function track and the flow track side by side
ci:
	$(MAKE) -j 2 ci-function ci-flow

ci-function:
	python3 -m pytest -q model
	$(MAKE) function-vru_slice
	$(MAKE) function-vru
	$(MAKE) xreset

ci-flow: flow-ci
	$(MAKE) LEVEL=vru_slice BUILD=build/vru_slice test-floorplan
	$(MAKE) LEVEL=vru_slice BUILD=build/vru_slice scan-sim scan-sim-test
	$(MAKE) LEVEL=vru_slice BUILD=build/vru_slice early
	$(MAKE) LEVEL=vru BUILD=build/vru early

FORCE:
