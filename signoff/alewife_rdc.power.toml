# Supply feed points on the M7 straps, written by scripts/power_sources.py

[power]
sources.VDD = [
    ["M7", 11.024, 2.910],
    ["M7", 11.024, 22.910],
    ["M7", 11.024, 42.910],
    ["M7", 11.024, 62.910],
    ["M7", 11.024, 82.910],
    ["M7", 11.024, 102.910],
    ["M7", 11.024, 122.910],
    ["M7", 27.408, 2.910],
    ["M7", 27.408, 22.910],
    ["M7", 27.408, 42.910],
    ["M7", 27.408, 62.910],
    ["M7", 27.408, 82.910],
    ["M7", 27.408, 102.910],
    ["M7", 27.408, 122.910],
    ["M7", 43.792, 2.910],
    ["M7", 43.792, 22.910],
    ["M7", 43.792, 42.910],
    ["M7", 43.792, 62.910],
    ["M7", 43.792, 82.910],
    ["M7", 43.792, 102.910],
    ["M7", 43.792, 122.910],
    ["M7", 60.176, 2.910],
    ["M7", 60.176, 22.910],
    ["M7", 60.176, 42.910],
    ["M7", 60.176, 62.910],
    ["M7", 60.176, 82.910],
    ["M7", 60.176, 102.910],
    ["M7", 60.176, 122.910],
    ["M7", 76.560, 2.910],
    ["M7", 76.560, 22.910],
    ["M7", 76.560, 42.910],
    ["M7", 76.560, 62.910],
    ["M7", 76.560, 82.910],
    ["M7", 76.560, 102.910],
    ["M7", 76.560, 122.910],
    ["M7", 92.944, 2.910],
    ["M7", 92.944, 22.910],
    ["M7", 92.944, 42.910],
    ["M7", 92.944, 62.910],
    ["M7", 92.944, 82.910],
    ["M7", 92.944, 102.910],
    ["M7", 92.944, 122.910],
    ["M7", 109.328, 2.910],
    ["M7", 109.328, 22.910],
    ["M7", 109.328, 42.910],
    ["M7", 109.328, 62.910],
    ["M7", 109.328, 82.910],
    ["M7", 109.328, 102.910],
    ["M7", 109.328, 122.910],
    ["M7", 125.712, 2.910],
    ["M7", 125.712, 22.910],
    ["M7", 125.712, 42.910],
    ["M7", 125.712, 62.910],
    ["M7", 125.712, 82.910],
    ["M7", 125.712, 102.910],
    ["M7", 125.712, 122.910],
    ["M7", 142.096, 2.910],
    ["M7", 142.096, 22.910],
    ["M7", 142.096, 42.910],
    ["M7", 142.096, 62.910],
    ["M7", 142.096, 82.910],
    ["M7", 142.096, 102.910],
    ["M7", 142.096, 122.910],
    ["M7", 158.480, 2.910],
    ["M7", 158.480, 22.910],
    ["M7", 158.480, 42.910],
    ["M7", 158.480, 62.910],
    ["M7", 158.480, 82.910],
    ["M7", 158.480, 102.910],
    ["M7", 158.480, 122.910],
    ["M7", 174.864, 2.910],
    ["M7", 174.864, 22.910],
    ["M7", 174.864, 42.910],
    ["M7", 174.864, 62.910],
    ["M7", 174.864, 82.910],
    ["M7", 174.864, 102.910],
    ["M7", 174.864, 122.910],
    ["M7", 191.248, 2.910],
    ["M7", 191.248, 22.910],
    ["M7", 191.248, 42.910],
    ["M7", 191.248, 62.910],
    ["M7", 191.248, 82.910],
    ["M7", 191.248, 102.910],
    ["M7", 191.248, 122.910],
]
sources.VSS = [
    ["M7", 15.120, 2.910],
    ["M7", 15.120, 22.910],
    ["M7", 15.120, 42.910],
    ["M7", 15.120, 62.910],
    ["M7", 15.120, 82.910],
    ["M7", 15.120, 102.910],
    ["M7", 15.120, 122.910],
    ["M7", 31.504, 2.910],
    ["M7", 31.504, 22.910],
    ["M7", 31.504, 42.910],
    ["M7", 31.504, 62.910],
    ["M7", 31.504, 82.910],
    ["M7", 31.504, 102.910],
    ["M7", 31.504, 122.910],
    ["M7", 47.888, 2.910],
    ["M7", 47.888, 22.910],
    ["M7", 47.888, 42.910],
    ["M7", 47.888, 62.910],
    ["M7", 47.888, 82.910],
    ["M7", 47.888, 102.910],
    ["M7", 47.888, 122.910],
    ["M7", 64.272, 2.910],
    ["M7", 64.272, 22.910],
    ["M7", 64.272, 42.910],
    ["M7", 64.272, 62.910],
    ["M7", 64.272, 82.910],
    ["M7", 64.272, 102.910],
    ["M7", 64.272, 122.910],
    ["M7", 80.656, 2.910],
    ["M7", 80.656, 22.910],
    ["M7", 80.656, 42.910],
    ["M7", 80.656, 62.910],
    ["M7", 80.656, 82.910],
    ["M7", 80.656, 102.910],
    ["M7", 80.656, 122.910],
    ["M7", 97.040, 2.910],
    ["M7", 97.040, 22.910],
    ["M7", 97.040, 42.910],
    ["M7", 97.040, 62.910],
    ["M7", 97.040, 82.910],
    ["M7", 97.040, 102.910],
    ["M7", 97.040, 122.910],
    ["M7", 113.424, 2.910],
    ["M7", 113.424, 22.910],
    ["M7", 113.424, 42.910],
    ["M7", 113.424, 62.910],
    ["M7", 113.424, 82.910],
    ["M7", 113.424, 102.910],
    ["M7", 113.424, 122.910],
    ["M7", 129.808, 2.910],
    ["M7", 129.808, 22.910],
    ["M7", 129.808, 42.910],
    ["M7", 129.808, 62.910],
    ["M7", 129.808, 82.910],
    ["M7", 129.808, 102.910],
    ["M7", 129.808, 122.910],
    ["M7", 146.192, 2.910],
    ["M7", 146.192, 22.910],
    ["M7", 146.192, 42.910],
    ["M7", 146.192, 62.910],
    ["M7", 146.192, 82.910],
    ["M7", 146.192, 102.910],
    ["M7", 146.192, 122.910],
    ["M7", 162.576, 2.910],
    ["M7", 162.576, 22.910],
    ["M7", 162.576, 42.910],
    ["M7", 162.576, 62.910],
    ["M7", 162.576, 82.910],
    ["M7", 162.576, 102.910],
    ["M7", 162.576, 122.910],
    ["M7", 178.960, 2.910],
    ["M7", 178.960, 22.910],
    ["M7", 178.960, 42.910],
    ["M7", 178.960, 62.910],
    ["M7", 178.960, 82.910],
    ["M7", 178.960, 102.910],
    ["M7", 178.960, 122.910],
    ["M7", 195.344, 2.910],
    ["M7", 195.344, 22.910],
    ["M7", 195.344, 42.910],
    ["M7", 195.344, 62.910],
    ["M7", 195.344, 82.910],
    ["M7", 195.344, 102.910],
    ["M7", 195.344, 122.910],
]
