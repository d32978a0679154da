# Grid feed points, written by scripts/power_sources.py from the final DEF; make signoff compares this copy
[power]
sources.VDD = [["M6", 0.100, 3.216], ["M6", 0.100, 8.592], ["M6", 0.100, 13.968], ["M6", 0.100, 19.344], ["M6", 0.100, 24.720], ["M6", 0.100, 30.096], ["M6", 0.100, 35.472], ["M6", 0.100, 40.848], ["M6", 0.100, 46.224], ["M6", 0.100, 51.600], ["M6", 0.100, 56.976], ["M6", 0.100, 62.352], ["M6", 0.100, 67.728], ["M6", 0.100, 73.104], ["M6", 0.100, 78.480], ["M6", 0.100, 83.856], ["M6", 0.100, 89.232], ["M6", 0.100, 94.608], ["M6", 0.100, 99.984], ["M6", 0.100, 105.360], ["M6", 0.100, 110.736], ["M6", 0.100, 116.112], ["M6", 0.100, 121.488], ["M6", 0.100, 126.864], ["M6", 0.100, 132.240], ["M6", 0.100, 137.616], ["M6", 197.540, 3.216], ["M6", 197.540, 8.592], ["M6", 197.540, 13.968], ["M6", 197.540, 19.344], ["M6", 197.540, 24.720], ["M6", 197.540, 30.096], ["M6", 197.540, 35.472], ["M6", 197.540, 40.848], ["M6", 197.540, 46.224], ["M6", 197.540, 51.600], ["M6", 197.540, 56.976], ["M6", 197.540, 62.352], ["M6", 197.540, 67.728], ["M6", 197.540, 73.104], ["M6", 197.540, 78.480], ["M6", 197.540, 83.856], ["M6", 197.540, 89.232], ["M6", 197.540, 94.608], ["M6", 197.540, 99.984], ["M6", 197.540, 105.360], ["M6", 197.540, 110.736], ["M6", 197.540, 116.112], ["M6", 197.540, 121.488], ["M6", 197.540, 126.864], ["M6", 197.540, 132.240], ["M6", 197.540, 137.616], ["M7", 5.584, 0.100], ["M7", 5.584, 141.110], ["M7", 7.888, 0.100], ["M7", 7.888, 141.110], ["M7", 10.192, 0.100], ["M7", 10.192, 141.110], ["M7", 12.496, 0.100], ["M7", 12.496, 141.110], ["M7", 19.984, 0.100], ["M7", 19.984, 141.110], ["M7", 22.288, 0.100], ["M7", 22.288, 141.110], ["M7", 24.592, 0.100], ["M7", 24.592, 141.110], ["M7", 26.896, 0.100], ["M7", 26.896, 141.110], ["M7", 34.384, 0.100], ["M7", 34.384, 141.110], ["M7", 36.688, 0.100], ["M7", 36.688, 141.110], ["M7", 38.992, 0.100], ["M7", 38.992, 141.110], ["M7", 41.296, 0.100], ["M7", 41.296, 141.110], ["M7", 48.784, 0.100], ["M7", 48.784, 141.110], ["M7", 51.088, 0.100], ["M7", 51.088, 141.110], ["M7", 53.392, 0.100], ["M7", 53.392, 141.110], ["M7", 55.696, 0.100], ["M7", 55.696, 141.110], ["M7", 63.184, 0.100], ["M7", 63.184, 141.110], ["M7", 65.488, 0.100], ["M7", 65.488, 141.110], ["M7", 67.792, 0.100], ["M7", 67.792, 141.110], ["M7", 70.096, 0.100], ["M7", 70.096, 141.110], ["M7", 77.584, 0.100], ["M7", 77.584, 141.110], ["M7", 79.888, 0.100], ["M7", 79.888, 141.110], ["M7", 82.192, 0.100], ["M7", 82.192, 141.110], ["M7", 84.496, 0.100], ["M7", 84.496, 141.110], ["M7", 91.984, 0.100], ["M7", 91.984, 141.110], ["M7", 94.288, 0.100], ["M7", 94.288, 141.110], ["M7", 96.592, 0.100], ["M7", 96.592, 141.110], ["M7", 98.896, 0.100], ["M7", 98.896, 141.110], ["M7", 106.384, 0.100], ["M7", 106.384, 141.110], ["M7", 108.688, 0.100], ["M7", 108.688, 141.110], ["M7", 110.992, 0.100], ["M7", 110.992, 141.110], ["M7", 113.296, 0.100], ["M7", 113.296, 141.110], ["M7", 120.784, 0.100], ["M7", 120.784, 141.110], ["M7", 123.088, 0.100], ["M7", 123.088, 141.110], ["M7", 125.392, 0.100], ["M7", 125.392, 141.110], ["M7", 127.696, 0.100], ["M7", 127.696, 141.110], ["M7", 135.184, 0.100], ["M7", 135.184, 141.110], ["M7", 137.488, 0.100], ["M7", 137.488, 141.110], ["M7", 139.792, 0.100], ["M7", 139.792, 141.110], ["M7", 142.096, 0.100], ["M7", 142.096, 141.110], ["M7", 149.584, 0.100], ["M7", 149.584, 141.110], ["M7", 151.888, 0.100], ["M7", 151.888, 141.110], ["M7", 154.192, 0.100], ["M7", 154.192, 141.110], ["M7", 156.496, 0.100], ["M7", 156.496, 141.110], ["M7", 163.984, 0.100], ["M7", 163.984, 141.110], ["M7", 166.288, 0.100], ["M7", 166.288, 141.110], ["M7", 168.592, 0.100], ["M7", 168.592, 141.110], ["M7", 170.896, 0.100], ["M7", 170.896, 141.110], ["M7", 178.384, 0.100], ["M7", 178.384, 141.110], ["M7", 180.688, 0.100], ["M7", 180.688, 141.110], ["M7", 182.992, 0.100], ["M7", 182.992, 141.110], ["M7", 185.296, 0.100], ["M7", 185.296, 141.110], ["M7", 192.784, 0.100], ["M7", 192.784, 141.110], ["M7", 195.088, 0.100], ["M7", 195.088, 141.110]]
sources.VSS = [["M6", 0.100, 2.832], ["M6", 0.100, 8.208], ["M6", 0.100, 13.584], ["M6", 0.100, 18.960], ["M6", 0.100, 24.336], ["M6", 0.100, 29.712], ["M6", 0.100, 35.088], ["M6", 0.100, 40.464], ["M6", 0.100, 45.840], ["M6", 0.100, 51.216], ["M6", 0.100, 56.592], ["M6", 0.100, 61.968], ["M6", 0.100, 67.344], ["M6", 0.100, 72.720], ["M6", 0.100, 78.096], ["M6", 0.100, 83.472], ["M6", 0.100, 88.848], ["M6", 0.100, 94.224], ["M6", 0.100, 99.600], ["M6", 0.100, 104.976], ["M6", 0.100, 110.352], ["M6", 0.100, 115.728], ["M6", 0.100, 121.104], ["M6", 0.100, 126.480], ["M6", 0.100, 131.856], ["M6", 0.100, 137.232], ["M6", 197.540, 2.832], ["M6", 197.540, 8.208], ["M6", 197.540, 13.584], ["M6", 197.540, 18.960], ["M6", 197.540, 24.336], ["M6", 197.540, 29.712], ["M6", 197.540, 35.088], ["M6", 197.540, 40.464], ["M6", 197.540, 45.840], ["M6", 197.540, 51.216], ["M6", 197.540, 56.592], ["M6", 197.540, 61.968], ["M6", 197.540, 67.344], ["M6", 197.540, 72.720], ["M6", 197.540, 78.096], ["M6", 197.540, 83.472], ["M6", 197.540, 88.848], ["M6", 197.540, 94.224], ["M6", 197.540, 99.600], ["M6", 197.540, 104.976], ["M6", 197.540, 110.352], ["M6", 197.540, 115.728], ["M6", 197.540, 121.104], ["M6", 197.540, 126.480], ["M6", 197.540, 131.856], ["M6", 197.540, 137.232], ["M7", 6.736, 0.100], ["M7", 6.736, 141.110], ["M7", 9.040, 0.100], ["M7", 9.040, 141.110], ["M7", 11.344, 0.100], ["M7", 11.344, 141.110], ["M7", 13.648, 0.100], ["M7", 13.648, 141.110], ["M7", 21.136, 0.100], ["M7", 21.136, 141.110], ["M7", 23.440, 0.100], ["M7", 23.440, 141.110], ["M7", 25.744, 0.100], ["M7", 25.744, 141.110], ["M7", 28.048, 0.100], ["M7", 28.048, 141.110], ["M7", 35.536, 0.100], ["M7", 35.536, 141.110], ["M7", 37.840, 0.100], ["M7", 37.840, 141.110], ["M7", 40.144, 0.100], ["M7", 40.144, 141.110], ["M7", 42.448, 0.100], ["M7", 42.448, 141.110], ["M7", 49.936, 0.100], ["M7", 49.936, 141.110], ["M7", 52.240, 0.100], ["M7", 52.240, 141.110], ["M7", 54.544, 0.100], ["M7", 54.544, 141.110], ["M7", 56.848, 0.100], ["M7", 56.848, 141.110], ["M7", 64.336, 0.100], ["M7", 64.336, 141.110], ["M7", 66.640, 0.100], ["M7", 66.640, 141.110], ["M7", 68.944, 0.100], ["M7", 68.944, 141.110], ["M7", 71.248, 0.100], ["M7", 71.248, 141.110], ["M7", 78.736, 0.100], ["M7", 78.736, 141.110], ["M7", 81.040, 0.100], ["M7", 81.040, 141.110], ["M7", 83.344, 0.100], ["M7", 83.344, 141.110], ["M7", 85.648, 0.100], ["M7", 85.648, 141.110], ["M7", 93.136, 0.100], ["M7", 93.136, 141.110], ["M7", 95.440, 0.100], ["M7", 95.440, 141.110], ["M7", 97.744, 0.100], ["M7", 97.744, 141.110], ["M7", 100.048, 0.100], ["M7", 100.048, 141.110], ["M7", 107.536, 0.100], ["M7", 107.536, 141.110], ["M7", 109.840, 0.100], ["M7", 109.840, 141.110], ["M7", 112.144, 0.100], ["M7", 112.144, 141.110], ["M7", 114.448, 0.100], ["M7", 114.448, 141.110], ["M7", 121.936, 0.100], ["M7", 121.936, 141.110], ["M7", 124.240, 0.100], ["M7", 124.240, 141.110], ["M7", 126.544, 0.100], ["M7", 126.544, 141.110], ["M7", 128.848, 0.100], ["M7", 128.848, 141.110], ["M7", 136.336, 0.100], ["M7", 136.336, 141.110], ["M7", 138.640, 0.100], ["M7", 138.640, 141.110], ["M7", 140.944, 0.100], ["M7", 140.944, 141.110], ["M7", 143.248, 0.100], ["M7", 143.248, 141.110], ["M7", 150.736, 0.100], ["M7", 150.736, 141.110], ["M7", 153.040, 0.100], ["M7", 153.040, 141.110], ["M7", 155.344, 0.100], ["M7", 155.344, 141.110], ["M7", 157.648, 0.100], ["M7", 157.648, 141.110], ["M7", 165.136, 0.100], ["M7", 165.136, 141.110], ["M7", 167.440, 0.100], ["M7", 167.440, 141.110], ["M7", 169.744, 0.100], ["M7", 169.744, 141.110], ["M7", 172.048, 0.100], ["M7", 172.048, 141.110], ["M7", 179.536, 0.100], ["M7", 179.536, 141.110], ["M7", 181.840, 0.100], ["M7", 181.840, 141.110], ["M7", 184.144, 0.100], ["M7", 184.144, 141.110], ["M7", 186.448, 0.100], ["M7", 186.448, 141.110], ["M7", 193.936, 0.100], ["M7", 193.936, 141.110]]
