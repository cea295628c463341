# Conduit-ICG clock tree, before the tree

# Estimate clock wires on M5
# The platform estimates clock wires at about 51 ohm/um, while the tree's trunks run on M5 and above
# (19 ohm/um on M5), so the tree builder would otherwise size its buffers and balance its branches
# for wires almost three times as resistive as they are.
set_wire_rc -clock -layer M5
