# LAYER CAPACITY
# Metal2 carries most pin access and Metal3 the rest, so both keep room for the detailed router.
# Upper layers are nearly free. The gaps between macro columns carry every net from the upper to the
# lower band on Metal2 and Metal4 alone, and with 0.65 and 0.5 here they overflowed where the detailed
# router still found tracks, so these reserves are smaller.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# TIMING MODES
# The repairs that follow global routing see every mode, as those after the clock tree do.
source [file join [file dirname [info script]] test_modes.tcl]
