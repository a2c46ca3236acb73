# Global route settings

# Release the reserve on the lower layers
# With the stock reserve, global routing left about 1,000 edges one track over,
# all horizontal and nearly all on M2, in two strips of slice registers at
# x = 138 and 196 um, between the macro rows. Freeing M4 and M6 cut that to 230,
# and less reserve on M2 changed nothing, because those edges fill with the
# registers' pin access. The router gets the lower layers whole, and keeps the
# reserve on M5 and M7, which stay under a fifth used.
set_global_routing_layer_adjustment M2-M4 0.0
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15

# Pass the hold repair policy to the repair after global routing
# The stock step calls the helper without arguments, so the policy that the
# tree step uses is added here.
if { [info procs stock_repair_timing_helper] == "" } {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper { args } {
    stock_repair_timing_helper {*}$args {*}$::env(PNR_HOLD_ARGS)
  }
}
