#!/bin/sh
# Simulator run for the project's own checks:
#   sim_run.sh rtl|netlist|netlist-random FILELIST TOP LOG
#   sim_run.sh sdf FILELIST TOP LOG SDF SCOPE min|max
set -u
usage() {
  echo "usage: $0 rtl|netlist|netlist-random FILELIST TOP LOG, or $0 sdf FILELIST TOP LOG SDF SCOPE min|max" >&2
  exit 2
}
[ $# -ge 4 ] || usage
kind=$1
filelist=$2
top=$3
log=$4
threads=${SIM_THREADS:-3}

case $kind in
  rtl)
    [ $# -eq 4 ] || usage
    options=""
    ;;
  # Gate level: zero delay, no timing checks, every register from X
  netlist)
    [ $# -eq 4 ] || usage
    options="-nospecify"
    ;;
  # The same, with every register of the cell models starting at a random value (seed 1), as
  # after power-up. The power of the idle block depends on the values that registers hold.
  netlist-random)
    [ $# -eq 4 ] || usage
    options="-nospecify -initreg random:1"
    ;;
  # Gate level with the SDF's delays. Timing checks only report, into LOG.checks, so that an
  # asynchronous input caught by a synchronizer does not turn the register unknown.
  sdf)
    [ $# -eq 7 ] || usage
    case $7 in min|max) ;; *) usage ;; esac
    [ -f "$5" ] || { echo "$0: no SDF $5" >&2; exit 2; }
    options="-sdf $7:$6=$5 +no_notifier -tchk_report $log.checks"
    ;;
  *) echo "$0: unknown kind $kind" >&2; exit 2 ;;
esac

poppy sim $options -f "$filelist" --top "$top" --threads "$threads" --seed 1 > "$log" 2>&1
status=$?
[ "$kind" = sdf ] || exit $status

# Every cell, path and wire of the SDF must have landed, or the run is partly zero delay
summary=$(grep '^\[sdf\]' "$log")
if [ -z "$summary" ] \
   || ! echo "$summary" | grep -q '(0 not found, 0 CELLTYPE mismatch)' \
   || ! echo "$summary" | grep -q ' 0 unresolved' \
   || ! echo "$summary" | grep -q 'parse errors 0' \
   || ! echo "$summary" | grep -Eq 'IOPATH ([0-9]+) \(\1 applied\)'; then
  echo "sim_run: the SDF did not annotate the whole netlist: ${summary:-no annotation summary}" >> "$log"
  exit 3
fi
violations=$(sed -n 's/^\[tchk\] .*: \([0-9]*\) violation.*/\1/p' "$log")
echo "sim_run: ${violations:-0} timing-check violations, listed in $log.checks" >> "$log"
exit $status
