# REGISTERS OF ECO 1
# New: the drop count, its synchronizer and the core-side events in each lane, and the registers' event
# and counter flops. Changed: the read data and error flag of the acknowledge, whose next state now
# includes the skip-word counters. Every other register's next state is unchanged by the patch.
set new_registers {
  u_lane_rx*.drop_gray_q*
  u_lane_rx*.u_sync_drop_gray.*
  u_lane_rx*.drop_seen_q*
  u_lane_rx*.skip_dropped*
  u_lane_rx*.skip_repeated*
  u_csr.skip_events*
  u_csr.skip_count*
}

set changed_registers {
  u_csr.ack_rdata*
  u_csr.ack_error*
}
