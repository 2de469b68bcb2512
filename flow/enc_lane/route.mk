# enc_lane: routing and finish

# Global route repairs design and timing, setup and hold, with the margins
# of the tree stage
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
