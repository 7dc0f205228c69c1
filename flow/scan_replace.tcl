# ============================================================================
# scan_replace.tcl  Scan flop swap
# ============================================================================

# scan_replace crashes on IHP once the power grid exists, so the swap runs
# right after the floorplan. Chains are stitched after global placement.
scan_replace
