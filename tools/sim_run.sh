#!/bin/sh
# Simulator run for the project's own checks: sim_run.sh rtl|netlist FILELIST TOP LOG
set -u
if [ $# -ne 4 ]; then
  echo "usage: $0 rtl|netlist FILELIST TOP LOG" >&2
  exit 2
fi
kind=$1
filelist=$2
top=$3
log=$4
threads=${SIM_THREADS:-3}

case $kind in
  rtl) options="" ;;
  # Gate level: zero delay, no timing checks, every register from X
  netlist) options="-nospecify" ;;
  *) echo "$0: unknown kind $kind" >&2; exit 2 ;;
esac

poppy sim $options -f "$filelist" --top "$top" --threads "$threads" --seed 1 > "$log" 2>&1
