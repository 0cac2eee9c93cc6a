# -----------------------------------------------------------------------------
# settings_compact.tcl
# Settings of release 2.1 in the compact outline
# -----------------------------------------------------------------------------

source flow/settings_150_lp.tcl

# ---------------------------------------------------------------- Floorplan ---
# Largest 1.4:1 die on the row and site grid within the slot's 1,742,600 um2:
# 3,210 sites by 289 rows inside release 1.0's margins
set fixed_die          {1560.96 1115.10}
set slot_area_max      1742600.0
set slot_width_max     1561.9
set slot_height_max    1115.7
# Release 2.1's floorplan cell area (378,694 um2) and the macros over the core
set core_utilization   0.672

# Bank column flush with the west and the reorder macros flush with the east
# edge, reorder0 in the north-east corner and reorder1 in the south-east one.
# The east region between them faces every bank channel's east mouth, and a
# foot under the column holds the west pins and their registers.
set floorplan_arrangement compact
# Whole rows: 21 rows a channel for about 210 nets at its mouth
set bank_channel       79.38
set bank_pair_gap      10.0
# Release 2.1's 2.0 um halo: at 1.8 um the kit's NW.b1 rule (1.8 um of
# PWell between NWell regions of different nets) failed 20 times between
# the corridor's row ends and reorder0 (run 44). At these places every halo
# edge lies 0.43 um or more from a rail line.
set rail_halo_clearance 0.05
# Fenced channels, and a fence four rows deep off each reorder macro's pin
# edge for the registers that serve it alone (about 60 cells, 3,500 um2)
set channel_pairs      {bank0 bank1 bank2 reorder0 reorder1}
set pin_fence_depth    15.12
# West pins in the foot (die y, um), the decoded output at mid-height of the
# east edge, the ring over the corridor between the column and reorder0 and
# the test ports under the corridor beside reorder1, where the north and
# south ends of the corridor meet the edges
set west_pin_window    {25.0 95.0}
set decoded_pin_window {525.0 605.0}
set ring_pin_window    {797.0 846.0}
set test_pin_window    {800.0 844.0}
# The head strip over the column is 18 um tall and takes no cells, and of
# the foot only a strip along the west edge does (run 37), wide enough to
# reach the VSS strap at x = 46.0 um and the VDD strap at x = 83.8 um.
set head_strip_blocked 1
set foot_cell_strip    80.0

# ---------------------------------------------------------------- Power grid --
# A VSS and a VDD strap both cross the 49.5 um corridor between the column and
# the reorder macros: VSS at x = 802.0 um and VDD at x = 839.8 um.
set top_strap_offset   35.92

# ---------------------------------------------------------------- Placement ---
# West port registers stand beside their pins in the foot, since the front end
# lies about 800 um east of them.
set port_registers_at_pins {decoded_* early_* sample_*}
# Outside the fences the padded cells (442,167 um2) cover about 79% of the
# free rows, so the target density lies above it; unpadded they take 65%.
# The bank select fence takes its cells at half density, in half release
# 2.1's area, since the east region has no room to spare.
set place_density      0.85
set select_fence_density 0.5
# The select fence stands 20 um east of bank 1's mouth, not 5: at 5 um its
# cells took the tracks that the mouth's nets turn on, and global route
# overflowed there by 16 (run 45's first build).
set select_fence_gap   20.0

# ---------------------------------------------------------------- Clock tree --
# No trunk repeater in the blocked foot: the run from the root to the
# corridor (about 800 um) is one segment.
set trunk_repeater_distance 900.0
# SRAM branches: each bank pair in its channel, each reorder macro alone in
# the part of the east region that its pins face
set macro_clock_groups {
  bank0    {bank0_low bank0_high} bank0
  bank1    {bank1_low bank1_high} bank1
  bank2    {bank2_low bank2_high} bank2
  reorder0 {reorder0}             north_outer
  reorder1 {reorder1}             south_outer
}

# Worst fall of a gate's enable slack at slow from the tree stage's decision
# to the final database in run 35 (ns), at the gate of input difference 18,
# whose delay buffers stand behind it (3.803 to 2.492 ns). The tree stage
# adds one delay step, for a margin of 1.431 ns.
set gate_enable_swing  1.311

# ---------------------------------------------------------------- ECO ---------
# The trunks reach the channels by their east mouths, so a trunk's delay
# buffers drive long wires and each is worth more than the nominal step:
# run 44's rebalance took two off bank 0's trunk for +0.184 ns and left it
# 0.144 ns early. The rebalance takes each chain's measured step, and it
# and the trimming of late gated branches run in every round until the
# register skew meets its target.
set trunk_measured_step   1
set eco_clock_every_round 1
# With the trunks within 0.08 ns of the register mean, run 46's second
# round still read a skew of 0.334 ns: twelve registers of the middle
# band's register branch at the column's east edge (step address, write
# bank, decode bank pipe, the loop's synchronizers) arrived 0.12 to
# 0.18 ns after the mean behind a buf_4 that drives two leaves 120 um
# apart and a leaf with 290 um of wire, and the gated branches of input
# differences 19, 2 and 0 arrived 0.11 to 0.15 ns before it. Each round
# also pads early gated branches by one delay buffer and sizes up the
# tree buffers of late subtrees.
set eco_branch_balance    1
# Every ECO round after the first starts in a session of its own, since a
# second round's incremental global route crashed in one session (run 49).
set eco_round_session     1
