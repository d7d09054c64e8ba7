# ==========================================================================
# blw_top.supply.toml : supply points of blw_top, the partitions in a row
# ==========================================================================

# Supply: the chip's grid meets the top's TopMetal2 straps at the west and
# east edges, where they end.

# Supply points, written by scripts/power_sources.py from the top's grid
[power]
sources.VDD = [
    ["TopMetal2", 1.0, 26.0], ["TopMetal2", 1.0, 40.0], ["TopMetal2", 3063.8, 40.0],
    ["TopMetal2", 1.0, 100.0], ["TopMetal2", 3063.8, 100.0], ["TopMetal2", 1.0, 160.0],
    ["TopMetal2", 3063.8, 160.0], ["TopMetal2", 1.0, 220.0], ["TopMetal2", 3063.8, 220.0],
    ["TopMetal2", 1.0, 280.0], ["TopMetal2", 3063.8, 280.0], ["TopMetal2", 1.0, 340.0],
    ["TopMetal2", 3063.8, 340.0], ["TopMetal2", 1.0, 400.0], ["TopMetal2", 3063.8, 400.0],
    ["TopMetal2", 1.0, 460.0], ["TopMetal2", 3063.8, 460.0], ["TopMetal2", 1.0, 520.0],
    ["TopMetal2", 3063.8, 520.0], ["TopMetal2", 1.0, 580.0], ["TopMetal2", 3063.8, 580.0],
    ["TopMetal2", 1.0, 640.0], ["TopMetal2", 3063.8, 640.0], ["TopMetal2", 1.0, 700.0],
    ["TopMetal2", 3063.8, 700.0], ["TopMetal2", 1.0, 760.0], ["TopMetal2", 3063.8, 760.0],
    ["TopMetal2", 1.0, 820.0], ["TopMetal2", 3063.8, 820.0], ["TopMetal2", 1.0, 880.0],
    ["TopMetal2", 3063.8, 880.0], ["TopMetal2", 1.0, 940.0], ["TopMetal2", 3063.8, 940.0],
    ["TopMetal2", 1.0, 1000.0], ["TopMetal2", 3063.8, 1000.0], ["TopMetal2", 1.0, 1060.0],
    ["TopMetal2", 3063.8, 1060.0], ["TopMetal2", 1.0, 1120.0], ["TopMetal2", 3063.8, 1120.0],
    ["TopMetal2", 1.0, 1180.0], ["TopMetal2", 3063.8, 1180.0], ["TopMetal2", 1.0, 1240.0],
    ["TopMetal2", 3063.8, 1240.0], ["TopMetal2", 1.0, 1300.0], ["TopMetal2", 3063.8, 1300.0],
    ["TopMetal2", 1.0, 1360.0], ["TopMetal2", 3063.8, 1360.0], ["TopMetal2", 1.0, 1420.0],
    ["TopMetal2", 3063.8, 1420.0], ["TopMetal2", 1.0, 1480.0], ["TopMetal2", 3063.8, 1480.0],
]
sources.VSS = [
    ["TopMetal2", 1.0, 10.0], ["TopMetal2", 3063.8, 10.0], ["TopMetal2", 1.0, 70.0],
    ["TopMetal2", 3063.8, 70.0], ["TopMetal2", 1.0, 130.0], ["TopMetal2", 3063.8, 130.0],
    ["TopMetal2", 1.0, 190.0], ["TopMetal2", 3063.8, 190.0], ["TopMetal2", 1.0, 250.0],
    ["TopMetal2", 3063.8, 250.0], ["TopMetal2", 1.0, 310.0], ["TopMetal2", 3063.8, 310.0],
    ["TopMetal2", 1.0, 370.0], ["TopMetal2", 3063.8, 370.0], ["TopMetal2", 1.0, 430.0],
    ["TopMetal2", 3063.8, 430.0], ["TopMetal2", 1.0, 490.0], ["TopMetal2", 3063.8, 490.0],
    ["TopMetal2", 1.0, 550.0], ["TopMetal2", 3063.8, 550.0], ["TopMetal2", 1.0, 610.0],
    ["TopMetal2", 3063.8, 610.0], ["TopMetal2", 1.0, 670.0], ["TopMetal2", 3063.8, 670.0],
    ["TopMetal2", 1.0, 730.0], ["TopMetal2", 3063.8, 730.0], ["TopMetal2", 1.0, 790.0],
    ["TopMetal2", 3063.8, 790.0], ["TopMetal2", 1.0, 850.0], ["TopMetal2", 3063.8, 850.0],
    ["TopMetal2", 1.0, 910.0], ["TopMetal2", 3063.8, 910.0], ["TopMetal2", 1.0, 970.0],
    ["TopMetal2", 3063.8, 970.0], ["TopMetal2", 1.0, 1030.0], ["TopMetal2", 3063.8, 1030.0],
    ["TopMetal2", 1.0, 1090.0], ["TopMetal2", 3063.8, 1090.0], ["TopMetal2", 1.0, 1150.0],
    ["TopMetal2", 3063.8, 1150.0], ["TopMetal2", 1.0, 1210.0], ["TopMetal2", 3063.8, 1210.0],
    ["TopMetal2", 1.0, 1270.0], ["TopMetal2", 3063.8, 1270.0], ["TopMetal2", 1.0, 1330.0],
    ["TopMetal2", 3063.8, 1330.0], ["TopMetal2", 1.0, 1390.0], ["TopMetal2", 3063.8, 1390.0],
    ["TopMetal2", 1.0, 1450.0], ["TopMetal2", 3063.8, 1450.0], ["TopMetal2", 1.0, 1510.0],
    ["TopMetal2", 3063.8, 1510.0],
]
