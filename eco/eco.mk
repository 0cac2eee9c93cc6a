# -----------------------------------------------------------------------------
# eco.mk
# Release 1.1 ECO on release 1.0's final database
# -----------------------------------------------------------------------------

ECO_BUILD   := build/eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_PATCH   := eco/erasure.patch
ECO_SIGNOFF := signoff/cloncurry_sova_erasure.toml
ECO_FILES    = $(shell find rtl tb model tests scripts -type f -not -path '*/__pycache__/*' | sort) design.json

.PHONY: eco-test-units eco-source eco-synth eco-layout eco-gds eco-views eco-signoff test-eco eco-scan-sim eco-four-state \
        eco-check-targets eco-power-sources test-power-sources eco-image

# ---------------------------------------------------------------- Sources -----
eco-source:
	$(STAGE) eco-source --build $(ECO_BUILD) \
	  --inputs $(ECO_PATCH) eco/source.py $(ECO_FILES) \
	  --outputs $(ECO_SOURCE)/design.json \
	  -- $(PYTHON) eco/source.py --patch $(ECO_PATCH) --out $(ECO_SOURCE)

# Reference netlist for equivalence: the patched RTL through 1.0's synthesis
eco-synth: eco-source
	$(STAGE) eco-synth --build $(ECO_BUILD) --design $(ECO_SOURCE)/design.json \
	  --inputs flow/synth.tcl flow/settings.tcl \
	  --outputs $(ECO_BUILD)/synth.v $(ECO_BUILD)/cell_count.txt \
	  -- env DESIGN_JSON=$(ECO_SOURCE)/design.json yosys -c flow/synth.tcl
	@cat $(ECO_BUILD)/cell_count.txt

# ---------------------------------------------------------------- Tests -------
# Unit benches of the two changed units, in the patched copy
eco-test-units: eco-source
	$(MAKE) -C $(ECO_SOURCE)/tests/unit/postprocessor test
	$(MAKE) -C $(ECO_SOURCE)/tests/unit/register_ring test

# Four-state simulation of the patched RTL, and its planted faults
eco-four-state: eco-source
	$(PYTHON) $(ECO_SOURCE)/scripts/four_state_sim.py --root . --build $(ECO_BUILD)/four_state
	$(PYTHON) $(ECO_SOURCE)/scripts/four_state_sim.py --root . --build $(ECO_BUILD)/four_state --check-faults

# The patched model's self-test, and through sign-off the design check and the
# testbench runs of the ECO's configuration
test-eco: eco-source
	mkdir -p build/signoff
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/test_eco \
	  2>&1 | tee build/signoff/test_eco.log
	@tail -n 1 build/signoff/test_eco.log | grep -q "SIGNOFF PARTIAL" || \
	  { echo "test-eco: sign-off verdict is not SIGNOFF PARTIAL" >&2; exit 1; }

# ---------------------------------------------------------------- Layout ------
# The change on release 1.0's routed database, with 1.0's closing parasitics
# for the nets that it leaves alone
RELEASE_BUILD := build/flow
ECO_LAYOUT    := $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v \
                 $(foreach corner,slow typ fast,$(ECO_BUILD)/eco_out_$(corner).spef) \
                 $(ECO_BUILD)/erasure_changes.rpt
eco-layout: eco
	$(STAGE) eco-layout --build $(ECO_BUILD) \
	  --inputs $(RELEASE_BUILD)/final.odb $(RELEASE_BUILD)/eco_out_slow.spef $(RELEASE_BUILD)/eco_out_fast.spef \
	    eco/erasure.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC) \
	  --outputs $(ECO_LAYOUT) \
	  -- $(OPENROAD) eco/erasure.tcl
	@grep -E "^Erasure:|setup WNS" $(ECO_BUILD)/eco-layout.log | tail -n 24

