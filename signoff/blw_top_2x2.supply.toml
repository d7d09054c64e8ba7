# ==========================================================================
# blw_top_2x2.supply.toml : supply points of the derivative, two by two
# ==========================================================================

# Supply: the chip's grid meets the top's TopMetal2 straps at the west and
# east edges, where they end.

# Supply points, written by scripts/power_sources.py from the top's grid
[power]
sources.VDD = [
    ["TopMetal2", 1.0, 26.0], ["TopMetal2", 1531.6, 26.0], ["TopMetal2", 1.0, 40.0],
    ["TopMetal2", 1531.6, 40.0], ["TopMetal2", 1.0, 100.0], ["TopMetal2", 1531.6, 100.0],
    ["TopMetal2", 1.0, 160.0], ["TopMetal2", 1531.6, 160.0], ["TopMetal2", 1.0, 220.0],
    ["TopMetal2", 1531.6, 220.0], ["TopMetal2", 1.0, 280.0], ["TopMetal2", 1531.6, 280.0],
    ["TopMetal2", 1.0, 340.0], ["TopMetal2", 1531.6, 340.0], ["TopMetal2", 1.0, 400.0],
    ["TopMetal2", 1531.6, 400.0], ["TopMetal2", 1.0, 460.0], ["TopMetal2", 1531.6, 460.0],
    ["TopMetal2", 1.0, 520.0], ["TopMetal2", 1531.6, 520.0], ["TopMetal2", 1.0, 580.0],
    ["TopMetal2", 1531.6, 580.0], ["TopMetal2", 1.0, 640.0], ["TopMetal2", 1531.6, 640.0],
    ["TopMetal2", 1.0, 700.0], ["TopMetal2", 1531.6, 700.0], ["TopMetal2", 1.0, 760.0],
    ["TopMetal2", 1531.6, 760.0], ["TopMetal2", 1.0, 820.0], ["TopMetal2", 1531.6, 820.0],
    ["TopMetal2", 1.0, 880.0], ["TopMetal2", 1531.6, 880.0], ["TopMetal2", 1.0, 940.0],
    ["TopMetal2", 1531.6, 940.0], ["TopMetal2", 1.0, 1000.0], ["TopMetal2", 1531.6, 1000.0],
    ["TopMetal2", 1.0, 1060.0], ["TopMetal2", 1531.6, 1060.0], ["TopMetal2", 1.0, 1120.0],
    ["TopMetal2", 1531.6, 1120.0], ["TopMetal2", 1.0, 1180.0], ["TopMetal2", 1531.6, 1180.0],
    ["TopMetal2", 1.0, 1240.0], ["TopMetal2", 1531.6, 1240.0], ["TopMetal2", 1.0, 1300.0],
    ["TopMetal2", 1531.6, 1300.0], ["TopMetal2", 1.0, 1360.0], ["TopMetal2", 1531.6, 1360.0],
    ["TopMetal2", 1.0, 1420.0], ["TopMetal2", 1531.6, 1420.0], ["TopMetal2", 1.0, 1480.0],
    ["TopMetal2", 1531.6, 1480.0], ["TopMetal2", 1.0, 1540.0], ["TopMetal2", 1531.6, 1540.0],
    ["TopMetal2", 1.0, 1600.0], ["TopMetal2", 1531.6, 1600.0], ["TopMetal2", 1.0, 1660.0],
    ["TopMetal2", 1531.6, 1660.0], ["TopMetal2", 1.0, 1720.0], ["TopMetal2", 1531.6, 1720.0],
    ["TopMetal2", 1.0, 1780.0], ["TopMetal2", 1531.6, 1780.0], ["TopMetal2", 1.0, 1840.0],
    ["TopMetal2", 1531.6, 1840.0], ["TopMetal2", 1.0, 1900.0], ["TopMetal2", 1531.6, 1900.0],
    ["TopMetal2", 1.0, 1960.0], ["TopMetal2", 1531.6, 1960.0], ["TopMetal2", 1.0, 2020.0],
    ["TopMetal2", 1531.6, 2020.0], ["TopMetal2", 1.0, 2080.0], ["TopMetal2", 1531.6, 2080.0],
    ["TopMetal2", 1.0, 2140.0], ["TopMetal2", 1531.6, 2140.0], ["TopMetal2", 1.0, 2200.0],
    ["TopMetal2", 1531.6, 2200.0], ["TopMetal2", 1.0, 2260.0], ["TopMetal2", 1531.6, 2260.0],
    ["TopMetal2", 1.0, 2320.0], ["TopMetal2", 1531.6, 2320.0], ["TopMetal2", 1.0, 2380.0],
    ["TopMetal2", 1531.6, 2380.0], ["TopMetal2", 1.0, 2440.0], ["TopMetal2", 1531.6, 2440.0],
    ["TopMetal2", 1.0, 2500.0], ["TopMetal2", 1531.6, 2500.0], ["TopMetal2", 1.0, 2560.0],
    ["TopMetal2", 1531.6, 2560.0], ["TopMetal2", 1.0, 2620.0], ["TopMetal2", 1531.6, 2620.0],
    ["TopMetal2", 1.0, 2680.0], ["TopMetal2", 1531.6, 2680.0], ["TopMetal2", 1.0, 2740.0],
    ["TopMetal2", 1531.6, 2740.0], ["TopMetal2", 1.0, 2800.0], ["TopMetal2", 1531.6, 2800.0],
    ["TopMetal2", 1.0, 2860.0], ["TopMetal2", 1531.6, 2860.0], ["TopMetal2", 1.0, 2920.0],
    ["TopMetal2", 1531.6, 2920.0], ["TopMetal2", 1.0, 2980.0], ["TopMetal2", 1531.6, 2980.0],
    ["TopMetal2", 1.0, 3040.0], ["TopMetal2", 1531.6, 3040.0], ["TopMetal2", 1.0, 3100.0],
    ["TopMetal2", 1531.6, 3100.0],
]
sources.VSS = [
    ["TopMetal2", 1.0, 10.0], ["TopMetal2", 1531.6, 10.0], ["TopMetal2", 1.0, 70.0],
    ["TopMetal2", 1531.6, 70.0], ["TopMetal2", 1.0, 130.0], ["TopMetal2", 1531.6, 130.0],
    ["TopMetal2", 1.0, 190.0], ["TopMetal2", 1531.6, 190.0], ["TopMetal2", 1.0, 250.0],
    ["TopMetal2", 1531.6, 250.0], ["TopMetal2", 1.0, 310.0], ["TopMetal2", 1531.6, 310.0],
    ["TopMetal2", 1.0, 370.0], ["TopMetal2", 1531.6, 370.0], ["TopMetal2", 1.0, 430.0],
    ["TopMetal2", 1531.6, 430.0], ["TopMetal2", 1.0, 490.0], ["TopMetal2", 1531.6, 490.0],
    ["TopMetal2", 1.0, 550.0], ["TopMetal2", 1531.6, 550.0], ["TopMetal2", 1.0, 610.0],
    ["TopMetal2", 1531.6, 610.0], ["TopMetal2", 1.0, 670.0], ["TopMetal2", 1531.6, 670.0],
    ["TopMetal2", 1.0, 730.0], ["TopMetal2", 1531.6, 730.0], ["TopMetal2", 1.0, 790.0],
    ["TopMetal2", 1531.6, 790.0], ["TopMetal2", 1.0, 850.0], ["TopMetal2", 1531.6, 850.0],
    ["TopMetal2", 1.0, 910.0], ["TopMetal2", 1531.6, 910.0], ["TopMetal2", 1.0, 970.0],
    ["TopMetal2", 1531.6, 970.0], ["TopMetal2", 1.0, 1030.0], ["TopMetal2", 1531.6, 1030.0],
    ["TopMetal2", 1.0, 1090.0], ["TopMetal2", 1531.6, 1090.0], ["TopMetal2", 1.0, 1150.0],
    ["TopMetal2", 1531.6, 1150.0], ["TopMetal2", 1.0, 1210.0], ["TopMetal2", 1531.6, 1210.0],
    ["TopMetal2", 1.0, 1270.0], ["TopMetal2", 1531.6, 1270.0], ["TopMetal2", 1.0, 1330.0],
    ["TopMetal2", 1531.6, 1330.0], ["TopMetal2", 1.0, 1390.0], ["TopMetal2", 1531.6, 1390.0],
    ["TopMetal2", 1.0, 1450.0], ["TopMetal2", 1531.6, 1450.0], ["TopMetal2", 1.0, 1510.0],
    ["TopMetal2", 1531.6, 1510.0], ["TopMetal2", 1.0, 1570.0], ["TopMetal2", 1531.6, 1570.0],
    ["TopMetal2", 1.0, 1630.0], ["TopMetal2", 1531.6, 1630.0], ["TopMetal2", 1.0, 1690.0],
    ["TopMetal2", 1531.6, 1690.0], ["TopMetal2", 1.0, 1750.0], ["TopMetal2", 1531.6, 1750.0],
    ["TopMetal2", 1.0, 1810.0], ["TopMetal2", 1531.6, 1810.0], ["TopMetal2", 1.0, 1870.0],
    ["TopMetal2", 1531.6, 1870.0], ["TopMetal2", 1.0, 1930.0], ["TopMetal2", 1531.6, 1930.0],
    ["TopMetal2", 1.0, 1990.0], ["TopMetal2", 1531.6, 1990.0], ["TopMetal2", 1.0, 2050.0],
    ["TopMetal2", 1531.6, 2050.0], ["TopMetal2", 1.0, 2110.0], ["TopMetal2", 1531.6, 2110.0],
    ["TopMetal2", 1.0, 2170.0], ["TopMetal2", 1531.6, 2170.0], ["TopMetal2", 1.0, 2230.0],
    ["TopMetal2", 1531.6, 2230.0], ["TopMetal2", 1.0, 2290.0], ["TopMetal2", 1531.6, 2290.0],
    ["TopMetal2", 1.0, 2350.0], ["TopMetal2", 1531.6, 2350.0], ["TopMetal2", 1.0, 2410.0],
    ["TopMetal2", 1531.6, 2410.0], ["TopMetal2", 1.0, 2470.0], ["TopMetal2", 1531.6, 2470.0],
    ["TopMetal2", 1.0, 2530.0], ["TopMetal2", 1531.6, 2530.0], ["TopMetal2", 1.0, 2590.0],
    ["TopMetal2", 1531.6, 2590.0], ["TopMetal2", 1.0, 2650.0], ["TopMetal2", 1531.6, 2650.0],
    ["TopMetal2", 1.0, 2710.0], ["TopMetal2", 1531.6, 2710.0], ["TopMetal2", 1.0, 2770.0],
    ["TopMetal2", 1531.6, 2770.0], ["TopMetal2", 1.0, 2830.0], ["TopMetal2", 1531.6, 2830.0],
    ["TopMetal2", 1.0, 2890.0], ["TopMetal2", 1531.6, 2890.0], ["TopMetal2", 1.0, 2950.0],
    ["TopMetal2", 1531.6, 2950.0], ["TopMetal2", 1.0, 3010.0], ["TopMetal2", 1531.6, 3010.0],
    ["TopMetal2", 1.0, 3070.0], ["TopMetal2", 1531.6, 3070.0],
]
