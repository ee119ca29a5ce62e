# Scan flops
# Swapped here, ahead of the power grid, because scan_replace crashes on IHP once the grid exists.
scan_replace
