# Supply feed points on the M7 straps, written by scripts/power_sources.py

[power]
sources.VDD = [
    ["M7", 14.736, 4.125],
    ["M7", 14.736, 24.125],
    ["M7", 14.736, 44.125],
    ["M7", 14.736, 64.125],
    ["M7", 14.736, 84.125],
    ["M7", 14.736, 104.125],
    ["M7", 14.736, 124.125],
    ["M7", 31.120, 4.125],
    ["M7", 31.120, 24.125],
    ["M7", 31.120, 44.125],
    ["M7", 31.120, 64.125],
    ["M7", 31.120, 84.125],
    ["M7", 31.120, 104.125],
    ["M7", 31.120, 124.125],
    ["M7", 47.504, 4.125],
    ["M7", 47.504, 24.125],
    ["M7", 47.504, 44.125],
    ["M7", 47.504, 64.125],
    ["M7", 47.504, 84.125],
    ["M7", 47.504, 104.125],
    ["M7", 47.504, 124.125],
    ["M7", 63.888, 4.125],
    ["M7", 63.888, 24.125],
    ["M7", 63.888, 44.125],
    ["M7", 63.888, 64.125],
    ["M7", 63.888, 84.125],
    ["M7", 63.888, 104.125],
    ["M7", 63.888, 124.125],
    ["M7", 80.272, 4.125],
    ["M7", 80.272, 24.125],
    ["M7", 80.272, 44.125],
    ["M7", 80.272, 64.125],
    ["M7", 80.272, 84.125],
    ["M7", 80.272, 104.125],
    ["M7", 80.272, 124.125],
    ["M7", 96.656, 4.125],
    ["M7", 96.656, 24.125],
    ["M7", 96.656, 44.125],
    ["M7", 96.656, 64.125],
    ["M7", 96.656, 84.125],
    ["M7", 96.656, 104.125],
    ["M7", 96.656, 124.125],
    ["M7", 113.040, 4.125],
    ["M7", 113.040, 24.125],
    ["M7", 113.040, 44.125],
    ["M7", 113.040, 64.125],
    ["M7", 113.040, 84.125],
    ["M7", 113.040, 104.125],
    ["M7", 113.040, 124.125],
    ["M7", 129.424, 4.125],
    ["M7", 129.424, 24.125],
    ["M7", 129.424, 44.125],
    ["M7", 129.424, 64.125],
    ["M7", 129.424, 84.125],
    ["M7", 129.424, 104.125],
    ["M7", 129.424, 124.125],
    ["M7", 145.808, 4.125],
    ["M7", 145.808, 24.125],
    ["M7", 145.808, 44.125],
    ["M7", 145.808, 64.125],
    ["M7", 145.808, 84.125],
    ["M7", 145.808, 104.125],
    ["M7", 145.808, 124.125],
    ["M7", 162.192, 4.125],
    ["M7", 162.192, 24.125],
    ["M7", 162.192, 44.125],
    ["M7", 162.192, 64.125],
    ["M7", 162.192, 84.125],
    ["M7", 162.192, 104.125],
    ["M7", 162.192, 124.125],
    ["M7", 178.576, 4.125],
    ["M7", 178.576, 24.125],
    ["M7", 178.576, 44.125],
    ["M7", 178.576, 64.125],
    ["M7", 178.576, 84.125],
    ["M7", 178.576, 104.125],
    ["M7", 178.576, 124.125],
    ["M7", 194.960, 4.125],
    ["M7", 194.960, 24.125],
    ["M7", 194.960, 44.125],
    ["M7", 194.960, 64.125],
    ["M7", 194.960, 84.125],
    ["M7", 194.960, 104.125],
    ["M7", 194.960, 124.125],
]
sources.VSS = [
    ["M7", 18.832, 4.125],
    ["M7", 18.832, 24.125],
    ["M7", 18.832, 44.125],
    ["M7", 18.832, 64.125],
    ["M7", 18.832, 84.125],
    ["M7", 18.832, 104.125],
    ["M7", 18.832, 124.125],
    ["M7", 35.216, 4.125],
    ["M7", 35.216, 24.125],
    ["M7", 35.216, 44.125],
    ["M7", 35.216, 64.125],
    ["M7", 35.216, 84.125],
    ["M7", 35.216, 104.125],
    ["M7", 35.216, 124.125],
    ["M7", 51.600, 4.125],
    ["M7", 51.600, 24.125],
    ["M7", 51.600, 44.125],
    ["M7", 51.600, 64.125],
    ["M7", 51.600, 84.125],
    ["M7", 51.600, 104.125],
    ["M7", 51.600, 124.125],
    ["M7", 67.984, 4.125],
    ["M7", 67.984, 24.125],
    ["M7", 67.984, 44.125],
    ["M7", 67.984, 64.125],
    ["M7", 67.984, 84.125],
    ["M7", 67.984, 104.125],
    ["M7", 67.984, 124.125],
    ["M7", 84.368, 4.125],
    ["M7", 84.368, 24.125],
    ["M7", 84.368, 44.125],
    ["M7", 84.368, 64.125],
    ["M7", 84.368, 84.125],
    ["M7", 84.368, 104.125],
    ["M7", 84.368, 124.125],
    ["M7", 100.752, 4.125],
    ["M7", 100.752, 24.125],
    ["M7", 100.752, 44.125],
    ["M7", 100.752, 64.125],
    ["M7", 100.752, 84.125],
    ["M7", 100.752, 104.125],
    ["M7", 100.752, 124.125],
    ["M7", 117.136, 4.125],
    ["M7", 117.136, 24.125],
    ["M7", 117.136, 44.125],
    ["M7", 117.136, 64.125],
    ["M7", 117.136, 84.125],
    ["M7", 117.136, 104.125],
    ["M7", 117.136, 124.125],
    ["M7", 133.520, 4.125],
    ["M7", 133.520, 24.125],
    ["M7", 133.520, 44.125],
    ["M7", 133.520, 64.125],
    ["M7", 133.520, 84.125],
    ["M7", 133.520, 104.125],
    ["M7", 133.520, 124.125],
    ["M7", 149.904, 4.125],
    ["M7", 149.904, 24.125],
    ["M7", 149.904, 44.125],
    ["M7", 149.904, 64.125],
    ["M7", 149.904, 84.125],
    ["M7", 149.904, 104.125],
    ["M7", 149.904, 124.125],
    ["M7", 166.288, 4.125],
    ["M7", 166.288, 24.125],
    ["M7", 166.288, 44.125],
    ["M7", 166.288, 64.125],
    ["M7", 166.288, 84.125],
    ["M7", 166.288, 104.125],
    ["M7", 166.288, 124.125],
    ["M7", 182.672, 4.125],
    ["M7", 182.672, 24.125],
    ["M7", 182.672, 44.125],
    ["M7", 182.672, 64.125],
    ["M7", 182.672, 84.125],
    ["M7", 182.672, 104.125],
    ["M7", 182.672, 124.125],
    ["M7", 199.056, 4.125],
    ["M7", 199.056, 24.125],
    ["M7", 199.056, 44.125],
    ["M7", 199.056, 64.125],
    ["M7", 199.056, 84.125],
    ["M7", 199.056, 104.125],
    ["M7", 199.056, 124.125],
]