eco-gds: eco-layout
	$(STAGE) eco-gds --build $(ECO_BUILD) \
	  --inputs $(ECO_BUILD)/final.def flow/gds.py flow/settings.tcl \
	  --outputs $(ECO_BUILD)/final.gds \
	  -- $(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds

# Views of release 1.1, each in a session of its own as for release 1.0
ECO_VIEWS      := $(ECO_BUILD)/views
ECO_VIEW_FILES := $(subst $(VIEWS)/,$(ECO_VIEWS)/,$(VIEW_FILES))
eco-views: eco-gds
	$(STAGE) eco-views --build $(ECO_BUILD) \
	  --inputs $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds flow/views.tcl $(FLOW_COMMON) $(SDC) \
	    $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/eco_out_$(corner).spef) \
	  --outputs $(ECO_VIEW_FILES) \
	  -- bash -ec 'mkdir -p $(ECO_VIEWS); \
	    for corner in $(VIEW_CORNERS); do cp $(ECO_BUILD)/eco_out_$$corner.spef $(ECO_VIEWS)/cloncurry_sova_$$corner.spef; done; \
	    cp $(ECO_BUILD)/final.gds $(ECO_VIEWS)/cloncurry_sova.gds; \
	    for view in abstract netlist; do VIEW=$$view $(OPENROAD) flow/views.tcl; done; \
	    for mode in $(VIEW_MODES); do \
	      FLOW_MODE=$$mode VIEW=constraints $(OPENROAD) flow/views.tcl; \
	      for corner in $(VIEW_CORNERS); do FLOW_MODE=$$mode VIEW=$$corner $(OPENROAD) flow/views.tcl; done; \
	    done'
	$(STAGE) eco-views-check --build $(ECO_BUILD) \
	  --inputs $(ECO_VIEW_FILES) $(ECO_BUILD)/final.odb scripts/check_views.py scripts/check_floorplan.py $(FLOW_COMMON) $(SDC) \
	  --outputs $(ECO_VIEWS)/check_views_flat.json \
	  -- $(PYTHON) scripts/check_views.py --build $(ECO_BUILD)
	@grep -E "^(FAIL|check_views)" $(ECO_BUILD)/eco-views-check.log

# ---------------------------------------------------------------- Sign-off ----
# The project's own checks on the ECO: the targets (outline and floorplan
# figures are release 1.0's, which the ECO keeps), the scan chains of its
# netlist and the four-state simulation of the patched RTL
ECO_TARGETS := $(ECO_BUILD)/targets
eco-check-targets: eco-layout
	mkdir -p $(ECO_TARGETS)
	cp $(RELEASE_BUILD)/floorplan.metrics.json $(ECO_TARGETS)/floorplan.metrics.json
	cp $(ECO_BUILD)/erasure.metrics.json $(ECO_TARGETS)/eco.metrics.json
	cp $(ECO_BUILD)/final.def $(ECO_TARGETS)/final.def
	$(PYTHON) scripts/check_targets.py --build $(ECO_TARGETS) --settings flow/settings.tcl

eco-scan-sim: eco-layout
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(ECO_BUILD)/final.v --odb $(ECO_BUILD)/final.odb \
	  --build build/dft/scan_eco

# The ECO on release 1.0's final database, its own checks and its full
# sign-off run; `make signoff eco-signoff` signs off both releases
eco-signoff: eco-synth eco-views
	@status=0; \
	 $(MAKE) eco-check-targets || status=1; \
	 $(MAKE) eco-scan-sim || status=1; \
	 $(MAKE) eco-four-state || status=1; \
	 { signoff run $(ECO_SIGNOFF) --record 2>&1 || true; } | tee $(ECO_BUILD)/signoff.log; \
	 tail -n 1 $(ECO_BUILD)/signoff.log | grep -qE "SIGNOFF (PASS|OPEN)" || \
	   { echo "eco-signoff: verdict is not SIGNOFF PASS or OPEN" >&2; status=1; }; \
	 exit $$status

# ---------------------------------------------------------------- Supply ------
# Feed points of the static drop at the chip's TopVia2 crossings, from 1.0's
# straps, which the ECO leaves as they are
ECO_POWER := signoff/cloncurry_sova_erasure_power.toml

eco-power-sources:
	$(PYTHON) scripts/power_sources.py --def $(BUILD)/final.def --out $(ECO_POWER)

# Each bad plan must make the generator fail with its own message.
test-power-sources:
	@mkdir -p $(ECO_BUILD)/faults
	@for fault in "pitch|--pitch 604.8|has no crossing" "offset|--offset 10|only partly crosses" \
	              "mirror|--offset 37.8|MX: VSS strap" "width|--width 1.0|under the minimum"; do \
	   IFS='|' read -r name options expected <<< "$$fault"; \
	   log=$(ECO_BUILD)/faults/power_sources_$$name.log; \
	   if $(PYTHON) scripts/power_sources.py --def $(BUILD)/final.def $$options \
	        --out $(ECO_BUILD)/faults/power_sources_$$name.toml > $$log 2>&1; then \
	     echo "FAULT MISSED: $$name" >&2; exit 1; fi; \
	   if ! grep -qF "$$expected" $$log; then echo "FAULT MISREPORTED: $$name (wanted: $$expected)" >&2; exit 1; fi; \
	   echo "fault caught: $$name"; \
	 done

# ---------------------------------------------------------------- Picture -----
eco-image: eco-layout
	$(STAGE) eco-image --build $(ECO_BUILD) \
	  --inputs $(ECO_BUILD)/final.def $(ECO_BUILD)/erasure_changes.rpt eco/eco_image.py \
	  --outputs $(ECO_BUILD)/eco_cells.png \
	  -- $(PYTHON_EXE) eco/eco_image.py $(ECO_BUILD)/final.def $(ECO_BUILD)/erasure_changes.rpt $(ECO_BUILD)/eco_cells.png
