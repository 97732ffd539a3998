# Clock tree on M5

# The platform estimates clock wires at 51 ohm/um, while M5 has 19, so the
# stock estimate buffers the tree far more than it needs.
set_wire_rc -clock -layer M5
