# Arcs that the case analysis of the shift mode turns off are written too,
# so that one file serves shift and capture.
proc write_corner_sdf {out} {
  write_sdf -divider . -compute_unused_arcs $out
}
