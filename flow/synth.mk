# Synthesis settings
export CORNER             = WC
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE     =
export SYNTH_ARGS         ?= -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
