# Scan settings

set scan_first_place_density 0.60
