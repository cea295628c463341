# Conduit-ICG final report, before the report

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves both at zero, which stops the drop analysis of the report (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Read the parasitics into each corner
# The stock report reads the SPEF once, and the fast corner's hold then came out a few ps off
# against a session that reads it with -corner for each corner.
rename ::read_spef ::conduit_read_spef
proc ::read_spef {args} {
  foreach corner {slow fast} {
    ::conduit_read_spef -corner $corner {*}$args
  }
}
