# -----------------------------------------------------------------------------
# grade.mk
# Release 2.0: the 150 MHz speed grade of release 1.1
# -----------------------------------------------------------------------------

GRADE_BUILD   := build/grade
GRADE_SOURCE  := $(GRADE_BUILD)/src
GRADE_PATCHES := eco/erasure.patch
GRADE_PERIOD  := 6.66
GRADE_SIGNOFF := signoff/cloncurry_sova_150.toml
GRADE_VARS    := BUILD=$(GRADE_BUILD) DFT_BUILD=$(GRADE_BUILD)/dft DESIGN_JSON=$(GRADE_SOURCE)/design.json \
                 FLOW_SETTINGS=flow/settings_150.tcl SIGNOFF=$(GRADE_SIGNOFF) VIEW_ANTENNA=1

.PHONY: grade-source grade-test grade-test-units grade-four-state grade-signoff grade-ci grade-power-sources

# ---------------------------------------------------------------- Sources -----
# Release 1.1's patched copy at the grade's period
grade-source:
	$(STAGE) grade-source --build $(GRADE_BUILD) \
	  --inputs $(GRADE_PATCHES) eco/source.py $(ECO_FILES) \
	  --outputs $(GRADE_SOURCE)/design.json \
	  -- $(PYTHON) eco/source.py $(foreach patch,$(GRADE_PATCHES),--patch $(patch)) \
	       --period $(GRADE_PERIOD) --out $(GRADE_SOURCE)

# ---------------------------------------------------------------- Stages ------
# Release 1.0's stages and checks on the grade's sources, settings and build
GRADE_STAGES := synth floorplan place image cts groute route eco clock-image gds views test-views-check \
                check-targets scan-sim check-place early check-floorplan scan-sim-placed
.PHONY: $(addprefix grade-,$(GRADE_STAGES))
$(addprefix grade-,$(GRADE_STAGES)): grade-%: grade-source
	$(MAKE) $* $(GRADE_VARS)

# ---------------------------------------------------------------- Tests -------
# Through sign-off, the design check and release 1.1's testbench runs at the
# grade's period
grade-test: grade-source
	mkdir -p build/signoff
	signoff run $(GRADE_SIGNOFF) --only lock,design,bench --out build/signoff/test_grade \
	  2>&1 | tee build/signoff/test_grade.log
	@tail -n 1 build/signoff/test_grade.log | grep -q "SIGNOFF PARTIAL" || \
	  { echo "grade-test: sign-off verdict is not SIGNOFF PARTIAL" >&2; exit 1; }

grade-test-units: grade-source
	$(MAKE) -C $(GRADE_SOURCE) -f tests/unit/front_end/Makefile
	$(PYTHON) $(GRADE_SOURCE)/tests/unit/back_end/run_back_end.py
	$(MAKE) -C $(GRADE_SOURCE)/tests/unit/postprocessor test
	$(MAKE) -C $(GRADE_SOURCE)/tests/unit/register_ring test

grade-four-state: grade-source
	$(PYTHON) $(GRADE_SOURCE)/scripts/four_state_sim.py --root . --build $(GRADE_BUILD)/four_state
	$(PYTHON) $(GRADE_SOURCE)/scripts/four_state_sim.py --root . --build $(GRADE_BUILD)/four_state --check-faults

# ---------------------------------------------------------------- Sign-off ----
# Every stage of the grade from its sources, its own checks and the full
# sign-off run
grade-signoff: grade-gds grade-views
	@status=0; \
	 $(MAKE) grade-check-targets || status=1; \
	 $(MAKE) grade-scan-sim || status=1; \
	 $(MAKE) grade-four-state || status=1; \
	 { signoff run $(GRADE_SIGNOFF) --record 2>&1 || true; } | tee $(GRADE_BUILD)/signoff.log; \
	 tail -n 1 $(GRADE_BUILD)/signoff.log | grep -qE "SIGNOFF (PASS|OPEN)" || \
	   { echo "grade-signoff: verdict is not SIGNOFF PASS or OPEN" >&2; status=1; }; \
	 exit $$status

# ---------------------------------------------------------------- Supply ------
# Feed points at the chip's TopVia2 crossings, read from the grade's straps
GRADE_POWER := signoff/cloncurry_sova_150_power.toml

grade-power-sources: grade-eco
	$(PYTHON) scripts/power_sources.py --def $(GRADE_BUILD)/final.def --out $(GRADE_POWER)

# ---------------------------------------------------------------- CI ----------
grade-ci: grade-check-place grade-early grade-check-floorplan grade-scan-sim-placed
