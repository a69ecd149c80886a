# Clock wires priced as the M5 they will mostly take

set_wire_rc -clock -layer M5
