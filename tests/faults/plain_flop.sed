# -----------------------------------------------------------------------------
# plain_flop.sed
# Scan flop put back to a plain flop
# -----------------------------------------------------------------------------
# deliberate test bug: one scan flop back to a plain flop in the placed DEF
# expect: plain flops outside synchronizer first stages
# file: place.def
0,/ sg13g2_sdfrbpq_1 + PLACED/s/ sg13g2_sdfrbpq_1 + PLACED/ sg13g2_dfrbpq_1 + PLACED/
