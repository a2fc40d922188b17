# Layer RC for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is far above the M5 that the
# trunks and trees are routed on (19 ohm/um), which overstates insertion.
set_wire_rc -clock -layer M5
