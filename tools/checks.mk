# ==========================================================================
# checks.mk : simulator commands of the reset, scan and capture checks
# ==========================================================================

SIM_THREADS   ?= 3
SEED          ?= 1

# --------------------------------------------------------------------------
# Four-state simulation
# --------------------------------------------------------------------------
# $(1) is the file list, $(2) the top module, $(3) the log, $(4) the
# include folder, $(5) the defines and $(6) the plusargs. The kit's models
# run without their specify blocks, and FUNCTIONAL selects the SRAM's model
# without timing.
SIM           ?= poppy
SIM_VERSION    = $(shell $(SIM) --version 2>/dev/null | head -1)

four_state_sim = $(SIM) sim -f $(1) -nospecify +define+FUNCTIONAL $(addprefix +define+,$(5)) \
                     $(addprefix -I,$(4)) --top $(2) --seed $(SEED) --threads $(SIM_THREADS) \
                     $(6) > $(3) 2>&1

# --------------------------------------------------------------------------
# Two-state simulation of netlists
# --------------------------------------------------------------------------
# Build: $(1) is the file list, $(2) the top module, $(3) the build folder,
# $(4) the include folder and $(5) the defines. Run: $(1) is the build
# folder, $(2) the top module, $(3) the log and $(4) the plusargs. Every
# register starts at a random value.
VERILATOR     ?= verilator
VERILATOR_VERSION = $(shell $(VERILATOR) --version 2>/dev/null | head -1)

two_state_build = $(VERILATOR) --binary --timing --build-jobs $(SIM_THREADS) \
                      --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
                      -DFUNCTIONAL $(addprefix -D,$(5)) $(addprefix -I,$(4)) \
                      --top-module $(2) --Mdir $(3) -f $(1)

two_state_run   = $(1)/V$(2) +verilator+rand+reset+2 +verilator+seed+$(SEED) $(4) > $(3) 2>&1

# Cell models from Liberty: $(1) is the Liberty file and $(2) the model
# file. Cells given by a state table, such as the clock gates, are left out.
YOSYS         ?= yosys

liberty_models  = $(YOSYS) -q -p "read_liberty -ignore_miss_func $(1); write_verilog -noattr $(2)"

include tests/checks.mk
