# Naryn-SPO IR feed points
# Written by scripts/feed_points.tcl from the power grid: the crossings of the
# block's M7 supply wires with the chip grid's M8 straps. Do not edit.

[power]
sources.VDD = [
    ["M7", 2.256, 5.400],
    ["M7", 7.632, 5.400],
    ["M7", 13.008, 5.400],
    ["M7", 18.384, 5.400],
    ["M7", 23.760, 5.400],
    ["M7", 29.136, 5.400],
    ["M7", 34.512, 5.400],
    ["M7", 39.888, 5.400],
    ["M7", 45.264, 5.400],
    ["M7", 50.640, 5.400],
    ["M7", 56.016, 5.400],
    ["M7", 61.392, 5.400],
    ["M7", 66.768, 5.400],
    ["M7", 72.144, 5.400],
    ["M7", 77.520, 5.400],
    ["M7", 82.896, 5.400],
    ["M7", 88.272, 5.400],
    ["M7", 93.648, 5.400],
    ["M7", 99.024, 5.400],
    ["M7", 104.400, 5.400],
    ["M7", 109.776, 5.400],
    ["M7", 115.152, 5.400],
    ["M7", 120.528, 5.400],
    ["M7", 125.904, 5.400],
    ["M7", 131.280, 5.400],
    ["M7", 136.656, 5.400],
    ["M7", 142.032, 5.400],
    ["M7", 147.408, 5.400],
    ["M7", 152.784, 5.400],
    ["M7", 158.160, 5.400],
    ["M7", 163.536, 5.400],
    ["M7", 168.912, 5.400],
    ["M7", 174.288, 5.400],
    ["M7", 179.664, 5.400],
    ["M7", 185.040, 5.400],
    ["M7", 190.416, 5.400],
    ["M7", 195.792, 5.400],
    ["M7", 201.168, 5.400],
    ["M7", 206.544, 5.400],
    ["M7", 211.920, 5.400],
    ["M7", 217.296, 5.400],
    ["M7", 222.672, 5.400],
    ["M7", 228.048, 5.400],
    ["M7", 233.424, 5.400],
    ["M7", 238.800, 5.400],
    ["M7", 244.176, 5.400],
    ["M7", 249.552, 5.400],
    ["M7", 254.928, 5.400],
    ["M7", 260.304, 5.400],
    ["M7", 265.680, 5.400],
    ["M7", 271.056, 5.400],
    ["M7", 276.432, 5.400],
    ["M7", 281.808, 5.400],
    ["M7", 2.256, 27.000],
    ["M7", 7.632, 27.000],
    ["M7", 13.008, 27.000],
    ["M7", 18.384, 27.000],
    ["M7", 23.760, 27.000],
    ["M7", 29.136, 27.000],
    ["M7", 34.512, 27.000],
    ["M7", 39.888, 27.000],
    ["M7", 45.264, 27.000],
    ["M7", 50.640, 27.000],
    ["M7", 56.016, 27.000],
    ["M7", 61.392, 27.000],
    ["M7", 66.768, 27.000],
    ["M7", 72.144, 27.000],
    ["M7", 77.520, 27.000],
    ["M7", 82.896, 27.000],
    ["M7", 88.272, 27.000],
    ["M7", 93.648, 27.000],
    ["M7", 99.024, 27.000],
    ["M7", 104.400, 27.000],
    ["M7", 109.776, 27.000],
    ["M7", 115.152, 27.000],
    ["M7", 120.528, 27.000],
    ["M7", 125.904, 27.000],
    ["M7", 131.280, 27.000],
    ["M7", 136.656, 27.000],
    ["M7", 142.032, 27.000],
    ["M7", 147.408, 27.000],
    ["M7", 152.784, 27.000],
    ["M7", 158.160, 27.000],
    ["M7", 163.536, 27.000],
    ["M7", 168.912, 27.000],
    ["M7", 174.288, 27.000],
    ["M7", 179.664, 27.000],
    ["M7", 185.040, 27.000],
    ["M7", 190.416, 27.000],
    ["M7", 195.792, 27.000],
    ["M7", 201.168, 27.000],
    ["M7", 206.544, 27.000],
    ["M7", 211.920, 27.000],
    ["M7", 217.296, 27.000],
    ["M7", 222.672, 27.000],
    ["M7", 228.048, 27.000],
    ["M7", 233.424, 27.000],
    ["M7", 238.800, 27.000],
    ["M7", 244.176, 27.000],
    ["M7", 249.552, 27.000],
    ["M7", 254.928, 27.000],
    ["M7", 260.304, 27.000],
    ["M7", 265.680, 27.000],
    ["M7", 271.056, 27.000],
    ["M7", 276.432, 27.000],
    ["M7", 281.808, 27.000],
    ["M7", 2.256, 48.600],
    ["M7", 7.632, 48.600],
    ["M7", 13.008, 48.600],
    ["M7", 18.384, 48.600],
    ["M7", 23.760, 48.600],
    ["M7", 29.136, 48.600],
    ["M7", 34.512, 48.600],
    ["M7", 39.888, 48.600],
    ["M7", 45.264, 48.600],
    ["M7", 50.640, 48.600],
    ["M7", 56.016, 48.600],
    ["M7", 61.392, 48.600],
    ["M7", 66.768, 48.600],
    ["M7", 72.144, 48.600],
    ["M7", 77.520, 48.600],
    ["M7", 82.896, 48.600],
    ["M7", 88.272, 48.600],
    ["M7", 93.648, 48.600],
    ["M7", 99.024, 48.600],
    ["M7", 104.400, 48.600],
    ["M7", 109.776, 48.600],
    ["M7", 115.152, 48.600],
    ["M7", 120.528, 48.600],
    ["M7", 125.904, 48.600],
    ["M7", 131.280, 48.600],
    ["M7", 136.656, 48.600],
    ["M7", 142.032, 48.600],
    ["M7", 147.408, 48.600],
    ["M7", 152.784, 48.600],
    ["M7", 158.160, 48.600],
    ["M7", 163.536, 48.600],
    ["M7", 168.912, 48.600],
    ["M7", 174.288, 48.600],
    ["M7", 179.664, 48.600],
    ["M7", 185.040, 48.600],
    ["M7", 190.416, 48.600],
    ["M7", 195.792, 48.600],
    ["M7", 201.168, 48.600],
    ["M7", 206.544, 48.600],
    ["M7", 211.920, 48.600],
    ["M7", 217.296, 48.600],
    ["M7", 222.672, 48.600],
    ["M7", 228.048, 48.600],
    ["M7", 233.424, 48.600],
    ["M7", 238.800, 48.600],
    ["M7", 244.176, 48.600],
    ["M7", 249.552, 48.600],
    ["M7", 254.928, 48.600],
    ["M7", 260.304, 48.600],
    ["M7", 265.680, 48.600],
    ["M7", 271.056, 48.600],
    ["M7", 276.432, 48.600],
    ["M7", 281.808, 48.600],
    ["M7", 2.256, 70.200],
    ["M7", 7.632, 70.200],
    ["M7", 13.008, 70.200],
    ["M7", 18.384, 70.200],
    ["M7", 23.760, 70.200],
    ["M7", 29.136, 70.200],
    ["M7", 34.512, 70.200],
    ["M7", 39.888, 70.200],
    ["M7", 45.264, 70.200],
    ["M7", 50.640, 70.200],
    ["M7", 56.016, 70.200],
    ["M7", 61.392, 70.200],
    ["M7", 66.768, 70.200],
    ["M7", 72.144, 70.200],
    ["M7", 77.520, 70.200],
    ["M7", 82.896, 70.200],
    ["M7", 88.272, 70.200],
    ["M7", 93.648, 70.200],
    ["M7", 99.024, 70.200],
    ["M7", 104.400, 70.200],
    ["M7", 109.776, 70.200],
    ["M7", 115.152, 70.200],
    ["M7", 120.528, 70.200],
    ["M7", 125.904, 70.200],
    ["M7", 131.280, 70.200],
    ["M7", 136.656, 70.200],
    ["M7", 142.032, 70.200],
    ["M7", 147.408, 70.200],
    ["M7", 152.784, 70.200],
    ["M7", 158.160, 70.200],
    ["M7", 163.536, 70.200],
    ["M7", 168.912, 70.200],
    ["M7", 174.288, 70.200],
    ["M7", 179.664, 70.200],
    ["M7", 185.040, 70.200],
    ["M7", 190.416, 70.200],
    ["M7", 195.792, 70.200],
    ["M7", 201.168, 70.200],
    ["M7", 206.544, 70.200],
    ["M7", 211.920, 70.200],
    ["M7", 217.296, 70.200],
    ["M7", 222.672, 70.200],
    ["M7", 228.048, 70.200],
    ["M7", 233.424, 70.200],
    ["M7", 238.800, 70.200],
    ["M7", 244.176, 70.200],
    ["M7", 249.552, 70.200],
    ["M7", 254.928, 70.200],
    ["M7", 260.304, 70.200],
    ["M7", 265.680, 70.200],
    ["M7", 271.056, 70.200],
    ["M7", 276.432, 70.200],
    ["M7", 281.808, 70.200],
    ["M7", 2.256, 91.800],
    ["M7", 7.632, 91.800],
    ["M7", 13.008, 91.800],
    ["M7", 18.384, 91.800],
    ["M7", 23.760, 91.800],
    ["M7", 29.136, 91.800],
    ["M7", 34.512, 91.800],
    ["M7", 39.888, 91.800],
    ["M7", 45.264, 91.800],
    ["M7", 50.640, 91.800],
    ["M7", 56.016, 91.800],
    ["M7", 61.392, 91.800],
    ["M7", 66.768, 91.800],
    ["M7", 72.144, 91.800],
    ["M7", 77.520, 91.800],
    ["M7", 82.896, 91.800],
    ["M7", 88.272, 91.800],
    ["M7", 93.648, 91.800],
    ["M7", 99.024, 91.800],
    ["M7", 104.400, 91.800],
    ["M7", 109.776, 91.800],
    ["M7", 115.152, 91.800],
    ["M7", 120.528, 91.800],
    ["M7", 125.904, 91.800],
    ["M7", 131.280, 91.800],
    ["M7", 136.656, 91.800],
    ["M7", 142.032, 91.800],
    ["M7", 147.408, 91.800],
    ["M7", 152.784, 91.800],
    ["M7", 158.160, 91.800],
    ["M7", 163.536, 91.800],
    ["M7", 168.912, 91.800],
    ["M7", 174.288, 91.800],
    ["M7", 179.664, 91.800],
    ["M7", 185.040, 91.800],
    ["M7", 190.416, 91.800],
    ["M7", 195.792, 91.800],
    ["M7", 201.168, 91.800],
    ["M7", 206.544, 91.800],
    ["M7", 211.920, 91.800],
    ["M7", 217.296, 91.800],
    ["M7", 222.672, 91.800],
    ["M7", 228.048, 91.800],
    ["M7", 233.424, 91.800],
    ["M7", 238.800, 91.800],
    ["M7", 244.176, 91.800],
    ["M7", 249.552, 91.800],
    ["M7", 254.928, 91.800],
    ["M7", 260.304, 91.800],
    ["M7", 265.680, 91.800],
    ["M7", 271.056, 91.800],
    ["M7", 276.432, 91.800],
    ["M7", 281.808, 91.800],
    ["M7", 2.256, 113.400],
    ["M7", 7.632, 113.400],
    ["M7", 13.008, 113.400],
    ["M7", 18.384, 113.400],
    ["M7", 23.760, 113.400],
    ["M7", 29.136, 113.400],
    ["M7", 34.512, 113.400],
    ["M7", 39.888, 113.400],
    ["M7", 45.264, 113.400],
    ["M7", 50.640, 113.400],
    ["M7", 56.016, 113.400],
    ["M7", 61.392, 113.400],
    ["M7", 66.768, 113.400],
    ["M7", 72.144, 113.400],
    ["M7", 77.520, 113.400],
    ["M7", 82.896, 113.400],
    ["M7", 88.272, 113.400],
    ["M7", 93.648, 113.400],
    ["M7", 99.024, 113.400],
    ["M7", 104.400, 113.400],
    ["M7", 109.776, 113.400],
    ["M7", 115.152, 113.400],
    ["M7", 120.528, 113.400],
    ["M7", 125.904, 113.400],
    ["M7", 131.280, 113.400],
    ["M7", 136.656, 113.400],
    ["M7", 142.032, 113.400],
    ["M7", 147.408, 113.400],
    ["M7", 152.784, 113.400],
    ["M7", 158.160, 113.400],
    ["M7", 163.536, 113.400],
    ["M7", 168.912, 113.400],
    ["M7", 174.288, 113.400],
    ["M7", 179.664, 113.400],
    ["M7", 185.040, 113.400],
    ["M7", 190.416, 113.400],
    ["M7", 195.792, 113.400],
    ["M7", 201.168, 113.400],
    ["M7", 206.544, 113.400],
    ["M7", 211.920, 113.400],
    ["M7", 217.296, 113.400],
    ["M7", 222.672, 113.400],
    ["M7", 228.048, 113.400],
    ["M7", 233.424, 113.400],
    ["M7", 238.800, 113.400],
    ["M7", 244.176, 113.400],
    ["M7", 249.552, 113.400],
    ["M7", 254.928, 113.400],
    ["M7", 260.304, 113.400],
    ["M7", 265.680, 113.400],
    ["M7", 271.056, 113.400],
    ["M7", 276.432, 113.400],
    ["M7", 281.808, 113.400],
    ["M7", 2.256, 135.000],
    ["M7", 7.632, 135.000],
    ["M7", 13.008, 135.000],
    ["M7", 18.384, 135.000],
    ["M7", 23.760, 135.000],
    ["M7", 29.136, 135.000],
    ["M7", 34.512, 135.000],
    ["M7", 39.888, 135.000],
    ["M7", 45.264, 135.000],
    ["M7", 50.640, 135.000],
    ["M7", 56.016, 135.000],
    ["M7", 61.392, 135.000],
    ["M7", 66.768, 135.000],
    ["M7", 72.144, 135.000],
    ["M7", 77.520, 135.000],
    ["M7", 82.896, 135.000],
    ["M7", 88.272, 135.000],
    ["M7", 93.648, 135.000],
    ["M7", 99.024, 135.000],
    ["M7", 104.400, 135.000],
    ["M7", 109.776, 135.000],
    ["M7", 115.152, 135.000],
    ["M7", 120.528, 135.000],
    ["M7", 125.904, 135.000],
    ["M7", 131.280, 135.000],
    ["M7", 136.656, 135.000],
    ["M7", 142.032, 135.000],
    ["M7", 147.408, 135.000],
    ["M7", 152.784, 135.000],
    ["M7", 158.160, 135.000],
    ["M7", 163.536, 135.000],
    ["M7", 168.912, 135.000],
    ["M7", 174.288, 135.000],
    ["M7", 179.664, 135.000],
    ["M7", 185.040, 135.000],
    ["M7", 190.416, 135.000],
    ["M7", 195.792, 135.000],
    ["M7", 201.168, 135.000],
    ["M7", 206.544, 135.000],
    ["M7", 211.920, 135.000],
    ["M7", 217.296, 135.000],
    ["M7", 222.672, 135.000],
    ["M7", 228.048, 135.000],
    ["M7", 233.424, 135.000],
    ["M7", 238.800, 135.000],
    ["M7", 244.176, 135.000],
    ["M7", 249.552, 135.000],
    ["M7", 254.928, 135.000],
    ["M7", 260.304, 135.000],
    ["M7", 265.680, 135.000],
    ["M7", 271.056, 135.000],
    ["M7", 276.432, 135.000],
    ["M7", 281.808, 135.000],
    ["M7", 2.256, 156.600],
    ["M7", 7.632, 156.600],
    ["M7", 13.008, 156.600],
    ["M7", 18.384, 156.600],
    ["M7", 23.760, 156.600],
    ["M7", 29.136, 156.600],
    ["M7", 34.512, 156.600],
    ["M7", 39.888, 156.600],
    ["M7", 45.264, 156.600],
    ["M7", 50.640, 156.600],
    ["M7", 56.016, 156.600],
    ["M7", 61.392, 156.600],
    ["M7", 66.768, 156.600],
    ["M7", 72.144, 156.600],
    ["M7", 77.520, 156.600],
    ["M7", 82.896, 156.600],
    ["M7", 88.272, 156.600],
    ["M7", 93.648, 156.600],
    ["M7", 99.024, 156.600],
    ["M7", 104.400, 156.600],
    ["M7", 109.776, 156.600],
    ["M7", 115.152, 156.600],
    ["M7", 120.528, 156.600],
    ["M7", 125.904, 156.600],
    ["M7", 131.280, 156.600],
    ["M7", 136.656, 156.600],
    ["M7", 142.032, 156.600],
    ["M7", 147.408, 156.600],
    ["M7", 152.784, 156.600],
    ["M7", 158.160, 156.600],
    ["M7", 163.536, 156.600],
    ["M7", 168.912, 156.600],
    ["M7", 174.288, 156.600],
    ["M7", 179.664, 156.600],
    ["M7", 185.040, 156.600],
    ["M7", 190.416, 156.600],
    ["M7", 195.792, 156.600],
    ["M7", 201.168, 156.600],
    ["M7", 206.544, 156.600],
    ["M7", 211.920, 156.600],
    ["M7", 217.296, 156.600],
    ["M7", 222.672, 156.600],
    ["M7", 228.048, 156.600],
    ["M7", 233.424, 156.600],
    ["M7", 238.800, 156.600],
    ["M7", 244.176, 156.600],
    ["M7", 249.552, 156.600],
    ["M7", 254.928, 156.600],
    ["M7", 260.304, 156.600],
    ["M7", 265.680, 156.600],
    ["M7", 271.056, 156.600],
    ["M7", 276.432, 156.600],
    ["M7", 281.808, 156.600],
]
sources.VSS = [
    ["M7", 2.192, 16.200],
    ["M7", 7.568, 16.200],
    ["M7", 12.944, 16.200],
    ["M7", 18.320, 16.200],
    ["M7", 23.696, 16.200],
    ["M7", 29.072, 16.200],
    ["M7", 34.448, 16.200],
    ["M7", 39.824, 16.200],
    ["M7", 45.200, 16.200],
    ["M7", 50.576, 16.200],
    ["M7", 55.952, 16.200],
    ["M7", 61.328, 16.200],
    ["M7", 66.704, 16.200],
    ["M7", 72.080, 16.200],
    ["M7", 77.456, 16.200],
    ["M7", 82.832, 16.200],
    ["M7", 88.208, 16.200],
    ["M7", 93.584, 16.200],
    ["M7", 98.960, 16.200],
    ["M7", 104.336, 16.200],
    ["M7", 109.712, 16.200],
    ["M7", 115.088, 16.200],
    ["M7", 120.464, 16.200],
    ["M7", 125.840, 16.200],
    ["M7", 131.216, 16.200],
    ["M7", 136.592, 16.200],
    ["M7", 141.968, 16.200],
    ["M7", 147.344, 16.200],
    ["M7", 152.720, 16.200],
    ["M7", 158.096, 16.200],
    ["M7", 163.472, 16.200],
    ["M7", 168.848, 16.200],
    ["M7", 174.224, 16.200],
    ["M7", 179.600, 16.200],
    ["M7", 184.976, 16.200],
    ["M7", 190.352, 16.200],
    ["M7", 195.728, 16.200],
    ["M7", 201.104, 16.200],
    ["M7", 206.480, 16.200],
    ["M7", 211.856, 16.200],
    ["M7", 217.232, 16.200],
    ["M7", 222.608, 16.200],
    ["M7", 227.984, 16.200],
    ["M7", 233.360, 16.200],
    ["M7", 238.736, 16.200],
    ["M7", 244.112, 16.200],
    ["M7", 249.488, 16.200],
    ["M7", 254.864, 16.200],
    ["M7", 260.240, 16.200],
    ["M7", 265.616, 16.200],
    ["M7", 270.992, 16.200],
    ["M7", 276.368, 16.200],
    ["M7", 281.744, 16.200],
    ["M7", 2.192, 37.800],
    ["M7", 7.568, 37.800],
    ["M7", 12.944, 37.800],
    ["M7", 18.320, 37.800],
    ["M7", 23.696, 37.800],
    ["M7", 29.072, 37.800],
    ["M7", 34.448, 37.800],
    ["M7", 39.824, 37.800],
    ["M7", 45.200, 37.800],
    ["M7", 50.576, 37.800],
    ["M7", 55.952, 37.800],
    ["M7", 61.328, 37.800],
    ["M7", 66.704, 37.800],
    ["M7", 72.080, 37.800],
    ["M7", 77.456, 37.800],
    ["M7", 82.832, 37.800],
    ["M7", 88.208, 37.800],
    ["M7", 93.584, 37.800],
    ["M7", 98.960, 37.800],
    ["M7", 104.336, 37.800],
    ["M7", 109.712, 37.800],
    ["M7", 115.088, 37.800],
    ["M7", 120.464, 37.800],
    ["M7", 125.840, 37.800],
    ["M7", 131.216, 37.800],
    ["M7", 136.592, 37.800],
    ["M7", 141.968, 37.800],
    ["M7", 147.344, 37.800],
    ["M7", 152.720, 37.800],
    ["M7", 158.096, 37.800],
    ["M7", 163.472, 37.800],
    ["M7", 168.848, 37.800],
    ["M7", 174.224, 37.800],
    ["M7", 179.600, 37.800],
    ["M7", 184.976, 37.800],
    ["M7", 190.352, 37.800],
    ["M7", 195.728, 37.800],
    ["M7", 201.104, 37.800],
    ["M7", 206.480, 37.800],
    ["M7", 211.856, 37.800],
    ["M7", 217.232, 37.800],
    ["M7", 222.608, 37.800],
    ["M7", 227.984, 37.800],
    ["M7", 233.360, 37.800],
    ["M7", 238.736, 37.800],
    ["M7", 244.112, 37.800],
    ["M7", 249.488, 37.800],
    ["M7", 254.864, 37.800],
    ["M7", 260.240, 37.800],
    ["M7", 265.616, 37.800],
    ["M7", 270.992, 37.800],
    ["M7", 276.368, 37.800],
    ["M7", 281.744, 37.800],
    ["M7", 2.192, 59.400],
    ["M7", 7.568, 59.400],
    ["M7", 12.944, 59.400],
    ["M7", 18.320, 59.400],
    ["M7", 23.696, 59.400],
    ["M7", 29.072, 59.400],
    ["M7", 34.448, 59.400],
    ["M7", 39.824, 59.400],
    ["M7", 45.200, 59.400],
    ["M7", 50.576, 59.400],
    ["M7", 55.952, 59.400],
    ["M7", 61.328, 59.400],
    ["M7", 66.704, 59.400],
    ["M7", 72.080, 59.400],
    ["M7", 77.456, 59.400],
    ["M7", 82.832, 59.400],
    ["M7", 88.208, 59.400],
    ["M7", 93.584, 59.400],
    ["M7", 98.960, 59.400],
    ["M7", 104.336, 59.400],
    ["M7", 109.712, 59.400],
    ["M7", 115.088, 59.400],
    ["M7", 120.464, 59.400],
    ["M7", 125.840, 59.400],
    ["M7", 131.216, 59.400],
    ["M7", 136.592, 59.400],
    ["M7", 141.968, 59.400],
    ["M7", 147.344, 59.400],
    ["M7", 152.720, 59.400],
    ["M7", 158.096, 59.400],
    ["M7", 163.472, 59.400],
    ["M7", 168.848, 59.400],
    ["M7", 174.224, 59.400],
    ["M7", 179.600, 59.400],
    ["M7", 184.976, 59.400],
    ["M7", 190.352, 59.400],
    ["M7", 195.728, 59.400],
    ["M7", 201.104, 59.400],
    ["M7", 206.480, 59.400],
    ["M7", 211.856, 59.400],
    ["M7", 217.232, 59.400],
    ["M7", 222.608, 59.400],
    ["M7", 227.984, 59.400],
    ["M7", 233.360, 59.400],
    ["M7", 238.736, 59.400],
    ["M7", 244.112, 59.400],
    ["M7", 249.488, 59.400],
    ["M7", 254.864, 59.400],
    ["M7", 260.240, 59.400],
    ["M7", 265.616, 59.400],
    ["M7", 270.992, 59.400],
    ["M7", 276.368, 59.400],
    ["M7", 281.744, 59.400],
    ["M7", 2.192, 81.000],
    ["M7", 7.568, 81.000],
    ["M7", 12.944, 81.000],
    ["M7", 18.320, 81.000],
    ["M7", 23.696, 81.000],
    ["M7", 29.072, 81.000],
    ["M7", 34.448, 81.000],
    ["M7", 39.824, 81.000],
    ["M7", 45.200, 81.000],
    ["M7", 50.576, 81.000],
    ["M7", 55.952, 81.000],
    ["M7", 61.328, 81.000],
    ["M7", 66.704, 81.000],
    ["M7", 72.080, 81.000],
    ["M7", 77.456, 81.000],
    ["M7", 82.832, 81.000],
    ["M7", 88.208, 81.000],
    ["M7", 93.584, 81.000],
    ["M7", 98.960, 81.000],
    ["M7", 104.336, 81.000],
    ["M7", 109.712, 81.000],
    ["M7", 115.088, 81.000],
    ["M7", 120.464, 81.000],
    ["M7", 125.840, 81.000],
    ["M7", 131.216, 81.000],
    ["M7", 136.592, 81.000],
    ["M7", 141.968, 81.000],
    ["M7", 147.344, 81.000],
    ["M7", 152.720, 81.000],
    ["M7", 158.096, 81.000],
    ["M7", 163.472, 81.000],
    ["M7", 168.848, 81.000],
    ["M7", 174.224, 81.000],
    ["M7", 179.600, 81.000],
    ["M7", 184.976, 81.000],
    ["M7", 190.352, 81.000],
    ["M7", 195.728, 81.000],
    ["M7", 201.104, 81.000],
    ["M7", 206.480, 81.000],
    ["M7", 211.856, 81.000],
    ["M7", 217.232, 81.000],
    ["M7", 222.608, 81.000],
    ["M7", 227.984, 81.000],
    ["M7", 233.360, 81.000],
    ["M7", 238.736, 81.000],
    ["M7", 244.112, 81.000],
    ["M7", 249.488, 81.000],
    ["M7", 254.864, 81.000],
    ["M7", 260.240, 81.000],
    ["M7", 265.616, 81.000],
    ["M7", 270.992, 81.000],
    ["M7", 276.368, 81.000],
    ["M7", 281.744, 81.000],
    ["M7", 2.192, 102.600],
    ["M7", 7.568, 102.600],
    ["M7", 12.944, 102.600],
    ["M7", 18.320, 102.600],
    ["M7", 23.696, 102.600],
    ["M7", 29.072, 102.600],
    ["M7", 34.448, 102.600],
    ["M7", 39.824, 102.600],
    ["M7", 45.200, 102.600],
    ["M7", 50.576, 102.600],
    ["M7", 55.952, 102.600],
    ["M7", 61.328, 102.600],
    ["M7", 66.704, 102.600],
    ["M7", 72.080, 102.600],
    ["M7", 77.456, 102.600],
    ["M7", 82.832, 102.600],
    ["M7", 88.208, 102.600],
    ["M7", 93.584, 102.600],
    ["M7", 98.960, 102.600],
    ["M7", 104.336, 102.600],
    ["M7", 109.712, 102.600],
    ["M7", 115.088, 102.600],
    ["M7", 120.464, 102.600],
    ["M7", 125.840, 102.600],
    ["M7", 131.216, 102.600],
    ["M7", 136.592, 102.600],
    ["M7", 141.968, 102.600],
    ["M7", 147.344, 102.600],
    ["M7", 152.720, 102.600],
    ["M7", 158.096, 102.600],
    ["M7", 163.472, 102.600],
    ["M7", 168.848, 102.600],
    ["M7", 174.224, 102.600],
    ["M7", 179.600, 102.600],
    ["M7", 184.976, 102.600],
    ["M7", 190.352, 102.600],
    ["M7", 195.728, 102.600],
    ["M7", 201.104, 102.600],
    ["M7", 206.480, 102.600],
    ["M7", 211.856, 102.600],
    ["M7", 217.232, 102.600],
    ["M7", 222.608, 102.600],
    ["M7", 227.984, 102.600],
    ["M7", 233.360, 102.600],
    ["M7", 238.736, 102.600],
    ["M7", 244.112, 102.600],
    ["M7", 249.488, 102.600],
    ["M7", 254.864, 102.600],
    ["M7", 260.240, 102.600],
    ["M7", 265.616, 102.600],
    ["M7", 270.992, 102.600],
    ["M7", 276.368, 102.600],
    ["M7", 281.744, 102.600],
    ["M7", 2.192, 124.200],
    ["M7", 7.568, 124.200],
    ["M7", 12.944, 124.200],
    ["M7", 18.320, 124.200],
    ["M7", 23.696, 124.200],
    ["M7", 29.072, 124.200],
    ["M7", 34.448, 124.200],
    ["M7", 39.824, 124.200],
    ["M7", 45.200, 124.200],
    ["M7", 50.576, 124.200],
    ["M7", 55.952, 124.200],
    ["M7", 61.328, 124.200],
    ["M7", 66.704, 124.200],
    ["M7", 72.080, 124.200],
    ["M7", 77.456, 124.200],
    ["M7", 82.832, 124.200],
    ["M7", 88.208, 124.200],
    ["M7", 93.584, 124.200],
    ["M7", 98.960, 124.200],
    ["M7", 104.336, 124.200],
    ["M7", 109.712, 124.200],
    ["M7", 115.088, 124.200],
    ["M7", 120.464, 124.200],
    ["M7", 125.840, 124.200],
    ["M7", 131.216, 124.200],
    ["M7", 136.592, 124.200],
    ["M7", 141.968, 124.200],
    ["M7", 147.344, 124.200],
    ["M7", 152.720, 124.200],
    ["M7", 158.096, 124.200],
    ["M7", 163.472, 124.200],
    ["M7", 168.848, 124.200],
    ["M7", 174.224, 124.200],
    ["M7", 179.600, 124.200],
    ["M7", 184.976, 124.200],
    ["M7", 190.352, 124.200],
    ["M7", 195.728, 124.200],
    ["M7", 201.104, 124.200],
    ["M7", 206.480, 124.200],
    ["M7", 211.856, 124.200],
    ["M7", 217.232, 124.200],
    ["M7", 222.608, 124.200],
    ["M7", 227.984, 124.200],
    ["M7", 233.360, 124.200],
    ["M7", 238.736, 124.200],
    ["M7", 244.112, 124.200],
    ["M7", 249.488, 124.200],
    ["M7", 254.864, 124.200],
    ["M7", 260.240, 124.200],
    ["M7", 265.616, 124.200],
    ["M7", 270.992, 124.200],
    ["M7", 276.368, 124.200],
    ["M7", 281.744, 124.200],
    ["M7", 2.192, 145.800],
    ["M7", 7.568, 145.800],
    ["M7", 12.944, 145.800],
    ["M7", 18.320, 145.800],
    ["M7", 23.696, 145.800],
    ["M7", 29.072, 145.800],
    ["M7", 34.448, 145.800],
    ["M7", 39.824, 145.800],
    ["M7", 45.200, 145.800],
    ["M7", 50.576, 145.800],
    ["M7", 55.952, 145.800],
    ["M7", 61.328, 145.800],
    ["M7", 66.704, 145.800],
    ["M7", 72.080, 145.800],
    ["M7", 77.456, 145.800],
    ["M7", 82.832, 145.800],
    ["M7", 88.208, 145.800],
    ["M7", 93.584, 145.800],
    ["M7", 98.960, 145.800],
    ["M7", 104.336, 145.800],
    ["M7", 109.712, 145.800],
    ["M7", 115.088, 145.800],
    ["M7", 120.464, 145.800],
    ["M7", 125.840, 145.800],
    ["M7", 131.216, 145.800],
    ["M7", 136.592, 145.800],
    ["M7", 141.968, 145.800],
    ["M7", 147.344, 145.800],
    ["M7", 152.720, 145.800],
    ["M7", 158.096, 145.800],
    ["M7", 163.472, 145.800],
    ["M7", 168.848, 145.800],
    ["M7", 174.224, 145.800],
    ["M7", 179.600, 145.800],
    ["M7", 184.976, 145.800],
    ["M7", 190.352, 145.800],
    ["M7", 195.728, 145.800],
    ["M7", 201.104, 145.800],
    ["M7", 206.480, 145.800],
    ["M7", 211.856, 145.800],
    ["M7", 217.232, 145.800],
    ["M7", 222.608, 145.800],
    ["M7", 227.984, 145.800],
    ["M7", 233.360, 145.800],
    ["M7", 238.736, 145.800],
    ["M7", 244.112, 145.800],
    ["M7", 249.488, 145.800],
    ["M7", 254.864, 145.800],
    ["M7", 260.240, 145.800],
    ["M7", 265.616, 145.800],
    ["M7", 270.992, 145.800],
    ["M7", 276.368, 145.800],
    ["M7", 281.744, 145.800],
    ["M7", 2.192, 167.400],
    ["M7", 7.568, 167.400],
    ["M7", 12.944, 167.400],
    ["M7", 18.320, 167.400],
    ["M7", 23.696, 167.400],
    ["M7", 29.072, 167.400],
    ["M7", 34.448, 167.400],
    ["M7", 39.824, 167.400],
    ["M7", 45.200, 167.400],
    ["M7", 50.576, 167.400],
    ["M7", 55.952, 167.400],
    ["M7", 61.328, 167.400],
    ["M7", 66.704, 167.400],
    ["M7", 72.080, 167.400],
    ["M7", 77.456, 167.400],
    ["M7", 82.832, 167.400],
    ["M7", 88.208, 167.400],
    ["M7", 93.584, 167.400],
    ["M7", 98.960, 167.400],
    ["M7", 104.336, 167.400],
    ["M7", 109.712, 167.400],
    ["M7", 115.088, 167.400],
    ["M7", 120.464, 167.400],
    ["M7", 125.840, 167.400],
    ["M7", 131.216, 167.400],
    ["M7", 136.592, 167.400],
    ["M7", 141.968, 167.400],
    ["M7", 147.344, 167.400],
    ["M7", 152.720, 167.400],
    ["M7", 158.096, 167.400],
    ["M7", 163.472, 167.400],
    ["M7", 168.848, 167.400],
    ["M7", 174.224, 167.400],
    ["M7", 179.600, 167.400],
    ["M7", 184.976, 167.400],
    ["M7", 190.352, 167.400],
    ["M7", 195.728, 167.400],
    ["M7", 201.104, 167.400],
    ["M7", 206.480, 167.400],
    ["M7", 211.856, 167.400],
    ["M7", 217.232, 167.400],
    ["M7", 222.608, 167.400],
    ["M7", 227.984, 167.400],
    ["M7", 233.360, 167.400],
    ["M7", 238.736, 167.400],
    ["M7", 244.112, 167.400],
    ["M7", 249.488, 167.400],
    ["M7", 254.864, 167.400],
    ["M7", 260.240, 167.400],
    ["M7", 265.616, 167.400],
    ["M7", 270.992, 167.400],
    ["M7", 276.368, 167.400],
    ["M7", 281.744, 167.400],
]
