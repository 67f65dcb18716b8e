# bse supply points of the derivative's layout (142.776 x 228.420 um), for level bse_u60
# Written by scripts/supply_points.py from the feed points of the flow's final stage; do not edit.
[power]
sources.VDD = [
    ["M9", 10.448, 33.200], ["M9", 10.448, 37.200], ["M9", 10.448, 41.200], ["M9", 10.448, 45.200], ["M9", 10.448, 83.200],
    ["M9", 10.448, 87.200], ["M9", 10.448, 91.200], ["M9", 10.448, 95.200], ["M9", 10.448, 133.200], ["M9", 10.448, 137.200],
    ["M9", 10.448, 141.200], ["M9", 10.448, 145.200], ["M9", 10.448, 183.200], ["M9", 10.448, 187.200], ["M9", 10.448, 191.200],
    ["M9", 10.448, 195.200], ["M9", 64.208, 33.200], ["M9", 64.208, 37.200], ["M9", 64.208, 41.200], ["M9", 64.208, 45.200],
    ["M9", 53.456, 33.200], ["M9", 53.456, 37.200], ["M9", 53.456, 41.200], ["M9", 53.456, 45.200], ["M9", 64.208, 83.200],
    ["M9", 64.208, 87.200], ["M9", 64.208, 91.200], ["M9", 64.208, 95.200], ["M9", 53.456, 83.200], ["M9", 53.456, 87.200],
    ["M9", 53.456, 91.200], ["M9", 53.456, 95.200], ["M9", 64.208, 133.200], ["M9", 64.208, 137.200], ["M9", 64.208, 141.200],
    ["M9", 64.208, 145.200], ["M9", 53.456, 133.200], ["M9", 53.456, 137.200], ["M9", 53.456, 141.200], ["M9", 53.456, 145.200],
    ["M9", 64.208, 183.200], ["M9", 64.208, 187.200], ["M9", 64.208, 191.200], ["M9", 64.208, 195.200], ["M9", 53.456, 183.200],
    ["M9", 53.456, 187.200], ["M9", 53.456, 191.200], ["M9", 53.456, 195.200], ["M9", 107.216, 33.200], ["M9", 107.216, 37.200],
    ["M9", 107.216, 41.200], ["M9", 107.216, 45.200], ["M9", 107.216, 83.200], ["M9", 107.216, 87.200], ["M9", 107.216, 91.200],
    ["M9", 107.216, 95.200], ["M9", 107.216, 133.200], ["M9", 107.216, 137.200], ["M9", 107.216, 141.200], ["M9", 107.216, 145.200],
    ["M9", 107.216, 183.200], ["M9", 107.216, 187.200], ["M9", 107.216, 191.200], ["M9", 107.216, 195.200]
]
sources.VSS = [
    ["M9", 37.328, 8.200], ["M9", 37.328, 12.200], ["M9", 37.328, 16.200], ["M9", 37.328, 20.200], ["M9", 26.576, 8.200],
    ["M9", 26.576, 12.200], ["M9", 26.576, 16.200], ["M9", 26.576, 20.200], ["M9", 37.328, 58.200], ["M9", 37.328, 62.200],
    ["M9", 37.328, 66.200], ["M9", 37.328, 70.200], ["M9", 26.576, 58.200], ["M9", 26.576, 62.200], ["M9", 26.576, 66.200],
    ["M9", 26.576, 70.200], ["M9", 37.328, 108.200], ["M9", 37.328, 112.200], ["M9", 37.328, 116.200], ["M9", 37.328, 120.200],
    ["M9", 26.576, 108.200], ["M9", 26.576, 112.200], ["M9", 26.576, 116.200], ["M9", 26.576, 120.200], ["M9", 37.328, 158.200],
    ["M9", 37.328, 162.200], ["M9", 37.328, 166.200], ["M9", 37.328, 170.200], ["M9", 26.576, 158.200], ["M9", 26.576, 162.200],
    ["M9", 26.576, 166.200], ["M9", 26.576, 170.200], ["M9", 37.328, 208.200], ["M9", 37.328, 212.200], ["M9", 37.328, 216.200],
    ["M9", 37.328, 220.200], ["M9", 26.576, 208.200], ["M9", 26.576, 212.200], ["M9", 26.576, 216.200], ["M9", 26.576, 220.200],
    ["M9", 91.088, 8.200], ["M9", 91.088, 12.200], ["M9", 91.088, 16.200], ["M9", 91.088, 20.200], ["M9", 80.336, 8.200],
    ["M9", 80.336, 12.200], ["M9", 80.336, 16.200], ["M9", 80.336, 20.200], ["M9", 91.088, 58.200], ["M9", 91.088, 62.200],
    ["M9", 91.088, 66.200], ["M9", 91.088, 70.200], ["M9", 80.336, 58.200], ["M9", 80.336, 62.200], ["M9", 80.336, 66.200],
    ["M9", 80.336, 70.200], ["M9", 91.088, 108.200], ["M9", 91.088, 112.200], ["M9", 91.088, 116.200], ["M9", 91.088, 120.200],
    ["M9", 80.336, 108.200], ["M9", 80.336, 112.200], ["M9", 80.336, 116.200], ["M9", 80.336, 120.200], ["M9", 91.088, 158.200],
    ["M9", 91.088, 162.200], ["M9", 91.088, 166.200], ["M9", 91.088, 170.200], ["M9", 80.336, 158.200], ["M9", 80.336, 162.200],
    ["M9", 80.336, 166.200], ["M9", 80.336, 170.200], ["M9", 91.088, 208.200], ["M9", 91.088, 212.200], ["M9", 91.088, 216.200],
    ["M9", 91.088, 220.200], ["M9", 80.336, 208.200], ["M9", 80.336, 212.200], ["M9", 80.336, 216.200], ["M9", 80.336, 220.200],
    ["M9", 134.096, 8.200], ["M9", 134.096, 12.200], ["M9", 134.096, 16.200], ["M9", 134.096, 20.200], ["M9", 134.096, 58.200],
    ["M9", 134.096, 62.200], ["M9", 134.096, 66.200], ["M9", 134.096, 70.200], ["M9", 134.096, 108.200], ["M9", 134.096, 112.200],
    ["M9", 134.096, 116.200], ["M9", 134.096, 120.200], ["M9", 134.096, 158.200], ["M9", 134.096, 162.200], ["M9", 134.096, 166.200],
    ["M9", 134.096, 170.200], ["M9", 134.096, 208.200], ["M9", 134.096, 212.200], ["M9", 134.096, 216.200], ["M9", 134.096, 220.200]
]
