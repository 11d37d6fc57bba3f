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

# ----------------------------------------------------------------------------
# Seeds of the derivative's bench: poppy's Verilator front end, built once
# ----------------------------------------------------------------------------
# The build runs in its own folder, which then holds the binary.
BENCH_SEEDS_SIM    := poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                      -j $(CHECK_THREADS) --top-module verdict_engine_tb --Mdir obj -o bench
BENCH_SEEDS_BINARY := obj/bench
