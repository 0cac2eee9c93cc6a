# -----------------------------------------------------------------------------
# Makefile
# Implementation flow of the Cloncurry-SOVA block
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

BUILD       ?= build/flow
DESIGN_JSON ?= design.json
PYTHON      ?= python3
STAGE       := $(PYTHON) flow/stage.py
SIGNOFF     := signoff/cloncurry_sova.toml
export DESIGN_JSON

FLOW_COMMON := flow/settings.tcl flow/common.tcl
SDC         := constraints/cloncurry_sova_func.sdc constraints/cloncurry_sova_shift.sdc
OPENROAD    := openroad -exit -no_init -threads 8

.PHONY: all synth floorplan place image check-place early check-floorplan test \
        test-floorplan-check ci-flow cts route gds signoff

all: place image

# ---------------------------------------------------------------- Stages ------
synth:
	$(STAGE) synth --build $(BUILD) --design $(DESIGN_JSON) \
	  --inputs flow/synth.tcl flow/settings.tcl \
	  --outputs $(BUILD)/synth.v $(BUILD)/cell_count.txt \
	  -- yosys -c flow/synth.tcl
	@cat $(BUILD)/cell_count.txt

floorplan: synth
	$(STAGE) floorplan --build $(BUILD) \
	  --inputs $(BUILD)/synth.v flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(FLOW_COMMON) $(SDC) \
	  --outputs $(BUILD)/floorplan.odb $(BUILD)/floorplan.def \
	  -- $(OPENROAD) flow/floorplan.tcl
	@grep -E "^Floorplan:" $(BUILD)/floorplan.log

place: floorplan
	$(STAGE) place --build $(BUILD) \
	  --inputs $(BUILD)/floorplan.odb flow/place.tcl flow/scan.tcl flow/ties.tcl $(FLOW_COMMON) $(SDC) \
	  --outputs $(BUILD)/place.odb $(BUILD)/place.def \
	  -- $(OPENROAD) flow/place.tcl
	@grep -E "setup WNS" $(BUILD)/place.log

image: place
	$(STAGE) image --build $(BUILD) \
	  --inputs $(BUILD)/place.def flow/layout_image.py \
	  --outputs $(BUILD)/place.png \
	  -- $(PYTHON_EXE) flow/layout_image.py $(BUILD)/place.def $(BUILD)/place.png

cts route gds:
	@echo "make $@: this stage is not implemented yet" >&2
	@exit 1

signoff:
	@echo "make signoff: needs the routed database and GDS, which the flow does not build yet" >&2
	@exit 1

# ---------------------------------------------------------------- Checks ------
# Constraints that match nothing are errors, as are untimed endpoints, illegal
# macros and unconnected supplies.
check-place: place
	$(STAGE) checks --build $(BUILD) \
	  --inputs $(BUILD)/place.odb flow/checks.tcl $(FLOW_COMMON) $(SDC) \
	  --outputs $(BUILD)/check_setup.rpt \
	  -- $(OPENROAD) flow/checks.tcl
	@if grep -E "\[WARNING STA-[0-9]+\] .*(not found|no valid objects)" \
	     $(BUILD)/floorplan.log $(BUILD)/place.log $(BUILD)/checks.log; then \
	   echo "check-place: a constraint matches nothing" >&2; exit 1; fi
	@grep -E "^CHECK" $(BUILD)/checks.log

early: place
	signoff run $(SIGNOFF) --early $(BUILD)/place.odb 2>&1 | tee $(BUILD)/early.log
	@tail -n 1 $(BUILD)/early.log | grep -q "SIGNOFF PARTIAL" || \
	  { echo "early: verdict is not SIGNOFF PARTIAL" >&2; exit 1; }

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def \
	  --placed $(BUILD)/place.def --settings flow/settings.tcl

# Each fault must make the floorplan check fail with its expected message.
test-floorplan-check: place
	@for fault in tests/faults/*.sed; do \
	   expected=$$(sed -n 's/^# expect: //p' $$fault); \
	   target=$$(sed -n 's/^# file: //p' $$fault); \
	   mkdir -p $(BUILD)/faults; \
	   cp $(BUILD)/place.def $(BUILD)/faults/place.def; \
	   cp flow/settings.tcl $(BUILD)/faults/settings.tcl; \
	   sed -i -f $$fault $(BUILD)/faults/$$target; \
	   if cmp -s $(BUILD)/faults/$$target $$( [ $$target = settings.tcl ] && echo flow/settings.tcl || echo $(BUILD)/place.def ); then \
	     echo "FAULT NOT PLANTED: $$fault" >&2; exit 1; fi; \
	   if $(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def \
	        --placed $(BUILD)/faults/place.def --settings $(BUILD)/faults/settings.tcl \
	        > $(BUILD)/faults/$$(basename $$fault .sed).log 2>&1; then \
	     echo "FAULT MISSED: $$fault" >&2; exit 1; fi; \
	   if ! grep -qF "$$expected" $(BUILD)/faults/$$(basename $$fault .sed).log; then \
	     echo "FAULT MISREPORTED: $$fault (wanted: $$expected)" >&2; exit 1; fi; \
	   echo "fault caught: $$(basename $$fault .sed)"; \
	 done

test: test-floorplan-check

# ---------------------------------------------------------------- CI ----------
ci-flow: check-place early check-floorplan test-floorplan-check
