source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5, not at the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
