# Supply feed points on the M7 straps, written by scripts/power_sources.py

[power]
sources.VDD = [
    ["M7", 9.552, 6.330],
    ["M7", 9.552, 6.550],
    ["M7", 9.552, 6.770],
    ["M7", 9.552, 25.566],
    ["M7", 9.552, 25.786],
    ["M7", 9.552, 26.006],
    ["M7", 9.552, 44.803],
    ["M7", 9.552, 45.023],
    ["M7", 9.552, 45.243],
    ["M7", 9.552, 64.040],
    ["M7", 9.552, 64.260],
    ["M7", 9.552, 64.480],
    ["M7", 9.552, 83.277],
    ["M7", 9.552, 83.497],
    ["M7", 9.552, 83.717],
    ["M7", 9.552, 102.514],
    ["M7", 9.552, 102.734],
    ["M7", 9.552, 102.954],
    ["M7", 9.552, 121.750],
    ["M7", 9.552, 121.970],
    ["M7", 9.552, 122.190],
    ["M7", 17.744, 6.330],
    ["M7", 17.744, 6.550],
    ["M7", 17.744, 6.770],
    ["M7", 17.744, 25.566],
    ["M7", 17.744, 25.786],
    ["M7", 17.744, 26.006],
    ["M7", 17.744, 44.803],
    ["M7", 17.744, 45.023],
    ["M7", 17.744, 45.243],
    ["M7", 17.744, 64.040],
    ["M7", 17.744, 64.260],
    ["M7", 17.744, 64.480],
    ["M7", 17.744, 83.277],
    ["M7", 17.744, 83.497],
    ["M7", 17.744, 83.717],
    ["M7", 17.744, 102.514],
    ["M7", 17.744, 102.734],
    ["M7", 17.744, 102.954],
    ["M7", 17.744, 121.750],
    ["M7", 17.744, 121.970],
    ["M7", 17.744, 122.190],
    ["M7", 25.936, 6.330],
    ["M7", 25.936, 6.550],
    ["M7", 25.936, 6.770],
    ["M7", 25.936, 25.566],
    ["M7", 25.936, 25.786],
    ["M7", 25.936, 26.006],
    ["M7", 25.936, 44.803],
    ["M7", 25.936, 45.023],
    ["M7", 25.936, 45.243],
    ["M7", 25.936, 64.040],
    ["M7", 25.936, 64.260],
    ["M7", 25.936, 64.480],
    ["M7", 25.936, 83.277],
    ["M7", 25.936, 83.497],
    ["M7", 25.936, 83.717],
    ["M7", 25.936, 102.514],
    ["M7", 25.936, 102.734],
    ["M7", 25.936, 102.954],
    ["M7", 25.936, 121.750],
    ["M7", 25.936, 121.970],
    ["M7", 25.936, 122.190],
    ["M7", 34.128, 6.330],
    ["M7", 34.128, 6.550],
    ["M7", 34.128, 6.770],
    ["M7", 34.128, 25.566],
    ["M7", 34.128, 25.786],
    ["M7", 34.128, 26.006],
    ["M7", 34.128, 44.803],
    ["M7", 34.128, 45.023],
    ["M7", 34.128, 45.243],
    ["M7", 34.128, 64.040],
    ["M7", 34.128, 64.260],
    ["M7", 34.128, 64.480],
    ["M7", 34.128, 83.277],
    ["M7", 34.128, 83.497],
    ["M7", 34.128, 83.717],
    ["M7", 34.128, 102.514],
    ["M7", 34.128, 102.734],
    ["M7", 34.128, 102.954],
    ["M7", 34.128, 121.750],
    ["M7", 34.128, 121.970],
    ["M7", 34.128, 122.190],
    ["M7", 42.320, 6.330],
    ["M7", 42.320, 6.550],
    ["M7", 42.320, 6.770],
    ["M7", 42.320, 25.566],
    ["M7", 42.320, 25.786],
    ["M7", 42.320, 26.006],
    ["M7", 42.320, 44.803],
    ["M7", 42.320, 45.023],
    ["M7", 42.320, 45.243],
    ["M7", 42.320, 64.040],
    ["M7", 42.320, 64.260],
    ["M7", 42.320, 64.480],
    ["M7", 42.320, 83.277],
    ["M7", 42.320, 83.497],
    ["M7", 42.320, 83.717],
    ["M7", 42.320, 102.514],
    ["M7", 42.320, 102.734],
    ["M7", 42.320, 102.954],
    ["M7", 42.320, 121.750],
    ["M7", 42.320, 121.970],
    ["M7", 42.320, 122.190],
    ["M7", 50.512, 6.330],
    ["M7", 50.512, 6.550],
    ["M7", 50.512, 6.770],
    ["M7", 50.512, 25.566],
    ["M7", 50.512, 25.786],
    ["M7", 50.512, 26.006],
    ["M7", 50.512, 44.803],
    ["M7", 50.512, 45.023],
    ["M7", 50.512, 45.243],
    ["M7", 50.512, 64.040],
    ["M7", 50.512, 64.260],
    ["M7", 50.512, 64.480],
    ["M7", 50.512, 83.277],
    ["M7", 50.512, 83.497],
    ["M7", 50.512, 83.717],
    ["M7", 50.512, 102.514],
    ["M7", 50.512, 102.734],
    ["M7", 50.512, 102.954],
    ["M7", 50.512, 121.750],
    ["M7", 50.512, 121.970],
    ["M7", 50.512, 122.190],
    ["M7", 58.704, 6.330],
    ["M7", 58.704, 6.550],
    ["M7", 58.704, 6.770],
    ["M7", 58.704, 25.566],
    ["M7", 58.704, 25.786],
    ["M7", 58.704, 26.006],
    ["M7", 58.704, 44.803],
    ["M7", 58.704, 45.023],
    ["M7", 58.704, 45.243],
    ["M7", 58.704, 64.040],
    ["M7", 58.704, 64.260],
    ["M7", 58.704, 64.480],
    ["M7", 58.704, 83.277],
    ["M7", 58.704, 83.497],
    ["M7", 58.704, 83.717],
    ["M7", 58.704, 102.514],
    ["M7", 58.704, 102.734],
    ["M7", 58.704, 102.954],
    ["M7", 58.704, 121.750],
    ["M7", 58.704, 121.970],
    ["M7", 58.704, 122.190],
    ["M7", 66.896, 6.330],
    ["M7", 66.896, 6.550],
    ["M7", 66.896, 6.770],
    ["M7", 66.896, 25.566],
    ["M7", 66.896, 25.786],
    ["M7", 66.896, 26.006],
    ["M7", 66.896, 44.803],
    ["M7", 66.896, 45.023],
    ["M7", 66.896, 45.243],
    ["M7", 66.896, 64.040],
    ["M7", 66.896, 64.260],
    ["M7", 66.896, 64.480],
    ["M7", 66.896, 83.277],
    ["M7", 66.896, 83.497],
    ["M7", 66.896, 83.717],
    ["M7", 66.896, 102.514],
    ["M7", 66.896, 102.734],
    ["M7", 66.896, 102.954],
    ["M7", 66.896, 121.750],
    ["M7", 66.896, 121.970],
    ["M7", 66.896, 122.190],
    ["M7", 75.088, 6.330],
    ["M7", 75.088, 6.550],
    ["M7", 75.088, 6.770],
    ["M7", 75.088, 25.566],
    ["M7", 75.088, 25.786],
    ["M7", 75.088, 26.006],
    ["M7", 75.088, 44.803],
    ["M7", 75.088, 45.023],
    ["M7", 75.088, 45.243],
    ["M7", 75.088, 64.040],
    ["M7", 75.088, 64.260],
    ["M7", 75.088, 64.480],
    ["M7", 75.088, 83.277],
    ["M7", 75.088, 83.497],
    ["M7", 75.088, 83.717],
    ["M7", 75.088, 102.514],
    ["M7", 75.088, 102.734],
    ["M7", 75.088, 102.954],
    ["M7", 75.088, 121.750],
    ["M7", 75.088, 121.970],
    ["M7", 75.088, 122.190],
    ["M7", 83.280, 6.330],
    ["M7", 83.280, 6.550],
    ["M7", 83.280, 6.770],
    ["M7", 83.280, 25.566],
    ["M7", 83.280, 25.786],
    ["M7", 83.280, 26.006],
    ["M7", 83.280, 44.803],
    ["M7", 83.280, 45.023],
    ["M7", 83.280, 45.243],
    ["M7", 83.280, 64.040],
    ["M7", 83.280, 64.260],
    ["M7", 83.280, 64.480],
    ["M7", 83.280, 83.277],
    ["M7", 83.280, 83.497],
    ["M7", 83.280, 83.717],
    ["M7", 83.280, 102.514],
    ["M7", 83.280, 102.734],
    ["M7", 83.280, 102.954],
    ["M7", 83.280, 121.750],
    ["M7", 83.280, 121.970],
    ["M7", 83.280, 122.190],
    ["M7", 91.472, 6.330],
    ["M7", 91.472, 6.550],
    ["M7", 91.472, 6.770],
    ["M7", 91.472, 25.566],
    ["M7", 91.472, 25.786],
    ["M7", 91.472, 26.006],
    ["M7", 91.472, 44.803],
    ["M7", 91.472, 45.023],
    ["M7", 91.472, 45.243],
    ["M7", 91.472, 64.040],
    ["M7", 91.472, 64.260],
    ["M7", 91.472, 64.480],
    ["M7", 91.472, 83.277],
    ["M7", 91.472, 83.497],
    ["M7", 91.472, 83.717],
    ["M7", 91.472, 102.514],
    ["M7", 91.472, 102.734],
    ["M7", 91.472, 102.954],
    ["M7", 91.472, 121.750],
    ["M7", 91.472, 121.970],
    ["M7", 91.472, 122.190],
    ["M7", 99.664, 6.330],
    ["M7", 99.664, 6.550],
    ["M7", 99.664, 6.770],
    ["M7", 99.664, 25.566],
    ["M7", 99.664, 25.786],
    ["M7", 99.664, 26.006],
    ["M7", 99.664, 44.803],
    ["M7", 99.664, 45.023],
    ["M7", 99.664, 45.243],
    ["M7", 99.664, 64.040],
    ["M7", 99.664, 64.260],
    ["M7", 99.664, 64.480],
    ["M7", 99.664, 83.277],
    ["M7", 99.664, 83.497],
    ["M7", 99.664, 83.717],
    ["M7", 99.664, 102.514],
    ["M7", 99.664, 102.734],
    ["M7", 99.664, 102.954],
    ["M7", 99.664, 121.750],
    ["M7", 99.664, 121.970],
    ["M7", 99.664, 122.190],
    ["M7", 107.856, 6.330],
    ["M7", 107.856, 6.550],
    ["M7", 107.856, 6.770],
    ["M7", 107.856, 25.566],
    ["M7", 107.856, 25.786],
    ["M7", 107.856, 26.006],
    ["M7", 107.856, 44.803],
    ["M7", 107.856, 45.023],
    ["M7", 107.856, 45.243],
    ["M7", 107.856, 64.040],
    ["M7", 107.856, 64.260],
    ["M7", 107.856, 64.480],
    ["M7", 107.856, 83.277],
    ["M7", 107.856, 83.497],
    ["M7", 107.856, 83.717],
    ["M7", 107.856, 102.514],
    ["M7", 107.856, 102.734],
    ["M7", 107.856, 102.954],
    ["M7", 107.856, 121.750],
    ["M7", 107.856, 121.970],
    ["M7", 107.856, 122.190],
    ["M7", 116.048, 6.330],
    ["M7", 116.048, 6.550],
    ["M7", 116.048, 6.770],
    ["M7", 116.048, 25.566],
    ["M7", 116.048, 25.786],
    ["M7", 116.048, 26.006],
    ["M7", 116.048, 44.803],
    ["M7", 116.048, 45.023],
    ["M7", 116.048, 45.243],
    ["M7", 116.048, 64.040],
    ["M7", 116.048, 64.260],
    ["M7", 116.048, 64.480],
    ["M7", 116.048, 83.277],
    ["M7", 116.048, 83.497],
    ["M7", 116.048, 83.717],
    ["M7", 116.048, 102.514],
    ["M7", 116.048, 102.734],
    ["M7", 116.048, 102.954],
    ["M7", 116.048, 121.750],
    ["M7", 116.048, 121.970],
    ["M7", 116.048, 122.190],
    ["M7", 124.240, 6.330],
    ["M7", 124.240, 6.550],
    ["M7", 124.240, 6.770],
    ["M7", 124.240, 25.566],
    ["M7", 124.240, 25.786],
    ["M7", 124.240, 26.006],
    ["M7", 124.240, 44.803],
    ["M7", 124.240, 45.023],
    ["M7", 124.240, 45.243],
    ["M7", 124.240, 64.040],
    ["M7", 124.240, 64.260],
    ["M7", 124.240, 64.480],
    ["M7", 124.240, 83.277],
    ["M7", 124.240, 83.497],
    ["M7", 124.240, 83.717],
    ["M7", 124.240, 102.514],
    ["M7", 124.240, 102.734],
    ["M7", 124.240, 102.954],
    ["M7", 124.240, 121.750],
    ["M7", 124.240, 121.970],
    ["M7", 124.240, 122.190],
    ["M7", 132.432, 6.330],
    ["M7", 132.432, 6.550],
    ["M7", 132.432, 6.770],
    ["M7", 132.432, 25.566],
    ["M7", 132.432, 25.786],
    ["M7", 132.432, 26.006],
    ["M7", 132.432, 44.803],
    ["M7", 132.432, 45.023],
    ["M7", 132.432, 45.243],
    ["M7", 132.432, 64.040],
    ["M7", 132.432, 64.260],
    ["M7", 132.432, 64.480],
    ["M7", 132.432, 83.277],
    ["M7", 132.432, 83.497],
    ["M7", 132.432, 83.717],
    ["M7", 132.432, 102.514],
    ["M7", 132.432, 102.734],
    ["M7", 132.432, 102.954],
    ["M7", 132.432, 121.750],
    ["M7", 132.432, 121.970],
    ["M7", 132.432, 122.190],
    ["M7", 140.624, 6.330],
    ["M7", 140.624, 6.550],
    ["M7", 140.624, 6.770],
    ["M7", 140.624, 25.566],
    ["M7", 140.624, 25.786],
    ["M7", 140.624, 26.006],
    ["M7", 140.624, 44.803],
    ["M7", 140.624, 45.023],
    ["M7", 140.624, 45.243],
    ["M7", 140.624, 64.040],
    ["M7", 140.624, 64.260],
    ["M7", 140.624, 64.480],
    ["M7", 140.624, 83.277],
    ["M7", 140.624, 83.497],
    ["M7", 140.624, 83.717],
    ["M7", 140.624, 102.514],
    ["M7", 140.624, 102.734],
    ["M7", 140.624, 102.954],
    ["M7", 140.624, 121.750],
    ["M7", 140.624, 121.970],
    ["M7", 140.624, 122.190],
    ["M7", 148.816, 6.330],
    ["M7", 148.816, 6.550],
    ["M7", 148.816, 6.770],
    ["M7", 148.816, 25.566],
    ["M7", 148.816, 25.786],
    ["M7", 148.816, 26.006],
    ["M7", 148.816, 44.803],
    ["M7", 148.816, 45.023],
    ["M7", 148.816, 45.243],
    ["M7", 148.816, 64.040],
    ["M7", 148.816, 64.260],
    ["M7", 148.816, 64.480],
    ["M7", 148.816, 83.277],
    ["M7", 148.816, 83.497],
    ["M7", 148.816, 83.717],
    ["M7", 148.816, 102.514],
    ["M7", 148.816, 102.734],
    ["M7", 148.816, 102.954],
    ["M7", 148.816, 121.750],
    ["M7", 148.816, 121.970],
    ["M7", 148.816, 122.190],
    ["M7", 157.008, 6.330],
    ["M7", 157.008, 6.550],
    ["M7", 157.008, 6.770],
    ["M7", 157.008, 25.566],
    ["M7", 157.008, 25.786],
    ["M7", 157.008, 26.006],
    ["M7", 157.008, 44.803],
    ["M7", 157.008, 45.023],
    ["M7", 157.008, 45.243],
    ["M7", 157.008, 64.040],
    ["M7", 157.008, 64.260],
    ["M7", 157.008, 64.480],
    ["M7", 157.008, 83.277],
    ["M7", 157.008, 83.497],
    ["M7", 157.008, 83.717],
    ["M7", 157.008, 102.514],
    ["M7", 157.008, 102.734],
    ["M7", 157.008, 102.954],
    ["M7", 157.008, 121.750],
    ["M7", 157.008, 121.970],
    ["M7", 157.008, 122.190],
    ["M7", 165.200, 6.330],
    ["M7", 165.200, 6.550],
    ["M7", 165.200, 6.770],
    ["M7", 165.200, 25.566],
    ["M7", 165.200, 25.786],
    ["M7", 165.200, 26.006],
    ["M7", 165.200, 44.803],
    ["M7", 165.200, 45.023],
    ["M7", 165.200, 45.243],
    ["M7", 165.200, 64.040],
    ["M7", 165.200, 64.260],
    ["M7", 165.200, 64.480],
    ["M7", 165.200, 83.277],
    ["M7", 165.200, 83.497],
    ["M7", 165.200, 83.717],
    ["M7", 165.200, 102.514],
    ["M7", 165.200, 102.734],
    ["M7", 165.200, 102.954],
    ["M7", 165.200, 121.750],
    ["M7", 165.200, 121.970],
    ["M7", 165.200, 122.190],
    ["M7", 173.392, 6.330],
    ["M7", 173.392, 6.550],
    ["M7", 173.392, 6.770],
    ["M7", 173.392, 25.566],
    ["M7", 173.392, 25.786],
    ["M7", 173.392, 26.006],
    ["M7", 173.392, 44.803],
    ["M7", 173.392, 45.023],
    ["M7", 173.392, 45.243],
    ["M7", 173.392, 64.040],
    ["M7", 173.392, 64.260],
    ["M7", 173.392, 64.480],
    ["M7", 173.392, 83.277],
    ["M7", 173.392, 83.497],
    ["M7", 173.392, 83.717],
    ["M7", 173.392, 102.514],
    ["M7", 173.392, 102.734],
    ["M7", 173.392, 102.954],
    ["M7", 173.392, 121.750],
    ["M7", 173.392, 121.970],
    ["M7", 173.392, 122.190],
    ["M7", 181.584, 6.330],
    ["M7", 181.584, 6.550],
    ["M7", 181.584, 6.770],
    ["M7", 181.584, 25.566],
    ["M7", 181.584, 25.786],
    ["M7", 181.584, 26.006],
    ["M7", 181.584, 44.803],
    ["M7", 181.584, 45.023],
    ["M7", 181.584, 45.243],
    ["M7", 181.584, 64.040],
    ["M7", 181.584, 64.260],
    ["M7", 181.584, 64.480],
    ["M7", 181.584, 83.277],
    ["M7", 181.584, 83.497],
    ["M7", 181.584, 83.717],
    ["M7", 181.584, 102.514],
    ["M7", 181.584, 102.734],
    ["M7", 181.584, 102.954],
    ["M7", 181.584, 121.750],
    ["M7", 181.584, 121.970],
    ["M7", 181.584, 122.190],
    ["M7", 189.776, 6.330],
    ["M7", 189.776, 6.550],
    ["M7", 189.776, 6.770],
    ["M7", 189.776, 25.566],
    ["M7", 189.776, 25.786],
    ["M7", 189.776, 26.006],
    ["M7", 189.776, 44.803],
    ["M7", 189.776, 45.023],
    ["M7", 189.776, 45.243],
    ["M7", 189.776, 64.040],
    ["M7", 189.776, 64.260],
    ["M7", 189.776, 64.480],
    ["M7", 189.776, 83.277],
    ["M7", 189.776, 83.497],
    ["M7", 189.776, 83.717],
    ["M7", 189.776, 102.514],
    ["M7", 189.776, 102.734],
    ["M7", 189.776, 102.954],
    ["M7", 189.776, 121.750],
    ["M7", 189.776, 121.970],
    ["M7", 189.776, 122.190],
    ["M7", 197.968, 6.330],
    ["M7", 197.968, 6.550],
    ["M7", 197.968, 6.770],
    ["M7", 197.968, 25.566],
    ["M7", 197.968, 25.786],
    ["M7", 197.968, 26.006],
    ["M7", 197.968, 44.803],
    ["M7", 197.968, 45.023],
    ["M7", 197.968, 45.243],
    ["M7", 197.968, 64.040],
    ["M7", 197.968, 64.260],
    ["M7", 197.968, 64.480],
    ["M7", 197.968, 83.277],
    ["M7", 197.968, 83.497],
    ["M7", 197.968, 83.717],
    ["M7", 197.968, 102.514],
    ["M7", 197.968, 102.734],
    ["M7", 197.968, 102.954],
    ["M7", 197.968, 121.750],
    ["M7", 197.968, 121.970],
    ["M7", 197.968, 122.190],
]
sources.VSS = [
    ["M7", 13.648, 6.330],
    ["M7", 13.648, 6.550],
    ["M7", 13.648, 6.770],
    ["M7", 13.648, 25.566],
    ["M7", 13.648, 25.786],
    ["M7", 13.648, 26.006],
    ["M7", 13.648, 44.803],
    ["M7", 13.648, 45.023],
    ["M7", 13.648, 45.243],
    ["M7", 13.648, 64.040],
    ["M7", 13.648, 64.260],
    ["M7", 13.648, 64.480],
    ["M7", 13.648, 83.277],
    ["M7", 13.648, 83.497],
    ["M7", 13.648, 83.717],
    ["M7", 13.648, 102.514],
    ["M7", 13.648, 102.734],
    ["M7", 13.648, 102.954],
    ["M7", 13.648, 121.750],
    ["M7", 13.648, 121.970],
    ["M7", 13.648, 122.190],
    ["M7", 21.840, 6.330],
    ["M7", 21.840, 6.550],
    ["M7", 21.840, 6.770],
    ["M7", 21.840, 25.566],
    ["M7", 21.840, 25.786],
    ["M7", 21.840, 26.006],
    ["M7", 21.840, 44.803],
    ["M7", 21.840, 45.023],
    ["M7", 21.840, 45.243],
    ["M7", 21.840, 64.040],
    ["M7", 21.840, 64.260],
    ["M7", 21.840, 64.480],
    ["M7", 21.840, 83.277],
    ["M7", 21.840, 83.497],
    ["M7", 21.840, 83.717],
    ["M7", 21.840, 102.514],
    ["M7", 21.840, 102.734],
    ["M7", 21.840, 102.954],
    ["M7", 21.840, 121.750],
    ["M7", 21.840, 121.970],
    ["M7", 21.840, 122.190],
    ["M7", 30.032, 6.330],
    ["M7", 30.032, 6.550],
    ["M7", 30.032, 6.770],
    ["M7", 30.032, 25.566],
    ["M7", 30.032, 25.786],
    ["M7", 30.032, 26.006],
    ["M7", 30.032, 44.803],
    ["M7", 30.032, 45.023],
    ["M7", 30.032, 45.243],
    ["M7", 30.032, 64.040],
    ["M7", 30.032, 64.260],
    ["M7", 30.032, 64.480],
    ["M7", 30.032, 83.277],
    ["M7", 30.032, 83.497],
    ["M7", 30.032, 83.717],
    ["M7", 30.032, 102.514],
    ["M7", 30.032, 102.734],
    ["M7", 30.032, 102.954],
    ["M7", 30.032, 121.750],
    ["M7", 30.032, 121.970],
    ["M7", 30.032, 122.190],
    ["M7", 38.224, 6.330],
    ["M7", 38.224, 6.550],
    ["M7", 38.224, 6.770],
    ["M7", 38.224, 25.566],
    ["M7", 38.224, 25.786],
    ["M7", 38.224, 26.006],
    ["M7", 38.224, 44.803],
    ["M7", 38.224, 45.023],
    ["M7", 38.224, 45.243],
    ["M7", 38.224, 64.040],
    ["M7", 38.224, 64.260],
    ["M7", 38.224, 64.480],
    ["M7", 38.224, 83.277],
    ["M7", 38.224, 83.497],
    ["M7", 38.224, 83.717],
    ["M7", 38.224, 102.514],
    ["M7", 38.224, 102.734],
    ["M7", 38.224, 102.954],
    ["M7", 38.224, 121.750],
    ["M7", 38.224, 121.970],
    ["M7", 38.224, 122.190],
    ["M7", 46.416, 6.330],
    ["M7", 46.416, 6.550],
    ["M7", 46.416, 6.770],
    ["M7", 46.416, 25.566],
    ["M7", 46.416, 25.786],
    ["M7", 46.416, 26.006],
    ["M7", 46.416, 44.803],
    ["M7", 46.416, 45.023],
    ["M7", 46.416, 45.243],
    ["M7", 46.416, 64.040],
    ["M7", 46.416, 64.260],
    ["M7", 46.416, 64.480],
    ["M7", 46.416, 83.277],
    ["M7", 46.416, 83.497],
    ["M7", 46.416, 83.717],
    ["M7", 46.416, 102.514],
    ["M7", 46.416, 102.734],
    ["M7", 46.416, 102.954],
    ["M7", 46.416, 121.750],
    ["M7", 46.416, 121.970],
    ["M7", 46.416, 122.190],
    ["M7", 54.608, 6.330],
    ["M7", 54.608, 6.550],
    ["M7", 54.608, 6.770],
    ["M7", 54.608, 25.566],
    ["M7", 54.608, 25.786],
    ["M7", 54.608, 26.006],
    ["M7", 54.608, 44.803],
    ["M7", 54.608, 45.023],
    ["M7", 54.608, 45.243],
    ["M7", 54.608, 64.040],
    ["M7", 54.608, 64.260],
    ["M7", 54.608, 64.480],
    ["M7", 54.608, 83.277],
    ["M7", 54.608, 83.497],
    ["M7", 54.608, 83.717],
    ["M7", 54.608, 102.514],
    ["M7", 54.608, 102.734],
    ["M7", 54.608, 102.954],
    ["M7", 54.608, 121.750],
    ["M7", 54.608, 121.970],
    ["M7", 54.608, 122.190],
    ["M7", 62.800, 6.330],
    ["M7", 62.800, 6.550],
    ["M7", 62.800, 6.770],
    ["M7", 62.800, 25.566],
    ["M7", 62.800, 25.786],
    ["M7", 62.800, 26.006],
    ["M7", 62.800, 44.803],
    ["M7", 62.800, 45.023],
    ["M7", 62.800, 45.243],
    ["M7", 62.800, 64.040],
    ["M7", 62.800, 64.260],
    ["M7", 62.800, 64.480],
    ["M7", 62.800, 83.277],
    ["M7", 62.800, 83.497],
    ["M7", 62.800, 83.717],
    ["M7", 62.800, 102.514],
    ["M7", 62.800, 102.734],
    ["M7", 62.800, 102.954],
    ["M7", 62.800, 121.750],
    ["M7", 62.800, 121.970],
    ["M7", 62.800, 122.190],
    ["M7", 70.992, 6.330],
    ["M7", 70.992, 6.550],
    ["M7", 70.992, 6.770],
    ["M7", 70.992, 25.566],
    ["M7", 70.992, 25.786],
    ["M7", 70.992, 26.006],
    ["M7", 70.992, 44.803],
    ["M7", 70.992, 45.023],
    ["M7", 70.992, 45.243],
    ["M7", 70.992, 64.040],
    ["M7", 70.992, 64.260],
    ["M7", 70.992, 64.480],
    ["M7", 70.992, 83.277],
    ["M7", 70.992, 83.497],
    ["M7", 70.992, 83.717],
    ["M7", 70.992, 102.514],
    ["M7", 70.992, 102.734],
    ["M7", 70.992, 102.954],
    ["M7", 70.992, 121.750],
    ["M7", 70.992, 121.970],
    ["M7", 70.992, 122.190],
    ["M7", 79.184, 6.330],
    ["M7", 79.184, 6.550],
    ["M7", 79.184, 6.770],
    ["M7", 79.184, 25.566],
    ["M7", 79.184, 25.786],
    ["M7", 79.184, 26.006],
    ["M7", 79.184, 44.803],
    ["M7", 79.184, 45.023],
    ["M7", 79.184, 45.243],
    ["M7", 79.184, 64.040],
    ["M7", 79.184, 64.260],
    ["M7", 79.184, 64.480],
    ["M7", 79.184, 83.277],
    ["M7", 79.184, 83.497],
    ["M7", 79.184, 83.717],
    ["M7", 79.184, 102.514],
    ["M7", 79.184, 102.734],
    ["M7", 79.184, 102.954],
    ["M7", 79.184, 121.750],
    ["M7", 79.184, 121.970],
    ["M7", 79.184, 122.190],
    ["M7", 87.376, 6.330],
    ["M7", 87.376, 6.550],
    ["M7", 87.376, 6.770],
    ["M7", 87.376, 25.566],
    ["M7", 87.376, 25.786],
    ["M7", 87.376, 26.006],
    ["M7", 87.376, 44.803],
    ["M7", 87.376, 45.023],
    ["M7", 87.376, 45.243],
    ["M7", 87.376, 64.040],
    ["M7", 87.376, 64.260],
    ["M7", 87.376, 64.480],
    ["M7", 87.376, 83.277],
    ["M7", 87.376, 83.497],
    ["M7", 87.376, 83.717],
    ["M7", 87.376, 102.514],
    ["M7", 87.376, 102.734],
    ["M7", 87.376, 102.954],
    ["M7", 87.376, 121.750],
    ["M7", 87.376, 121.970],
    ["M7", 87.376, 122.190],
    ["M7", 95.568, 6.330],
    ["M7", 95.568, 6.550],
    ["M7", 95.568, 6.770],
    ["M7", 95.568, 25.566],
    ["M7", 95.568, 25.786],
    ["M7", 95.568, 26.006],
    ["M7", 95.568, 44.803],
    ["M7", 95.568, 45.023],
    ["M7", 95.568, 45.243],
    ["M7", 95.568, 64.040],
    ["M7", 95.568, 64.260],
    ["M7", 95.568, 64.480],
    ["M7", 95.568, 83.277],
    ["M7", 95.568, 83.497],
    ["M7", 95.568, 83.717],
    ["M7", 95.568, 102.514],
    ["M7", 95.568, 102.734],
    ["M7", 95.568, 102.954],
    ["M7", 95.568, 121.750],
    ["M7", 95.568, 121.970],
    ["M7", 95.568, 122.190],
    ["M7", 103.760, 6.330],
    ["M7", 103.760, 6.550],
    ["M7", 103.760, 6.770],
    ["M7", 103.760, 25.566],
    ["M7", 103.760, 25.786],
    ["M7", 103.760, 26.006],
    ["M7", 103.760, 44.803],
    ["M7", 103.760, 45.023],
    ["M7", 103.760, 45.243],
    ["M7", 103.760, 64.040],
    ["M7", 103.760, 64.260],
    ["M7", 103.760, 64.480],
    ["M7", 103.760, 83.277],
    ["M7", 103.760, 83.497],
    ["M7", 103.760, 83.717],
    ["M7", 103.760, 102.514],
    ["M7", 103.760, 102.734],
    ["M7", 103.760, 102.954],
    ["M7", 103.760, 121.750],
    ["M7", 103.760, 121.970],
    ["M7", 103.760, 122.190],
    ["M7", 111.952, 6.330],
    ["M7", 111.952, 6.550],
    ["M7", 111.952, 6.770],
    ["M7", 111.952, 25.566],
    ["M7", 111.952, 25.786],
    ["M7", 111.952, 26.006],
    ["M7", 111.952, 44.803],
    ["M7", 111.952, 45.023],
    ["M7", 111.952, 45.243],
    ["M7", 111.952, 64.040],
    ["M7", 111.952, 64.260],
    ["M7", 111.952, 64.480],
    ["M7", 111.952, 83.277],
    ["M7", 111.952, 83.497],
    ["M7", 111.952, 83.717],
    ["M7", 111.952, 102.514],
    ["M7", 111.952, 102.734],
    ["M7", 111.952, 102.954],
    ["M7", 111.952, 121.750],
    ["M7", 111.952, 121.970],
    ["M7", 111.952, 122.190],
    ["M7", 120.144, 6.330],
    ["M7", 120.144, 6.550],
    ["M7", 120.144, 6.770],
    ["M7", 120.144, 25.566],
    ["M7", 120.144, 25.786],
    ["M7", 120.144, 26.006],
    ["M7", 120.144, 44.803],
    ["M7", 120.144, 45.023],
    ["M7", 120.144, 45.243],
    ["M7", 120.144, 64.040],
    ["M7", 120.144, 64.260],
    ["M7", 120.144, 64.480],
    ["M7", 120.144, 83.277],
    ["M7", 120.144, 83.497],
    ["M7", 120.144, 83.717],
    ["M7", 120.144, 102.514],
    ["M7", 120.144, 102.734],
    ["M7", 120.144, 102.954],
    ["M7", 120.144, 121.750],
    ["M7", 120.144, 121.970],
    ["M7", 120.144, 122.190],
    ["M7", 128.336, 6.330],
    ["M7", 128.336, 6.550],
    ["M7", 128.336, 6.770],
    ["M7", 128.336, 25.566],
    ["M7", 128.336, 25.786],
    ["M7", 128.336, 26.006],
    ["M7", 128.336, 44.803],
    ["M7", 128.336, 45.023],
    ["M7", 128.336, 45.243],
    ["M7", 128.336, 64.040],
    ["M7", 128.336, 64.260],
    ["M7", 128.336, 64.480],
    ["M7", 128.336, 83.277],
    ["M7", 128.336, 83.497],
    ["M7", 128.336, 83.717],
    ["M7", 128.336, 102.514],
    ["M7", 128.336, 102.734],
    ["M7", 128.336, 102.954],
    ["M7", 128.336, 121.750],
    ["M7", 128.336, 121.970],
    ["M7", 128.336, 122.190],
    ["M7", 136.528, 6.330],
    ["M7", 136.528, 6.550],
    ["M7", 136.528, 6.770],
    ["M7", 136.528, 25.566],
    ["M7", 136.528, 25.786],
    ["M7", 136.528, 26.006],
    ["M7", 136.528, 44.803],
    ["M7", 136.528, 45.023],
    ["M7", 136.528, 45.243],
    ["M7", 136.528, 64.040],
    ["M7", 136.528, 64.260],
    ["M7", 136.528, 64.480],
    ["M7", 136.528, 83.277],
    ["M7", 136.528, 83.497],
    ["M7", 136.528, 83.717],
    ["M7", 136.528, 102.514],
    ["M7", 136.528, 102.734],
    ["M7", 136.528, 102.954],
    ["M7", 136.528, 121.750],
    ["M7", 136.528, 121.970],
    ["M7", 136.528, 122.190],
    ["M7", 144.720, 6.330],
    ["M7", 144.720, 6.550],
    ["M7", 144.720, 6.770],
    ["M7", 144.720, 25.566],
    ["M7", 144.720, 25.786],
    ["M7", 144.720, 26.006],
    ["M7", 144.720, 44.803],
    ["M7", 144.720, 45.023],
    ["M7", 144.720, 45.243],
    ["M7", 144.720, 64.040],
    ["M7", 144.720, 64.260],
    ["M7", 144.720, 64.480],
    ["M7", 144.720, 83.277],
    ["M7", 144.720, 83.497],
    ["M7", 144.720, 83.717],
    ["M7", 144.720, 102.514],
    ["M7", 144.720, 102.734],
    ["M7", 144.720, 102.954],
    ["M7", 144.720, 121.750],
    ["M7", 144.720, 121.970],
    ["M7", 144.720, 122.190],
    ["M7", 152.912, 6.330],
    ["M7", 152.912, 6.550],
    ["M7", 152.912, 6.770],
    ["M7", 152.912, 25.566],
    ["M7", 152.912, 25.786],
    ["M7", 152.912, 26.006],
    ["M7", 152.912, 44.803],
    ["M7", 152.912, 45.023],
    ["M7", 152.912, 45.243],
    ["M7", 152.912, 64.040],
    ["M7", 152.912, 64.260],
    ["M7", 152.912, 64.480],
    ["M7", 152.912, 83.277],
    ["M7", 152.912, 83.497],
    ["M7", 152.912, 83.717],
    ["M7", 152.912, 102.514],
    ["M7", 152.912, 102.734],
    ["M7", 152.912, 102.954],
    ["M7", 152.912, 121.750],
    ["M7", 152.912, 121.970],
    ["M7", 152.912, 122.190],
    ["M7", 161.104, 6.330],
    ["M7", 161.104, 6.550],
    ["M7", 161.104, 6.770],
    ["M7", 161.104, 25.566],
    ["M7", 161.104, 25.786],
    ["M7", 161.104, 26.006],
    ["M7", 161.104, 44.803],
    ["M7", 161.104, 45.023],
    ["M7", 161.104, 45.243],
    ["M7", 161.104, 64.040],
    ["M7", 161.104, 64.260],
    ["M7", 161.104, 64.480],
    ["M7", 161.104, 83.277],
    ["M7", 161.104, 83.497],
    ["M7", 161.104, 83.717],
    ["M7", 161.104, 102.514],
    ["M7", 161.104, 102.734],
    ["M7", 161.104, 102.954],
    ["M7", 161.104, 121.750],
    ["M7", 161.104, 121.970],
    ["M7", 161.104, 122.190],
    ["M7", 169.296, 6.330],
    ["M7", 169.296, 6.550],
    ["M7", 169.296, 6.770],
    ["M7", 169.296, 25.566],
    ["M7", 169.296, 25.786],
    ["M7", 169.296, 26.006],
    ["M7", 169.296, 44.803],
    ["M7", 169.296, 45.023],
    ["M7", 169.296, 45.243],
    ["M7", 169.296, 64.040],
    ["M7", 169.296, 64.260],
    ["M7", 169.296, 64.480],
    ["M7", 169.296, 83.277],
    ["M7", 169.296, 83.497],
    ["M7", 169.296, 83.717],
    ["M7", 169.296, 102.514],
    ["M7", 169.296, 102.734],
    ["M7", 169.296, 102.954],
    ["M7", 169.296, 121.750],
    ["M7", 169.296, 121.970],
    ["M7", 169.296, 122.190],
    ["M7", 177.488, 6.330],
    ["M7", 177.488, 6.550],
    ["M7", 177.488, 6.770],
    ["M7", 177.488, 25.566],
    ["M7", 177.488, 25.786],
    ["M7", 177.488, 26.006],
    ["M7", 177.488, 44.803],
    ["M7", 177.488, 45.023],
    ["M7", 177.488, 45.243],
    ["M7", 177.488, 64.040],
    ["M7", 177.488, 64.260],
    ["M7", 177.488, 64.480],
    ["M7", 177.488, 83.277],
    ["M7", 177.488, 83.497],
    ["M7", 177.488, 83.717],
    ["M7", 177.488, 102.514],
    ["M7", 177.488, 102.734],
    ["M7", 177.488, 102.954],
    ["M7", 177.488, 121.750],
    ["M7", 177.488, 121.970],
    ["M7", 177.488, 122.190],
    ["M7", 185.680, 6.330],
    ["M7", 185.680, 6.550],
    ["M7", 185.680, 6.770],
    ["M7", 185.680, 25.566],
    ["M7", 185.680, 25.786],
    ["M7", 185.680, 26.006],
    ["M7", 185.680, 44.803],
    ["M7", 185.680, 45.023],
    ["M7", 185.680, 45.243],
    ["M7", 185.680, 64.040],
    ["M7", 185.680, 64.260],
    ["M7", 185.680, 64.480],
    ["M7", 185.680, 83.277],
    ["M7", 185.680, 83.497],
    ["M7", 185.680, 83.717],
    ["M7", 185.680, 102.514],
    ["M7", 185.680, 102.734],
    ["M7", 185.680, 102.954],
    ["M7", 185.680, 121.750],
    ["M7", 185.680, 121.970],
    ["M7", 185.680, 122.190],
    ["M7", 193.872, 6.330],
    ["M7", 193.872, 6.550],
    ["M7", 193.872, 6.770],
    ["M7", 193.872, 25.566],
    ["M7", 193.872, 25.786],
    ["M7", 193.872, 26.006],
    ["M7", 193.872, 44.803],
    ["M7", 193.872, 45.023],
    ["M7", 193.872, 45.243],
    ["M7", 193.872, 64.040],
    ["M7", 193.872, 64.260],
    ["M7", 193.872, 64.480],
    ["M7", 193.872, 83.277],
    ["M7", 193.872, 83.497],
    ["M7", 193.872, 83.717],
    ["M7", 193.872, 102.514],
    ["M7", 193.872, 102.734],
    ["M7", 193.872, 102.954],
    ["M7", 193.872, 121.750],
    ["M7", 193.872, 121.970],
    ["M7", 193.872, 122.190],
    ["M7", 202.064, 6.330],
    ["M7", 202.064, 6.550],
    ["M7", 202.064, 6.770],
    ["M7", 202.064, 25.566],
    ["M7", 202.064, 25.786],
    ["M7", 202.064, 26.006],
    ["M7", 202.064, 44.803],
    ["M7", 202.064, 45.023],
    ["M7", 202.064, 45.243],
    ["M7", 202.064, 64.040],
    ["M7", 202.064, 64.260],
    ["M7", 202.064, 64.480],
    ["M7", 202.064, 83.277],
    ["M7", 202.064, 83.497],
    ["M7", 202.064, 83.717],
    ["M7", 202.064, 102.514],
    ["M7", 202.064, 102.734],
    ["M7", 202.064, 102.954],
    ["M7", 202.064, 121.750],
    ["M7", 202.064, 121.970],
    ["M7", 202.064, 122.190],
]
