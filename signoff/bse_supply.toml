# bse supply points of the base's layout (159.192 x 254.880 um), for levels bse and bse_1250
# Written by scripts/supply_points.py from the feed points of the flow's final stage; do not edit.
[power]
sources.VDD = [
    ["M9", 21.200, 9.000], ["M9", 21.200, 13.000], ["M9", 21.200, 17.000], ["M9", 21.200, 21.000], ["M9", 10.448, 9.000],
    ["M9", 10.448, 13.000], ["M9", 10.448, 17.000], ["M9", 10.448, 21.000], ["M9", 21.200, 59.000], ["M9", 21.200, 63.000],
    ["M9", 21.200, 67.000], ["M9", 21.200, 71.000], ["M9", 10.448, 59.000], ["M9", 10.448, 63.000], ["M9", 10.448, 67.000],
    ["M9", 10.448, 71.000], ["M9", 21.200, 109.000], ["M9", 21.200, 113.000], ["M9", 21.200, 117.000], ["M9", 21.200, 121.000],
    ["M9", 10.448, 109.000], ["M9", 10.448, 113.000], ["M9", 10.448, 117.000], ["M9", 10.448, 121.000], ["M9", 21.200, 159.000],
    ["M9", 21.200, 163.000], ["M9", 21.200, 167.000], ["M9", 21.200, 171.000], ["M9", 10.448, 159.000], ["M9", 10.448, 163.000],
    ["M9", 10.448, 167.000], ["M9", 10.448, 171.000], ["M9", 21.200, 209.000], ["M9", 21.200, 213.000], ["M9", 21.200, 217.000],
    ["M9", 21.200, 221.000], ["M9", 10.448, 209.000], ["M9", 10.448, 213.000], ["M9", 10.448, 217.000], ["M9", 10.448, 221.000],
    ["M9", 74.960, 9.000], ["M9", 74.960, 13.000], ["M9", 74.960, 17.000], ["M9", 74.960, 21.000], ["M9", 64.208, 9.000],
    ["M9", 64.208, 13.000], ["M9", 64.208, 17.000], ["M9", 64.208, 21.000], ["M9", 74.960, 59.000], ["M9", 74.960, 63.000],
    ["M9", 74.960, 67.000], ["M9", 74.960, 71.000], ["M9", 64.208, 59.000], ["M9", 64.208, 63.000], ["M9", 64.208, 67.000],
    ["M9", 64.208, 71.000], ["M9", 74.960, 109.000], ["M9", 74.960, 113.000], ["M9", 74.960, 117.000], ["M9", 74.960, 121.000],
    ["M9", 64.208, 109.000], ["M9", 64.208, 113.000], ["M9", 64.208, 117.000], ["M9", 64.208, 121.000], ["M9", 74.960, 159.000],
    ["M9", 74.960, 163.000], ["M9", 74.960, 167.000], ["M9", 74.960, 171.000], ["M9", 64.208, 159.000], ["M9", 64.208, 163.000],
    ["M9", 64.208, 167.000], ["M9", 64.208, 171.000], ["M9", 74.960, 209.000], ["M9", 74.960, 213.000], ["M9", 74.960, 217.000],
    ["M9", 74.960, 221.000], ["M9", 64.208, 209.000], ["M9", 64.208, 213.000], ["M9", 64.208, 217.000], ["M9", 64.208, 221.000],
    ["M9", 117.968, 9.000], ["M9", 117.968, 13.000], ["M9", 117.968, 17.000], ["M9", 117.968, 21.000], ["M9", 117.968, 59.000],
    ["M9", 117.968, 63.000], ["M9", 117.968, 67.000], ["M9", 117.968, 71.000], ["M9", 117.968, 109.000], ["M9", 117.968, 113.000],
    ["M9", 117.968, 117.000], ["M9", 117.968, 121.000], ["M9", 117.968, 159.000], ["M9", 117.968, 163.000], ["M9", 117.968, 167.000],
    ["M9", 117.968, 171.000], ["M9", 117.968, 209.000], ["M9", 117.968, 213.000], ["M9", 117.968, 217.000], ["M9", 117.968, 221.000]
]
sources.VSS = [
    ["M9", 48.080, 34.000], ["M9", 48.080, 38.000], ["M9", 48.080, 42.000], ["M9", 48.080, 46.000], ["M9", 37.328, 34.000],
    ["M9", 37.328, 38.000], ["M9", 37.328, 42.000], ["M9", 37.328, 46.000], ["M9", 48.080, 84.000], ["M9", 48.080, 88.000],
    ["M9", 48.080, 92.000], ["M9", 48.080, 96.000], ["M9", 37.328, 84.000], ["M9", 37.328, 88.000], ["M9", 37.328, 92.000],
    ["M9", 37.328, 96.000], ["M9", 48.080, 134.000], ["M9", 48.080, 138.000], ["M9", 48.080, 142.000], ["M9", 48.080, 146.000],
    ["M9", 37.328, 134.000], ["M9", 37.328, 138.000], ["M9", 37.328, 142.000], ["M9", 37.328, 146.000], ["M9", 48.080, 184.000],
    ["M9", 48.080, 188.000], ["M9", 48.080, 192.000], ["M9", 48.080, 196.000], ["M9", 37.328, 184.000], ["M9", 37.328, 188.000],
    ["M9", 37.328, 192.000], ["M9", 37.328, 196.000], ["M9", 48.080, 234.000], ["M9", 48.080, 238.000], ["M9", 48.080, 242.000],
    ["M9", 48.080, 246.000], ["M9", 37.328, 234.000], ["M9", 37.328, 238.000], ["M9", 37.328, 242.000], ["M9", 37.328, 246.000],
    ["M9", 91.088, 34.000], ["M9", 91.088, 38.000], ["M9", 91.088, 42.000], ["M9", 91.088, 46.000], ["M9", 91.088, 84.000],
    ["M9", 91.088, 88.000], ["M9", 91.088, 92.000], ["M9", 91.088, 96.000], ["M9", 91.088, 134.000], ["M9", 91.088, 138.000],
    ["M9", 91.088, 142.000], ["M9", 91.088, 146.000], ["M9", 91.088, 184.000], ["M9", 91.088, 188.000], ["M9", 91.088, 192.000],
    ["M9", 91.088, 196.000], ["M9", 91.088, 234.000], ["M9", 91.088, 238.000], ["M9", 91.088, 242.000], ["M9", 91.088, 246.000],
    ["M9", 144.848, 34.000], ["M9", 144.848, 38.000], ["M9", 144.848, 42.000], ["M9", 144.848, 46.000], ["M9", 134.096, 34.000],
    ["M9", 134.096, 38.000], ["M9", 134.096, 42.000], ["M9", 134.096, 46.000], ["M9", 144.848, 84.000], ["M9", 144.848, 88.000],
    ["M9", 144.848, 92.000], ["M9", 144.848, 96.000], ["M9", 134.096, 84.000], ["M9", 134.096, 88.000], ["M9", 134.096, 92.000],
    ["M9", 134.096, 96.000], ["M9", 144.848, 134.000], ["M9", 144.848, 138.000], ["M9", 144.848, 142.000], ["M9", 144.848, 146.000],
    ["M9", 134.096, 134.000], ["M9", 134.096, 138.000], ["M9", 134.096, 142.000], ["M9", 134.096, 146.000], ["M9", 144.848, 184.000],
    ["M9", 144.848, 188.000], ["M9", 144.848, 192.000], ["M9", 144.848, 196.000], ["M9", 134.096, 184.000], ["M9", 134.096, 188.000],
    ["M9", 134.096, 192.000], ["M9", 134.096, 196.000], ["M9", 144.848, 234.000], ["M9", 144.848, 238.000], ["M9", 144.848, 242.000],
    ["M9", 144.848, 246.000], ["M9", 134.096, 234.000], ["M9", 134.096, 238.000], ["M9", 134.096, 242.000], ["M9", 134.096, 246.000]
]
