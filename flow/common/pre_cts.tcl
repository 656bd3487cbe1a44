# the platform's clock wire estimate (51 ohm/um) is for thin layers; the tree runs on M5
set_wire_rc -clock -layer M5
