# ============================================================================
# layer_rc.tcl  Wire RC for estimates, fitted to slow-corner extraction
# ============================================================================

# Per-micron values fitted by scripts/fit_layer_rc.py to the slow-corner
# extraction of the first routed run (nets over 200 um), which carries the
# coupling and the 12% max-RC scaling. The platform's values were about half
# of this capacitance (a quarter on Metal5) and a tenth of the via resistance,
# so repair on estimates left long nets unbuffered (runs/parasitics.rst).
# Units are kohm and pF per micron, kohm per cut.

set_layer_rc -layer Metal1 -resistance 8.70E-04 -capacitance 2.91E-04
set_layer_rc -layer Metal2 -resistance 7.75E-04 -capacitance 3.21E-04
set_layer_rc -layer Metal3 -resistance 6.20E-04 -capacitance 3.49E-04
set_layer_rc -layer Metal4 -resistance 5.74E-04 -capacitance 3.00E-04
set_layer_rc -layer Metal5 -resistance 4.80E-04 -capacitance 3.52E-04

set_layer_rc -via Via1    -resistance 2.0E-02
set_layer_rc -via Via2    -resistance 2.0E-02
set_layer_rc -via Via3    -resistance 2.0E-02
set_layer_rc -via Via4    -resistance 2.0E-02
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03

# Placement estimates have no layers. The resistance is the mean over the
# fitted nets, vias included. The capacitance is the value that the timing
# ECO calibrated against the extraction of closing run C's routed database
# (runs/eco.rst, section 8): the mean of the fitted nets, 3.40E-04, had put
# the worst shift hold path's data delay 34% above its extraction, and the
# placement with it carried 12,724 buffers of timing-driven placement and
# began setup repair at -2.18 ns, against 77,144 cells and -0.683 ns with
# this value (runs/utilization.rst, section 7)
set_wire_rc -signal -resistance 1.78E-03 -capacitance 2.04E-04

# Clock values are matched to the mean insertion of the extracted routed tree
# (core 3.03 ns, ctrl 4.01 ns at the slow corner). The signal values put the
# core tree 1.1 ns late, so the ctrl balance overshot by that much.
set_wire_rc -clock  -resistance 0.75E-03 -capacitance 2.00E-04
