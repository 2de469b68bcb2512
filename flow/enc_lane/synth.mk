# enc_lane: synthesis

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/enc_lane.func.sdc
export SYNTH_HDL_FRONTEND = slang

ECHO_TAPS ?= 12
export VERILOG_TOP_PARAMS = ECHO_TAPS $(ECHO_TAPS)

# The stock FAx1/HAxp5 adder map and the ABC pass inside Yosys's synth give
# ripple-carry trees that miss the clock by more than repair recovers, so
# arithmetic goes to ABC alone, with the clock as its delay target.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export ABC_CLOCK_PERIOD_IN_PS = 937.5

SYNTH_HIERARCHICAL ?= 1
export SYNTH_HIERARCHICAL
export SYNTH_MINIMUM_KEEP_SIZE = 0
