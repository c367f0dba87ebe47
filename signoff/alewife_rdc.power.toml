# Supply feed points on the M7 straps, written by scripts/power_sources.py

[power]
sources.VDD = [
    ["M7", 8.272, 6.248],
    ["M7", 8.272, 6.468],
    ["M7", 8.272, 6.688],
    ["M7", 8.272, 25.648],
    ["M7", 8.272, 25.868],
    ["M7", 8.272, 26.088],
    ["M7", 8.272, 45.048],
    ["M7", 8.272, 45.268],
    ["M7", 8.272, 45.488],
    ["M7", 8.272, 64.448],
    ["M7", 8.272, 64.668],
    ["M7", 8.272, 64.888],
    ["M7", 8.272, 83.848],
    ["M7", 8.272, 84.068],
    ["M7", 8.272, 84.288],
    ["M7", 8.272, 103.248],
    ["M7", 8.272, 103.468],
    ["M7", 8.272, 103.688],
    ["M7", 8.272, 122.648],
    ["M7", 8.272, 122.868],
    ["M7", 8.272, 123.088],
    ["M7", 16.464, 6.248],
    ["M7", 16.464, 6.468],
    ["M7", 16.464, 6.688],
    ["M7", 16.464, 25.648],
    ["M7", 16.464, 25.868],
    ["M7", 16.464, 26.088],
    ["M7", 16.464, 45.048],
    ["M7", 16.464, 45.268],
    ["M7", 16.464, 45.488],
    ["M7", 16.464, 64.448],
    ["M7", 16.464, 64.668],
    ["M7", 16.464, 64.888],
    ["M7", 16.464, 83.848],
    ["M7", 16.464, 84.068],
    ["M7", 16.464, 84.288],
    ["M7", 16.464, 103.248],
    ["M7", 16.464, 103.468],
    ["M7", 16.464, 103.688],
    ["M7", 16.464, 122.648],
    ["M7", 16.464, 122.868],
    ["M7", 16.464, 123.088],
    ["M7", 24.656, 6.248],
    ["M7", 24.656, 6.468],
    ["M7", 24.656, 6.688],
    ["M7", 24.656, 25.648],
    ["M7", 24.656, 25.868],
    ["M7", 24.656, 26.088],
    ["M7", 24.656, 45.048],
    ["M7", 24.656, 45.268],
    ["M7", 24.656, 45.488],
    ["M7", 24.656, 64.448],
    ["M7", 24.656, 64.668],
    ["M7", 24.656, 64.888],
    ["M7", 24.656, 83.848],
    ["M7", 24.656, 84.068],
    ["M7", 24.656, 84.288],
    ["M7", 24.656, 103.248],
    ["M7", 24.656, 103.468],
    ["M7", 24.656, 103.688],
    ["M7", 24.656, 122.648],
    ["M7", 24.656, 122.868],
    ["M7", 24.656, 123.088],
    ["M7", 32.848, 6.248],
    ["M7", 32.848, 6.468],
    ["M7", 32.848, 6.688],
    ["M7", 32.848, 25.648],
    ["M7", 32.848, 25.868],
    ["M7", 32.848, 26.088],
    ["M7", 32.848, 45.048],
    ["M7", 32.848, 45.268],
    ["M7", 32.848, 45.488],
    ["M7", 32.848, 64.448],
    ["M7", 32.848, 64.668],
    ["M7", 32.848, 64.888],
    ["M7", 32.848, 83.848],
    ["M7", 32.848, 84.068],
    ["M7", 32.848, 84.288],
    ["M7", 32.848, 103.248],
    ["M7", 32.848, 103.468],
    ["M7", 32.848, 103.688],
    ["M7", 32.848, 122.648],
    ["M7", 32.848, 122.868],
    ["M7", 32.848, 123.088],
    ["M7", 41.040, 6.248],
    ["M7", 41.040, 6.468],
    ["M7", 41.040, 6.688],
    ["M7", 41.040, 25.648],
    ["M7", 41.040, 25.868],
    ["M7", 41.040, 26.088],
    ["M7", 41.040, 45.048],
    ["M7", 41.040, 45.268],
    ["M7", 41.040, 45.488],
    ["M7", 41.040, 64.448],
    ["M7", 41.040, 64.668],
    ["M7", 41.040, 64.888],
    ["M7", 41.040, 83.848],
    ["M7", 41.040, 84.068],
    ["M7", 41.040, 84.288],
    ["M7", 41.040, 103.248],
    ["M7", 41.040, 103.468],
    ["M7", 41.040, 103.688],
    ["M7", 41.040, 122.648],
    ["M7", 41.040, 122.868],
    ["M7", 41.040, 123.088],
    ["M7", 49.232, 6.248],
    ["M7", 49.232, 6.468],
    ["M7", 49.232, 6.688],
    ["M7", 49.232, 25.648],
    ["M7", 49.232, 25.868],
    ["M7", 49.232, 26.088],
    ["M7", 49.232, 45.048],
    ["M7", 49.232, 45.268],
    ["M7", 49.232, 45.488],
    ["M7", 49.232, 64.448],
    ["M7", 49.232, 64.668],
    ["M7", 49.232, 64.888],
    ["M7", 49.232, 83.848],
    ["M7", 49.232, 84.068],
    ["M7", 49.232, 84.288],
    ["M7", 49.232, 103.248],
    ["M7", 49.232, 103.468],
    ["M7", 49.232, 103.688],
    ["M7", 49.232, 122.648],
    ["M7", 49.232, 122.868],
    ["M7", 49.232, 123.088],
    ["M7", 57.424, 6.248],
    ["M7", 57.424, 6.468],
    ["M7", 57.424, 6.688],
    ["M7", 57.424, 25.648],
    ["M7", 57.424, 25.868],
    ["M7", 57.424, 26.088],
    ["M7", 57.424, 45.048],
    ["M7", 57.424, 45.268],
    ["M7", 57.424, 45.488],
    ["M7", 57.424, 64.448],
    ["M7", 57.424, 64.668],
    ["M7", 57.424, 64.888],
    ["M7", 57.424, 83.848],
    ["M7", 57.424, 84.068],
    ["M7", 57.424, 84.288],
    ["M7", 57.424, 103.248],
    ["M7", 57.424, 103.468],
    ["M7", 57.424, 103.688],
    ["M7", 57.424, 122.648],
    ["M7", 57.424, 122.868],
    ["M7", 57.424, 123.088],
    ["M7", 65.616, 6.248],
    ["M7", 65.616, 6.468],
    ["M7", 65.616, 6.688],
    ["M7", 65.616, 25.648],
    ["M7", 65.616, 25.868],
    ["M7", 65.616, 26.088],
    ["M7", 65.616, 45.048],
    ["M7", 65.616, 45.268],
    ["M7", 65.616, 45.488],
    ["M7", 65.616, 64.448],
    ["M7", 65.616, 64.668],
    ["M7", 65.616, 64.888],
    ["M7", 65.616, 83.848],
    ["M7", 65.616, 84.068],
    ["M7", 65.616, 84.288],
    ["M7", 65.616, 103.248],
    ["M7", 65.616, 103.468],
    ["M7", 65.616, 103.688],
    ["M7", 65.616, 122.648],
    ["M7", 65.616, 122.868],
    ["M7", 65.616, 123.088],
    ["M7", 73.808, 6.248],
    ["M7", 73.808, 6.468],
    ["M7", 73.808, 6.688],
    ["M7", 73.808, 25.648],
    ["M7", 73.808, 25.868],
    ["M7", 73.808, 26.088],
    ["M7", 73.808, 45.048],
    ["M7", 73.808, 45.268],
    ["M7", 73.808, 45.488],
    ["M7", 73.808, 64.448],
    ["M7", 73.808, 64.668],
    ["M7", 73.808, 64.888],
    ["M7", 73.808, 83.848],
    ["M7", 73.808, 84.068],
    ["M7", 73.808, 84.288],
    ["M7", 73.808, 103.248],
    ["M7", 73.808, 103.468],
    ["M7", 73.808, 103.688],
    ["M7", 73.808, 122.648],
    ["M7", 73.808, 122.868],
    ["M7", 73.808, 123.088],
    ["M7", 82.000, 6.248],
    ["M7", 82.000, 6.468],
    ["M7", 82.000, 6.688],
    ["M7", 82.000, 25.648],
    ["M7", 82.000, 25.868],
    ["M7", 82.000, 26.088],
    ["M7", 82.000, 45.048],
    ["M7", 82.000, 45.268],
    ["M7", 82.000, 45.488],
    ["M7", 82.000, 64.448],
    ["M7", 82.000, 64.668],
    ["M7", 82.000, 64.888],
    ["M7", 82.000, 83.848],
    ["M7", 82.000, 84.068],
    ["M7", 82.000, 84.288],
    ["M7", 82.000, 103.248],
    ["M7", 82.000, 103.468],
    ["M7", 82.000, 103.688],
    ["M7", 82.000, 122.648],
    ["M7", 82.000, 122.868],
    ["M7", 82.000, 123.088],
    ["M7", 90.192, 6.248],
    ["M7", 90.192, 6.468],
    ["M7", 90.192, 6.688],
    ["M7", 90.192, 25.648],
    ["M7", 90.192, 25.868],
    ["M7", 90.192, 26.088],
    ["M7", 90.192, 45.048],
    ["M7", 90.192, 45.268],
    ["M7", 90.192, 45.488],
    ["M7", 90.192, 64.448],
    ["M7", 90.192, 64.668],
    ["M7", 90.192, 64.888],
    ["M7", 90.192, 83.848],
    ["M7", 90.192, 84.068],
    ["M7", 90.192, 84.288],
    ["M7", 90.192, 103.248],
    ["M7", 90.192, 103.468],
    ["M7", 90.192, 103.688],
    ["M7", 90.192, 122.648],
    ["M7", 90.192, 122.868],
    ["M7", 90.192, 123.088],
    ["M7", 98.384, 6.248],
    ["M7", 98.384, 6.468],
    ["M7", 98.384, 6.688],
    ["M7", 98.384, 25.648],
    ["M7", 98.384, 25.868],
    ["M7", 98.384, 26.088],
    ["M7", 98.384, 45.048],
    ["M7", 98.384, 45.268],
    ["M7", 98.384, 45.488],
    ["M7", 98.384, 64.448],
    ["M7", 98.384, 64.668],
    ["M7", 98.384, 64.888],
    ["M7", 98.384, 83.848],
    ["M7", 98.384, 84.068],
    ["M7", 98.384, 84.288],
    ["M7", 98.384, 103.248],
    ["M7", 98.384, 103.468],
    ["M7", 98.384, 103.688],
    ["M7", 98.384, 122.648],
    ["M7", 98.384, 122.868],
    ["M7", 98.384, 123.088],
    ["M7", 106.576, 6.248],
    ["M7", 106.576, 6.468],
    ["M7", 106.576, 6.688],
    ["M7", 106.576, 25.648],
    ["M7", 106.576, 25.868],
    ["M7", 106.576, 26.088],
    ["M7", 106.576, 45.048],
    ["M7", 106.576, 45.268],
    ["M7", 106.576, 45.488],
    ["M7", 106.576, 64.448],
    ["M7", 106.576, 64.668],
    ["M7", 106.576, 64.888],
    ["M7", 106.576, 83.848],
    ["M7", 106.576, 84.068],
    ["M7", 106.576, 84.288],
    ["M7", 106.576, 103.248],
    ["M7", 106.576, 103.468],
    ["M7", 106.576, 103.688],
    ["M7", 106.576, 122.648],
    ["M7", 106.576, 122.868],
    ["M7", 106.576, 123.088],
    ["M7", 114.768, 6.248],
    ["M7", 114.768, 6.468],
    ["M7", 114.768, 6.688],
    ["M7", 114.768, 25.648],
    ["M7", 114.768, 25.868],
    ["M7", 114.768, 26.088],
    ["M7", 114.768, 45.048],
    ["M7", 114.768, 45.268],
    ["M7", 114.768, 45.488],
    ["M7", 114.768, 64.448],
    ["M7", 114.768, 64.668],
    ["M7", 114.768, 64.888],
    ["M7", 114.768, 83.848],
    ["M7", 114.768, 84.068],
    ["M7", 114.768, 84.288],
    ["M7", 114.768, 103.248],
    ["M7", 114.768, 103.468],
    ["M7", 114.768, 103.688],
    ["M7", 114.768, 122.648],
    ["M7", 114.768, 122.868],
    ["M7", 114.768, 123.088],
    ["M7", 122.960, 6.248],
    ["M7", 122.960, 6.468],
    ["M7", 122.960, 6.688],
    ["M7", 122.960, 25.648],
    ["M7", 122.960, 25.868],
    ["M7", 122.960, 26.088],
    ["M7", 122.960, 45.048],
    ["M7", 122.960, 45.268],
    ["M7", 122.960, 45.488],
    ["M7", 122.960, 64.448],
    ["M7", 122.960, 64.668],
    ["M7", 122.960, 64.888],
    ["M7", 122.960, 83.848],
    ["M7", 122.960, 84.068],
    ["M7", 122.960, 84.288],
    ["M7", 122.960, 103.248],
    ["M7", 122.960, 103.468],
    ["M7", 122.960, 103.688],
    ["M7", 122.960, 122.648],
    ["M7", 122.960, 122.868],
    ["M7", 122.960, 123.088],
    ["M7", 131.152, 6.248],
    ["M7", 131.152, 6.468],
    ["M7", 131.152, 6.688],
    ["M7", 131.152, 25.648],
    ["M7", 131.152, 25.868],
    ["M7", 131.152, 26.088],
    ["M7", 131.152, 45.048],
    ["M7", 131.152, 45.268],
    ["M7", 131.152, 45.488],
    ["M7", 131.152, 64.448],
    ["M7", 131.152, 64.668],
    ["M7", 131.152, 64.888],
    ["M7", 131.152, 83.848],
    ["M7", 131.152, 84.068],
    ["M7", 131.152, 84.288],
    ["M7", 131.152, 103.248],
    ["M7", 131.152, 103.468],
    ["M7", 131.152, 103.688],
    ["M7", 131.152, 122.648],
    ["M7", 131.152, 122.868],
    ["M7", 131.152, 123.088],
    ["M7", 139.344, 6.248],
    ["M7", 139.344, 6.468],
    ["M7", 139.344, 6.688],
    ["M7", 139.344, 25.648],
    ["M7", 139.344, 25.868],
    ["M7", 139.344, 26.088],
    ["M7", 139.344, 45.048],
    ["M7", 139.344, 45.268],
    ["M7", 139.344, 45.488],
    ["M7", 139.344, 64.448],
    ["M7", 139.344, 64.668],
    ["M7", 139.344, 64.888],
    ["M7", 139.344, 83.848],
    ["M7", 139.344, 84.068],
    ["M7", 139.344, 84.288],
    ["M7", 139.344, 103.248],
    ["M7", 139.344, 103.468],
    ["M7", 139.344, 103.688],
    ["M7", 139.344, 122.648],
    ["M7", 139.344, 122.868],
    ["M7", 139.344, 123.088],
    ["M7", 147.536, 6.248],
    ["M7", 147.536, 6.468],
    ["M7", 147.536, 6.688],
    ["M7", 147.536, 25.648],
    ["M7", 147.536, 25.868],
    ["M7", 147.536, 26.088],
    ["M7", 147.536, 45.048],
    ["M7", 147.536, 45.268],
    ["M7", 147.536, 45.488],
    ["M7", 147.536, 64.448],
    ["M7", 147.536, 64.668],
    ["M7", 147.536, 64.888],
    ["M7", 147.536, 83.848],
    ["M7", 147.536, 84.068],
    ["M7", 147.536, 84.288],
    ["M7", 147.536, 103.248],
    ["M7", 147.536, 103.468],
    ["M7", 147.536, 103.688],
    ["M7", 147.536, 122.648],
    ["M7", 147.536, 122.868],
    ["M7", 147.536, 123.088],
    ["M7", 155.728, 6.248],
    ["M7", 155.728, 6.468],
    ["M7", 155.728, 6.688],
    ["M7", 155.728, 25.648],
    ["M7", 155.728, 25.868],
    ["M7", 155.728, 26.088],
    ["M7", 155.728, 45.048],
    ["M7", 155.728, 45.268],
    ["M7", 155.728, 45.488],
    ["M7", 155.728, 64.448],
    ["M7", 155.728, 64.668],
    ["M7", 155.728, 64.888],
    ["M7", 155.728, 83.848],
    ["M7", 155.728, 84.068],
    ["M7", 155.728, 84.288],
    ["M7", 155.728, 103.248],
    ["M7", 155.728, 103.468],
    ["M7", 155.728, 103.688],
    ["M7", 155.728, 122.648],
    ["M7", 155.728, 122.868],
    ["M7", 155.728, 123.088],
    ["M7", 163.920, 6.248],
    ["M7", 163.920, 6.468],
    ["M7", 163.920, 6.688],
    ["M7", 163.920, 25.648],
    ["M7", 163.920, 25.868],
    ["M7", 163.920, 26.088],
    ["M7", 163.920, 45.048],
    ["M7", 163.920, 45.268],
    ["M7", 163.920, 45.488],
    ["M7", 163.920, 64.448],
    ["M7", 163.920, 64.668],
    ["M7", 163.920, 64.888],
    ["M7", 163.920, 83.848],
    ["M7", 163.920, 84.068],
    ["M7", 163.920, 84.288],
    ["M7", 163.920, 103.248],
    ["M7", 163.920, 103.468],
    ["M7", 163.920, 103.688],
    ["M7", 163.920, 122.648],
    ["M7", 163.920, 122.868],
    ["M7", 163.920, 123.088],
    ["M7", 172.112, 6.248],
    ["M7", 172.112, 6.468],
    ["M7", 172.112, 6.688],
    ["M7", 172.112, 25.648],
    ["M7", 172.112, 25.868],
    ["M7", 172.112, 26.088],
    ["M7", 172.112, 45.048],
    ["M7", 172.112, 45.268],
    ["M7", 172.112, 45.488],
    ["M7", 172.112, 64.448],
    ["M7", 172.112, 64.668],
    ["M7", 172.112, 64.888],
    ["M7", 172.112, 83.848],
    ["M7", 172.112, 84.068],
    ["M7", 172.112, 84.288],
    ["M7", 172.112, 103.248],
    ["M7", 172.112, 103.468],
    ["M7", 172.112, 103.688],
    ["M7", 172.112, 122.648],
    ["M7", 172.112, 122.868],
    ["M7", 172.112, 123.088],
    ["M7", 180.304, 6.248],
    ["M7", 180.304, 6.468],
    ["M7", 180.304, 6.688],
    ["M7", 180.304, 25.648],
    ["M7", 180.304, 25.868],
    ["M7", 180.304, 26.088],
    ["M7", 180.304, 45.048],
    ["M7", 180.304, 45.268],
    ["M7", 180.304, 45.488],
    ["M7", 180.304, 64.448],
    ["M7", 180.304, 64.668],
    ["M7", 180.304, 64.888],
    ["M7", 180.304, 83.848],
    ["M7", 180.304, 84.068],
    ["M7", 180.304, 84.288],
    ["M7", 180.304, 103.248],
    ["M7", 180.304, 103.468],
    ["M7", 180.304, 103.688],
    ["M7", 180.304, 122.648],
    ["M7", 180.304, 122.868],
    ["M7", 180.304, 123.088],
    ["M7", 188.496, 6.248],
    ["M7", 188.496, 6.468],
    ["M7", 188.496, 6.688],
    ["M7", 188.496, 25.648],
    ["M7", 188.496, 25.868],
    ["M7", 188.496, 26.088],
    ["M7", 188.496, 45.048],
    ["M7", 188.496, 45.268],
    ["M7", 188.496, 45.488],
    ["M7", 188.496, 64.448],
    ["M7", 188.496, 64.668],
    ["M7", 188.496, 64.888],
    ["M7", 188.496, 83.848],
    ["M7", 188.496, 84.068],
    ["M7", 188.496, 84.288],
    ["M7", 188.496, 103.248],
    ["M7", 188.496, 103.468],
    ["M7", 188.496, 103.688],
    ["M7", 188.496, 122.648],
    ["M7", 188.496, 122.868],
    ["M7", 188.496, 123.088],
    ["M7", 196.688, 6.248],
    ["M7", 196.688, 6.468],
    ["M7", 196.688, 6.688],
    ["M7", 196.688, 25.648],
    ["M7", 196.688, 25.868],
    ["M7", 196.688, 26.088],
    ["M7", 196.688, 45.048],
    ["M7", 196.688, 45.268],
    ["M7", 196.688, 45.488],
    ["M7", 196.688, 64.448],
    ["M7", 196.688, 64.668],
    ["M7", 196.688, 64.888],
    ["M7", 196.688, 83.848],
    ["M7", 196.688, 84.068],
    ["M7", 196.688, 84.288],
    ["M7", 196.688, 103.248],
    ["M7", 196.688, 103.468],
    ["M7", 196.688, 103.688],
    ["M7", 196.688, 122.648],
    ["M7", 196.688, 122.868],
    ["M7", 196.688, 123.088],
]
sources.VSS = [
    ["M7", 12.368, 6.248],
    ["M7", 12.368, 6.468],
    ["M7", 12.368, 6.688],
    ["M7", 12.368, 25.648],
    ["M7", 12.368, 25.868],
    ["M7", 12.368, 26.088],
    ["M7", 12.368, 45.048],
    ["M7", 12.368, 45.268],
    ["M7", 12.368, 45.488],
    ["M7", 12.368, 64.448],
    ["M7", 12.368, 64.668],
    ["M7", 12.368, 64.888],
    ["M7", 12.368, 83.848],
    ["M7", 12.368, 84.068],
    ["M7", 12.368, 84.288],
    ["M7", 12.368, 103.248],
    ["M7", 12.368, 103.468],
    ["M7", 12.368, 103.688],
    ["M7", 12.368, 122.648],
    ["M7", 12.368, 122.868],
    ["M7", 12.368, 123.088],
    ["M7", 20.560, 6.248],
    ["M7", 20.560, 6.468],
    ["M7", 20.560, 6.688],
    ["M7", 20.560, 25.648],
    ["M7", 20.560, 25.868],
    ["M7", 20.560, 26.088],
    ["M7", 20.560, 45.048],
    ["M7", 20.560, 45.268],
    ["M7", 20.560, 45.488],
    ["M7", 20.560, 64.448],
    ["M7", 20.560, 64.668],
    ["M7", 20.560, 64.888],
    ["M7", 20.560, 83.848],
    ["M7", 20.560, 84.068],
    ["M7", 20.560, 84.288],
    ["M7", 20.560, 103.248],
    ["M7", 20.560, 103.468],
    ["M7", 20.560, 103.688],
    ["M7", 20.560, 122.648],
    ["M7", 20.560, 122.868],
    ["M7", 20.560, 123.088],
    ["M7", 28.752, 6.248],
    ["M7", 28.752, 6.468],
    ["M7", 28.752, 6.688],
    ["M7", 28.752, 25.648],
    ["M7", 28.752, 25.868],
    ["M7", 28.752, 26.088],
    ["M7", 28.752, 45.048],
    ["M7", 28.752, 45.268],
    ["M7", 28.752, 45.488],
    ["M7", 28.752, 64.448],
    ["M7", 28.752, 64.668],
    ["M7", 28.752, 64.888],
    ["M7", 28.752, 83.848],
    ["M7", 28.752, 84.068],
    ["M7", 28.752, 84.288],
    ["M7", 28.752, 103.248],
    ["M7", 28.752, 103.468],
    ["M7", 28.752, 103.688],
    ["M7", 28.752, 122.648],
    ["M7", 28.752, 122.868],
    ["M7", 28.752, 123.088],
    ["M7", 36.944, 6.248],
    ["M7", 36.944, 6.468],
    ["M7", 36.944, 6.688],
    ["M7", 36.944, 25.648],
    ["M7", 36.944, 25.868],
    ["M7", 36.944, 26.088],
    ["M7", 36.944, 45.048],
    ["M7", 36.944, 45.268],
    ["M7", 36.944, 45.488],
    ["M7", 36.944, 64.448],
    ["M7", 36.944, 64.668],
    ["M7", 36.944, 64.888],
    ["M7", 36.944, 83.848],
    ["M7", 36.944, 84.068],
    ["M7", 36.944, 84.288],
    ["M7", 36.944, 103.248],
    ["M7", 36.944, 103.468],
    ["M7", 36.944, 103.688],
    ["M7", 36.944, 122.648],
    ["M7", 36.944, 122.868],
    ["M7", 36.944, 123.088],
    ["M7", 45.136, 6.248],
    ["M7", 45.136, 6.468],
    ["M7", 45.136, 6.688],
    ["M7", 45.136, 25.648],
    ["M7", 45.136, 25.868],
    ["M7", 45.136, 26.088],
    ["M7", 45.136, 45.048],
    ["M7", 45.136, 45.268],
    ["M7", 45.136, 45.488],
    ["M7", 45.136, 64.448],
    ["M7", 45.136, 64.668],
    ["M7", 45.136, 64.888],
    ["M7", 45.136, 83.848],
    ["M7", 45.136, 84.068],
    ["M7", 45.136, 84.288],
    ["M7", 45.136, 103.248],
    ["M7", 45.136, 103.468],
    ["M7", 45.136, 103.688],
    ["M7", 45.136, 122.648],
    ["M7", 45.136, 122.868],
    ["M7", 45.136, 123.088],
    ["M7", 53.328, 6.248],
    ["M7", 53.328, 6.468],
    ["M7", 53.328, 6.688],
    ["M7", 53.328, 25.648],
    ["M7", 53.328, 25.868],
    ["M7", 53.328, 26.088],
    ["M7", 53.328, 45.048],
    ["M7", 53.328, 45.268],
    ["M7", 53.328, 45.488],
    ["M7", 53.328, 64.448],
    ["M7", 53.328, 64.668],
    ["M7", 53.328, 64.888],
    ["M7", 53.328, 83.848],
    ["M7", 53.328, 84.068],
    ["M7", 53.328, 84.288],
    ["M7", 53.328, 103.248],
    ["M7", 53.328, 103.468],
    ["M7", 53.328, 103.688],
    ["M7", 53.328, 122.648],
    ["M7", 53.328, 122.868],
    ["M7", 53.328, 123.088],
    ["M7", 61.520, 6.248],
    ["M7", 61.520, 6.468],
    ["M7", 61.520, 6.688],
    ["M7", 61.520, 25.648],
    ["M7", 61.520, 25.868],
    ["M7", 61.520, 26.088],
    ["M7", 61.520, 45.048],
    ["M7", 61.520, 45.268],
    ["M7", 61.520, 45.488],
    ["M7", 61.520, 64.448],
    ["M7", 61.520, 64.668],
    ["M7", 61.520, 64.888],
    ["M7", 61.520, 83.848],
    ["M7", 61.520, 84.068],
    ["M7", 61.520, 84.288],
    ["M7", 61.520, 103.248],
    ["M7", 61.520, 103.468],
    ["M7", 61.520, 103.688],
    ["M7", 61.520, 122.648],
    ["M7", 61.520, 122.868],
    ["M7", 61.520, 123.088],
    ["M7", 69.712, 6.248],
    ["M7", 69.712, 6.468],
    ["M7", 69.712, 6.688],
    ["M7", 69.712, 25.648],
    ["M7", 69.712, 25.868],
    ["M7", 69.712, 26.088],
    ["M7", 69.712, 45.048],
    ["M7", 69.712, 45.268],
    ["M7", 69.712, 45.488],
    ["M7", 69.712, 64.448],
    ["M7", 69.712, 64.668],
    ["M7", 69.712, 64.888],
    ["M7", 69.712, 83.848],
    ["M7", 69.712, 84.068],
    ["M7", 69.712, 84.288],
    ["M7", 69.712, 103.248],
    ["M7", 69.712, 103.468],
    ["M7", 69.712, 103.688],
    ["M7", 69.712, 122.648],
    ["M7", 69.712, 122.868],
    ["M7", 69.712, 123.088],
    ["M7", 77.904, 6.248],
    ["M7", 77.904, 6.468],
    ["M7", 77.904, 6.688],
    ["M7", 77.904, 25.648],
    ["M7", 77.904, 25.868],
    ["M7", 77.904, 26.088],
    ["M7", 77.904, 45.048],
    ["M7", 77.904, 45.268],
    ["M7", 77.904, 45.488],
    ["M7", 77.904, 64.448],
    ["M7", 77.904, 64.668],
    ["M7", 77.904, 64.888],
    ["M7", 77.904, 83.848],
    ["M7", 77.904, 84.068],
    ["M7", 77.904, 84.288],
    ["M7", 77.904, 103.248],
    ["M7", 77.904, 103.468],
    ["M7", 77.904, 103.688],
    ["M7", 77.904, 122.648],
    ["M7", 77.904, 122.868],
    ["M7", 77.904, 123.088],
    ["M7", 86.096, 6.248],
    ["M7", 86.096, 6.468],
    ["M7", 86.096, 6.688],
    ["M7", 86.096, 25.648],
    ["M7", 86.096, 25.868],
    ["M7", 86.096, 26.088],
    ["M7", 86.096, 45.048],
    ["M7", 86.096, 45.268],
    ["M7", 86.096, 45.488],
    ["M7", 86.096, 64.448],
    ["M7", 86.096, 64.668],
    ["M7", 86.096, 64.888],
    ["M7", 86.096, 83.848],
    ["M7", 86.096, 84.068],
    ["M7", 86.096, 84.288],
    ["M7", 86.096, 103.248],
    ["M7", 86.096, 103.468],
    ["M7", 86.096, 103.688],
    ["M7", 86.096, 122.648],
    ["M7", 86.096, 122.868],
    ["M7", 86.096, 123.088],
    ["M7", 94.288, 6.248],
    ["M7", 94.288, 6.468],
    ["M7", 94.288, 6.688],
    ["M7", 94.288, 25.648],
    ["M7", 94.288, 25.868],
    ["M7", 94.288, 26.088],
    ["M7", 94.288, 45.048],
    ["M7", 94.288, 45.268],
    ["M7", 94.288, 45.488],
    ["M7", 94.288, 64.448],
    ["M7", 94.288, 64.668],
    ["M7", 94.288, 64.888],
    ["M7", 94.288, 83.848],
    ["M7", 94.288, 84.068],
    ["M7", 94.288, 84.288],
    ["M7", 94.288, 103.248],
    ["M7", 94.288, 103.468],
    ["M7", 94.288, 103.688],
    ["M7", 94.288, 122.648],
    ["M7", 94.288, 122.868],
    ["M7", 94.288, 123.088],
    ["M7", 102.480, 6.248],
    ["M7", 102.480, 6.468],
    ["M7", 102.480, 6.688],
    ["M7", 102.480, 25.648],
    ["M7", 102.480, 25.868],
    ["M7", 102.480, 26.088],
    ["M7", 102.480, 45.048],
    ["M7", 102.480, 45.268],
    ["M7", 102.480, 45.488],
    ["M7", 102.480, 64.448],
    ["M7", 102.480, 64.668],
    ["M7", 102.480, 64.888],
    ["M7", 102.480, 83.848],
    ["M7", 102.480, 84.068],
    ["M7", 102.480, 84.288],
    ["M7", 102.480, 103.248],
    ["M7", 102.480, 103.468],
    ["M7", 102.480, 103.688],
    ["M7", 102.480, 122.648],
    ["M7", 102.480, 122.868],
    ["M7", 102.480, 123.088],
    ["M7", 110.672, 6.248],
    ["M7", 110.672, 6.468],
    ["M7", 110.672, 6.688],
    ["M7", 110.672, 25.648],
    ["M7", 110.672, 25.868],
    ["M7", 110.672, 26.088],
    ["M7", 110.672, 45.048],
    ["M7", 110.672, 45.268],
    ["M7", 110.672, 45.488],
    ["M7", 110.672, 64.448],
    ["M7", 110.672, 64.668],
    ["M7", 110.672, 64.888],
    ["M7", 110.672, 83.848],
    ["M7", 110.672, 84.068],
    ["M7", 110.672, 84.288],
    ["M7", 110.672, 103.248],
    ["M7", 110.672, 103.468],
    ["M7", 110.672, 103.688],
    ["M7", 110.672, 122.648],
    ["M7", 110.672, 122.868],
    ["M7", 110.672, 123.088],
    ["M7", 118.864, 6.248],
    ["M7", 118.864, 6.468],
    ["M7", 118.864, 6.688],
    ["M7", 118.864, 25.648],
    ["M7", 118.864, 25.868],
    ["M7", 118.864, 26.088],
    ["M7", 118.864, 45.048],
    ["M7", 118.864, 45.268],
    ["M7", 118.864, 45.488],
    ["M7", 118.864, 64.448],
    ["M7", 118.864, 64.668],
    ["M7", 118.864, 64.888],
    ["M7", 118.864, 83.848],
    ["M7", 118.864, 84.068],
    ["M7", 118.864, 84.288],
    ["M7", 118.864, 103.248],
    ["M7", 118.864, 103.468],
    ["M7", 118.864, 103.688],
    ["M7", 118.864, 122.648],
    ["M7", 118.864, 122.868],
    ["M7", 118.864, 123.088],
    ["M7", 127.056, 6.248],
    ["M7", 127.056, 6.468],
    ["M7", 127.056, 6.688],
    ["M7", 127.056, 25.648],
    ["M7", 127.056, 25.868],
    ["M7", 127.056, 26.088],
    ["M7", 127.056, 45.048],
    ["M7", 127.056, 45.268],
    ["M7", 127.056, 45.488],
    ["M7", 127.056, 64.448],
    ["M7", 127.056, 64.668],
    ["M7", 127.056, 64.888],
    ["M7", 127.056, 83.848],
    ["M7", 127.056, 84.068],
    ["M7", 127.056, 84.288],
    ["M7", 127.056, 103.248],
    ["M7", 127.056, 103.468],
    ["M7", 127.056, 103.688],
    ["M7", 127.056, 122.648],
    ["M7", 127.056, 122.868],
    ["M7", 127.056, 123.088],
    ["M7", 135.248, 6.248],
    ["M7", 135.248, 6.468],
    ["M7", 135.248, 6.688],
    ["M7", 135.248, 25.648],
    ["M7", 135.248, 25.868],
    ["M7", 135.248, 26.088],
    ["M7", 135.248, 45.048],
    ["M7", 135.248, 45.268],
    ["M7", 135.248, 45.488],
    ["M7", 135.248, 64.448],
    ["M7", 135.248, 64.668],
    ["M7", 135.248, 64.888],
    ["M7", 135.248, 83.848],
    ["M7", 135.248, 84.068],
    ["M7", 135.248, 84.288],
    ["M7", 135.248, 103.248],
    ["M7", 135.248, 103.468],
    ["M7", 135.248, 103.688],
    ["M7", 135.248, 122.648],
    ["M7", 135.248, 122.868],
    ["M7", 135.248, 123.088],
    ["M7", 143.440, 6.248],
    ["M7", 143.440, 6.468],
    ["M7", 143.440, 6.688],
    ["M7", 143.440, 25.648],
    ["M7", 143.440, 25.868],
    ["M7", 143.440, 26.088],
    ["M7", 143.440, 45.048],
    ["M7", 143.440, 45.268],
    ["M7", 143.440, 45.488],
    ["M7", 143.440, 64.448],
    ["M7", 143.440, 64.668],
    ["M7", 143.440, 64.888],
    ["M7", 143.440, 83.848],
    ["M7", 143.440, 84.068],
    ["M7", 143.440, 84.288],
    ["M7", 143.440, 103.248],
    ["M7", 143.440, 103.468],
    ["M7", 143.440, 103.688],
    ["M7", 143.440, 122.648],
    ["M7", 143.440, 122.868],
    ["M7", 143.440, 123.088],
    ["M7", 151.632, 6.248],
    ["M7", 151.632, 6.468],
    ["M7", 151.632, 6.688],
    ["M7", 151.632, 25.648],
    ["M7", 151.632, 25.868],
    ["M7", 151.632, 26.088],
    ["M7", 151.632, 45.048],
    ["M7", 151.632, 45.268],
    ["M7", 151.632, 45.488],
    ["M7", 151.632, 64.448],
    ["M7", 151.632, 64.668],
    ["M7", 151.632, 64.888],
    ["M7", 151.632, 83.848],
    ["M7", 151.632, 84.068],
    ["M7", 151.632, 84.288],
    ["M7", 151.632, 103.248],
    ["M7", 151.632, 103.468],
    ["M7", 151.632, 103.688],
    ["M7", 151.632, 122.648],
    ["M7", 151.632, 122.868],
    ["M7", 151.632, 123.088],
    ["M7", 159.824, 6.248],
    ["M7", 159.824, 6.468],
    ["M7", 159.824, 6.688],
    ["M7", 159.824, 25.648],
    ["M7", 159.824, 25.868],
    ["M7", 159.824, 26.088],
    ["M7", 159.824, 45.048],
    ["M7", 159.824, 45.268],
    ["M7", 159.824, 45.488],
    ["M7", 159.824, 64.448],
    ["M7", 159.824, 64.668],
    ["M7", 159.824, 64.888],
    ["M7", 159.824, 83.848],
    ["M7", 159.824, 84.068],
    ["M7", 159.824, 84.288],
    ["M7", 159.824, 103.248],
    ["M7", 159.824, 103.468],
    ["M7", 159.824, 103.688],
    ["M7", 159.824, 122.648],
    ["M7", 159.824, 122.868],
    ["M7", 159.824, 123.088],
    ["M7", 168.016, 6.248],
    ["M7", 168.016, 6.468],
    ["M7", 168.016, 6.688],
    ["M7", 168.016, 25.648],
    ["M7", 168.016, 25.868],
    ["M7", 168.016, 26.088],
    ["M7", 168.016, 45.048],
    ["M7", 168.016, 45.268],
    ["M7", 168.016, 45.488],
    ["M7", 168.016, 64.448],
    ["M7", 168.016, 64.668],
    ["M7", 168.016, 64.888],
    ["M7", 168.016, 83.848],
    ["M7", 168.016, 84.068],
    ["M7", 168.016, 84.288],
    ["M7", 168.016, 103.248],
    ["M7", 168.016, 103.468],
    ["M7", 168.016, 103.688],
    ["M7", 168.016, 122.648],
    ["M7", 168.016, 122.868],
    ["M7", 168.016, 123.088],
    ["M7", 176.208, 6.248],
    ["M7", 176.208, 6.468],
    ["M7", 176.208, 6.688],
    ["M7", 176.208, 25.648],
    ["M7", 176.208, 25.868],
    ["M7", 176.208, 26.088],
    ["M7", 176.208, 45.048],
    ["M7", 176.208, 45.268],
    ["M7", 176.208, 45.488],
    ["M7", 176.208, 64.448],
    ["M7", 176.208, 64.668],
    ["M7", 176.208, 64.888],
    ["M7", 176.208, 83.848],
    ["M7", 176.208, 84.068],
    ["M7", 176.208, 84.288],
    ["M7", 176.208, 103.248],
    ["M7", 176.208, 103.468],
    ["M7", 176.208, 103.688],
    ["M7", 176.208, 122.648],
    ["M7", 176.208, 122.868],
    ["M7", 176.208, 123.088],
    ["M7", 184.400, 6.248],
    ["M7", 184.400, 6.468],
    ["M7", 184.400, 6.688],
    ["M7", 184.400, 25.648],
    ["M7", 184.400, 25.868],
    ["M7", 184.400, 26.088],
    ["M7", 184.400, 45.048],
    ["M7", 184.400, 45.268],
    ["M7", 184.400, 45.488],
    ["M7", 184.400, 64.448],
    ["M7", 184.400, 64.668],
    ["M7", 184.400, 64.888],
    ["M7", 184.400, 83.848],
    ["M7", 184.400, 84.068],
    ["M7", 184.400, 84.288],
    ["M7", 184.400, 103.248],
    ["M7", 184.400, 103.468],
    ["M7", 184.400, 103.688],
    ["M7", 184.400, 122.648],
    ["M7", 184.400, 122.868],
    ["M7", 184.400, 123.088],
    ["M7", 192.592, 6.248],
    ["M7", 192.592, 6.468],
    ["M7", 192.592, 6.688],
    ["M7", 192.592, 25.648],
    ["M7", 192.592, 25.868],
    ["M7", 192.592, 26.088],
    ["M7", 192.592, 45.048],
    ["M7", 192.592, 45.268],
    ["M7", 192.592, 45.488],
    ["M7", 192.592, 64.448],
    ["M7", 192.592, 64.668],
    ["M7", 192.592, 64.888],
    ["M7", 192.592, 83.848],
    ["M7", 192.592, 84.068],
    ["M7", 192.592, 84.288],
    ["M7", 192.592, 103.248],
    ["M7", 192.592, 103.468],
    ["M7", 192.592, 103.688],
    ["M7", 192.592, 122.648],
    ["M7", 192.592, 122.868],
    ["M7", 192.592, 123.088],
    ["M7", 200.784, 6.248],
    ["M7", 200.784, 6.468],
    ["M7", 200.784, 6.688],
    ["M7", 200.784, 25.648],
    ["M7", 200.784, 25.868],
    ["M7", 200.784, 26.088],
    ["M7", 200.784, 45.048],
    ["M7", 200.784, 45.268],
    ["M7", 200.784, 45.488],
    ["M7", 200.784, 64.448],
    ["M7", 200.784, 64.668],
    ["M7", 200.784, 64.888],
    ["M7", 200.784, 83.848],
    ["M7", 200.784, 84.068],
    ["M7", 200.784, 84.288],
    ["M7", 200.784, 103.248],
    ["M7", 200.784, 103.468],
    ["M7", 200.784, 103.688],
    ["M7", 200.784, 122.648],
    ["M7", 200.784, 122.868],
    ["M7", 200.784, 123.088],
]
