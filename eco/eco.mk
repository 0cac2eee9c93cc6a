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
        eco-check-targets eco-power-sources test-power-sources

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
