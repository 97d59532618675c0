`timescale 1ns / 1ps

module eisack_index_check #(
  parameter string READ = "",
  parameter int ENTRIES = 12
) (
  input logic       clock,
  input logic       reset_n,
  input logic       used,           // guard of the read
  input logic [3:0] index
);

  // In a four-state run an unknown index under a true guard fails too, as the comparison is then unknown.
  assert property (@(posedge clock) disable iff (!reset_n) used |-> index < 4'(ENTRIES))
    else $error("%s read at index %0d, outside 0 to %0d", READ, $sampled(index), ENTRIES - 1);

endmodule

// POINTER ENGINE
// The guard in the same expression skips the read for the AU-4 paths, so read_path - 4 is always 0 to 11
// while it holds. The check records that and catches a later change to either.
bind rx_pointer eisack_index_check #(.READ("held[read_path - 4]")) u_held_index (
  .clock  (clock),
  .reset_n(reset_n),
  .used   (read_path >= 4'd4),
  .index  (read_path - 4'd4)
);

// DEMAPPER
// Both reads of a lane take column_tributary[lane] and count only for a container byte of that lane. The
// carrier and column terms that narrow the use further are left out, so the check is the stricter one.
bind rx_demap eisack_index_check #(.READ("structure_e3 and control_majority, lane 0")) u_lane_0_index (
  .clock  (clock),
  .reset_n(reset_n),
  .used   (column_byte[0]),
  .index  (column_tributary[0])
);

bind rx_demap eisack_index_check #(.READ("structure_e3 and control_majority, lane 1")) u_lane_1_index (
  .clock  (clock),
  .reset_n(reset_n),
  .used   (column_byte[1]),
  .index  (column_tributary[1])
);

// TRANSMIT LANE
// The low ring is selected for TX_POINTER and TX_EVENTS only when the path is a TU-3 or STS-1.
bind tx_lane eisack_index_check #(.READ("low_entries[read_low_index]")) u_low_index (
  .clock  (clock),
  .reset_n(reset_n),
  .used   (!read_high),
  .index  (read_low_index)
);
