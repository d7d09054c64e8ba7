# ==========================================================================
# checks_timing.mk : timer commands of the flat and utilization checks
# ==========================================================================

# The flat checks link both levels' netlists and parasitics in the
# router's timer, which takes OpenROAD's commands. It times the whole
# block in well under a minute a corner.
CHECK_TIMER          ?= $(PNR) -exit
CHECK_THREADS        ?= 4

# The partition's parasitics are spoiled by a plain Tcl script.
CHECK_TCLSH          ?= tclsh
