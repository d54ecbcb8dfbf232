# sutri_bank in release 2.1: the grade's settings, and the one difference of the gated bank

# pins
# The gated bank drops into the derivative's top in the place of release
# 2.0's, so its boundary stays that bank's. The pin placer follows the
# netlist, and on the gated netlist it moved most pins along their edges,
# so every signal pin is taken from the released bank's layout instead.
set pins_from_def build/1100/sutri_bank/final.def
