# Layout tool options

# Repair hold only where an end misses the margin
# Without the option, hold repair also pads ends that meet the margin by a little, with buffers that
# cost area and power and buy nothing at sign-off.
set hold_repair_options {-hold_missed_only}
