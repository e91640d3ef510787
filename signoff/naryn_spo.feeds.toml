# Naryn-SPO IR feed points
# Written by scripts/feed_points.tcl from the power grid: the crossings of the
# block's M7 supply wires with the chip grid's M8 straps. Do not edit.

[power]
sources.VDD = [
    ["M7", 2.256, 5.400],
    ["M7", 4.944, 5.400],
    ["M7", 7.632, 5.400],
    ["M7", 10.320, 5.400],
    ["M7", 13.008, 5.400],
    ["M7", 15.696, 5.400],
    ["M7", 18.384, 5.400],
    ["M7", 21.072, 5.400],
    ["M7", 23.760, 5.400],
    ["M7", 26.448, 5.400],
    ["M7", 29.136, 5.400],
    ["M7", 31.824, 5.400],
    ["M7", 34.512, 5.400],
    ["M7", 37.200, 5.400],
    ["M7", 39.888, 5.400],
    ["M7", 42.576, 5.400],
    ["M7", 45.264, 5.400],
    ["M7", 47.952, 5.400],
    ["M7", 50.640, 5.400],
    ["M7", 53.328, 5.400],
    ["M7", 56.016, 5.400],
    ["M7", 58.704, 5.400],
    ["M7", 61.392, 5.400],
    ["M7", 64.080, 5.400],
    ["M7", 66.768, 5.400],
    ["M7", 69.456, 5.400],
    ["M7", 72.144, 5.400],
    ["M7", 74.832, 5.400],
    ["M7", 77.520, 5.400],
    ["M7", 80.208, 5.400],
    ["M7", 82.896, 5.400],
    ["M7", 85.584, 5.400],
    ["M7", 88.272, 5.400],
    ["M7", 90.960, 5.400],
    ["M7", 93.648, 5.400],
    ["M7", 96.336, 5.400],
    ["M7", 99.024, 5.400],
    ["M7", 101.712, 5.400],
    ["M7", 104.400, 5.400],
    ["M7", 107.088, 5.400],
    ["M7", 109.776, 5.400],
    ["M7", 112.464, 5.400],
    ["M7", 115.152, 5.400],
    ["M7", 117.840, 5.400],
    ["M7", 120.528, 5.400],
    ["M7", 123.216, 5.400],
    ["M7", 125.904, 5.400],
    ["M7", 128.592, 5.400],
    ["M7", 131.280, 5.400],
    ["M7", 133.968, 5.400],
    ["M7", 136.656, 5.400],
    ["M7", 139.344, 5.400],
    ["M7", 142.032, 5.400],
    ["M7", 144.720, 5.400],
    ["M7", 147.408, 5.400],
    ["M7", 150.096, 5.400],
    ["M7", 152.784, 5.400],
    ["M7", 155.472, 5.400],
    ["M7", 158.160, 5.400],
    ["M7", 160.848, 5.400],
    ["M7", 163.536, 5.400],
    ["M7", 166.224, 5.400],
    ["M7", 168.912, 5.400],
    ["M7", 171.600, 5.400],
    ["M7", 174.288, 5.400],
    ["M7", 176.976, 5.400],
    ["M7", 179.664, 5.400],
    ["M7", 182.352, 5.400],
    ["M7", 185.040, 5.400],
    ["M7", 187.728, 5.400],
    ["M7", 190.416, 5.400],
    ["M7", 193.104, 5.400],
    ["M7", 195.792, 5.400],
    ["M7", 198.480, 5.400],
    ["M7", 201.168, 5.400],
    ["M7", 203.856, 5.400],
    ["M7", 206.544, 5.400],
    ["M7", 209.232, 5.400],
    ["M7", 211.920, 5.400],
    ["M7", 214.608, 5.400],
    ["M7", 217.296, 5.400],
    ["M7", 219.984, 5.400],
    ["M7", 222.672, 5.400],
    ["M7", 225.360, 5.400],
    ["M7", 228.048, 5.400],
    ["M7", 230.736, 5.400],
    ["M7", 233.424, 5.400],
    ["M7", 236.112, 5.400],
    ["M7", 238.800, 5.400],
    ["M7", 241.488, 5.400],
    ["M7", 244.176, 5.400],
    ["M7", 246.864, 5.400],
    ["M7", 249.552, 5.400],
    ["M7", 252.240, 5.400],
    ["M7", 254.928, 5.400],
    ["M7", 257.616, 5.400],
    ["M7", 260.304, 5.400],
    ["M7", 262.992, 5.400],
    ["M7", 265.680, 5.400],
    ["M7", 268.368, 5.400],
    ["M7", 271.056, 5.400],
    ["M7", 273.744, 5.400],
    ["M7", 276.432, 5.400],
    ["M7", 279.120, 5.400],
    ["M7", 281.808, 5.400],
    ["M7", 2.256, 27.000],
    ["M7", 4.944, 27.000],
    ["M7", 7.632, 27.000],
    ["M7", 10.320, 27.000],
    ["M7", 13.008, 27.000],
    ["M7", 15.696, 27.000],
    ["M7", 18.384, 27.000],
    ["M7", 21.072, 27.000],
    ["M7", 23.760, 27.000],
    ["M7", 26.448, 27.000],
    ["M7", 29.136, 27.000],
    ["M7", 31.824, 27.000],
    ["M7", 34.512, 27.000],
    ["M7", 37.200, 27.000],
    ["M7", 39.888, 27.000],
    ["M7", 42.576, 27.000],
    ["M7", 45.264, 27.000],
    ["M7", 47.952, 27.000],
    ["M7", 50.640, 27.000],
    ["M7", 53.328, 27.000],
    ["M7", 56.016, 27.000],
    ["M7", 58.704, 27.000],
    ["M7", 61.392, 27.000],
    ["M7", 64.080, 27.000],
    ["M7", 66.768, 27.000],
    ["M7", 69.456, 27.000],
    ["M7", 72.144, 27.000],
    ["M7", 74.832, 27.000],
    ["M7", 77.520, 27.000],
    ["M7", 80.208, 27.000],
    ["M7", 82.896, 27.000],
    ["M7", 85.584, 27.000],
    ["M7", 88.272, 27.000],
    ["M7", 90.960, 27.000],
    ["M7", 93.648, 27.000],
    ["M7", 96.336, 27.000],
    ["M7", 99.024, 27.000],
    ["M7", 101.712, 27.000],
    ["M7", 104.400, 27.000],
    ["M7", 107.088, 27.000],
    ["M7", 109.776, 27.000],
    ["M7", 112.464, 27.000],
    ["M7", 115.152, 27.000],
    ["M7", 117.840, 27.000],
    ["M7", 120.528, 27.000],
    ["M7", 123.216, 27.000],
    ["M7", 125.904, 27.000],
    ["M7", 128.592, 27.000],
    ["M7", 131.280, 27.000],
    ["M7", 133.968, 27.000],
    ["M7", 136.656, 27.000],
    ["M7", 139.344, 27.000],
    ["M7", 142.032, 27.000],
    ["M7", 144.720, 27.000],
    ["M7", 147.408, 27.000],
    ["M7", 150.096, 27.000],
    ["M7", 152.784, 27.000],
    ["M7", 155.472, 27.000],
    ["M7", 158.160, 27.000],
    ["M7", 160.848, 27.000],
    ["M7", 163.536, 27.000],
    ["M7", 166.224, 27.000],
    ["M7", 168.912, 27.000],
    ["M7", 171.600, 27.000],
    ["M7", 174.288, 27.000],
    ["M7", 176.976, 27.000],
    ["M7", 179.664, 27.000],
    ["M7", 182.352, 27.000],
    ["M7", 185.040, 27.000],
    ["M7", 187.728, 27.000],
    ["M7", 190.416, 27.000],
    ["M7", 193.104, 27.000],
    ["M7", 195.792, 27.000],
    ["M7", 198.480, 27.000],
    ["M7", 201.168, 27.000],
    ["M7", 203.856, 27.000],
    ["M7", 206.544, 27.000],
    ["M7", 209.232, 27.000],
    ["M7", 211.920, 27.000],
    ["M7", 214.608, 27.000],
    ["M7", 217.296, 27.000],
    ["M7", 219.984, 27.000],
    ["M7", 222.672, 27.000],
    ["M7", 225.360, 27.000],
    ["M7", 228.048, 27.000],
    ["M7", 230.736, 27.000],
    ["M7", 233.424, 27.000],
    ["M7", 236.112, 27.000],
    ["M7", 238.800, 27.000],
    ["M7", 241.488, 27.000],
    ["M7", 244.176, 27.000],
    ["M7", 246.864, 27.000],
    ["M7", 249.552, 27.000],
    ["M7", 252.240, 27.000],
    ["M7", 254.928, 27.000],
    ["M7", 257.616, 27.000],
    ["M7", 260.304, 27.000],
    ["M7", 262.992, 27.000],
    ["M7", 265.680, 27.000],
    ["M7", 268.368, 27.000],
    ["M7", 271.056, 27.000],
    ["M7", 273.744, 27.000],
    ["M7", 276.432, 27.000],
    ["M7", 279.120, 27.000],
    ["M7", 281.808, 27.000],
    ["M7", 2.256, 48.600],
    ["M7", 4.944, 48.600],
    ["M7", 7.632, 48.600],
    ["M7", 10.320, 48.600],
    ["M7", 13.008, 48.600],
    ["M7", 15.696, 48.600],
    ["M7", 18.384, 48.600],
    ["M7", 21.072, 48.600],
    ["M7", 23.760, 48.600],
    ["M7", 26.448, 48.600],
    ["M7", 29.136, 48.600],
    ["M7", 31.824, 48.600],
    ["M7", 34.512, 48.600],
    ["M7", 37.200, 48.600],
    ["M7", 39.888, 48.600],
    ["M7", 42.576, 48.600],
    ["M7", 45.264, 48.600],
    ["M7", 47.952, 48.600],
    ["M7", 50.640, 48.600],
    ["M7", 53.328, 48.600],
    ["M7", 56.016, 48.600],
    ["M7", 58.704, 48.600],
    ["M7", 61.392, 48.600],
    ["M7", 64.080, 48.600],
    ["M7", 66.768, 48.600],
    ["M7", 69.456, 48.600],
    ["M7", 72.144, 48.600],
    ["M7", 74.832, 48.600],
    ["M7", 77.520, 48.600],
    ["M7", 80.208, 48.600],
    ["M7", 82.896, 48.600],
    ["M7", 85.584, 48.600],
    ["M7", 88.272, 48.600],
    ["M7", 90.960, 48.600],
    ["M7", 93.648, 48.600],
    ["M7", 96.336, 48.600],
    ["M7", 99.024, 48.600],
    ["M7", 101.712, 48.600],
    ["M7", 104.400, 48.600],
    ["M7", 107.088, 48.600],
    ["M7", 109.776, 48.600],
    ["M7", 112.464, 48.600],
    ["M7", 115.152, 48.600],
    ["M7", 117.840, 48.600],
    ["M7", 120.528, 48.600],
    ["M7", 123.216, 48.600],
    ["M7", 125.904, 48.600],
    ["M7", 128.592, 48.600],
    ["M7", 131.280, 48.600],
    ["M7", 133.968, 48.600],
    ["M7", 136.656, 48.600],
    ["M7", 139.344, 48.600],
    ["M7", 142.032, 48.600],
    ["M7", 144.720, 48.600],
    ["M7", 147.408, 48.600],
    ["M7", 150.096, 48.600],
    ["M7", 152.784, 48.600],
    ["M7", 155.472, 48.600],
    ["M7", 158.160, 48.600],
    ["M7", 160.848, 48.600],
    ["M7", 163.536, 48.600],
    ["M7", 166.224, 48.600],
    ["M7", 168.912, 48.600],
    ["M7", 171.600, 48.600],
    ["M7", 174.288, 48.600],
    ["M7", 176.976, 48.600],
    ["M7", 179.664, 48.600],
    ["M7", 182.352, 48.600],
    ["M7", 185.040, 48.600],
    ["M7", 187.728, 48.600],
    ["M7", 190.416, 48.600],
    ["M7", 193.104, 48.600],
    ["M7", 195.792, 48.600],
    ["M7", 198.480, 48.600],
    ["M7", 201.168, 48.600],
    ["M7", 203.856, 48.600],
    ["M7", 206.544, 48.600],
    ["M7", 209.232, 48.600],
    ["M7", 211.920, 48.600],
    ["M7", 214.608, 48.600],
    ["M7", 217.296, 48.600],
    ["M7", 219.984, 48.600],
    ["M7", 222.672, 48.600],
    ["M7", 225.360, 48.600],
    ["M7", 228.048, 48.600],
    ["M7", 230.736, 48.600],
    ["M7", 233.424, 48.600],
    ["M7", 236.112, 48.600],
    ["M7", 238.800, 48.600],
    ["M7", 241.488, 48.600],
    ["M7", 244.176, 48.600],
    ["M7", 246.864, 48.600],
    ["M7", 249.552, 48.600],
    ["M7", 252.240, 48.600],
    ["M7", 254.928, 48.600],
    ["M7", 257.616, 48.600],
    ["M7", 260.304, 48.600],
    ["M7", 262.992, 48.600],
    ["M7", 265.680, 48.600],
    ["M7", 268.368, 48.600],
    ["M7", 271.056, 48.600],
    ["M7", 273.744, 48.600],
    ["M7", 276.432, 48.600],
    ["M7", 279.120, 48.600],
    ["M7", 281.808, 48.600],
    ["M7", 2.256, 70.200],
    ["M7", 4.944, 70.200],
    ["M7", 7.632, 70.200],
    ["M7", 10.320, 70.200],
    ["M7", 13.008, 70.200],
    ["M7", 15.696, 70.200],
    ["M7", 18.384, 70.200],
    ["M7", 21.072, 70.200],
    ["M7", 23.760, 70.200],
    ["M7", 26.448, 70.200],
    ["M7", 29.136, 70.200],
    ["M7", 31.824, 70.200],
    ["M7", 34.512, 70.200],
    ["M7", 37.200, 70.200],
    ["M7", 39.888, 70.200],
    ["M7", 42.576, 70.200],
    ["M7", 45.264, 70.200],
    ["M7", 47.952, 70.200],
    ["M7", 50.640, 70.200],
    ["M7", 53.328, 70.200],
    ["M7", 56.016, 70.200],
    ["M7", 58.704, 70.200],
    ["M7", 61.392, 70.200],
    ["M7", 64.080, 70.200],
    ["M7", 66.768, 70.200],
    ["M7", 69.456, 70.200],
    ["M7", 72.144, 70.200],
    ["M7", 74.832, 70.200],
    ["M7", 77.520, 70.200],
    ["M7", 80.208, 70.200],
    ["M7", 82.896, 70.200],
    ["M7", 85.584, 70.200],
    ["M7", 88.272, 70.200],
    ["M7", 90.960, 70.200],
    ["M7", 93.648, 70.200],
    ["M7", 96.336, 70.200],
    ["M7", 99.024, 70.200],
    ["M7", 101.712, 70.200],
    ["M7", 104.400, 70.200],
    ["M7", 107.088, 70.200],
    ["M7", 109.776, 70.200],
    ["M7", 112.464, 70.200],
    ["M7", 115.152, 70.200],
    ["M7", 117.840, 70.200],
    ["M7", 120.528, 70.200],
    ["M7", 123.216, 70.200],
    ["M7", 125.904, 70.200],
    ["M7", 128.592, 70.200],
    ["M7", 131.280, 70.200],
    ["M7", 133.968, 70.200],
    ["M7", 136.656, 70.200],
    ["M7", 139.344, 70.200],
    ["M7", 142.032, 70.200],
    ["M7", 144.720, 70.200],
    ["M7", 147.408, 70.200],
    ["M7", 150.096, 70.200],
    ["M7", 152.784, 70.200],
    ["M7", 155.472, 70.200],
    ["M7", 158.160, 70.200],
    ["M7", 160.848, 70.200],
    ["M7", 163.536, 70.200],
    ["M7", 166.224, 70.200],
    ["M7", 168.912, 70.200],
    ["M7", 171.600, 70.200],
    ["M7", 174.288, 70.200],
    ["M7", 176.976, 70.200],
    ["M7", 179.664, 70.200],
    ["M7", 182.352, 70.200],
    ["M7", 185.040, 70.200],
    ["M7", 187.728, 70.200],
    ["M7", 190.416, 70.200],
    ["M7", 193.104, 70.200],
    ["M7", 195.792, 70.200],
    ["M7", 198.480, 70.200],
    ["M7", 201.168, 70.200],
    ["M7", 203.856, 70.200],
    ["M7", 206.544, 70.200],
    ["M7", 209.232, 70.200],
    ["M7", 211.920, 70.200],
    ["M7", 214.608, 70.200],
    ["M7", 217.296, 70.200],
    ["M7", 219.984, 70.200],
    ["M7", 222.672, 70.200],
    ["M7", 225.360, 70.200],
    ["M7", 228.048, 70.200],
    ["M7", 230.736, 70.200],
    ["M7", 233.424, 70.200],
    ["M7", 236.112, 70.200],
    ["M7", 238.800, 70.200],
    ["M7", 241.488, 70.200],
    ["M7", 244.176, 70.200],
    ["M7", 246.864, 70.200],
    ["M7", 249.552, 70.200],
    ["M7", 252.240, 70.200],
    ["M7", 254.928, 70.200],
    ["M7", 257.616, 70.200],
    ["M7", 260.304, 70.200],
    ["M7", 262.992, 70.200],
    ["M7", 265.680, 70.200],
    ["M7", 268.368, 70.200],
    ["M7", 271.056, 70.200],
    ["M7", 273.744, 70.200],
    ["M7", 276.432, 70.200],
    ["M7", 279.120, 70.200],
    ["M7", 281.808, 70.200],
    ["M7", 2.256, 91.800],
    ["M7", 4.944, 91.800],
    ["M7", 7.632, 91.800],
    ["M7", 10.320, 91.800],
    ["M7", 13.008, 91.800],
    ["M7", 15.696, 91.800],
    ["M7", 18.384, 91.800],
    ["M7", 21.072, 91.800],
    ["M7", 23.760, 91.800],
    ["M7", 26.448, 91.800],
    ["M7", 29.136, 91.800],
    ["M7", 31.824, 91.800],
    ["M7", 34.512, 91.800],
    ["M7", 37.200, 91.800],
    ["M7", 39.888, 91.800],
    ["M7", 42.576, 91.800],
    ["M7", 45.264, 91.800],
    ["M7", 47.952, 91.800],
    ["M7", 50.640, 91.800],
    ["M7", 53.328, 91.800],
    ["M7", 56.016, 91.800],
    ["M7", 58.704, 91.800],
    ["M7", 61.392, 91.800],
    ["M7", 64.080, 91.800],
    ["M7", 66.768, 91.800],
    ["M7", 69.456, 91.800],
    ["M7", 72.144, 91.800],
    ["M7", 74.832, 91.800],
    ["M7", 77.520, 91.800],
    ["M7", 80.208, 91.800],
    ["M7", 82.896, 91.800],
    ["M7", 85.584, 91.800],
    ["M7", 88.272, 91.800],
    ["M7", 90.960, 91.800],
    ["M7", 93.648, 91.800],
    ["M7", 96.336, 91.800],
    ["M7", 99.024, 91.800],
    ["M7", 101.712, 91.800],
    ["M7", 104.400, 91.800],
    ["M7", 107.088, 91.800],
    ["M7", 109.776, 91.800],
    ["M7", 112.464, 91.800],
    ["M7", 115.152, 91.800],
    ["M7", 117.840, 91.800],
    ["M7", 120.528, 91.800],
    ["M7", 123.216, 91.800],
    ["M7", 125.904, 91.800],
    ["M7", 128.592, 91.800],
    ["M7", 131.280, 91.800],
    ["M7", 133.968, 91.800],
    ["M7", 136.656, 91.800],
    ["M7", 139.344, 91.800],
    ["M7", 142.032, 91.800],
    ["M7", 144.720, 91.800],
    ["M7", 147.408, 91.800],
    ["M7", 150.096, 91.800],
    ["M7", 152.784, 91.800],
    ["M7", 155.472, 91.800],
    ["M7", 158.160, 91.800],
    ["M7", 160.848, 91.800],
    ["M7", 163.536, 91.800],
    ["M7", 166.224, 91.800],
    ["M7", 168.912, 91.800],
    ["M7", 171.600, 91.800],
    ["M7", 174.288, 91.800],
    ["M7", 176.976, 91.800],
    ["M7", 179.664, 91.800],
    ["M7", 182.352, 91.800],
    ["M7", 185.040, 91.800],
    ["M7", 187.728, 91.800],
    ["M7", 190.416, 91.800],
    ["M7", 193.104, 91.800],
    ["M7", 195.792, 91.800],
    ["M7", 198.480, 91.800],
    ["M7", 201.168, 91.800],
    ["M7", 203.856, 91.800],
    ["M7", 206.544, 91.800],
    ["M7", 209.232, 91.800],
    ["M7", 211.920, 91.800],
    ["M7", 214.608, 91.800],
    ["M7", 217.296, 91.800],
    ["M7", 219.984, 91.800],
    ["M7", 222.672, 91.800],
    ["M7", 225.360, 91.800],
    ["M7", 228.048, 91.800],
    ["M7", 230.736, 91.800],
    ["M7", 233.424, 91.800],
    ["M7", 236.112, 91.800],
    ["M7", 238.800, 91.800],
    ["M7", 241.488, 91.800],
    ["M7", 244.176, 91.800],
    ["M7", 246.864, 91.800],
    ["M7", 249.552, 91.800],
    ["M7", 252.240, 91.800],
    ["M7", 254.928, 91.800],
    ["M7", 257.616, 91.800],
    ["M7", 260.304, 91.800],
    ["M7", 262.992, 91.800],
    ["M7", 265.680, 91.800],
    ["M7", 268.368, 91.800],
    ["M7", 271.056, 91.800],
    ["M7", 273.744, 91.800],
    ["M7", 276.432, 91.800],
    ["M7", 279.120, 91.800],
    ["M7", 281.808, 91.800],
    ["M7", 2.256, 113.400],
    ["M7", 4.944, 113.400],
    ["M7", 7.632, 113.400],
    ["M7", 10.320, 113.400],
    ["M7", 13.008, 113.400],
    ["M7", 15.696, 113.400],
    ["M7", 18.384, 113.400],
    ["M7", 21.072, 113.400],
    ["M7", 23.760, 113.400],
    ["M7", 26.448, 113.400],
    ["M7", 29.136, 113.400],
    ["M7", 31.824, 113.400],
    ["M7", 34.512, 113.400],
    ["M7", 37.200, 113.400],
    ["M7", 39.888, 113.400],
    ["M7", 42.576, 113.400],
    ["M7", 45.264, 113.400],
    ["M7", 47.952, 113.400],
    ["M7", 50.640, 113.400],
    ["M7", 53.328, 113.400],
    ["M7", 56.016, 113.400],
    ["M7", 58.704, 113.400],
    ["M7", 61.392, 113.400],
    ["M7", 64.080, 113.400],
    ["M7", 66.768, 113.400],
    ["M7", 69.456, 113.400],
    ["M7", 72.144, 113.400],
    ["M7", 74.832, 113.400],
    ["M7", 77.520, 113.400],
    ["M7", 80.208, 113.400],
    ["M7", 82.896, 113.400],
    ["M7", 85.584, 113.400],
    ["M7", 88.272, 113.400],
    ["M7", 90.960, 113.400],
    ["M7", 93.648, 113.400],
    ["M7", 96.336, 113.400],
    ["M7", 99.024, 113.400],
    ["M7", 101.712, 113.400],
    ["M7", 104.400, 113.400],
    ["M7", 107.088, 113.400],
    ["M7", 109.776, 113.400],
    ["M7", 112.464, 113.400],
    ["M7", 115.152, 113.400],
    ["M7", 117.840, 113.400],
    ["M7", 120.528, 113.400],
    ["M7", 123.216, 113.400],
    ["M7", 125.904, 113.400],
    ["M7", 128.592, 113.400],
    ["M7", 131.280, 113.400],
    ["M7", 133.968, 113.400],
    ["M7", 136.656, 113.400],
    ["M7", 139.344, 113.400],
    ["M7", 142.032, 113.400],
    ["M7", 144.720, 113.400],
    ["M7", 147.408, 113.400],
    ["M7", 150.096, 113.400],
    ["M7", 152.784, 113.400],
    ["M7", 155.472, 113.400],
    ["M7", 158.160, 113.400],
    ["M7", 160.848, 113.400],
    ["M7", 163.536, 113.400],
    ["M7", 166.224, 113.400],
    ["M7", 168.912, 113.400],
    ["M7", 171.600, 113.400],
    ["M7", 174.288, 113.400],
    ["M7", 176.976, 113.400],
    ["M7", 179.664, 113.400],
    ["M7", 182.352, 113.400],
    ["M7", 185.040, 113.400],
    ["M7", 187.728, 113.400],
    ["M7", 190.416, 113.400],
    ["M7", 193.104, 113.400],
    ["M7", 195.792, 113.400],
    ["M7", 198.480, 113.400],
    ["M7", 201.168, 113.400],
    ["M7", 203.856, 113.400],
    ["M7", 206.544, 113.400],
    ["M7", 209.232, 113.400],
    ["M7", 211.920, 113.400],
    ["M7", 214.608, 113.400],
    ["M7", 217.296, 113.400],
    ["M7", 219.984, 113.400],
    ["M7", 222.672, 113.400],
    ["M7", 225.360, 113.400],
    ["M7", 228.048, 113.400],
    ["M7", 230.736, 113.400],
    ["M7", 233.424, 113.400],
    ["M7", 236.112, 113.400],
    ["M7", 238.800, 113.400],
    ["M7", 241.488, 113.400],
    ["M7", 244.176, 113.400],
    ["M7", 246.864, 113.400],
    ["M7", 249.552, 113.400],
    ["M7", 252.240, 113.400],
    ["M7", 254.928, 113.400],
    ["M7", 257.616, 113.400],
    ["M7", 260.304, 113.400],
    ["M7", 262.992, 113.400],
    ["M7", 265.680, 113.400],
    ["M7", 268.368, 113.400],
    ["M7", 271.056, 113.400],
    ["M7", 273.744, 113.400],
    ["M7", 276.432, 113.400],
    ["M7", 279.120, 113.400],
    ["M7", 281.808, 113.400],
    ["M7", 2.256, 135.000],
    ["M7", 4.944, 135.000],
    ["M7", 7.632, 135.000],
    ["M7", 10.320, 135.000],
    ["M7", 13.008, 135.000],
    ["M7", 15.696, 135.000],
    ["M7", 18.384, 135.000],
    ["M7", 21.072, 135.000],
    ["M7", 23.760, 135.000],
    ["M7", 26.448, 135.000],
    ["M7", 29.136, 135.000],
    ["M7", 31.824, 135.000],
    ["M7", 34.512, 135.000],
    ["M7", 37.200, 135.000],
    ["M7", 39.888, 135.000],
    ["M7", 42.576, 135.000],
    ["M7", 45.264, 135.000],
    ["M7", 47.952, 135.000],
    ["M7", 50.640, 135.000],
    ["M7", 53.328, 135.000],
    ["M7", 56.016, 135.000],
    ["M7", 58.704, 135.000],
    ["M7", 61.392, 135.000],
    ["M7", 64.080, 135.000],
    ["M7", 66.768, 135.000],
    ["M7", 69.456, 135.000],
    ["M7", 72.144, 135.000],
    ["M7", 74.832, 135.000],
    ["M7", 77.520, 135.000],
    ["M7", 80.208, 135.000],
    ["M7", 82.896, 135.000],
    ["M7", 85.584, 135.000],
    ["M7", 88.272, 135.000],
    ["M7", 90.960, 135.000],
    ["M7", 93.648, 135.000],
    ["M7", 96.336, 135.000],
    ["M7", 99.024, 135.000],
    ["M7", 101.712, 135.000],
    ["M7", 104.400, 135.000],
    ["M7", 107.088, 135.000],
    ["M7", 109.776, 135.000],
    ["M7", 112.464, 135.000],
    ["M7", 115.152, 135.000],
    ["M7", 117.840, 135.000],
    ["M7", 120.528, 135.000],
    ["M7", 123.216, 135.000],
    ["M7", 125.904, 135.000],
    ["M7", 128.592, 135.000],
    ["M7", 131.280, 135.000],
    ["M7", 133.968, 135.000],
    ["M7", 136.656, 135.000],
    ["M7", 139.344, 135.000],
    ["M7", 142.032, 135.000],
    ["M7", 144.720, 135.000],
    ["M7", 147.408, 135.000],
    ["M7", 150.096, 135.000],
    ["M7", 152.784, 135.000],
    ["M7", 155.472, 135.000],
    ["M7", 158.160, 135.000],
    ["M7", 160.848, 135.000],
    ["M7", 163.536, 135.000],
    ["M7", 166.224, 135.000],
    ["M7", 168.912, 135.000],
    ["M7", 171.600, 135.000],
    ["M7", 174.288, 135.000],
    ["M7", 176.976, 135.000],
    ["M7", 179.664, 135.000],
    ["M7", 182.352, 135.000],
    ["M7", 185.040, 135.000],
    ["M7", 187.728, 135.000],
    ["M7", 190.416, 135.000],
    ["M7", 193.104, 135.000],
    ["M7", 195.792, 135.000],
    ["M7", 198.480, 135.000],
    ["M7", 201.168, 135.000],
    ["M7", 203.856, 135.000],
    ["M7", 206.544, 135.000],
    ["M7", 209.232, 135.000],
    ["M7", 211.920, 135.000],
    ["M7", 214.608, 135.000],
    ["M7", 217.296, 135.000],
    ["M7", 219.984, 135.000],
    ["M7", 222.672, 135.000],
    ["M7", 225.360, 135.000],
    ["M7", 228.048, 135.000],
    ["M7", 230.736, 135.000],
    ["M7", 233.424, 135.000],
    ["M7", 236.112, 135.000],
    ["M7", 238.800, 135.000],
    ["M7", 241.488, 135.000],
    ["M7", 244.176, 135.000],
    ["M7", 246.864, 135.000],
    ["M7", 249.552, 135.000],
    ["M7", 252.240, 135.000],
    ["M7", 254.928, 135.000],
    ["M7", 257.616, 135.000],
    ["M7", 260.304, 135.000],
    ["M7", 262.992, 135.000],
    ["M7", 265.680, 135.000],
    ["M7", 268.368, 135.000],
    ["M7", 271.056, 135.000],
    ["M7", 273.744, 135.000],
    ["M7", 276.432, 135.000],
    ["M7", 279.120, 135.000],
    ["M7", 281.808, 135.000],
    ["M7", 2.256, 156.600],
    ["M7", 4.944, 156.600],
    ["M7", 7.632, 156.600],
    ["M7", 10.320, 156.600],
    ["M7", 13.008, 156.600],
    ["M7", 15.696, 156.600],
    ["M7", 18.384, 156.600],
    ["M7", 21.072, 156.600],
    ["M7", 23.760, 156.600],
    ["M7", 26.448, 156.600],
    ["M7", 29.136, 156.600],
    ["M7", 31.824, 156.600],
    ["M7", 34.512, 156.600],
    ["M7", 37.200, 156.600],
    ["M7", 39.888, 156.600],
    ["M7", 42.576, 156.600],
    ["M7", 45.264, 156.600],
    ["M7", 47.952, 156.600],
    ["M7", 50.640, 156.600],
    ["M7", 53.328, 156.600],
    ["M7", 56.016, 156.600],
    ["M7", 58.704, 156.600],
    ["M7", 61.392, 156.600],
    ["M7", 64.080, 156.600],
    ["M7", 66.768, 156.600],
    ["M7", 69.456, 156.600],
    ["M7", 72.144, 156.600],
    ["M7", 74.832, 156.600],
    ["M7", 77.520, 156.600],
    ["M7", 80.208, 156.600],
    ["M7", 82.896, 156.600],
    ["M7", 85.584, 156.600],
    ["M7", 88.272, 156.600],
    ["M7", 90.960, 156.600],
    ["M7", 93.648, 156.600],
    ["M7", 96.336, 156.600],
    ["M7", 99.024, 156.600],
    ["M7", 101.712, 156.600],
    ["M7", 104.400, 156.600],
    ["M7", 107.088, 156.600],
    ["M7", 109.776, 156.600],
    ["M7", 112.464, 156.600],
    ["M7", 115.152, 156.600],
    ["M7", 117.840, 156.600],
    ["M7", 120.528, 156.600],
    ["M7", 123.216, 156.600],
    ["M7", 125.904, 156.600],
    ["M7", 128.592, 156.600],
    ["M7", 131.280, 156.600],
    ["M7", 133.968, 156.600],
    ["M7", 136.656, 156.600],
    ["M7", 139.344, 156.600],
    ["M7", 142.032, 156.600],
    ["M7", 144.720, 156.600],
    ["M7", 147.408, 156.600],
    ["M7", 150.096, 156.600],
    ["M7", 152.784, 156.600],
    ["M7", 155.472, 156.600],
    ["M7", 158.160, 156.600],
    ["M7", 160.848, 156.600],
    ["M7", 163.536, 156.600],
    ["M7", 166.224, 156.600],
    ["M7", 168.912, 156.600],
    ["M7", 171.600, 156.600],
    ["M7", 174.288, 156.600],
    ["M7", 176.976, 156.600],
    ["M7", 179.664, 156.600],
    ["M7", 182.352, 156.600],
    ["M7", 185.040, 156.600],
    ["M7", 187.728, 156.600],
    ["M7", 190.416, 156.600],
    ["M7", 193.104, 156.600],
    ["M7", 195.792, 156.600],
    ["M7", 198.480, 156.600],
    ["M7", 201.168, 156.600],
    ["M7", 203.856, 156.600],
    ["M7", 206.544, 156.600],
    ["M7", 209.232, 156.600],
    ["M7", 211.920, 156.600],
    ["M7", 214.608, 156.600],
    ["M7", 217.296, 156.600],
    ["M7", 219.984, 156.600],
    ["M7", 222.672, 156.600],
    ["M7", 225.360, 156.600],
    ["M7", 228.048, 156.600],
    ["M7", 230.736, 156.600],
    ["M7", 233.424, 156.600],
    ["M7", 236.112, 156.600],
    ["M7", 238.800, 156.600],
    ["M7", 241.488, 156.600],
    ["M7", 244.176, 156.600],
    ["M7", 246.864, 156.600],
    ["M7", 249.552, 156.600],
    ["M7", 252.240, 156.600],
    ["M7", 254.928, 156.600],
    ["M7", 257.616, 156.600],
    ["M7", 260.304, 156.600],
    ["M7", 262.992, 156.600],
    ["M7", 265.680, 156.600],
    ["M7", 268.368, 156.600],
    ["M7", 271.056, 156.600],
    ["M7", 273.744, 156.600],
    ["M7", 276.432, 156.600],
    ["M7", 279.120, 156.600],
    ["M7", 281.808, 156.600],
]
sources.VSS = [
    ["M7", 2.192, 16.200],
    ["M7", 4.880, 16.200],
    ["M7", 7.568, 16.200],
    ["M7", 10.256, 16.200],
    ["M7", 12.944, 16.200],
    ["M7", 15.632, 16.200],
    ["M7", 18.320, 16.200],
    ["M7", 21.008, 16.200],
    ["M7", 23.696, 16.200],
    ["M7", 26.384, 16.200],
    ["M7", 29.072, 16.200],
    ["M7", 31.760, 16.200],
    ["M7", 34.448, 16.200],
    ["M7", 37.136, 16.200],
    ["M7", 39.824, 16.200],
    ["M7", 42.512, 16.200],
    ["M7", 45.200, 16.200],
    ["M7", 47.888, 16.200],
    ["M7", 50.576, 16.200],
    ["M7", 53.264, 16.200],
    ["M7", 55.952, 16.200],
    ["M7", 58.640, 16.200],
    ["M7", 61.328, 16.200],
    ["M7", 64.016, 16.200],
    ["M7", 66.704, 16.200],
    ["M7", 69.392, 16.200],
    ["M7", 72.080, 16.200],
    ["M7", 74.768, 16.200],
    ["M7", 77.456, 16.200],
    ["M7", 80.144, 16.200],
    ["M7", 82.832, 16.200],
    ["M7", 85.520, 16.200],
    ["M7", 88.208, 16.200],
    ["M7", 90.896, 16.200],
    ["M7", 93.584, 16.200],
    ["M7", 96.272, 16.200],
    ["M7", 98.960, 16.200],
    ["M7", 101.648, 16.200],
    ["M7", 104.336, 16.200],
    ["M7", 107.024, 16.200],
    ["M7", 109.712, 16.200],
    ["M7", 112.400, 16.200],
    ["M7", 115.088, 16.200],
    ["M7", 117.776, 16.200],
    ["M7", 120.464, 16.200],
    ["M7", 123.152, 16.200],
    ["M7", 125.840, 16.200],
    ["M7", 128.528, 16.200],
    ["M7", 131.216, 16.200],
    ["M7", 133.904, 16.200],
    ["M7", 136.592, 16.200],
    ["M7", 139.280, 16.200],
    ["M7", 141.968, 16.200],
    ["M7", 144.656, 16.200],
    ["M7", 147.344, 16.200],
    ["M7", 150.032, 16.200],
    ["M7", 152.720, 16.200],
    ["M7", 155.408, 16.200],
    ["M7", 158.096, 16.200],
    ["M7", 160.784, 16.200],
    ["M7", 163.472, 16.200],
    ["M7", 166.160, 16.200],
    ["M7", 168.848, 16.200],
    ["M7", 171.536, 16.200],
    ["M7", 174.224, 16.200],
    ["M7", 176.912, 16.200],
    ["M7", 179.600, 16.200],
    ["M7", 182.288, 16.200],
    ["M7", 184.976, 16.200],
    ["M7", 187.664, 16.200],
    ["M7", 190.352, 16.200],
    ["M7", 193.040, 16.200],
    ["M7", 195.728, 16.200],
    ["M7", 198.416, 16.200],
    ["M7", 201.104, 16.200],
    ["M7", 203.792, 16.200],
    ["M7", 206.480, 16.200],
    ["M7", 209.168, 16.200],
    ["M7", 211.856, 16.200],
    ["M7", 214.544, 16.200],
    ["M7", 217.232, 16.200],
    ["M7", 219.920, 16.200],
    ["M7", 222.608, 16.200],
    ["M7", 225.296, 16.200],
    ["M7", 227.984, 16.200],
    ["M7", 230.672, 16.200],
    ["M7", 233.360, 16.200],
    ["M7", 236.048, 16.200],
    ["M7", 238.736, 16.200],
    ["M7", 241.424, 16.200],
    ["M7", 244.112, 16.200],
    ["M7", 246.800, 16.200],
    ["M7", 249.488, 16.200],
    ["M7", 252.176, 16.200],
    ["M7", 254.864, 16.200],
    ["M7", 257.552, 16.200],
    ["M7", 260.240, 16.200],
    ["M7", 262.928, 16.200],
    ["M7", 265.616, 16.200],
    ["M7", 268.304, 16.200],
    ["M7", 270.992, 16.200],
    ["M7", 273.680, 16.200],
    ["M7", 276.368, 16.200],
    ["M7", 279.056, 16.200],
    ["M7", 281.744, 16.200],
    ["M7", 2.192, 37.800],
    ["M7", 4.880, 37.800],
    ["M7", 7.568, 37.800],
    ["M7", 10.256, 37.800],
    ["M7", 12.944, 37.800],
    ["M7", 15.632, 37.800],
    ["M7", 18.320, 37.800],
    ["M7", 21.008, 37.800],
    ["M7", 23.696, 37.800],
    ["M7", 26.384, 37.800],
    ["M7", 29.072, 37.800],
    ["M7", 31.760, 37.800],
    ["M7", 34.448, 37.800],
    ["M7", 37.136, 37.800],
    ["M7", 39.824, 37.800],
    ["M7", 42.512, 37.800],
    ["M7", 45.200, 37.800],
    ["M7", 47.888, 37.800],
    ["M7", 50.576, 37.800],
    ["M7", 53.264, 37.800],
    ["M7", 55.952, 37.800],
    ["M7", 58.640, 37.800],
    ["M7", 61.328, 37.800],
    ["M7", 64.016, 37.800],
    ["M7", 66.704, 37.800],
    ["M7", 69.392, 37.800],
    ["M7", 72.080, 37.800],
    ["M7", 74.768, 37.800],
    ["M7", 77.456, 37.800],
    ["M7", 80.144, 37.800],
    ["M7", 82.832, 37.800],
    ["M7", 85.520, 37.800],
    ["M7", 88.208, 37.800],
    ["M7", 90.896, 37.800],
    ["M7", 93.584, 37.800],
    ["M7", 96.272, 37.800],
    ["M7", 98.960, 37.800],
    ["M7", 101.648, 37.800],
    ["M7", 104.336, 37.800],
    ["M7", 107.024, 37.800],
    ["M7", 109.712, 37.800],
    ["M7", 112.400, 37.800],
    ["M7", 115.088, 37.800],
    ["M7", 117.776, 37.800],
    ["M7", 120.464, 37.800],
    ["M7", 123.152, 37.800],
    ["M7", 125.840, 37.800],
    ["M7", 128.528, 37.800],
    ["M7", 131.216, 37.800],
    ["M7", 133.904, 37.800],
    ["M7", 136.592, 37.800],
    ["M7", 139.280, 37.800],
    ["M7", 141.968, 37.800],
    ["M7", 144.656, 37.800],
    ["M7", 147.344, 37.800],
    ["M7", 150.032, 37.800],
    ["M7", 152.720, 37.800],
    ["M7", 155.408, 37.800],
    ["M7", 158.096, 37.800],
    ["M7", 160.784, 37.800],
    ["M7", 163.472, 37.800],
    ["M7", 166.160, 37.800],
    ["M7", 168.848, 37.800],
    ["M7", 171.536, 37.800],
    ["M7", 174.224, 37.800],
    ["M7", 176.912, 37.800],
    ["M7", 179.600, 37.800],
    ["M7", 182.288, 37.800],
    ["M7", 184.976, 37.800],
    ["M7", 187.664, 37.800],
    ["M7", 190.352, 37.800],
    ["M7", 193.040, 37.800],
    ["M7", 195.728, 37.800],
    ["M7", 198.416, 37.800],
    ["M7", 201.104, 37.800],
    ["M7", 203.792, 37.800],
    ["M7", 206.480, 37.800],
    ["M7", 209.168, 37.800],
    ["M7", 211.856, 37.800],
    ["M7", 214.544, 37.800],
    ["M7", 217.232, 37.800],
    ["M7", 219.920, 37.800],
    ["M7", 222.608, 37.800],
    ["M7", 225.296, 37.800],
    ["M7", 227.984, 37.800],
    ["M7", 230.672, 37.800],
    ["M7", 233.360, 37.800],
    ["M7", 236.048, 37.800],
    ["M7", 238.736, 37.800],
    ["M7", 241.424, 37.800],
    ["M7", 244.112, 37.800],
    ["M7", 246.800, 37.800],
    ["M7", 249.488, 37.800],
    ["M7", 252.176, 37.800],
    ["M7", 254.864, 37.800],
    ["M7", 257.552, 37.800],
    ["M7", 260.240, 37.800],
    ["M7", 262.928, 37.800],
    ["M7", 265.616, 37.800],
    ["M7", 268.304, 37.800],
    ["M7", 270.992, 37.800],
    ["M7", 273.680, 37.800],
    ["M7", 276.368, 37.800],
    ["M7", 279.056, 37.800],
    ["M7", 281.744, 37.800],
    ["M7", 2.192, 59.400],
    ["M7", 4.880, 59.400],
    ["M7", 7.568, 59.400],
    ["M7", 10.256, 59.400],
    ["M7", 12.944, 59.400],
    ["M7", 15.632, 59.400],
    ["M7", 18.320, 59.400],
    ["M7", 21.008, 59.400],
    ["M7", 23.696, 59.400],
    ["M7", 26.384, 59.400],
    ["M7", 29.072, 59.400],
    ["M7", 31.760, 59.400],
    ["M7", 34.448, 59.400],
    ["M7", 37.136, 59.400],
    ["M7", 39.824, 59.400],
    ["M7", 42.512, 59.400],
    ["M7", 45.200, 59.400],
    ["M7", 47.888, 59.400],
    ["M7", 50.576, 59.400],
    ["M7", 53.264, 59.400],
    ["M7", 55.952, 59.400],
    ["M7", 58.640, 59.400],
    ["M7", 61.328, 59.400],
    ["M7", 64.016, 59.400],
    ["M7", 66.704, 59.400],
    ["M7", 69.392, 59.400],
    ["M7", 72.080, 59.400],
    ["M7", 74.768, 59.400],
    ["M7", 77.456, 59.400],
    ["M7", 80.144, 59.400],
    ["M7", 82.832, 59.400],
    ["M7", 85.520, 59.400],
    ["M7", 88.208, 59.400],
    ["M7", 90.896, 59.400],
    ["M7", 93.584, 59.400],
    ["M7", 96.272, 59.400],
    ["M7", 98.960, 59.400],
    ["M7", 101.648, 59.400],
    ["M7", 104.336, 59.400],
    ["M7", 107.024, 59.400],
    ["M7", 109.712, 59.400],
    ["M7", 112.400, 59.400],
    ["M7", 115.088, 59.400],
    ["M7", 117.776, 59.400],
    ["M7", 120.464, 59.400],
    ["M7", 123.152, 59.400],
    ["M7", 125.840, 59.400],
    ["M7", 128.528, 59.400],
    ["M7", 131.216, 59.400],
    ["M7", 133.904, 59.400],
    ["M7", 136.592, 59.400],
    ["M7", 139.280, 59.400],
    ["M7", 141.968, 59.400],
    ["M7", 144.656, 59.400],
    ["M7", 147.344, 59.400],
    ["M7", 150.032, 59.400],
    ["M7", 152.720, 59.400],
    ["M7", 155.408, 59.400],
    ["M7", 158.096, 59.400],
    ["M7", 160.784, 59.400],
    ["M7", 163.472, 59.400],
    ["M7", 166.160, 59.400],
    ["M7", 168.848, 59.400],
    ["M7", 171.536, 59.400],
    ["M7", 174.224, 59.400],
    ["M7", 176.912, 59.400],
    ["M7", 179.600, 59.400],
    ["M7", 182.288, 59.400],
    ["M7", 184.976, 59.400],
    ["M7", 187.664, 59.400],
    ["M7", 190.352, 59.400],
    ["M7", 193.040, 59.400],
    ["M7", 195.728, 59.400],
    ["M7", 198.416, 59.400],
    ["M7", 201.104, 59.400],
    ["M7", 203.792, 59.400],
    ["M7", 206.480, 59.400],
    ["M7", 209.168, 59.400],
    ["M7", 211.856, 59.400],
    ["M7", 214.544, 59.400],
    ["M7", 217.232, 59.400],
    ["M7", 219.920, 59.400],
    ["M7", 222.608, 59.400],
    ["M7", 225.296, 59.400],
    ["M7", 227.984, 59.400],
    ["M7", 230.672, 59.400],
    ["M7", 233.360, 59.400],
    ["M7", 236.048, 59.400],
    ["M7", 238.736, 59.400],
    ["M7", 241.424, 59.400],
    ["M7", 244.112, 59.400],
    ["M7", 246.800, 59.400],
    ["M7", 249.488, 59.400],
    ["M7", 252.176, 59.400],
    ["M7", 254.864, 59.400],
    ["M7", 257.552, 59.400],
    ["M7", 260.240, 59.400],
    ["M7", 262.928, 59.400],
    ["M7", 265.616, 59.400],
    ["M7", 268.304, 59.400],
    ["M7", 270.992, 59.400],
    ["M7", 273.680, 59.400],
    ["M7", 276.368, 59.400],
    ["M7", 279.056, 59.400],
    ["M7", 281.744, 59.400],
    ["M7", 2.192, 81.000],
    ["M7", 4.880, 81.000],
    ["M7", 7.568, 81.000],
    ["M7", 10.256, 81.000],
    ["M7", 12.944, 81.000],
    ["M7", 15.632, 81.000],
    ["M7", 18.320, 81.000],
    ["M7", 21.008, 81.000],
    ["M7", 23.696, 81.000],
    ["M7", 26.384, 81.000],
    ["M7", 29.072, 81.000],
    ["M7", 31.760, 81.000],
    ["M7", 34.448, 81.000],
    ["M7", 37.136, 81.000],
    ["M7", 39.824, 81.000],
    ["M7", 42.512, 81.000],
    ["M7", 45.200, 81.000],
    ["M7", 47.888, 81.000],
    ["M7", 50.576, 81.000],
    ["M7", 53.264, 81.000],
    ["M7", 55.952, 81.000],
    ["M7", 58.640, 81.000],
    ["M7", 61.328, 81.000],
    ["M7", 64.016, 81.000],
    ["M7", 66.704, 81.000],
    ["M7", 69.392, 81.000],
    ["M7", 72.080, 81.000],
    ["M7", 74.768, 81.000],
    ["M7", 77.456, 81.000],
    ["M7", 80.144, 81.000],
    ["M7", 82.832, 81.000],
    ["M7", 85.520, 81.000],
    ["M7", 88.208, 81.000],
    ["M7", 90.896, 81.000],
    ["M7", 93.584, 81.000],
    ["M7", 96.272, 81.000],
    ["M7", 98.960, 81.000],
    ["M7", 101.648, 81.000],
    ["M7", 104.336, 81.000],
    ["M7", 107.024, 81.000],
    ["M7", 109.712, 81.000],
    ["M7", 112.400, 81.000],
    ["M7", 115.088, 81.000],
    ["M7", 117.776, 81.000],
    ["M7", 120.464, 81.000],
    ["M7", 123.152, 81.000],
    ["M7", 125.840, 81.000],
    ["M7", 128.528, 81.000],
    ["M7", 131.216, 81.000],
    ["M7", 133.904, 81.000],
    ["M7", 136.592, 81.000],
    ["M7", 139.280, 81.000],
    ["M7", 141.968, 81.000],
    ["M7", 144.656, 81.000],
    ["M7", 147.344, 81.000],
    ["M7", 150.032, 81.000],
    ["M7", 152.720, 81.000],
    ["M7", 155.408, 81.000],
    ["M7", 158.096, 81.000],
    ["M7", 160.784, 81.000],
    ["M7", 163.472, 81.000],
    ["M7", 166.160, 81.000],
    ["M7", 168.848, 81.000],
    ["M7", 171.536, 81.000],
    ["M7", 174.224, 81.000],
    ["M7", 176.912, 81.000],
    ["M7", 179.600, 81.000],
    ["M7", 182.288, 81.000],
    ["M7", 184.976, 81.000],
    ["M7", 187.664, 81.000],
    ["M7", 190.352, 81.000],
    ["M7", 193.040, 81.000],
    ["M7", 195.728, 81.000],
    ["M7", 198.416, 81.000],
    ["M7", 201.104, 81.000],
    ["M7", 203.792, 81.000],
    ["M7", 206.480, 81.000],
    ["M7", 209.168, 81.000],
    ["M7", 211.856, 81.000],
    ["M7", 214.544, 81.000],
    ["M7", 217.232, 81.000],
    ["M7", 219.920, 81.000],
    ["M7", 222.608, 81.000],
    ["M7", 225.296, 81.000],
    ["M7", 227.984, 81.000],
    ["M7", 230.672, 81.000],
    ["M7", 233.360, 81.000],
    ["M7", 236.048, 81.000],
    ["M7", 238.736, 81.000],
    ["M7", 241.424, 81.000],
    ["M7", 244.112, 81.000],
    ["M7", 246.800, 81.000],
    ["M7", 249.488, 81.000],
    ["M7", 252.176, 81.000],
    ["M7", 254.864, 81.000],
    ["M7", 257.552, 81.000],
    ["M7", 260.240, 81.000],
    ["M7", 262.928, 81.000],
    ["M7", 265.616, 81.000],
    ["M7", 268.304, 81.000],
    ["M7", 270.992, 81.000],
    ["M7", 273.680, 81.000],
    ["M7", 276.368, 81.000],
    ["M7", 279.056, 81.000],
    ["M7", 281.744, 81.000],
    ["M7", 2.192, 102.600],
    ["M7", 4.880, 102.600],
    ["M7", 7.568, 102.600],
    ["M7", 10.256, 102.600],
    ["M7", 12.944, 102.600],
    ["M7", 15.632, 102.600],
    ["M7", 18.320, 102.600],
    ["M7", 21.008, 102.600],
    ["M7", 23.696, 102.600],
    ["M7", 26.384, 102.600],
    ["M7", 29.072, 102.600],
    ["M7", 31.760, 102.600],
    ["M7", 34.448, 102.600],
    ["M7", 37.136, 102.600],
    ["M7", 39.824, 102.600],
    ["M7", 42.512, 102.600],
    ["M7", 45.200, 102.600],
    ["M7", 47.888, 102.600],
    ["M7", 50.576, 102.600],
    ["M7", 53.264, 102.600],
    ["M7", 55.952, 102.600],
    ["M7", 58.640, 102.600],
    ["M7", 61.328, 102.600],
    ["M7", 64.016, 102.600],
    ["M7", 66.704, 102.600],
    ["M7", 69.392, 102.600],
    ["M7", 72.080, 102.600],
    ["M7", 74.768, 102.600],
    ["M7", 77.456, 102.600],
    ["M7", 80.144, 102.600],
    ["M7", 82.832, 102.600],
    ["M7", 85.520, 102.600],
    ["M7", 88.208, 102.600],
    ["M7", 90.896, 102.600],
    ["M7", 93.584, 102.600],
    ["M7", 96.272, 102.600],
    ["M7", 98.960, 102.600],
    ["M7", 101.648, 102.600],
    ["M7", 104.336, 102.600],
    ["M7", 107.024, 102.600],
    ["M7", 109.712, 102.600],
    ["M7", 112.400, 102.600],
    ["M7", 115.088, 102.600],
    ["M7", 117.776, 102.600],
    ["M7", 120.464, 102.600],
    ["M7", 123.152, 102.600],
    ["M7", 125.840, 102.600],
    ["M7", 128.528, 102.600],
    ["M7", 131.216, 102.600],
    ["M7", 133.904, 102.600],
    ["M7", 136.592, 102.600],
    ["M7", 139.280, 102.600],
    ["M7", 141.968, 102.600],
    ["M7", 144.656, 102.600],
    ["M7", 147.344, 102.600],
    ["M7", 150.032, 102.600],
    ["M7", 152.720, 102.600],
    ["M7", 155.408, 102.600],
    ["M7", 158.096, 102.600],
    ["M7", 160.784, 102.600],
    ["M7", 163.472, 102.600],
    ["M7", 166.160, 102.600],
    ["M7", 168.848, 102.600],
    ["M7", 171.536, 102.600],
    ["M7", 174.224, 102.600],
    ["M7", 176.912, 102.600],
    ["M7", 179.600, 102.600],
    ["M7", 182.288, 102.600],
    ["M7", 184.976, 102.600],
    ["M7", 187.664, 102.600],
    ["M7", 190.352, 102.600],
    ["M7", 193.040, 102.600],
    ["M7", 195.728, 102.600],
    ["M7", 198.416, 102.600],
    ["M7", 201.104, 102.600],
    ["M7", 203.792, 102.600],
    ["M7", 206.480, 102.600],
    ["M7", 209.168, 102.600],
    ["M7", 211.856, 102.600],
    ["M7", 214.544, 102.600],
    ["M7", 217.232, 102.600],
    ["M7", 219.920, 102.600],
    ["M7", 222.608, 102.600],
    ["M7", 225.296, 102.600],
    ["M7", 227.984, 102.600],
    ["M7", 230.672, 102.600],
    ["M7", 233.360, 102.600],
    ["M7", 236.048, 102.600],
    ["M7", 238.736, 102.600],
    ["M7", 241.424, 102.600],
    ["M7", 244.112, 102.600],
    ["M7", 246.800, 102.600],
    ["M7", 249.488, 102.600],
    ["M7", 252.176, 102.600],
    ["M7", 254.864, 102.600],
    ["M7", 257.552, 102.600],
    ["M7", 260.240, 102.600],
    ["M7", 262.928, 102.600],
    ["M7", 265.616, 102.600],
    ["M7", 268.304, 102.600],
    ["M7", 270.992, 102.600],
    ["M7", 273.680, 102.600],
    ["M7", 276.368, 102.600],
    ["M7", 279.056, 102.600],
    ["M7", 281.744, 102.600],
    ["M7", 2.192, 124.200],
    ["M7", 4.880, 124.200],
    ["M7", 7.568, 124.200],
    ["M7", 10.256, 124.200],
    ["M7", 12.944, 124.200],
    ["M7", 15.632, 124.200],
    ["M7", 18.320, 124.200],
    ["M7", 21.008, 124.200],
    ["M7", 23.696, 124.200],
    ["M7", 26.384, 124.200],
    ["M7", 29.072, 124.200],
    ["M7", 31.760, 124.200],
    ["M7", 34.448, 124.200],
    ["M7", 37.136, 124.200],
    ["M7", 39.824, 124.200],
    ["M7", 42.512, 124.200],
    ["M7", 45.200, 124.200],
    ["M7", 47.888, 124.200],
    ["M7", 50.576, 124.200],
    ["M7", 53.264, 124.200],
    ["M7", 55.952, 124.200],
    ["M7", 58.640, 124.200],
    ["M7", 61.328, 124.200],
    ["M7", 64.016, 124.200],
    ["M7", 66.704, 124.200],
    ["M7", 69.392, 124.200],
    ["M7", 72.080, 124.200],
    ["M7", 74.768, 124.200],
    ["M7", 77.456, 124.200],
    ["M7", 80.144, 124.200],
    ["M7", 82.832, 124.200],
    ["M7", 85.520, 124.200],
    ["M7", 88.208, 124.200],
    ["M7", 90.896, 124.200],
    ["M7", 93.584, 124.200],
    ["M7", 96.272, 124.200],
    ["M7", 98.960, 124.200],
    ["M7", 101.648, 124.200],
    ["M7", 104.336, 124.200],
    ["M7", 107.024, 124.200],
    ["M7", 109.712, 124.200],
    ["M7", 112.400, 124.200],
    ["M7", 115.088, 124.200],
    ["M7", 117.776, 124.200],
    ["M7", 120.464, 124.200],
    ["M7", 123.152, 124.200],
    ["M7", 125.840, 124.200],
    ["M7", 128.528, 124.200],
    ["M7", 131.216, 124.200],
    ["M7", 133.904, 124.200],
    ["M7", 136.592, 124.200],
    ["M7", 139.280, 124.200],
    ["M7", 141.968, 124.200],
    ["M7", 144.656, 124.200],
    ["M7", 147.344, 124.200],
    ["M7", 150.032, 124.200],
    ["M7", 152.720, 124.200],
    ["M7", 155.408, 124.200],
    ["M7", 158.096, 124.200],
    ["M7", 160.784, 124.200],
    ["M7", 163.472, 124.200],
    ["M7", 166.160, 124.200],
    ["M7", 168.848, 124.200],
    ["M7", 171.536, 124.200],
    ["M7", 174.224, 124.200],
    ["M7", 176.912, 124.200],
    ["M7", 179.600, 124.200],
    ["M7", 182.288, 124.200],
    ["M7", 184.976, 124.200],
    ["M7", 187.664, 124.200],
    ["M7", 190.352, 124.200],
    ["M7", 193.040, 124.200],
    ["M7", 195.728, 124.200],
    ["M7", 198.416, 124.200],
    ["M7", 201.104, 124.200],
    ["M7", 203.792, 124.200],
    ["M7", 206.480, 124.200],
    ["M7", 209.168, 124.200],
    ["M7", 211.856, 124.200],
    ["M7", 214.544, 124.200],
    ["M7", 217.232, 124.200],
    ["M7", 219.920, 124.200],
    ["M7", 222.608, 124.200],
    ["M7", 225.296, 124.200],
    ["M7", 227.984, 124.200],
    ["M7", 230.672, 124.200],
    ["M7", 233.360, 124.200],
    ["M7", 236.048, 124.200],
    ["M7", 238.736, 124.200],
    ["M7", 241.424, 124.200],
    ["M7", 244.112, 124.200],
    ["M7", 246.800, 124.200],
    ["M7", 249.488, 124.200],
    ["M7", 252.176, 124.200],
    ["M7", 254.864, 124.200],
    ["M7", 257.552, 124.200],
    ["M7", 260.240, 124.200],
    ["M7", 262.928, 124.200],
    ["M7", 265.616, 124.200],
    ["M7", 268.304, 124.200],
    ["M7", 270.992, 124.200],
    ["M7", 273.680, 124.200],
    ["M7", 276.368, 124.200],
    ["M7", 279.056, 124.200],
    ["M7", 281.744, 124.200],
    ["M7", 2.192, 145.800],
    ["M7", 4.880, 145.800],
    ["M7", 7.568, 145.800],
    ["M7", 10.256, 145.800],
    ["M7", 12.944, 145.800],
    ["M7", 15.632, 145.800],
    ["M7", 18.320, 145.800],
    ["M7", 21.008, 145.800],
    ["M7", 23.696, 145.800],
    ["M7", 26.384, 145.800],
    ["M7", 29.072, 145.800],
    ["M7", 31.760, 145.800],
    ["M7", 34.448, 145.800],
    ["M7", 37.136, 145.800],
    ["M7", 39.824, 145.800],
    ["M7", 42.512, 145.800],
    ["M7", 45.200, 145.800],
    ["M7", 47.888, 145.800],
    ["M7", 50.576, 145.800],
    ["M7", 53.264, 145.800],
    ["M7", 55.952, 145.800],
    ["M7", 58.640, 145.800],
    ["M7", 61.328, 145.800],
    ["M7", 64.016, 145.800],
    ["M7", 66.704, 145.800],
    ["M7", 69.392, 145.800],
    ["M7", 72.080, 145.800],
    ["M7", 74.768, 145.800],
    ["M7", 77.456, 145.800],
    ["M7", 80.144, 145.800],
    ["M7", 82.832, 145.800],
    ["M7", 85.520, 145.800],
    ["M7", 88.208, 145.800],
    ["M7", 90.896, 145.800],
    ["M7", 93.584, 145.800],
    ["M7", 96.272, 145.800],
    ["M7", 98.960, 145.800],
    ["M7", 101.648, 145.800],
    ["M7", 104.336, 145.800],
    ["M7", 107.024, 145.800],
    ["M7", 109.712, 145.800],
    ["M7", 112.400, 145.800],
    ["M7", 115.088, 145.800],
    ["M7", 117.776, 145.800],
    ["M7", 120.464, 145.800],
    ["M7", 123.152, 145.800],
    ["M7", 125.840, 145.800],
    ["M7", 128.528, 145.800],
    ["M7", 131.216, 145.800],
    ["M7", 133.904, 145.800],
    ["M7", 136.592, 145.800],
    ["M7", 139.280, 145.800],
    ["M7", 141.968, 145.800],
    ["M7", 144.656, 145.800],
    ["M7", 147.344, 145.800],
    ["M7", 150.032, 145.800],
    ["M7", 152.720, 145.800],
    ["M7", 155.408, 145.800],
    ["M7", 158.096, 145.800],
    ["M7", 160.784, 145.800],
    ["M7", 163.472, 145.800],
    ["M7", 166.160, 145.800],
    ["M7", 168.848, 145.800],
    ["M7", 171.536, 145.800],
    ["M7", 174.224, 145.800],
    ["M7", 176.912, 145.800],
    ["M7", 179.600, 145.800],
    ["M7", 182.288, 145.800],
    ["M7", 184.976, 145.800],
    ["M7", 187.664, 145.800],
    ["M7", 190.352, 145.800],
    ["M7", 193.040, 145.800],
    ["M7", 195.728, 145.800],
    ["M7", 198.416, 145.800],
    ["M7", 201.104, 145.800],
    ["M7", 203.792, 145.800],
    ["M7", 206.480, 145.800],
    ["M7", 209.168, 145.800],
    ["M7", 211.856, 145.800],
    ["M7", 214.544, 145.800],
    ["M7", 217.232, 145.800],
    ["M7", 219.920, 145.800],
    ["M7", 222.608, 145.800],
    ["M7", 225.296, 145.800],
    ["M7", 227.984, 145.800],
    ["M7", 230.672, 145.800],
    ["M7", 233.360, 145.800],
    ["M7", 236.048, 145.800],
    ["M7", 238.736, 145.800],
    ["M7", 241.424, 145.800],
    ["M7", 244.112, 145.800],
    ["M7", 246.800, 145.800],
    ["M7", 249.488, 145.800],
    ["M7", 252.176, 145.800],
    ["M7", 254.864, 145.800],
    ["M7", 257.552, 145.800],
    ["M7", 260.240, 145.800],
    ["M7", 262.928, 145.800],
    ["M7", 265.616, 145.800],
    ["M7", 268.304, 145.800],
    ["M7", 270.992, 145.800],
    ["M7", 273.680, 145.800],
    ["M7", 276.368, 145.800],
    ["M7", 279.056, 145.800],
    ["M7", 281.744, 145.800],
    ["M7", 2.192, 167.400],
    ["M7", 4.880, 167.400],
    ["M7", 7.568, 167.400],
    ["M7", 10.256, 167.400],
    ["M7", 12.944, 167.400],
    ["M7", 15.632, 167.400],
    ["M7", 18.320, 167.400],
    ["M7", 21.008, 167.400],
    ["M7", 23.696, 167.400],
    ["M7", 26.384, 167.400],
    ["M7", 29.072, 167.400],
    ["M7", 31.760, 167.400],
    ["M7", 34.448, 167.400],
    ["M7", 37.136, 167.400],
    ["M7", 39.824, 167.400],
    ["M7", 42.512, 167.400],
    ["M7", 45.200, 167.400],
    ["M7", 47.888, 167.400],
    ["M7", 50.576, 167.400],
    ["M7", 53.264, 167.400],
    ["M7", 55.952, 167.400],
    ["M7", 58.640, 167.400],
    ["M7", 61.328, 167.400],
    ["M7", 64.016, 167.400],
    ["M7", 66.704, 167.400],
    ["M7", 69.392, 167.400],
    ["M7", 72.080, 167.400],
    ["M7", 74.768, 167.400],
    ["M7", 77.456, 167.400],
    ["M7", 80.144, 167.400],
    ["M7", 82.832, 167.400],
    ["M7", 85.520, 167.400],
    ["M7", 88.208, 167.400],
    ["M7", 90.896, 167.400],
    ["M7", 93.584, 167.400],
    ["M7", 96.272, 167.400],
    ["M7", 98.960, 167.400],
    ["M7", 101.648, 167.400],
    ["M7", 104.336, 167.400],
    ["M7", 107.024, 167.400],
    ["M7", 109.712, 167.400],
    ["M7", 112.400, 167.400],
    ["M7", 115.088, 167.400],
    ["M7", 117.776, 167.400],
    ["M7", 120.464, 167.400],
    ["M7", 123.152, 167.400],
    ["M7", 125.840, 167.400],
    ["M7", 128.528, 167.400],
    ["M7", 131.216, 167.400],
    ["M7", 133.904, 167.400],
    ["M7", 136.592, 167.400],
    ["M7", 139.280, 167.400],
    ["M7", 141.968, 167.400],
    ["M7", 144.656, 167.400],
    ["M7", 147.344, 167.400],
    ["M7", 150.032, 167.400],
    ["M7", 152.720, 167.400],
    ["M7", 155.408, 167.400],
    ["M7", 158.096, 167.400],
    ["M7", 160.784, 167.400],
    ["M7", 163.472, 167.400],
    ["M7", 166.160, 167.400],
    ["M7", 168.848, 167.400],
    ["M7", 171.536, 167.400],
    ["M7", 174.224, 167.400],
    ["M7", 176.912, 167.400],
    ["M7", 179.600, 167.400],
    ["M7", 182.288, 167.400],
    ["M7", 184.976, 167.400],
    ["M7", 187.664, 167.400],
    ["M7", 190.352, 167.400],
    ["M7", 193.040, 167.400],
    ["M7", 195.728, 167.400],
    ["M7", 198.416, 167.400],
    ["M7", 201.104, 167.400],
    ["M7", 203.792, 167.400],
    ["M7", 206.480, 167.400],
    ["M7", 209.168, 167.400],
    ["M7", 211.856, 167.400],
    ["M7", 214.544, 167.400],
    ["M7", 217.232, 167.400],
    ["M7", 219.920, 167.400],
    ["M7", 222.608, 167.400],
    ["M7", 225.296, 167.400],
    ["M7", 227.984, 167.400],
    ["M7", 230.672, 167.400],
    ["M7", 233.360, 167.400],
    ["M7", 236.048, 167.400],
    ["M7", 238.736, 167.400],
    ["M7", 241.424, 167.400],
    ["M7", 244.112, 167.400],
    ["M7", 246.800, 167.400],
    ["M7", 249.488, 167.400],
    ["M7", 252.176, 167.400],
    ["M7", 254.864, 167.400],
    ["M7", 257.552, 167.400],
    ["M7", 260.240, 167.400],
    ["M7", 262.928, 167.400],
    ["M7", 265.616, 167.400],
    ["M7", 268.304, 167.400],
    ["M7", 270.992, 167.400],
    ["M7", 273.680, 167.400],
    ["M7", 276.368, 167.400],
    ["M7", 279.056, 167.400],
    ["M7", 281.744, 167.400],
]
