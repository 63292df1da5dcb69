# clock wires are priced on M5, where the trunks run; the platform's
# default clock resistance is that of the thin lower layers
set_wire_rc -clock -layer M5
