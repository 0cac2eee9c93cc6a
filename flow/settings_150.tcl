# -----------------------------------------------------------------------------
# settings_150.tcl
# Settings of the 150 MHz speed grade
# -----------------------------------------------------------------------------

source flow/settings.tcl

# ---------------------------------------------------------------- Synthesis ---
set clock_period_ps    6660

# ---------------------------------------------------------------- Constraints -
# Sample and early-decision budgets at 65% of the period
set core_period_ns     6.66
set port_budget_ns     4.33

# ---------------------------------------------------------------- Floorplan ---
# Release 1.0's die, so that the grade takes the same place in the chip
set fixed_die          {1746.24 1247.40}

# ---------------------------------------------------------------- Clock tree --
# Targets derived again for 6.66 ns; the SRAM lead window stays
set clock_skew_max      0.30
set clock_insertion_max 2.2

# ---------------------------------------------------------------- Timing ------
# The grade is timed with the standard-cell Liberty that sign-off reads, the
# flow platform's copy. The kit's newer copy gives every input pin a
# capacitance range about 10% above the nominal value, which the timer takes
# for late paths, and reads the add-compare-select loop 0.23 ns slower than
# sign-off. The SRAM models stay the kit's: sign-off reads the same bytes.
set cell_lib_slow      $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast      $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# ---------------------------------------------------------------- Routing -----
# No family takes a margin at global-route repair. Run 23's own differences
# as margins (run 25) brought the routed slack from -0.214 to +0.013 ns, but
# the ECO stage then did not converge (specification, section 15.4).
set family_setup_margins {}
