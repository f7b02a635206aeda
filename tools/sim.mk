# Simulator for the project's own checks, included by scripts/checks.mk

SIM ?= tools/sim_run.sh
SIM_THREADS ?= 3
export SIM_THREADS
