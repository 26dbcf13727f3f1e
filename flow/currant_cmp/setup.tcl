source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires as the trunks are routed: horizontal on M6 at double spacing, 13.2 ohm/um and
# 0.129 fF/um with its vias (run ninth_pass), and vertical on M5. With M5 alone the tree stage
# read the trunk and the column taps about 55 ps later than the routed top, so the partitions
# and the SRAMs came early.
set_wire_rc -clock -h_resistance 1.32E-02 -h_capacitance 1.29E-01 \
  -v_resistance 1.93005E-02 -v_capacitance 1.71593E-01
