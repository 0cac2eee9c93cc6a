# -----------------------------------------------------------------------------
# eco.mk
# Release 1.1 ECO on release 1.0's final database
# -----------------------------------------------------------------------------

ECO_BUILD   := build/eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_PATCH   := eco/erasure.patch
ECO_SIGNOFF := signoff/cloncurry_sova_erasure.toml
ECO_FILES    = $(shell find rtl tb model tests scripts -type f -not -path '*/__pycache__/*' | sort) design.json

.PHONY: eco-source eco-synth eco-layout eco-gds eco-views eco-signoff test-eco eco-scan-sim eco-four-state \
        eco-check-targets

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
# The patched model's self-test, and through sign-off the design check and the
# testbench runs of the ECO's configuration
test-eco: eco-source
	mkdir -p build/signoff
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/test_eco \
	  2>&1 | tee build/signoff/test_eco.log
	@tail -n 1 build/signoff/test_eco.log | grep -q "SIGNOFF PARTIAL" || \
	  { echo "test-eco: sign-off verdict is not SIGNOFF PARTIAL" >&2; exit 1; }
