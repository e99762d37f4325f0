# LAYER RC
# The platform's table, with the layers of M2 to M7 set to the per-layer fit of sign-off's
# extraction of the first full pass (runs/clock_path.rst): M2 and M3 have about a third less
# resistance than the table says, and M4 to M7 differ in capacitance. Placement, the tree,
# global routing and repair then estimate as the extraction measures.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M2 -resistance 3.05045E-02 -capacitance 1.71926E-01
set_layer_rc -layer M3 -resistance 3.14884E-02 -capacitance 1.71740E-01
set_layer_rc -layer M4 -resistance 1.83284E-02 -capacitance 1.82260E-01
set_layer_rc -layer M5 -resistance 1.89183E-02 -capacitance 1.79177E-01
set_layer_rc -layer M6 -resistance 1.18181E-02 -capacitance 1.66660E-01
set_layer_rc -layer M7 -resistance 1.25881E-02 -capacitance 1.98585E-01
set_wire_rc -signal -resistance 3.28785E-02 -capacitance 2.03742E-01
