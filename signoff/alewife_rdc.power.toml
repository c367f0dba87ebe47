# Supply feed points on the M7 straps, written by scripts/power_sources.py

[power]
sources.VDD = [
    ["M7", 10.896, 2.910],
    ["M7", 10.896, 22.910],
    ["M7", 10.896, 42.910],
    ["M7", 10.896, 62.910],
    ["M7", 10.896, 82.910],
    ["M7", 10.896, 102.910],
    ["M7", 10.896, 122.910],
    ["M7", 27.280, 2.910],
    ["M7", 27.280, 22.910],
    ["M7", 27.280, 42.910],
    ["M7", 27.280, 62.910],
    ["M7", 27.280, 82.910],
    ["M7", 27.280, 102.910],
    ["M7", 27.280, 122.910],
    ["M7", 43.664, 2.910],
    ["M7", 43.664, 22.910],
    ["M7", 43.664, 42.910],
    ["M7", 43.664, 62.910],
    ["M7", 43.664, 82.910],
    ["M7", 43.664, 102.910],
    ["M7", 43.664, 122.910],
    ["M7", 60.048, 2.910],
    ["M7", 60.048, 22.910],
    ["M7", 60.048, 42.910],
    ["M7", 60.048, 62.910],
    ["M7", 60.048, 82.910],
    ["M7", 60.048, 102.910],
    ["M7", 60.048, 122.910],
    ["M7", 76.432, 2.910],
    ["M7", 76.432, 22.910],
    ["M7", 76.432, 42.910],
    ["M7", 76.432, 62.910],
    ["M7", 76.432, 82.910],
    ["M7", 76.432, 102.910],
    ["M7", 76.432, 122.910],
    ["M7", 92.816, 2.910],
    ["M7", 92.816, 22.910],
    ["M7", 92.816, 42.910],
    ["M7", 92.816, 62.910],
    ["M7", 92.816, 82.910],
    ["M7", 92.816, 102.910],
    ["M7", 92.816, 122.910],
    ["M7", 109.200, 2.910],
    ["M7", 109.200, 22.910],
    ["M7", 109.200, 42.910],
    ["M7", 109.200, 62.910],
    ["M7", 109.200, 82.910],
    ["M7", 109.200, 102.910],
    ["M7", 109.200, 122.910],
    ["M7", 125.584, 2.910],
    ["M7", 125.584, 22.910],
    ["M7", 125.584, 42.910],
    ["M7", 125.584, 62.910],
    ["M7", 125.584, 82.910],
    ["M7", 125.584, 102.910],
    ["M7", 125.584, 122.910],
    ["M7", 141.968, 2.910],
    ["M7", 141.968, 22.910],
    ["M7", 141.968, 42.910],
    ["M7", 141.968, 62.910],
    ["M7", 141.968, 82.910],
    ["M7", 141.968, 102.910],
    ["M7", 141.968, 122.910],
    ["M7", 158.352, 2.910],
    ["M7", 158.352, 22.910],
    ["M7", 158.352, 42.910],
    ["M7", 158.352, 62.910],
    ["M7", 158.352, 82.910],
    ["M7", 158.352, 102.910],
    ["M7", 158.352, 122.910],
    ["M7", 174.736, 2.910],
    ["M7", 174.736, 22.910],
    ["M7", 174.736, 42.910],
    ["M7", 174.736, 62.910],
    ["M7", 174.736, 82.910],
    ["M7", 174.736, 102.910],
    ["M7", 174.736, 122.910],
    ["M7", 191.120, 2.910],
    ["M7", 191.120, 22.910],
    ["M7", 191.120, 42.910],
    ["M7", 191.120, 62.910],
    ["M7", 191.120, 82.910],
    ["M7", 191.120, 102.910],
    ["M7", 191.120, 122.910],
]
sources.VSS = [
    ["M7", 14.992, 2.910],
    ["M7", 14.992, 22.910],
    ["M7", 14.992, 42.910],
    ["M7", 14.992, 62.910],
    ["M7", 14.992, 82.910],
    ["M7", 14.992, 102.910],
    ["M7", 14.992, 122.910],
    ["M7", 31.376, 2.910],
    ["M7", 31.376, 22.910],
    ["M7", 31.376, 42.910],
    ["M7", 31.376, 62.910],
    ["M7", 31.376, 82.910],
    ["M7", 31.376, 102.910],
    ["M7", 31.376, 122.910],
    ["M7", 47.760, 2.910],
    ["M7", 47.760, 22.910],
    ["M7", 47.760, 42.910],
    ["M7", 47.760, 62.910],
    ["M7", 47.760, 82.910],
    ["M7", 47.760, 102.910],
    ["M7", 47.760, 122.910],
    ["M7", 64.144, 2.910],
    ["M7", 64.144, 22.910],
    ["M7", 64.144, 42.910],
    ["M7", 64.144, 62.910],
    ["M7", 64.144, 82.910],
    ["M7", 64.144, 102.910],
    ["M7", 64.144, 122.910],
    ["M7", 80.528, 2.910],
    ["M7", 80.528, 22.910],
    ["M7", 80.528, 42.910],
    ["M7", 80.528, 62.910],
    ["M7", 80.528, 82.910],
    ["M7", 80.528, 102.910],
    ["M7", 80.528, 122.910],
    ["M7", 96.912, 2.910],
    ["M7", 96.912, 22.910],
    ["M7", 96.912, 42.910],
    ["M7", 96.912, 62.910],
    ["M7", 96.912, 82.910],
    ["M7", 96.912, 102.910],
    ["M7", 96.912, 122.910],
    ["M7", 113.296, 2.910],
    ["M7", 113.296, 22.910],
    ["M7", 113.296, 42.910],
    ["M7", 113.296, 62.910],
    ["M7", 113.296, 82.910],
    ["M7", 113.296, 102.910],
    ["M7", 113.296, 122.910],
    ["M7", 129.680, 2.910],
    ["M7", 129.680, 22.910],
    ["M7", 129.680, 42.910],
    ["M7", 129.680, 62.910],
    ["M7", 129.680, 82.910],
    ["M7", 129.680, 102.910],
    ["M7", 129.680, 122.910],
    ["M7", 146.064, 2.910],
    ["M7", 146.064, 22.910],
    ["M7", 146.064, 42.910],
    ["M7", 146.064, 62.910],
    ["M7", 146.064, 82.910],
    ["M7", 146.064, 102.910],
    ["M7", 146.064, 122.910],
    ["M7", 162.448, 2.910],
    ["M7", 162.448, 22.910],
    ["M7", 162.448, 42.910],
    ["M7", 162.448, 62.910],
    ["M7", 162.448, 82.910],
    ["M7", 162.448, 102.910],
    ["M7", 162.448, 122.910],
    ["M7", 178.832, 2.910],
    ["M7", 178.832, 22.910],
    ["M7", 178.832, 42.910],
    ["M7", 178.832, 62.910],
    ["M7", 178.832, 82.910],
    ["M7", 178.832, 102.910],
    ["M7", 178.832, 122.910],
    ["M7", 195.216, 2.910],
    ["M7", 195.216, 22.910],
    ["M7", 195.216, 42.910],
    ["M7", 195.216, 62.910],
    ["M7", 195.216, 82.910],
    ["M7", 195.216, 102.910],
    ["M7", 195.216, 122.910],
]
