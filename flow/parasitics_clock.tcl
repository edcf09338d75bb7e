source $::env(FLOW_SCRIPTS)/parasitics.tcl

# Clock wires from the clock tree on. The leaves run on the lower layers while the trunk runs on M5: on run 13's final
# database, timed at TT, the clock pins of leaves over 20 um long read a median 9% above their estimate with the M5
# resistance of flow/parasitics.tcl (up to 9.6 ps, the worst on the longest leaves), and a median 2% above it with
# 2.6e-2 ohm/um, about M3 and M4's mean. Clock-gate outputs are dominated by their pins and read within 2% either way.
# Before the clock tree the clocks are ideal, so the earlier stages keep flow/parasitics.tcl alone.
set_wire_rc -clock -resistance 2.6e-2 -capacitance 1.45e-1
