# -----------------------------------------------------------------------------
# compact.mk
# Release 3.0: release 2.1 in the compact outline
# -----------------------------------------------------------------------------

COMPACT_BUILD   := build/compact
COMPACT_SOURCE  := $(COMPACT_BUILD)/src
COMPACT_PATCHES := eco/erasure.patch grade/power.patch grade/reset_domains.patch
COMPACT_PERIOD  := 6.66
COMPACT_SIGNOFF := signoff/cloncurry_sova_compact.toml
COMPACT_VARS    := BUILD=$(COMPACT_BUILD) DFT_BUILD=$(COMPACT_BUILD)/dft DESIGN_JSON=$(COMPACT_SOURCE)/design.json \
                   FLOW_SETTINGS=flow/settings_compact.tcl SIGNOFF=$(COMPACT_SIGNOFF) VIEW_ANTENNA=1

# ---------------------------------------------------------------- Targets -----
# The grade's targets as compact-*, on release 2.1's sources
$(eval $(call grade_targets,compact,COMPACT))

# ---------------------------------------------------------------- Ring node ---
# The register-ring unit bench on release 3.0's sources, and the same bench
# on release 2.1's register ring, which it must fail on the reset crossings
.PHONY: compact-test-ring
compact-test-ring: compact-source lp-source
	$(MAKE) -C $(COMPACT_SOURCE)/tests/unit/register_ring test
	$(MAKE) -C $(COMPACT_SOURCE)/tests/unit/register_ring test-unmended \
	  RING_RTL=$(abspath $(LP_SOURCE))/rtl/register_ring.sv

# ---------------------------------------------------------------- Supply ------
# Feed points at the chip's TopVia2 crossings over the compact outline
COMPACT_POWER := signoff/cloncurry_sova_compact_power.toml

.PHONY: compact-power-sources
compact-power-sources: compact-eco
	$(PYTHON) scripts/power_sources.py --def $(COMPACT_BUILD)/final.def --out $(COMPACT_POWER)
