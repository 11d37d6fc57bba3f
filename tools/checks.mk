# ----------------------------------------------------------------------------
# checks.mk  Tool commands of the project's own checks
# ----------------------------------------------------------------------------

# Four threads, beside two layout runs of eight on the shared machine
CHECK_THREADS    := 4

# ----------------------------------------------------------------------------
# Clock tree timing: openroad, which reads the DEF that laypnr writes
# ----------------------------------------------------------------------------
CHECK_TIMING_CMD := openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

# ----------------------------------------------------------------------------
# Scan shift and reset runs: poppy, four-state, timing blocks off
# ----------------------------------------------------------------------------
CHECK_SIM_CMD    := poppy sim -nospecify --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_SCAN_SIM   := $(CHECK_SIM_CMD) --top scan_shift_tb
CHECK_RESET_SIM  := $(CHECK_SIM_CMD) --top reset_x_tb

# ----------------------------------------------------------------------------
# Timing model correlation: laypnr, timing only
# ----------------------------------------------------------------------------
MODEL_TIMING_CMD := laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)
