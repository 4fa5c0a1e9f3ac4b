source $::env(PLATFORM_DIR)/setRC.tcl

# The top's long signal wires run on M6 and M7, over the partitions where no repeater can stand. Estimating them with
# the platform's mean of all layers buffers them three times too often, and the buffers, which can only stand in the
# plain channels, pull the wires into those channels.
set_wire_rc -signal -layers {M6 M7}

# Clock wires go on M5, which has a third of the platform's clock resistance.
set_wire_rc -clock -layer M5

# M8 and M9 carry only the grid; the platform gives them no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
