# Supply connections after placement

# Connect the new cells
# Buffers from timing-driven placement and repair_design come with their supply pins on no net.
global_connect
source [file join [file dirname [info script]] checks.tcl]
check_supply_pins
