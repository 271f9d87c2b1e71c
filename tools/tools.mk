# ============================================================================
# tools.mk : commands of the installed synthesis, layout and simulation tools
# ============================================================================

THREADS ?= 8

SYNTHESIZE        = gatesyn tools/synth.tcl
SYNTHESIZE_COLUMN = gatesyn tools/synth_column.tcl
LAYOUT            = laypnr -no_init -no_splash -threads $(THREADS) -exit
SIMULATE          = poppy sim
SIMULATE_GATES    = poppy sim -nospecify --threads 4 --build-threads 4
EQUIVALENCE       = eqcheck
