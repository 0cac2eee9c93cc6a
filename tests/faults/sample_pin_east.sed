# -----------------------------------------------------------------------------
# sample_pin_east.sed
# Sample pin moved off the west edge
# -----------------------------------------------------------------------------
# deliberate test bug: sample_0[0] moved off the west edge in the placed DEF
# expect: pin sample_0[0] (samples) is not on the west edge
# file: place.def
/- sample_0\[0\] + NET/,/PLACED/s/PLACED ( [0-9-]* /PLACED ( 900000 /
