# ==========================================================================
# Makefile : build entry points of Listowel-BLW
# ==========================================================================

.DEFAULT_GOAL := place-pair

include tools/flow.mk
include flow/stages.mk
include flow/pair_backend.mk
include tools/checks.mk
include flow/top_backend.mk
include tb/bench.mk
include signoff/signoff.mk
include flow/power.mk
include flow/handoff.mk
include tests/spares.mk
include tests/aligner_checks.mk
include tests/aligner/aligner.mk
include tests/gate_model.mk
include tests/sram_model.mk
include tests/pair_table.mk
include tests/pair_mbist.mk
include tests/tag_tear.mk
include tests/capture.mk
