# Wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire figure is a mean over the lower layers. Our trees run on M5 (19 ohm/um
# against 51), so we estimate them on that layer.
set_wire_rc -clock -layer M5
