# Feeds of the tile grid, where the cluster's M7 straps cross its M6 straps

[power]
sources.VDD = [
  ["M6", 2.448, 4.590],
  ["M6", 2.448, 9.990],
  ["M6", 2.448, 15.390],
  ["M6", 2.448, 20.790],
  ["M6", 2.448, 26.190],
  ["M6", 2.448, 31.590],
  ["M6", 2.448, 36.990],
  ["M6", 2.448, 42.390],
  ["M6", 2.448, 47.790],
  ["M6", 2.448, 53.190],
  ["M6", 2.448, 58.590],
  ["M6", 2.448, 63.990],
  ["M6", 2.448, 69.390],
  ["M6", 2.448, 74.790],
  ["M6", 2.448, 80.190],
  ["M6", 12.048, 4.590],
  ["M6", 12.048, 9.990],
  ["M6", 12.048, 15.390],
  ["M6", 12.048, 20.790],
  ["M6", 12.048, 26.190],
  ["M6", 12.048, 31.590],
  ["M6", 12.048, 36.990],
  ["M6", 12.048, 42.390],
  ["M6", 12.048, 47.790],
  ["M6", 12.048, 53.190],
  ["M6", 12.048, 58.590],
  ["M6", 12.048, 63.990],
  ["M6", 12.048, 69.390],
  ["M6", 12.048, 74.790],
  ["M6", 12.048, 80.190],
  ["M6", 21.648, 4.590],
  ["M6", 21.648, 9.990],
  ["M6", 21.648, 15.390],
  ["M6", 21.648, 20.790],
  ["M6", 21.648, 26.190],
  ["M6", 21.648, 31.590],
  ["M6", 21.648, 36.990],
  ["M6", 21.648, 42.390],
  ["M6", 21.648, 47.790],
  ["M6", 21.648, 53.190],
  ["M6", 21.648, 58.590],
  ["M6", 21.648, 63.990],
  ["M6", 21.648, 69.390],
  ["M6", 21.648, 74.790],
  ["M6", 21.648, 80.190],
  ["M6", 31.248, 4.590],
  ["M6", 31.248, 9.990],
  ["M6", 31.248, 15.390],
  ["M6", 31.248, 20.790],
  ["M6", 31.248, 26.190],
  ["M6", 31.248, 31.590],
  ["M6", 31.248, 36.990],
  ["M6", 31.248, 42.390],
  ["M6", 31.248, 47.790],
  ["M6", 31.248, 53.190],
  ["M6", 31.248, 58.590],
  ["M6", 31.248, 63.990],
  ["M6", 31.248, 69.390],
  ["M6", 31.248, 74.790],
  ["M6", 31.248, 80.190],
  ["M6", 40.848, 4.590],
  ["M6", 40.848, 9.990],
  ["M6", 40.848, 15.390],
  ["M6", 40.848, 20.790],
  ["M6", 40.848, 26.190],
  ["M6", 40.848, 31.590],
  ["M6", 40.848, 36.990],
  ["M6", 40.848, 42.390],
  ["M6", 40.848, 47.790],
  ["M6", 40.848, 53.190],
  ["M6", 40.848, 58.590],
  ["M6", 40.848, 63.990],
  ["M6", 40.848, 69.390],
  ["M6", 40.848, 74.790],
  ["M6", 40.848, 80.190],
  ["M6", 50.448, 4.590],
  ["M6", 50.448, 9.990],
  ["M6", 50.448, 15.390],
  ["M6", 50.448, 20.790],
  ["M6", 50.448, 26.190],
  ["M6", 50.448, 31.590],
  ["M6", 50.448, 36.990],
  ["M6", 50.448, 42.390],
  ["M6", 50.448, 47.790],
  ["M6", 50.448, 53.190],
  ["M6", 50.448, 58.590],
  ["M6", 50.448, 63.990],
  ["M6", 50.448, 69.390],
  ["M6", 50.448, 74.790],
  ["M6", 50.448, 80.190],
  ["M6", 60.048, 4.590],
  ["M6", 60.048, 9.990],
  ["M6", 60.048, 15.390],
  ["M6", 60.048, 20.790],
  ["M6", 60.048, 26.190],
  ["M6", 60.048, 31.590],
  ["M6", 60.048, 36.990],
  ["M6", 60.048, 42.390],
  ["M6", 60.048, 47.790],
  ["M6", 60.048, 53.190],
  ["M6", 60.048, 58.590],
  ["M6", 60.048, 63.990],
  ["M6", 60.048, 69.390],
  ["M6", 60.048, 74.790],
  ["M6", 60.048, 80.190],
  ["M6", 69.648, 4.590],
  ["M6", 69.648, 9.990],
  ["M6", 69.648, 15.390],
  ["M6", 69.648, 20.790],
  ["M6", 69.648, 26.190],
  ["M6", 69.648, 31.590],
  ["M6", 69.648, 36.990],
  ["M6", 69.648, 42.390],
  ["M6", 69.648, 47.790],
  ["M6", 69.648, 53.190],
  ["M6", 69.648, 58.590],
  ["M6", 69.648, 63.990],
  ["M6", 69.648, 69.390],
  ["M6", 69.648, 74.790],
  ["M6", 69.648, 80.190],
  ["M6", 79.248, 4.590],
  ["M6", 79.248, 9.990],
  ["M6", 79.248, 15.390],
  ["M6", 79.248, 20.790],
  ["M6", 79.248, 26.190],
  ["M6", 79.248, 31.590],
  ["M6", 79.248, 36.990],
  ["M6", 79.248, 42.390],
  ["M6", 79.248, 47.790],
  ["M6", 79.248, 53.190],
  ["M6", 79.248, 58.590],
  ["M6", 79.248, 63.990],
  ["M6", 79.248, 69.390],
  ["M6", 79.248, 74.790],
  ["M6", 79.248, 80.190],
  ["M6", 88.848, 4.590],
  ["M6", 88.848, 9.990],
  ["M6", 88.848, 15.390],
  ["M6", 88.848, 20.790],
  ["M6", 88.848, 26.190],
  ["M6", 88.848, 31.590],
  ["M6", 88.848, 36.990],
  ["M6", 88.848, 42.390],
  ["M6", 88.848, 47.790],
  ["M6", 88.848, 53.190],
  ["M6", 88.848, 58.590],
  ["M6", 88.848, 63.990],
  ["M6", 88.848, 69.390],
  ["M6", 88.848, 74.790],
  ["M6", 88.848, 80.190],
  ["M6", 98.448, 4.590],
  ["M6", 98.448, 9.990],
  ["M6", 98.448, 15.390],
  ["M6", 98.448, 20.790],
  ["M6", 98.448, 26.190],
  ["M6", 98.448, 31.590],
  ["M6", 98.448, 36.990],
  ["M6", 98.448, 42.390],
  ["M6", 98.448, 47.790],
  ["M6", 98.448, 53.190],
  ["M6", 98.448, 58.590],
  ["M6", 98.448, 63.990],
  ["M6", 98.448, 69.390],
  ["M6", 98.448, 74.790],
  ["M6", 98.448, 80.190],
  ["M6", 108.048, 4.590],
  ["M6", 108.048, 9.990],
  ["M6", 108.048, 15.390],
  ["M6", 108.048, 20.790],
  ["M6", 108.048, 26.190],
  ["M6", 108.048, 31.590],
  ["M6", 108.048, 36.990],
  ["M6", 108.048, 42.390],
  ["M6", 108.048, 47.790],
  ["M6", 108.048, 53.190],
  ["M6", 108.048, 58.590],
  ["M6", 108.048, 63.990],
  ["M6", 108.048, 69.390],
  ["M6", 108.048, 74.790],
  ["M6", 108.048, 80.190],
  ["M6", 117.648, 4.590],
  ["M6", 117.648, 9.990],
  ["M6", 117.648, 15.390],
  ["M6", 117.648, 20.790],
  ["M6", 117.648, 26.190],
  ["M6", 117.648, 31.590],
  ["M6", 117.648, 36.990],
  ["M6", 117.648, 42.390],
  ["M6", 117.648, 47.790],
  ["M6", 117.648, 53.190],
  ["M6", 117.648, 58.590],
  ["M6", 117.648, 63.990],
  ["M6", 117.648, 69.390],
  ["M6", 117.648, 74.790],
  ["M6", 117.648, 80.190],
  ["M6", 127.248, 4.590],
  ["M6", 127.248, 9.990],
  ["M6", 127.248, 15.390],
  ["M6", 127.248, 20.790],
  ["M6", 127.248, 26.190],
  ["M6", 127.248, 31.590],
  ["M6", 127.248, 36.990],
  ["M6", 127.248, 42.390],
  ["M6", 127.248, 47.790],
  ["M6", 127.248, 53.190],
  ["M6", 127.248, 58.590],
  ["M6", 127.248, 63.990],
  ["M6", 127.248, 69.390],
  ["M6", 127.248, 74.790],
  ["M6", 127.248, 80.190],
  ["M6", 136.848, 4.590],
  ["M6", 136.848, 9.990],
  ["M6", 136.848, 15.390],
  ["M6", 136.848, 20.790],
  ["M6", 136.848, 26.190],
  ["M6", 136.848, 31.590],
  ["M6", 136.848, 36.990],
  ["M6", 136.848, 42.390],
  ["M6", 136.848, 47.790],
  ["M6", 136.848, 53.190],
  ["M6", 136.848, 58.590],
  ["M6", 136.848, 63.990],
  ["M6", 136.848, 69.390],
  ["M6", 136.848, 74.790],
  ["M6", 136.848, 80.190],
  ["M6", 146.448, 4.590],
  ["M6", 146.448, 9.990],
  ["M6", 146.448, 15.390],
  ["M6", 146.448, 20.790],
  ["M6", 146.448, 26.190],
  ["M6", 146.448, 31.590],
  ["M6", 146.448, 36.990],
  ["M6", 146.448, 42.390],
  ["M6", 146.448, 47.790],
  ["M6", 146.448, 53.190],
  ["M6", 146.448, 58.590],
  ["M6", 146.448, 63.990],
  ["M6", 146.448, 69.390],
  ["M6", 146.448, 74.790],
  ["M6", 146.448, 80.190],
  ["M6", 156.048, 4.590],
  ["M6", 156.048, 9.990],
  ["M6", 156.048, 15.390],
  ["M6", 156.048, 20.790],
  ["M6", 156.048, 26.190],
  ["M6", 156.048, 31.590],
  ["M6", 156.048, 36.990],
  ["M6", 156.048, 42.390],
  ["M6", 156.048, 47.790],
  ["M6", 156.048, 53.190],
  ["M6", 156.048, 58.590],
  ["M6", 156.048, 63.990],
  ["M6", 156.048, 69.390],
  ["M6", 156.048, 74.790],
  ["M6", 156.048, 80.190],
  ["M6", 165.648, 4.590],
  ["M6", 165.648, 9.990],
  ["M6", 165.648, 15.390],
  ["M6", 165.648, 20.790],
  ["M6", 165.648, 26.190],
  ["M6", 165.648, 31.590],
  ["M6", 165.648, 36.990],
  ["M6", 165.648, 42.390],
  ["M6", 165.648, 47.790],
  ["M6", 165.648, 53.190],
  ["M6", 165.648, 58.590],
  ["M6", 165.648, 63.990],
  ["M6", 165.648, 69.390],
  ["M6", 165.648, 74.790],
  ["M6", 165.648, 80.190],
  ["M6", 175.248, 4.590],
  ["M6", 175.248, 9.990],
  ["M6", 175.248, 15.390],
  ["M6", 175.248, 20.790],
  ["M6", 175.248, 26.190],
  ["M6", 175.248, 31.590],
  ["M6", 175.248, 36.990],
  ["M6", 175.248, 42.390],
  ["M6", 175.248, 47.790],
  ["M6", 175.248, 53.190],
  ["M6", 175.248, 58.590],
  ["M6", 175.248, 63.990],
  ["M6", 175.248, 69.390],
  ["M6", 175.248, 74.790],
  ["M6", 175.248, 80.190],
]
sources.VSS = [
  ["M6", 7.248, 1.890],
  ["M6", 7.248, 7.290],
  ["M6", 7.248, 12.690],
  ["M6", 7.248, 18.090],
  ["M6", 7.248, 23.490],
  ["M6", 7.248, 28.890],
  ["M6", 7.248, 34.290],
  ["M6", 7.248, 39.690],
  ["M6", 7.248, 45.090],
  ["M6", 7.248, 50.490],
  ["M6", 7.248, 55.890],
  ["M6", 7.248, 61.290],
  ["M6", 7.248, 66.690],
  ["M6", 7.248, 72.090],
  ["M6", 7.248, 77.490],
  ["M6", 7.248, 82.890],
  ["M6", 16.848, 1.890],
  ["M6", 16.848, 7.290],
  ["M6", 16.848, 12.690],
  ["M6", 16.848, 18.090],
  ["M6", 16.848, 23.490],
  ["M6", 16.848, 28.890],
  ["M6", 16.848, 34.290],
  ["M6", 16.848, 39.690],
  ["M6", 16.848, 45.090],
  ["M6", 16.848, 50.490],
  ["M6", 16.848, 55.890],
  ["M6", 16.848, 61.290],
  ["M6", 16.848, 66.690],
  ["M6", 16.848, 72.090],
  ["M6", 16.848, 77.490],
  ["M6", 16.848, 82.890],
  ["M6", 26.448, 1.890],
  ["M6", 26.448, 7.290],
  ["M6", 26.448, 12.690],
  ["M6", 26.448, 18.090],
  ["M6", 26.448, 23.490],
  ["M6", 26.448, 28.890],
  ["M6", 26.448, 34.290],
  ["M6", 26.448, 39.690],
  ["M6", 26.448, 45.090],
  ["M6", 26.448, 50.490],
  ["M6", 26.448, 55.890],
  ["M6", 26.448, 61.290],
  ["M6", 26.448, 66.690],
  ["M6", 26.448, 72.090],
  ["M6", 26.448, 77.490],
  ["M6", 26.448, 82.890],
  ["M6", 36.048, 1.890],
  ["M6", 36.048, 7.290],
  ["M6", 36.048, 12.690],
  ["M6", 36.048, 18.090],
  ["M6", 36.048, 23.490],
  ["M6", 36.048, 28.890],
  ["M6", 36.048, 34.290],
  ["M6", 36.048, 39.690],
  ["M6", 36.048, 45.090],
  ["M6", 36.048, 50.490],
  ["M6", 36.048, 55.890],
  ["M6", 36.048, 61.290],
  ["M6", 36.048, 66.690],
  ["M6", 36.048, 72.090],
  ["M6", 36.048, 77.490],
  ["M6", 36.048, 82.890],
  ["M6", 45.648, 1.890],
  ["M6", 45.648, 7.290],
  ["M6", 45.648, 12.690],
  ["M6", 45.648, 18.090],
  ["M6", 45.648, 23.490],
  ["M6", 45.648, 28.890],
  ["M6", 45.648, 34.290],
  ["M6", 45.648, 39.690],
  ["M6", 45.648, 45.090],
  ["M6", 45.648, 50.490],
  ["M6", 45.648, 55.890],
  ["M6", 45.648, 61.290],
  ["M6", 45.648, 66.690],
  ["M6", 45.648, 72.090],
  ["M6", 45.648, 77.490],
  ["M6", 45.648, 82.890],
  ["M6", 55.248, 1.890],
  ["M6", 55.248, 7.290],
  ["M6", 55.248, 12.690],
  ["M6", 55.248, 18.090],
  ["M6", 55.248, 23.490],
  ["M6", 55.248, 28.890],
  ["M6", 55.248, 34.290],
  ["M6", 55.248, 39.690],
  ["M6", 55.248, 45.090],
  ["M6", 55.248, 50.490],
  ["M6", 55.248, 55.890],
  ["M6", 55.248, 61.290],
  ["M6", 55.248, 66.690],
  ["M6", 55.248, 72.090],
  ["M6", 55.248, 77.490],
  ["M6", 55.248, 82.890],
  ["M6", 64.848, 1.890],
  ["M6", 64.848, 7.290],
  ["M6", 64.848, 12.690],
  ["M6", 64.848, 18.090],
  ["M6", 64.848, 23.490],
  ["M6", 64.848, 28.890],
  ["M6", 64.848, 34.290],
  ["M6", 64.848, 39.690],
  ["M6", 64.848, 45.090],
  ["M6", 64.848, 50.490],
  ["M6", 64.848, 55.890],
  ["M6", 64.848, 61.290],
  ["M6", 64.848, 66.690],
  ["M6", 64.848, 72.090],
  ["M6", 64.848, 77.490],
  ["M6", 64.848, 82.890],
  ["M6", 74.448, 1.890],
  ["M6", 74.448, 7.290],
  ["M6", 74.448, 12.690],
  ["M6", 74.448, 18.090],
  ["M6", 74.448, 23.490],
  ["M6", 74.448, 28.890],
  ["M6", 74.448, 34.290],
  ["M6", 74.448, 39.690],
  ["M6", 74.448, 45.090],
  ["M6", 74.448, 50.490],
  ["M6", 74.448, 55.890],
  ["M6", 74.448, 61.290],
  ["M6", 74.448, 66.690],
  ["M6", 74.448, 72.090],
  ["M6", 74.448, 77.490],
  ["M6", 74.448, 82.890],
  ["M6", 84.048, 1.890],
  ["M6", 84.048, 7.290],
  ["M6", 84.048, 12.690],
  ["M6", 84.048, 18.090],
  ["M6", 84.048, 23.490],
  ["M6", 84.048, 28.890],
  ["M6", 84.048, 34.290],
  ["M6", 84.048, 39.690],
  ["M6", 84.048, 45.090],
  ["M6", 84.048, 50.490],
  ["M6", 84.048, 55.890],
  ["M6", 84.048, 61.290],
  ["M6", 84.048, 66.690],
  ["M6", 84.048, 72.090],
  ["M6", 84.048, 77.490],
  ["M6", 84.048, 82.890],
  ["M6", 93.648, 1.890],
  ["M6", 93.648, 7.290],
  ["M6", 93.648, 12.690],
  ["M6", 93.648, 18.090],
  ["M6", 93.648, 23.490],
  ["M6", 93.648, 28.890],
  ["M6", 93.648, 34.290],
  ["M6", 93.648, 39.690],
  ["M6", 93.648, 45.090],
  ["M6", 93.648, 50.490],
  ["M6", 93.648, 55.890],
  ["M6", 93.648, 61.290],
  ["M6", 93.648, 66.690],
  ["M6", 93.648, 72.090],
  ["M6", 93.648, 77.490],
  ["M6", 93.648, 82.890],
  ["M6", 103.248, 1.890],
  ["M6", 103.248, 7.290],
  ["M6", 103.248, 12.690],
  ["M6", 103.248, 18.090],
  ["M6", 103.248, 23.490],
  ["M6", 103.248, 28.890],
  ["M6", 103.248, 34.290],
  ["M6", 103.248, 39.690],
  ["M6", 103.248, 45.090],
  ["M6", 103.248, 50.490],
  ["M6", 103.248, 55.890],
  ["M6", 103.248, 61.290],
  ["M6", 103.248, 66.690],
  ["M6", 103.248, 72.090],
  ["M6", 103.248, 77.490],
  ["M6", 103.248, 82.890],
  ["M6", 112.848, 1.890],
  ["M6", 112.848, 7.290],
  ["M6", 112.848, 12.690],
  ["M6", 112.848, 18.090],
  ["M6", 112.848, 23.490],
  ["M6", 112.848, 28.890],
  ["M6", 112.848, 34.290],
  ["M6", 112.848, 39.690],
  ["M6", 112.848, 45.090],
  ["M6", 112.848, 50.490],
  ["M6", 112.848, 55.890],
  ["M6", 112.848, 61.290],
  ["M6", 112.848, 66.690],
  ["M6", 112.848, 72.090],
  ["M6", 112.848, 77.490],
  ["M6", 112.848, 82.890],
  ["M6", 122.448, 1.890],
  ["M6", 122.448, 7.290],
  ["M6", 122.448, 12.690],
  ["M6", 122.448, 18.090],
  ["M6", 122.448, 23.490],
  ["M6", 122.448, 28.890],
  ["M6", 122.448, 34.290],
  ["M6", 122.448, 39.690],
  ["M6", 122.448, 45.090],
  ["M6", 122.448, 50.490],
  ["M6", 122.448, 55.890],
  ["M6", 122.448, 61.290],
  ["M6", 122.448, 66.690],
  ["M6", 122.448, 72.090],
  ["M6", 122.448, 77.490],
  ["M6", 122.448, 82.890],
  ["M6", 132.048, 1.890],
  ["M6", 132.048, 7.290],
  ["M6", 132.048, 12.690],
  ["M6", 132.048, 18.090],
  ["M6", 132.048, 23.490],
  ["M6", 132.048, 28.890],
  ["M6", 132.048, 34.290],
  ["M6", 132.048, 39.690],
  ["M6", 132.048, 45.090],
  ["M6", 132.048, 50.490],
  ["M6", 132.048, 55.890],
  ["M6", 132.048, 61.290],
  ["M6", 132.048, 66.690],
  ["M6", 132.048, 72.090],
  ["M6", 132.048, 77.490],
  ["M6", 132.048, 82.890],
  ["M6", 141.648, 1.890],
  ["M6", 141.648, 7.290],
  ["M6", 141.648, 12.690],
  ["M6", 141.648, 18.090],
  ["M6", 141.648, 23.490],
  ["M6", 141.648, 28.890],
  ["M6", 141.648, 34.290],
  ["M6", 141.648, 39.690],
  ["M6", 141.648, 45.090],
  ["M6", 141.648, 50.490],
  ["M6", 141.648, 55.890],
  ["M6", 141.648, 61.290],
  ["M6", 141.648, 66.690],
  ["M6", 141.648, 72.090],
  ["M6", 141.648, 77.490],
  ["M6", 141.648, 82.890],
  ["M6", 151.248, 1.890],
  ["M6", 151.248, 7.290],
  ["M6", 151.248, 12.690],
  ["M6", 151.248, 18.090],
  ["M6", 151.248, 23.490],
  ["M6", 151.248, 28.890],
  ["M6", 151.248, 34.290],
  ["M6", 151.248, 39.690],
  ["M6", 151.248, 45.090],
  ["M6", 151.248, 50.490],
  ["M6", 151.248, 55.890],
  ["M6", 151.248, 61.290],
  ["M6", 151.248, 66.690],
  ["M6", 151.248, 72.090],
  ["M6", 151.248, 77.490],
  ["M6", 151.248, 82.890],
  ["M6", 160.848, 1.890],
  ["M6", 160.848, 7.290],
  ["M6", 160.848, 12.690],
  ["M6", 160.848, 18.090],
  ["M6", 160.848, 23.490],
  ["M6", 160.848, 28.890],
  ["M6", 160.848, 34.290],
  ["M6", 160.848, 39.690],
  ["M6", 160.848, 45.090],
  ["M6", 160.848, 50.490],
  ["M6", 160.848, 55.890],
  ["M6", 160.848, 61.290],
  ["M6", 160.848, 66.690],
  ["M6", 160.848, 72.090],
  ["M6", 160.848, 77.490],
  ["M6", 160.848, 82.890],
  ["M6", 170.448, 1.890],
  ["M6", 170.448, 7.290],
  ["M6", 170.448, 12.690],
  ["M6", 170.448, 18.090],
  ["M6", 170.448, 23.490],
  ["M6", 170.448, 28.890],
  ["M6", 170.448, 34.290],
  ["M6", 170.448, 39.690],
  ["M6", 170.448, 45.090],
  ["M6", 170.448, 50.490],
  ["M6", 170.448, 55.890],
  ["M6", 170.448, 61.290],
  ["M6", 170.448, 66.690],
  ["M6", 170.448, 72.090],
  ["M6", 170.448, 77.490],
  ["M6", 170.448, 82.890],
]
