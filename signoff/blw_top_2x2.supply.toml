# ==========================================================================
# blw_top_2x2.supply.toml : supply points of the derivative, two by two
# ==========================================================================

# Supply: the chip's grid meets the top's TopMetal2 straps at the west and
# east edges, where they end.

# Supply points, written by scripts/power_sources.py from the top's grid
