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

# ----------------------------------------------------------------------------
# Release 1.3's macro gate test: poppy, four-state, with the timing blocks of
# the kit's clock gate model (all of zero delay) on
# ----------------------------------------------------------------------------
# The run's file list follows with -f, and then GATE_TEST_SEED of one seed,
# which also hands the seed to the testbench to print.
GATE_TEST_SIM   := poppy sim --threads 1 --build-threads $(CHECK_THREADS) --top macro_gate_tb
GATE_TEST_SEED   = --seed $(1) +seed=$(1)
GATE_TEST_SEEDS := 1 2 3 4

# ----------------------------------------------------------------------------
# Power at the macro clock pins: openroad, which sign-off's power run uses
# and which reads the database of that run
# ----------------------------------------------------------------------------
MACRO_POWER_CMD := openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
