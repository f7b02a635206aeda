# Layout tool hooks, sourced by the layout scripts that call them

# Hold repair of the ECO stages. laypnr pads endpoints that already meet the
# margin ("meet hold too narrowly for coupling and variation", RSZ-9495) unless
# told otherwise. On the release database that padding added 47 buffers and
# 181 resizes a run that the sign-off does not need (its hold slack stays at
# 8.2 ps or more without them), and it does not settle from run to run.
# -hold_missed_only keeps the 5 ps margin as the aim for real misses and pads
# nothing else.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
