# Written by scripts/power_sources.tcl from the floorplan: the bump model's feed points.
[power]
sources.VDD = [["M9", 16.960, 12.500], ["M9", 6.160, 12.500], ["M9", 16.960, 62.500], ["M9", 6.160, 62.500], ["M9", 16.960, 112.500], ["M9", 6.160, 112.500], ["M9", 16.960, 162.500], ["M9", 6.160, 162.500], ["M9", 16.960, 212.500], ["M9", 6.160, 212.500], ["M9", 60.160, 12.500], ["M9", 54.760, 62.500], ["M9", 65.560, 62.500], ["M9", 60.160, 62.500], ["M9", 54.760, 112.500], ["M9", 65.560, 112.500], ["M9", 60.160, 112.500], ["M9", 54.760, 162.500], ["M9", 65.560, 162.500], ["M9", 60.160, 162.500], ["M9", 60.160, 212.500], ["M9", 114.160, 12.500], ["M9", 108.760, 62.500], ["M9", 119.560, 62.500], ["M9", 114.160, 62.500], ["M9", 108.760, 112.500], ["M9", 119.560, 112.500], ["M9", 114.160, 112.500], ["M9", 108.760, 162.500], ["M9", 119.560, 162.500], ["M9", 114.160, 162.500], ["M9", 114.160, 212.500], ["M9", 168.160, 12.500], ["M9", 157.360, 12.500], ["M9", 162.760, 62.500], ["M9", 168.160, 62.500], ["M9", 157.360, 62.500], ["M9", 162.760, 112.500], ["M9", 168.160, 112.500], ["M9", 157.360, 112.500], ["M9", 162.760, 162.500], ["M9", 168.160, 162.500], ["M9", 157.360, 162.500], ["M9", 168.160, 212.500], ["M9", 157.360, 212.500], ["M9", 211.360, 12.500], ["M9", 205.960, 62.500], ["M9", 216.760, 62.500], ["M9", 211.360, 62.500], ["M9", 205.960, 112.500], ["M9", 216.760, 112.500], ["M9", 211.360, 112.500], ["M9", 205.960, 162.500], ["M9", 216.760, 162.500], ["M9", 211.360, 162.500], ["M9", 211.360, 212.500], ["M9", 265.360, 12.500], ["M9", 254.560, 12.500], ["M9", 265.360, 62.500], ["M9", 254.560, 62.500], ["M9", 265.360, 112.500], ["M9", 254.560, 112.500], ["M9", 265.360, 162.500], ["M9", 254.560, 162.500], ["M9", 265.360, 212.500], ["M9", 254.560, 212.500]]
sources.VSS = [["M9", 36.560, 37.500], ["M9", 36.560, 87.500], ["M9", 36.560, 137.500], ["M9", 36.560, 187.500], ["M9", 85.160, 37.500], ["M9", 90.560, 37.500], ["M9", 79.760, 37.500], ["M9", 85.160, 87.500], ["M9", 90.560, 87.500], ["M9", 79.760, 87.500], ["M9", 85.160, 137.500], ["M9", 90.560, 137.500], ["M9", 79.760, 137.500], ["M9", 90.560, 187.500], ["M9", 79.760, 187.500], ["M9", 139.160, 37.500], ["M9", 144.560, 37.500], ["M9", 133.760, 37.500], ["M9", 139.160, 87.500], ["M9", 144.560, 87.500], ["M9", 133.760, 87.500], ["M9", 139.160, 137.500], ["M9", 144.560, 137.500], ["M9", 133.760, 137.500], ["M9", 144.560, 187.500], ["M9", 133.760, 187.500], ["M9", 182.360, 37.500], ["M9", 193.160, 37.500], ["M9", 187.760, 37.500], ["M9", 182.360, 87.500], ["M9", 193.160, 87.500], ["M9", 187.760, 87.500], ["M9", 182.360, 137.500], ["M9", 193.160, 137.500], ["M9", 187.760, 137.500], ["M9", 187.760, 187.500], ["M9", 241.760, 37.500], ["M9", 230.960, 37.500], ["M9", 241.760, 87.500], ["M9", 230.960, 87.500], ["M9", 241.760, 137.500], ["M9", 230.960, 137.500], ["M9", 241.760, 187.500], ["M9", 230.960, 187.500]]
