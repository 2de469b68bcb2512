# enc_top: synthesis, with the lane and the register files as black boxes

export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# Kept hierarchy names the cells by module, and keeps the per-lane
# distribution registers apart although they hold the same bits
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
