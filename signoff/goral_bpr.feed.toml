# Supply feed points at the top's M8 crossings, written by scripts/feed_points.tcl from the floorplan.
[power]
sources.VDD = [
    ["M7", 10.260, 12.500],
    ["M7", 10.260, 37.500],
    ["M7", 10.260, 62.500],
    ["M7", 10.260, 87.500],
    ["M7", 10.260, 112.500],
    ["M7", 10.260, 137.500],
    ["M7", 10.260, 162.500],
    ["M7", 10.260, 187.500],
    ["M7", 10.260, 212.500],
    ["M7", 10.260, 237.500],
    ["M7", 21.060, 12.500],
    ["M7", 21.060, 37.500],
    ["M7", 21.060, 62.500],
    ["M7", 21.060, 87.500],
    ["M7", 21.060, 112.500],
    ["M7", 21.060, 137.500],
    ["M7", 21.060, 162.500],
    ["M7", 21.060, 187.500],
    ["M7", 21.060, 212.500],
    ["M7", 21.060, 237.500],
    ["M7", 31.860, 12.500],
    ["M7", 31.860, 37.500],
    ["M7", 31.860, 62.500],
    ["M7", 31.860, 87.500],
    ["M7", 31.860, 112.500],
    ["M7", 31.860, 137.500],
    ["M7", 31.860, 162.500],
    ["M7", 31.860, 187.500],
    ["M7", 31.860, 212.500],
    ["M7", 31.860, 237.500],
    ["M7", 42.660, 12.500],
    ["M7", 42.660, 37.500],
    ["M7", 42.660, 62.500],
    ["M7", 42.660, 87.500],
    ["M7", 42.660, 112.500],
    ["M7", 42.660, 137.500],
    ["M7", 42.660, 162.500],
    ["M7", 42.660, 187.500],
    ["M7", 42.660, 212.500],
    ["M7", 42.660, 237.500],
    ["M7", 53.460, 12.500],
    ["M7", 53.460, 37.500],
    ["M7", 53.460, 62.500],
    ["M7", 53.460, 87.500],
    ["M7", 53.460, 112.500],
    ["M7", 53.460, 137.500],
    ["M7", 53.460, 162.500],
    ["M7", 53.460, 187.500],
    ["M7", 53.460, 212.500],
    ["M7", 53.460, 237.500],
    ["M7", 64.260, 12.500],
    ["M7", 64.260, 37.500],
    ["M7", 64.260, 62.500],
    ["M7", 64.260, 87.500],
    ["M7", 64.260, 112.500],
    ["M7", 64.260, 137.500],
    ["M7", 64.260, 162.500],
    ["M7", 64.260, 187.500],
    ["M7", 64.260, 212.500],
    ["M7", 64.260, 237.500],
    ["M7", 75.060, 12.500],
    ["M7", 75.060, 37.500],
    ["M7", 75.060, 62.500],
    ["M7", 75.060, 87.500],
    ["M7", 75.060, 112.500],
    ["M7", 75.060, 137.500],
    ["M7", 75.060, 162.500],
    ["M7", 75.060, 187.500],
    ["M7", 75.060, 212.500],
    ["M7", 75.060, 237.500],
    ["M7", 85.860, 12.500],
    ["M7", 85.860, 37.500],
    ["M7", 85.860, 62.500],
    ["M7", 85.860, 87.500],
    ["M7", 85.860, 112.500],
    ["M7", 85.860, 137.500],
    ["M7", 85.860, 162.500],
    ["M7", 85.860, 187.500],
    ["M7", 85.860, 212.500],
    ["M7", 85.860, 237.500],
    ["M7", 96.660, 12.500],
    ["M7", 96.660, 37.500],
    ["M7", 96.660, 62.500],
    ["M7", 96.660, 87.500],
    ["M7", 96.660, 112.500],
    ["M7", 96.660, 137.500],
    ["M7", 96.660, 162.500],
    ["M7", 96.660, 187.500],
    ["M7", 96.660, 212.500],
    ["M7", 96.660, 237.500],
    ["M7", 107.460, 12.500],
    ["M7", 107.460, 37.500],
    ["M7", 107.460, 62.500],
    ["M7", 107.460, 87.500],
    ["M7", 107.460, 112.500],
    ["M7", 107.460, 137.500],
    ["M7", 107.460, 162.500],
    ["M7", 107.460, 187.500],
    ["M7", 107.460, 212.500],
    ["M7", 107.460, 237.500],
    ["M7", 118.260, 12.500],
    ["M7", 118.260, 37.500],
    ["M7", 118.260, 62.500],
    ["M7", 118.260, 87.500],
    ["M7", 118.260, 112.500],
    ["M7", 118.260, 137.500],
    ["M7", 118.260, 162.500],
    ["M7", 118.260, 187.500],
    ["M7", 118.260, 212.500],
    ["M7", 118.260, 237.500],
    ["M7", 129.060, 12.500],
    ["M7", 129.060, 37.500],
    ["M7", 129.060, 62.500],
    ["M7", 129.060, 87.500],
    ["M7", 129.060, 112.500],
    ["M7", 129.060, 137.500],
    ["M7", 129.060, 162.500],
    ["M7", 129.060, 187.500],
    ["M7", 129.060, 212.500],
    ["M7", 129.060, 237.500],
    ["M7", 139.860, 12.500],
    ["M7", 139.860, 37.500],
    ["M7", 139.860, 62.500],
    ["M7", 139.860, 87.500],
    ["M7", 139.860, 112.500],
    ["M7", 139.860, 137.500],
    ["M7", 139.860, 162.500],
    ["M7", 139.860, 187.500],
    ["M7", 139.860, 212.500],
    ["M7", 139.860, 237.500],
    ["M7", 150.660, 12.500],
    ["M7", 150.660, 37.500],
    ["M7", 150.660, 62.500],
    ["M7", 150.660, 87.500],
    ["M7", 150.660, 112.500],
    ["M7", 150.660, 137.500],
    ["M7", 150.660, 162.500],
    ["M7", 150.660, 187.500],
    ["M7", 150.660, 212.500],
    ["M7", 150.660, 237.500],
    ["M7", 161.460, 12.500],
    ["M7", 161.460, 37.500],
    ["M7", 161.460, 62.500],
    ["M7", 161.460, 87.500],
    ["M7", 161.460, 112.500],
    ["M7", 161.460, 137.500],
    ["M7", 161.460, 162.500],
    ["M7", 161.460, 187.500],
    ["M7", 161.460, 212.500],
    ["M7", 161.460, 237.500],
    ["M7", 172.260, 12.500],
    ["M7", 172.260, 37.500],
    ["M7", 172.260, 62.500],
    ["M7", 172.260, 87.500],
    ["M7", 172.260, 112.500],
    ["M7", 172.260, 137.500],
    ["M7", 172.260, 162.500],
    ["M7", 172.260, 187.500],
    ["M7", 172.260, 212.500],
    ["M7", 172.260, 237.500],
    ["M7", 183.060, 12.500],
    ["M7", 183.060, 37.500],
    ["M7", 183.060, 62.500],
    ["M7", 183.060, 87.500],
    ["M7", 183.060, 112.500],
    ["M7", 183.060, 137.500],
    ["M7", 183.060, 162.500],
    ["M7", 183.060, 187.500],
    ["M7", 183.060, 212.500],
    ["M7", 183.060, 237.500],
    ["M7", 193.860, 12.500],
    ["M7", 193.860, 37.500],
    ["M7", 193.860, 62.500],
    ["M7", 193.860, 87.500],
    ["M7", 193.860, 112.500],
    ["M7", 193.860, 137.500],
    ["M7", 193.860, 162.500],
    ["M7", 193.860, 187.500],
    ["M7", 193.860, 212.500],
    ["M7", 193.860, 237.500],
    ["M7", 204.660, 12.500],
    ["M7", 204.660, 37.500],
    ["M7", 204.660, 62.500],
    ["M7", 204.660, 87.500],
    ["M7", 204.660, 112.500],
    ["M7", 204.660, 137.500],
    ["M7", 204.660, 162.500],
    ["M7", 204.660, 187.500],
    ["M7", 204.660, 212.500],
    ["M7", 204.660, 237.500],
    ["M7", 215.460, 12.500],
    ["M7", 215.460, 37.500],
    ["M7", 215.460, 62.500],
    ["M7", 215.460, 87.500],
    ["M7", 215.460, 112.500],
    ["M7", 215.460, 137.500],
    ["M7", 215.460, 162.500],
    ["M7", 215.460, 187.500],
    ["M7", 215.460, 212.500],
    ["M7", 215.460, 237.500],
    ["M7", 226.260, 12.500],
    ["M7", 226.260, 37.500],
    ["M7", 226.260, 62.500],
    ["M7", 226.260, 87.500],
    ["M7", 226.260, 112.500],
    ["M7", 226.260, 137.500],
    ["M7", 226.260, 162.500],
    ["M7", 226.260, 187.500],
    ["M7", 226.260, 212.500],
    ["M7", 226.260, 237.500],
    ["M7", 237.060, 12.500],
    ["M7", 237.060, 37.500],
    ["M7", 237.060, 62.500],
    ["M7", 237.060, 87.500],
    ["M7", 237.060, 112.500],
    ["M7", 237.060, 137.500],
    ["M7", 237.060, 162.500],
    ["M7", 237.060, 187.500],
    ["M7", 237.060, 212.500],
    ["M7", 237.060, 237.500],
    ["M7", 247.860, 12.500],
    ["M7", 247.860, 37.500],
    ["M7", 247.860, 62.500],
    ["M7", 247.860, 87.500],
    ["M7", 247.860, 112.500],
    ["M7", 247.860, 137.500],
    ["M7", 247.860, 162.500],
    ["M7", 247.860, 187.500],
    ["M7", 247.860, 212.500],
    ["M7", 247.860, 237.500],
    ["M7", 258.660, 12.500],
    ["M7", 258.660, 37.500],
    ["M7", 258.660, 62.500],
    ["M7", 258.660, 87.500],
    ["M7", 258.660, 112.500],
    ["M7", 258.660, 137.500],
    ["M7", 258.660, 162.500],
    ["M7", 258.660, 187.500],
    ["M7", 258.660, 212.500],
    ["M7", 258.660, 237.500],
    ["M7", 269.460, 12.500],
    ["M7", 269.460, 37.500],
    ["M7", 269.460, 62.500],
    ["M7", 269.460, 87.500],
    ["M7", 269.460, 112.500],
    ["M7", 269.460, 137.500],
    ["M7", 269.460, 162.500],
    ["M7", 269.460, 187.500],
    ["M7", 269.460, 212.500],
    ["M7", 269.460, 237.500],
    ["M7", 280.260, 12.500],
    ["M7", 280.260, 37.500],
    ["M7", 280.260, 62.500],
    ["M7", 280.260, 87.500],
    ["M7", 280.260, 112.500],
    ["M7", 280.260, 137.500],
    ["M7", 280.260, 162.500],
    ["M7", 280.260, 187.500],
    ["M7", 280.260, 212.500],
    ["M7", 280.260, 237.500],
    ["M7", 291.060, 12.500],
    ["M7", 291.060, 37.500],
    ["M7", 291.060, 62.500],
    ["M7", 291.060, 87.500],
    ["M7", 291.060, 112.500],
    ["M7", 291.060, 137.500],
    ["M7", 291.060, 162.500],
    ["M7", 291.060, 187.500],
    ["M7", 291.060, 212.500],
    ["M7", 291.060, 237.500],
    ["M7", 301.860, 12.500],
    ["M7", 301.860, 37.500],
    ["M7", 301.860, 62.500],
    ["M7", 301.860, 87.500],
    ["M7", 301.860, 112.500],
    ["M7", 301.860, 137.500],
    ["M7", 301.860, 162.500],
    ["M7", 301.860, 187.500],
    ["M7", 301.860, 212.500],
    ["M7", 301.860, 237.500],
    ["M7", 312.660, 12.500],
    ["M7", 312.660, 37.500],
    ["M7", 312.660, 62.500],
    ["M7", 312.660, 87.500],
    ["M7", 312.660, 112.500],
    ["M7", 312.660, 137.500],
    ["M7", 312.660, 162.500],
    ["M7", 312.660, 187.500],
    ["M7", 312.660, 212.500],
    ["M7", 312.660, 237.500],
    ["M7", 323.460, 12.500],
    ["M7", 323.460, 37.500],
    ["M7", 323.460, 62.500],
    ["M7", 323.460, 87.500],
    ["M7", 323.460, 112.500],
    ["M7", 323.460, 137.500],
    ["M7", 323.460, 162.500],
    ["M7", 323.460, 187.500],
    ["M7", 323.460, 212.500],
    ["M7", 323.460, 237.500],
    ["M7", 334.260, 12.500],
    ["M7", 334.260, 37.500],
    ["M7", 334.260, 62.500],
    ["M7", 334.260, 87.500],
    ["M7", 334.260, 112.500],
    ["M7", 334.260, 137.500],
    ["M7", 334.260, 162.500],
    ["M7", 334.260, 187.500],
    ["M7", 334.260, 212.500],
    ["M7", 334.260, 237.500],
    ["M7", 345.060, 12.500],
    ["M7", 345.060, 37.500],
    ["M7", 345.060, 62.500],
    ["M7", 345.060, 87.500],
    ["M7", 345.060, 112.500],
    ["M7", 345.060, 137.500],
    ["M7", 345.060, 162.500],
    ["M7", 345.060, 187.500],
    ["M7", 345.060, 212.500],
    ["M7", 345.060, 237.500],
]
sources.VSS = [
    ["M7", 4.860, 25.000],
    ["M7", 4.860, 50.000],
    ["M7", 4.860, 75.000],
    ["M7", 4.860, 100.000],
    ["M7", 4.860, 125.000],
    ["M7", 4.860, 150.000],
    ["M7", 4.860, 175.000],
    ["M7", 4.860, 200.000],
    ["M7", 4.860, 225.000],
    ["M7", 15.660, 25.000],
    ["M7", 15.660, 50.000],
    ["M7", 15.660, 75.000],
    ["M7", 15.660, 100.000],
    ["M7", 15.660, 125.000],
    ["M7", 15.660, 150.000],
    ["M7", 15.660, 175.000],
    ["M7", 15.660, 200.000],
    ["M7", 15.660, 225.000],
    ["M7", 26.460, 25.000],
    ["M7", 26.460, 50.000],
    ["M7", 26.460, 75.000],
    ["M7", 26.460, 100.000],
    ["M7", 26.460, 125.000],
    ["M7", 26.460, 150.000],
    ["M7", 26.460, 175.000],
    ["M7", 26.460, 200.000],
    ["M7", 26.460, 225.000],
    ["M7", 37.260, 25.000],
    ["M7", 37.260, 50.000],
    ["M7", 37.260, 75.000],
    ["M7", 37.260, 100.000],
    ["M7", 37.260, 125.000],
    ["M7", 37.260, 150.000],
    ["M7", 37.260, 175.000],
    ["M7", 37.260, 200.000],
    ["M7", 37.260, 225.000],
    ["M7", 48.060, 25.000],
    ["M7", 48.060, 50.000],
    ["M7", 48.060, 75.000],
    ["M7", 48.060, 100.000],
    ["M7", 48.060, 125.000],
    ["M7", 48.060, 150.000],
    ["M7", 48.060, 175.000],
    ["M7", 48.060, 200.000],
    ["M7", 48.060, 225.000],
    ["M7", 58.860, 25.000],
    ["M7", 58.860, 50.000],
    ["M7", 58.860, 75.000],
    ["M7", 58.860, 100.000],
    ["M7", 58.860, 125.000],
    ["M7", 58.860, 150.000],
    ["M7", 58.860, 175.000],
    ["M7", 58.860, 200.000],
    ["M7", 58.860, 225.000],
    ["M7", 69.660, 25.000],
    ["M7", 69.660, 50.000],
    ["M7", 69.660, 75.000],
    ["M7", 69.660, 100.000],
    ["M7", 69.660, 125.000],
    ["M7", 69.660, 150.000],
    ["M7", 69.660, 175.000],
    ["M7", 69.660, 200.000],
    ["M7", 69.660, 225.000],
    ["M7", 80.460, 25.000],
    ["M7", 80.460, 50.000],
    ["M7", 80.460, 75.000],
    ["M7", 80.460, 100.000],
    ["M7", 80.460, 125.000],
    ["M7", 80.460, 150.000],
    ["M7", 80.460, 175.000],
    ["M7", 80.460, 200.000],
    ["M7", 80.460, 225.000],
    ["M7", 91.260, 25.000],
    ["M7", 91.260, 50.000],
    ["M7", 91.260, 75.000],
    ["M7", 91.260, 100.000],
    ["M7", 91.260, 125.000],
    ["M7", 91.260, 150.000],
    ["M7", 91.260, 175.000],
    ["M7", 91.260, 200.000],
    ["M7", 91.260, 225.000],
    ["M7", 102.060, 25.000],
    ["M7", 102.060, 50.000],
    ["M7", 102.060, 75.000],
    ["M7", 102.060, 100.000],
    ["M7", 102.060, 125.000],
    ["M7", 102.060, 150.000],
    ["M7", 102.060, 175.000],
    ["M7", 102.060, 200.000],
    ["M7", 102.060, 225.000],
    ["M7", 112.860, 25.000],
    ["M7", 112.860, 50.000],
    ["M7", 112.860, 75.000],
    ["M7", 112.860, 100.000],
    ["M7", 112.860, 125.000],
    ["M7", 112.860, 150.000],
    ["M7", 112.860, 175.000],
    ["M7", 112.860, 200.000],
    ["M7", 112.860, 225.000],
    ["M7", 123.660, 25.000],
    ["M7", 123.660, 50.000],
    ["M7", 123.660, 75.000],
    ["M7", 123.660, 100.000],
    ["M7", 123.660, 125.000],
    ["M7", 123.660, 150.000],
    ["M7", 123.660, 175.000],
    ["M7", 123.660, 200.000],
    ["M7", 123.660, 225.000],
    ["M7", 134.460, 25.000],
    ["M7", 134.460, 50.000],
    ["M7", 134.460, 75.000],
    ["M7", 134.460, 100.000],
    ["M7", 134.460, 125.000],
    ["M7", 134.460, 150.000],
    ["M7", 134.460, 175.000],
    ["M7", 134.460, 200.000],
    ["M7", 134.460, 225.000],
    ["M7", 145.260, 25.000],
    ["M7", 145.260, 50.000],
    ["M7", 145.260, 75.000],
    ["M7", 145.260, 100.000],
    ["M7", 145.260, 125.000],
    ["M7", 145.260, 150.000],
    ["M7", 145.260, 175.000],
    ["M7", 145.260, 200.000],
    ["M7", 145.260, 225.000],
    ["M7", 156.060, 25.000],
    ["M7", 156.060, 50.000],
    ["M7", 156.060, 75.000],
    ["M7", 156.060, 100.000],
    ["M7", 156.060, 125.000],
    ["M7", 156.060, 150.000],
    ["M7", 156.060, 175.000],
    ["M7", 156.060, 200.000],
    ["M7", 156.060, 225.000],
    ["M7", 166.860, 25.000],
    ["M7", 166.860, 50.000],
    ["M7", 166.860, 75.000],
    ["M7", 166.860, 100.000],
    ["M7", 166.860, 125.000],
    ["M7", 166.860, 150.000],
    ["M7", 166.860, 175.000],
    ["M7", 166.860, 200.000],
    ["M7", 166.860, 225.000],
    ["M7", 177.660, 25.000],
    ["M7", 177.660, 50.000],
    ["M7", 177.660, 75.000],
    ["M7", 177.660, 100.000],
    ["M7", 177.660, 125.000],
    ["M7", 177.660, 150.000],
    ["M7", 177.660, 175.000],
    ["M7", 177.660, 200.000],
    ["M7", 177.660, 225.000],
    ["M7", 188.460, 25.000],
    ["M7", 188.460, 50.000],
    ["M7", 188.460, 75.000],
    ["M7", 188.460, 100.000],
    ["M7", 188.460, 125.000],
    ["M7", 188.460, 150.000],
    ["M7", 188.460, 175.000],
    ["M7", 188.460, 200.000],
    ["M7", 188.460, 225.000],
    ["M7", 199.260, 25.000],
    ["M7", 199.260, 50.000],
    ["M7", 199.260, 75.000],
    ["M7", 199.260, 100.000],
    ["M7", 199.260, 125.000],
    ["M7", 199.260, 150.000],
    ["M7", 199.260, 175.000],
    ["M7", 199.260, 200.000],
    ["M7", 199.260, 225.000],
    ["M7", 210.060, 25.000],
    ["M7", 210.060, 50.000],
    ["M7", 210.060, 75.000],
    ["M7", 210.060, 100.000],
    ["M7", 210.060, 125.000],
    ["M7", 210.060, 150.000],
    ["M7", 210.060, 175.000],
    ["M7", 210.060, 200.000],
    ["M7", 210.060, 225.000],
    ["M7", 220.860, 25.000],
    ["M7", 220.860, 50.000],
    ["M7", 220.860, 75.000],
    ["M7", 220.860, 100.000],
    ["M7", 220.860, 125.000],
    ["M7", 220.860, 150.000],
    ["M7", 220.860, 175.000],
    ["M7", 220.860, 200.000],
    ["M7", 220.860, 225.000],
    ["M7", 231.660, 25.000],
    ["M7", 231.660, 50.000],
    ["M7", 231.660, 75.000],
    ["M7", 231.660, 100.000],
    ["M7", 231.660, 125.000],
    ["M7", 231.660, 150.000],
    ["M7", 231.660, 175.000],
    ["M7", 231.660, 200.000],
    ["M7", 231.660, 225.000],
    ["M7", 242.460, 25.000],
    ["M7", 242.460, 50.000],
    ["M7", 242.460, 75.000],
    ["M7", 242.460, 100.000],
    ["M7", 242.460, 125.000],
    ["M7", 242.460, 150.000],
    ["M7", 242.460, 175.000],
    ["M7", 242.460, 200.000],
    ["M7", 242.460, 225.000],
    ["M7", 253.260, 25.000],
    ["M7", 253.260, 50.000],
    ["M7", 253.260, 75.000],
    ["M7", 253.260, 100.000],
    ["M7", 253.260, 125.000],
    ["M7", 253.260, 150.000],
    ["M7", 253.260, 175.000],
    ["M7", 253.260, 200.000],
    ["M7", 253.260, 225.000],
    ["M7", 264.060, 25.000],
    ["M7", 264.060, 50.000],
    ["M7", 264.060, 75.000],
    ["M7", 264.060, 100.000],
    ["M7", 264.060, 125.000],
    ["M7", 264.060, 150.000],
    ["M7", 264.060, 175.000],
    ["M7", 264.060, 200.000],
    ["M7", 264.060, 225.000],
    ["M7", 274.860, 25.000],
    ["M7", 274.860, 50.000],
    ["M7", 274.860, 75.000],
    ["M7", 274.860, 100.000],
    ["M7", 274.860, 125.000],
    ["M7", 274.860, 150.000],
    ["M7", 274.860, 175.000],
    ["M7", 274.860, 200.000],
    ["M7", 274.860, 225.000],
    ["M7", 285.660, 25.000],
    ["M7", 285.660, 50.000],
    ["M7", 285.660, 75.000],
    ["M7", 285.660, 100.000],
    ["M7", 285.660, 125.000],
    ["M7", 285.660, 150.000],
    ["M7", 285.660, 175.000],
    ["M7", 285.660, 200.000],
    ["M7", 285.660, 225.000],
    ["M7", 296.460, 25.000],
    ["M7", 296.460, 50.000],
    ["M7", 296.460, 75.000],
    ["M7", 296.460, 100.000],
    ["M7", 296.460, 125.000],
    ["M7", 296.460, 150.000],
    ["M7", 296.460, 175.000],
    ["M7", 296.460, 200.000],
    ["M7", 296.460, 225.000],
    ["M7", 307.260, 25.000],
    ["M7", 307.260, 50.000],
    ["M7", 307.260, 75.000],
    ["M7", 307.260, 100.000],
    ["M7", 307.260, 125.000],
    ["M7", 307.260, 150.000],
    ["M7", 307.260, 175.000],
    ["M7", 307.260, 200.000],
    ["M7", 307.260, 225.000],
    ["M7", 318.060, 25.000],
    ["M7", 318.060, 50.000],
    ["M7", 318.060, 75.000],
    ["M7", 318.060, 100.000],
    ["M7", 318.060, 125.000],
    ["M7", 318.060, 150.000],
    ["M7", 318.060, 175.000],
    ["M7", 318.060, 200.000],
    ["M7", 318.060, 225.000],
    ["M7", 328.860, 25.000],
    ["M7", 328.860, 50.000],
    ["M7", 328.860, 75.000],
    ["M7", 328.860, 100.000],
    ["M7", 328.860, 125.000],
    ["M7", 328.860, 150.000],
    ["M7", 328.860, 175.000],
    ["M7", 328.860, 200.000],
    ["M7", 328.860, 225.000],
    ["M7", 339.660, 25.000],
    ["M7", 339.660, 50.000],
    ["M7", 339.660, 75.000],
    ["M7", 339.660, 100.000],
    ["M7", 339.660, 125.000],
    ["M7", 339.660, 150.000],
    ["M7", 339.660, 175.000],
    ["M7", 339.660, 200.000],
    ["M7", 339.660, 225.000],
]
