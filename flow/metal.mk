# Settings of the metal change of release 1.3 (flow/metal.tcl), read with the outline revision's flow settings.
# The timing targets are those of release 1.1's ECO stage; with no cell added or resized, nothing is repaired.
METAL_SETUP_TARGET = 0.1393
METAL_HOLD_TARGET = 0.0984
