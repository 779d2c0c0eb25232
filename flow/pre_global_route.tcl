# ------------------------------------------------------------------------
# pre_global_route.tcl  Bounded timing repair after global routing
# ------------------------------------------------------------------------

# The flow's repair after global routing has no iteration limit, and with
# the critical adders far over it loops for an hour. Its helper is wrapped
# once with the same bound as the repairs before it.
if {[info commands erne_flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper erne_flow_repair_timing_helper
  proc repair_timing_helper {args} {
    erne_flow_repair_timing_helper -max_iterations $::env(ERNE_REPAIR_ITERATIONS) {*}$args
  }
}
