# Router settings of its own, sourced by every layout stage after its design is read

# Repair takes on the ends within reach too when the worst end is not, so
# that one far scan or port path does not stop the repair of the rest.
set_opt_config -close_reachable 1
