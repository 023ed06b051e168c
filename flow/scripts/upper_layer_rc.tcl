# Resistance of the power layers

# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis (PSM-0021). Use the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Remove supply stripes that join nothing
source [file join [file dirname [info script]] supply_cleanup.tcl]

# Move registers stranded far from their clock leaf
source [file join [file dirname [info script]] clock_sink_eco.tcl]

# Step the drivers of nets over their slew limit to faster flavors
source [file join [file dirname [info script]] slew_eco.tcl]
