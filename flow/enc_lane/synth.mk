# enc_lane: synthesis

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/enc_lane.func.sdc
export SYNTH_HDL_FRONTEND = slang

ECHO_TAPS ?= 8
export VERILOG_TOP_PARAMS = ECHO_TAPS $(ECHO_TAPS)

# The stock FAx1/HAxp5 adder map and the ABC pass inside Yosys's synth give
# ripple-carry trees that miss the clock by more than repair recovers, so
# arithmetic goes to ABC alone, with the clock as its delay target.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# Flat, so that constants and equal registers merge across module ports:
# 22 % less area than hierarchical synthesis on the same RTL.
SYNTH_HIERARCHICAL ?= 0
export SYNTH_HIERARCHICAL
