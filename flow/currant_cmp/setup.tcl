source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire is 51 ohm/um, the tree is routed on M5 at 19
set_wire_rc -clock -layer M5
