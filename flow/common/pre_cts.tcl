# Before the tree: clock wires are estimated as M5, where the tree runs,
# rather than at the platform's average of the lower layers.
set_wire_rc -clock -layer M5
