# Parasitics for the timer

# Extract the routed wires and hand them to the timer through a SPEF file, the one way that every timer reads
proc extract_for_timing {path} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $path
  read_spef $path
}
