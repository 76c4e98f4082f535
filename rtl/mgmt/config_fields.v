// Splits a partition's settings copy into its named fields.

module config_fields #(
  parameter CONFIG_BITS = 437
) (
  input  [CONFIG_BITS-1:0] config_word,
  output                   enable,
  output            [15:0] partition_id,
  output            [31:0] interval_cycles,
  output            [31:0] gap_timeout,
  output             [8:0] max_msgs,
  output            [31:0] bid_base,
  output            [31:0] ask_base,
  output            [31:0] in_group_a,
  output            [31:0] in_group_b,
  output            [15:0] in_udp_port,
  output            [31:0] out_group,
  output            [15:0] out_udp_port,
  output            [31:0] out_src_ip,
  output            [47:0] out_src_mac,
  output            [31:0] heartbeat_cycles,
  output            [17:0] occ_threshold,
  output             [6:0] stash_threshold,
  output            [17:0] pending_cap
);

  assign {enable, partition_id, interval_cycles, gap_timeout, max_msgs, bid_base, ask_base,
          in_group_a, in_group_b, in_udp_port, out_group, out_udp_port, out_src_ip,
          out_src_mac, heartbeat_cycles, occ_threshold, stash_threshold, pending_cap} = config_word;

endmodule
