// ==============================================================
// aggregator.sv
// Percentile aggregator top level
// ==============================================================

module aggregator (
  // Clocks and resets. Each reset is sampled as data by its own
  // synchronizer and also clears the port enable asynchronously.
  input  logic         clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         tck,
  input  logic         trst_n,

  // JTAG
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // Row stream
  input  logic         s_rows_tvalid,
  output logic         s_rows_tready,
  input  logic [127:0] s_rows_tdata,
  input  logic [15:0]  s_rows_tkeep,
  input  logic         s_rows_tlast,
  input  logic         s_rows_tuser,

  // Result stream
  output logic         m_results_tvalid,
  input  logic         m_results_tready,
  output logic [63:0]  m_results_tdata,
  output logic [23:0]  m_results_tuser,
  output logic         m_results_tlast,

  // Register interface
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // Scan
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------
  logic test_mode;
  logic core_port_enable;
  logic core_rst_n;
  logic lite_port_enable;
  logic lite_sync_rst_n;

  reset_sync u_reset_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .port_enable (core_port_enable),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_reset_lite (
    .clk         (lite_clk),
    .rst_n       (lite_rst_n),
    .test_mode   (test_mode),
    .port_enable (lite_port_enable),
    .sync_rst_n  (lite_sync_rst_n)
  );

  // ------------------------------------------------------------
  // Row port
  // ------------------------------------------------------------
  logic        port_open;
  logic        pass_two_open;
  logic        batch_start;
  logic        pass_one_end;
  logic        pass_two_end;
  logic        protocol_error;
  logic        count_valid;
  logic        count_ready;
  logic [1:0]  count_present;
  logic [15:0] count_group0;
  logic [15:0] count_group1;
  logic [1:0]  count_continue;
  logic [1:0]  row_valid;
  logic [31:0] row_group;
  logic [63:0] row_key;

  row_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_enable    (core_port_enable),
    .s_rows_tvalid  (s_rows_tvalid),
    .s_rows_tready  (s_rows_tready),
    .s_rows_tdata   (s_rows_tdata),
    .s_rows_tkeep   (s_rows_tkeep),
    .s_rows_tlast   (s_rows_tlast),
    .s_rows_tuser   (s_rows_tuser),
    .port_open      (port_open),
    .pass_two_open  (pass_two_open),
    .batch_start    (batch_start),
    .pass_one_end   (pass_one_end),
    .pass_two_end   (pass_two_end),
    .protocol_error (protocol_error),
    .count_valid    (count_valid),
    .count_ready    (count_ready),
    .count_present  (count_present),
    .count_group0   (count_group0),
    .count_group1   (count_group1),
    .count_continue (count_continue),
    .row_valid      (row_valid),
    .row_group      (row_group),
    .row_key        (row_key)
  );

  // ------------------------------------------------------------
  // Hash counter
  // ------------------------------------------------------------
  logic         counter_idle;
  logic         counter_lost;
  logic [3:0]   counter_lost_rows;
  logic         lookup_valid;
  logic [15:0]  lookup_group;
  logic         lookup_done;
  logic         lookup_found;
  logic [10:0]  lookup_count0;
  logic [10:0]  lookup_count1;
  logic         lookup_continue;
  logic         read_start;
  logic         read_fast;
  logic [1:0]   read_round;
  logic [3:0]   read_valid;
  logic         read_ready;
  logic [63:0]  read_group;
  logic [43:0]  read_count0;
  logic [43:0]  read_count1;
  logic [3:0]   read_continue;
  logic [43:0]  read_entry;
  logic         read_end;
  logic [3:0]   read_settle;
  logic [43:0]  read_settle_entry;
  logic         bist_mode;
  logic [3:0]   counter_bist_ren;
  logic [23:0]  counter_bist_raddr;
  logic [3:0]   counter_bist_wen;
  logic [23:0]  counter_bist_waddr;
  logic [255:0] counter_bist_wdata;
  logic [255:0] counter_bist_rdata;

  hash_counter u_counter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .batch_start       (batch_start),
    .pass_one_end      (pass_one_end),
    .count_valid       (count_valid),
    .count_ready       (count_ready),
    .count_present     (count_present),
    .count_group0      (count_group0),
    .count_group1      (count_group1),
    .count_continue    (count_continue),
    .counter_idle      (counter_idle),
    .counter_lost      (counter_lost),
    .counter_lost_rows (counter_lost_rows),
    .lookup_valid      (lookup_valid),
    .lookup_group      (lookup_group),
    .lookup_done       (lookup_done),
    .lookup_found      (lookup_found),
    .lookup_count0     (lookup_count0),
    .lookup_count1     (lookup_count1),
    .lookup_continue   (lookup_continue),
    .read_start        (read_start),
    .read_fast         (read_fast),
    .read_round        (read_round),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_group        (read_group),
    .read_count0       (read_count0),
    .read_count1       (read_count1),
    .read_continue     (read_continue),
    .read_entry        (read_entry),
    .read_end          (read_end),
    .read_settle       (read_settle),
    .read_settle_entry (read_settle_entry),
    .bist_mode         (bist_mode),
    .bist_ren          (counter_bist_ren),
    .bist_raddr        (counter_bist_raddr),
    .bist_wen          (counter_bist_wen),
    .bist_waddr        (counter_bist_waddr),
    .bist_wdata        (counter_bist_wdata),
    .bist_rdata        (counter_bist_rdata)
  );

  // ------------------------------------------------------------
  // Planner and carry table
  // ------------------------------------------------------------
  logic        plan_start;
  logic        plan_done;
  logic        carry_read;
  logic [5:0]  carry_read_index;
  logic [27:0] carry_read_data;
  logic        carry_write;
  logic [5:0]  carry_write_index;
  logic [27:0] carry_write_data;
  logic        carry_commit;
  logic [6:0]  carry_commit_count;
  logic [39:0] carry_commit_lane_words;
  logic [6:0]  carry_count;
  logic [39:0] carry_lane_words;
  logic        plan_clear;
  logic [3:0]  plan_load;
  logic [63:0] plan_group;
  logic [43:0] plan_count0;
  logic [43:0] plan_count1;
  logic [3:0]  plan_carried;
  logic [43:0] plan_carry_count;
  logic [3:0]  plan_continue;
  logic [7:0]  plan_status;
  logic        unplaced_valid;
  logic        unplaced_ready;
  logic [15:0] unplaced_group;
  logic [9:0]  group_count;
  logic        table_clear;
  logic        carry_bist_req;
  logic        carry_bist_write;
  logic [5:0]  carry_bist_addr;
  logic [27:0] carry_bist_wdata;

  // STATUS takes UNPLACED and CARRY_FULL from the result beats, so the
  // planner's events are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic        unplaced_event;
  logic        carry_full_event;
  /* verilator lint_on UNUSEDSIGNAL */

  lane_planner u_planner (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .plan_start              (plan_start),
    .plan_done               (plan_done),
    .lookup_valid            (lookup_valid),
    .lookup_group            (lookup_group),
    .lookup_done             (lookup_done),
    .lookup_found            (lookup_found),
    .lookup_count0           (lookup_count0),
    .lookup_count1           (lookup_count1),
    .lookup_continue         (lookup_continue),
    .read_start              (read_start),
    .read_fast               (read_fast),
    .read_round              (read_round),
    .read_valid              (read_valid),
    .read_ready              (read_ready),
    .read_group              (read_group),
    .read_count0             (read_count0),
    .read_count1             (read_count1),
    .read_continue           (read_continue),
    .read_entry              (read_entry),
    .read_end                (read_end),
    .read_settle             (read_settle),
    .read_settle_entry       (read_settle_entry),
    .carry_read              (carry_read),
    .carry_read_index        (carry_read_index),
    .carry_read_data         (carry_read_data),
    .carry_write             (carry_write),
    .carry_write_index       (carry_write_index),
    .carry_write_data        (carry_write_data),
    .carry_commit            (carry_commit),
    .carry_commit_count      (carry_commit_count),
    .carry_commit_lane_words (carry_commit_lane_words),
    .carry_count             (carry_count),
    .carry_lane_words        (carry_lane_words),
    .plan_clear              (plan_clear),
    .plan_load               (plan_load),
    .plan_group              (plan_group),
    .plan_count0             (plan_count0),
    .plan_count1             (plan_count1),
    .plan_carried            (plan_carried),
    .plan_carry_count        (plan_carry_count),
    .plan_continue           (plan_continue),
    .plan_status             (plan_status),
    .unplaced_valid          (unplaced_valid),
    .unplaced_ready          (unplaced_ready),
    .unplaced_group          (unplaced_group),
    .group_count             (group_count),
    .unplaced_event          (unplaced_event),
    .carry_full_event        (carry_full_event)
  );

  // The carry table's read data is the wrapper's, which MBIST also reads
  carry_table u_carry (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .clear             (table_clear),
    .read              (carry_read),
    .read_index        (carry_read_index),
    .read_data         (carry_read_data),
    .write             (carry_write),
    .write_index       (carry_write_index),
    .write_data        (carry_write_data),
    .commit            (carry_commit),
    .commit_count      (carry_commit_count),
    .commit_lane_words (carry_commit_lane_words),
    .carry_count       (carry_count),
    .lane_words        (carry_lane_words),
    .bist_mode         (bist_mode),
    .bist_req          (carry_bist_req),
    .bist_write        (carry_bist_write),
    .bist_addr         (carry_bist_addr),
    .bist_wdata        (carry_bist_wdata)
  );

  // ------------------------------------------------------------
  // Pass-two broadcast
  // ------------------------------------------------------------
  logic [7:0]   lane_row_valid;
  logic [127:0] lane_row_group;
  logic [255:0] lane_row_key;
  logic [7:0]   lane_row_claim;
  logic [7:0]   link_row_claim;
  logic [7:0]   relay_row_claim;
  logic [1:0]   relay_rst_n;
  logic [1:0]   unclaimed;

  scatter_router u_scatter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .broadcast_rst_n ({{2{relay_rst_n[1]}}, {2{relay_rst_n[0]}}}),
    .in_valid        (row_valid),
    .in_group        (row_group),
    .in_key          (row_key),
    .lane_row_valid  (lane_row_valid),
    .lane_row_group  (lane_row_group),
    .lane_row_key    (lane_row_key),
    .lane_row_claim  (relay_row_claim),
    .unclaimed       (unclaimed)
  );

  // ------------------------------------------------------------
  // Relays
  // ------------------------------------------------------------
  // Every lane port passes two register stages on its way along the
  // band: a relay for each pair of lanes and a link above each lane.
  // The lane's reset takes the same two stages as its plan and
  // configuration. The row path takes none, and the MBIST fail records
  // only the link.
  logic         lane_clear;
  logic         plan_final;
  logic [63:0]  cfg_fraction;
  logic [2:0]   cfg_count;
  logic         bist_start;
  logic [1:0]   relay_plan_clear;
  logic [1:0]   relay_plan_final;
  logic [1:0]   relay_bist_start;
  logic [127:0] relay_cfg_fraction;
  logic [5:0]   relay_cfg_count;
  logic [3:0]   relay_plan_load;
  logic [63:0]  relay_plan_group;
  logic [43:0]  relay_plan_count0;
  logic [43:0]  relay_plan_count1;
  logic [3:0]   relay_plan_carried;
  logic [43:0]  relay_plan_carry_count;
  logic [3:0]   relay_plan_continue;
  logic [7:0]   relay_plan_status;
  logic [3:0]   link_bist_done;
  logic [19:0]  link_bist_fail;
  logic [151:0] link_bist_fail_addr;
  logic [3:0]   relay_bist_done;

  // The lane tables are also cleared when MBIST ends
  assign lane_clear = plan_clear || table_clear;

  link_relay u_relay_west (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .reset_out_n          (relay_rst_n[0]),
    .plan_clear           (lane_clear),
    .plan_final           (plan_final),
    .bist_start           (bist_start),
    .cfg_fraction         (cfg_fraction),
    .cfg_count            (cfg_count),
    .plan_clear_out       (relay_plan_clear[0]),
    .plan_final_out       (relay_plan_final[0]),
    .bist_start_out       (relay_bist_start[0]),
    .cfg_fraction_out     (relay_cfg_fraction[63:0]),
    .cfg_count_out        (relay_cfg_count[2:0]),
    .plan_load            (plan_load[1:0]),
    .plan_group           (plan_group[31:0]),
    .plan_count0          (plan_count0[21:0]),
    .plan_count1          (plan_count1[21:0]),
    .plan_carried         (plan_carried[1:0]),
    .plan_carry_count     (plan_carry_count[21:0]),
    .plan_continue        (plan_continue[1:0]),
    .plan_status          (plan_status[3:0]),
    .plan_load_out        (relay_plan_load[1:0]),
    .plan_group_out       (relay_plan_group[31:0]),
    .plan_count0_out      (relay_plan_count0[21:0]),
    .plan_count1_out      (relay_plan_count1[21:0]),
    .plan_carried_out     (relay_plan_carried[1:0]),
    .plan_carry_count_out (relay_plan_carry_count[21:0]),
    .plan_continue_out    (relay_plan_continue[1:0]),
    .plan_status_out      (relay_plan_status[3:0]),
    .row_claim            (link_row_claim[3:0]),
    .bist_done            (link_bist_done[1:0]),
    .row_claim_out        (relay_row_claim[3:0]),
    .bist_done_out        (relay_bist_done[1:0])
  );

  link_relay u_relay_east (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .reset_out_n          (relay_rst_n[1]),
    .plan_clear           (lane_clear),
    .plan_final           (plan_final),
    .bist_start           (bist_start),
    .cfg_fraction         (cfg_fraction),
    .cfg_count            (cfg_count),
    .plan_clear_out       (relay_plan_clear[1]),
    .plan_final_out       (relay_plan_final[1]),
    .bist_start_out       (relay_bist_start[1]),
    .cfg_fraction_out     (relay_cfg_fraction[127:64]),
    .cfg_count_out        (relay_cfg_count[5:3]),
    .plan_load            (plan_load[3:2]),
    .plan_group           (plan_group[63:32]),
    .plan_count0          (plan_count0[43:22]),
    .plan_count1          (plan_count1[43:22]),
    .plan_carried         (plan_carried[3:2]),
    .plan_carry_count     (plan_carry_count[43:22]),
    .plan_continue        (plan_continue[3:2]),
    .plan_status          (plan_status[7:4]),
    .plan_load_out        (relay_plan_load[3:2]),
    .plan_group_out       (relay_plan_group[63:32]),
    .plan_count0_out      (relay_plan_count0[43:22]),
    .plan_count1_out      (relay_plan_count1[43:22]),
    .plan_carried_out     (relay_plan_carried[3:2]),
    .plan_carry_count_out (relay_plan_carry_count[43:22]),
    .plan_continue_out    (relay_plan_continue[3:2]),
    .plan_status_out      (relay_plan_status[7:4]),
    .row_claim            (link_row_claim[7:4]),
    .bist_done            (link_bist_done[3:2]),
    .row_claim_out        (relay_row_claim[7:4]),
    .bist_done_out        (relay_bist_done[3:2])
  );

  // ------------------------------------------------------------
  // Lane links and lanes
  // ------------------------------------------------------------
  // The result chain runs from link 0 at the west end through each link
  // to the egress. Entry l of the chain arrays is the input of link l,
  // and entry 4 is the egress's input.
  logic [3:0]       lane_rst_n;
  logic [3:0]       lane_plan_clear;
  logic [3:0]       lane_plan_load;
  logic [63:0]      lane_plan_group;
  logic [43:0]      lane_plan_count0;
  logic [43:0]      lane_plan_count1;
  logic [3:0]       lane_plan_carried;
  logic [43:0]      lane_plan_carry_count;
  logic [3:0]       lane_plan_continue;
  logic [7:0]       lane_plan_status;
  logic [3:0]       lane_plan_final;
  logic [255:0]     lane_cfg_fraction;
  logic [11:0]      lane_cfg_count;
  logic [3:0]       lane_bist_start;
  logic [3:0]       lane_result_valid;
  logic [3:0]       lane_result_ready;
  logic [255:0]     lane_result_data;
  logic [87:0]      lane_result_user;
  logic [3:0]       lane_result_last;
  logic [3:0]       lane_idle;
  logic [3:0]       lane_bist_done;
  logic [19:0]      lane_bist_fail;
  logic [151:0]     lane_bist_fail_addr;
  logic [4:0]       chain_valid;
  logic [4:0]       chain_ready;
  logic [4:0][88:0] chain_beat;
  logic [4:0]       chain_idle;

  // Chains are stitched by the layout flow, which replaces these ties
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 8'h00;

  assign chain_valid[0] = 1'b0;
  assign chain_beat[0]  = '0;
  assign chain_idle[0]  = 1'b1;

  lane_link #(
    .LANE (0)
  ) u_link0 (
    .clk                 (clk),
    .reset_in_n          (relay_rst_n[0]),
    .lane_rst_n          (lane_rst_n[0]),
    .plan_clear_in       (relay_plan_clear[0]),
    .plan_load_in        (relay_plan_load[0]),
    .plan_group_in       (relay_plan_group[15:0]),
    .plan_count0_in      (relay_plan_count0[10:0]),
    .plan_count1_in      (relay_plan_count1[10:0]),
    .plan_carried_in     (relay_plan_carried[0]),
    .plan_carry_count_in (relay_plan_carry_count[10:0]),
    .plan_continue_in    (relay_plan_continue[0]),
    .plan_status_in      (relay_plan_status[1:0]),
    .plan_final_in       (relay_plan_final[0]),
    .cfg_fraction_in     (relay_cfg_fraction[63:0]),
    .cfg_count_in        (relay_cfg_count[2:0]),
    .bist_start_in       (relay_bist_start[0]),
    .plan_clear          (lane_plan_clear[0]),
    .plan_load           (lane_plan_load[0]),
    .plan_group          (lane_plan_group[15:0]),
    .plan_count0         (lane_plan_count0[10:0]),
    .plan_count1         (lane_plan_count1[10:0]),
    .plan_carried        (lane_plan_carried[0]),
    .plan_carry_count    (lane_plan_carry_count[10:0]),
    .plan_continue       (lane_plan_continue[0]),
    .plan_status         (lane_plan_status[1:0]),
    .plan_final          (lane_plan_final[0]),
    .cfg_fraction        (lane_cfg_fraction[63:0]),
    .cfg_count           (lane_cfg_count[2:0]),
    .bist_start          (lane_bist_start[0]),
    .row_claim           (lane_row_claim[1:0]),
    .bist_done           (lane_bist_done[0]),
    .bist_fail           (lane_bist_fail[4:0]),
    .bist_fail_addr      (lane_bist_fail_addr[37:0]),
    .row_claim_out       (link_row_claim[1:0]),
    .bist_done_out       (link_bist_done[0]),
    .bist_fail_out       (link_bist_fail[4:0]),
    .bist_fail_addr_out  (link_bist_fail_addr[37:0]),
    .result_valid        (lane_result_valid[0]),
    .result_ready        (lane_result_ready[0]),
    .result_data         (lane_result_data[63:0]),
    .result_user         (lane_result_user[21:0]),
    .result_last         (lane_result_last[0]),
    .lane_idle           (lane_idle[0]),
    .chain_in_valid      (chain_valid[0]),
    .chain_in_ready      (chain_ready[0]),
    .chain_in_beat       (chain_beat[0]),
    .chain_in_idle       (chain_idle[0]),
    .chain_out_valid     (chain_valid[1]),
    .chain_out_ready     (chain_ready[1]),
    .chain_out_beat      (chain_beat[1]),
    .chain_out_idle      (chain_idle[1])
  );

  lane u_lane0 (
    .clk              (clk),
    .rst_n            (lane_rst_n[0]),
    .row_valid        (lane_row_valid[1:0]),
    .row_group        (lane_row_group[31:0]),
    .row_key          (lane_row_key[63:0]),
    .row_claim        (lane_row_claim[1:0]),
    .plan_clear       (lane_plan_clear[0]),
    .plan_load        (lane_plan_load[0]),
    .plan_group       (lane_plan_group[15:0]),
    .plan_count0      (lane_plan_count0[10:0]),
    .plan_count1      (lane_plan_count1[10:0]),
    .plan_carried     (lane_plan_carried[0]),
    .plan_carry_count (lane_plan_carry_count[10:0]),
    .plan_continue    (lane_plan_continue[0]),
    .plan_status      (lane_plan_status[1:0]),
    .plan_final       (lane_plan_final[0]),
    .cfg_fraction     (lane_cfg_fraction[63:0]),
    .cfg_count        (lane_cfg_count[2:0]),
    .result_valid     (lane_result_valid[0]),
    .result_ready     (lane_result_ready[0]),
    .result_data      (lane_result_data[63:0]),
    .result_user      (lane_result_user[21:0]),
    .result_last      (lane_result_last[0]),
    .lane_idle        (lane_idle[0]),
    .bist_start       (lane_bist_start[0]),
    .bist_done        (lane_bist_done[0]),
    .bist_fail        (lane_bist_fail[4:0]),
    .bist_fail_addr   (lane_bist_fail_addr[37:0]),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (4'b0000),
    .scan_out         (lane_scan_out[3:0])
  );

  lane_link #(
    .LANE (1)
  ) u_link1 (
    .clk                 (clk),
    .reset_in_n          (relay_rst_n[0]),
    .lane_rst_n          (lane_rst_n[1]),
    .plan_clear_in       (relay_plan_clear[0]),
    .plan_load_in        (relay_plan_load[1]),
    .plan_group_in       (relay_plan_group[31:16]),
    .plan_count0_in      (relay_plan_count0[21:11]),
    .plan_count1_in      (relay_plan_count1[21:11]),
    .plan_carried_in     (relay_plan_carried[1]),
    .plan_carry_count_in (relay_plan_carry_count[21:11]),
    .plan_continue_in    (relay_plan_continue[1]),
    .plan_status_in      (relay_plan_status[3:2]),
    .plan_final_in       (relay_plan_final[0]),
    .cfg_fraction_in     (relay_cfg_fraction[63:0]),
    .cfg_count_in        (relay_cfg_count[2:0]),
    .bist_start_in       (relay_bist_start[0]),
    .plan_clear          (lane_plan_clear[1]),
    .plan_load           (lane_plan_load[1]),
    .plan_group          (lane_plan_group[31:16]),
    .plan_count0         (lane_plan_count0[21:11]),
    .plan_count1         (lane_plan_count1[21:11]),
    .plan_carried        (lane_plan_carried[1]),
    .plan_carry_count    (lane_plan_carry_count[21:11]),
    .plan_continue       (lane_plan_continue[1]),
    .plan_status         (lane_plan_status[3:2]),
    .plan_final          (lane_plan_final[1]),
    .cfg_fraction        (lane_cfg_fraction[127:64]),
    .cfg_count           (lane_cfg_count[5:3]),
    .bist_start          (lane_bist_start[1]),
    .row_claim           (lane_row_claim[3:2]),
    .bist_done           (lane_bist_done[1]),
    .bist_fail           (lane_bist_fail[9:5]),
    .bist_fail_addr      (lane_bist_fail_addr[75:38]),
    .row_claim_out       (link_row_claim[3:2]),
    .bist_done_out       (link_bist_done[1]),
    .bist_fail_out       (link_bist_fail[9:5]),
    .bist_fail_addr_out  (link_bist_fail_addr[75:38]),
    .result_valid        (lane_result_valid[1]),
    .result_ready        (lane_result_ready[1]),
    .result_data         (lane_result_data[127:64]),
    .result_user         (lane_result_user[43:22]),
    .result_last         (lane_result_last[1]),
    .lane_idle           (lane_idle[1]),
    .chain_in_valid      (chain_valid[1]),
    .chain_in_ready      (chain_ready[1]),
    .chain_in_beat       (chain_beat[1]),
    .chain_in_idle       (chain_idle[1]),
    .chain_out_valid     (chain_valid[2]),
    .chain_out_ready     (chain_ready[2]),
    .chain_out_beat      (chain_beat[2]),
    .chain_out_idle      (chain_idle[2])
  );

  lane u_lane1 (
    .clk              (clk),
    .rst_n            (lane_rst_n[1]),
    .row_valid        (lane_row_valid[3:2]),
    .row_group        (lane_row_group[63:32]),
    .row_key          (lane_row_key[127:64]),
    .row_claim        (lane_row_claim[3:2]),
    .plan_clear       (lane_plan_clear[1]),
    .plan_load        (lane_plan_load[1]),
    .plan_group       (lane_plan_group[31:16]),
    .plan_count0      (lane_plan_count0[21:11]),
    .plan_count1      (lane_plan_count1[21:11]),
    .plan_carried     (lane_plan_carried[1]),
    .plan_carry_count (lane_plan_carry_count[21:11]),
    .plan_continue    (lane_plan_continue[1]),
    .plan_status      (lane_plan_status[3:2]),
    .plan_final       (lane_plan_final[1]),
    .cfg_fraction     (lane_cfg_fraction[127:64]),
    .cfg_count        (lane_cfg_count[5:3]),
    .result_valid     (lane_result_valid[1]),
    .result_ready     (lane_result_ready[1]),
    .result_data      (lane_result_data[127:64]),
    .result_user      (lane_result_user[43:22]),
    .result_last      (lane_result_last[1]),
    .lane_idle        (lane_idle[1]),
    .bist_start       (lane_bist_start[1]),
    .bist_done        (lane_bist_done[1]),
    .bist_fail        (lane_bist_fail[9:5]),
    .bist_fail_addr   (lane_bist_fail_addr[75:38]),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (4'b0000),
    .scan_out         (lane_scan_out[7:4])
  );

  lane_link #(
    .LANE (2)
  ) u_link2 (
    .clk                 (clk),
    .reset_in_n          (relay_rst_n[1]),
    .lane_rst_n          (lane_rst_n[2]),
    .plan_clear_in       (relay_plan_clear[1]),
    .plan_load_in        (relay_plan_load[2]),
    .plan_group_in       (relay_plan_group[47:32]),
    .plan_count0_in      (relay_plan_count0[32:22]),
    .plan_count1_in      (relay_plan_count1[32:22]),
    .plan_carried_in     (relay_plan_carried[2]),
    .plan_carry_count_in (relay_plan_carry_count[32:22]),
    .plan_continue_in    (relay_plan_continue[2]),
    .plan_status_in      (relay_plan_status[5:4]),
    .plan_final_in       (relay_plan_final[1]),
    .cfg_fraction_in     (relay_cfg_fraction[127:64]),
    .cfg_count_in        (relay_cfg_count[5:3]),
    .bist_start_in       (relay_bist_start[1]),
    .plan_clear          (lane_plan_clear[2]),
    .plan_load           (lane_plan_load[2]),
    .plan_group          (lane_plan_group[47:32]),
    .plan_count0         (lane_plan_count0[32:22]),
    .plan_count1         (lane_plan_count1[32:22]),
    .plan_carried        (lane_plan_carried[2]),
    .plan_carry_count    (lane_plan_carry_count[32:22]),
    .plan_continue       (lane_plan_continue[2]),
    .plan_status         (lane_plan_status[5:4]),
    .plan_final          (lane_plan_final[2]),
    .cfg_fraction        (lane_cfg_fraction[191:128]),
    .cfg_count           (lane_cfg_count[8:6]),
    .bist_start          (lane_bist_start[2]),
    .row_claim           (lane_row_claim[5:4]),
    .bist_done           (lane_bist_done[2]),
    .bist_fail           (lane_bist_fail[14:10]),
    .bist_fail_addr      (lane_bist_fail_addr[113:76]),
    .row_claim_out       (link_row_claim[5:4]),
    .bist_done_out       (link_bist_done[2]),
    .bist_fail_out       (link_bist_fail[14:10]),
    .bist_fail_addr_out  (link_bist_fail_addr[113:76]),
    .result_valid        (lane_result_valid[2]),
    .result_ready        (lane_result_ready[2]),
    .result_data         (lane_result_data[191:128]),
    .result_user         (lane_result_user[65:44]),
    .result_last         (lane_result_last[2]),
    .lane_idle           (lane_idle[2]),
    .chain_in_valid      (chain_valid[2]),
    .chain_in_ready      (chain_ready[2]),
    .chain_in_beat       (chain_beat[2]),
    .chain_in_idle       (chain_idle[2]),
    .chain_out_valid     (chain_valid[3]),
    .chain_out_ready     (chain_ready[3]),
    .chain_out_beat      (chain_beat[3]),
    .chain_out_idle      (chain_idle[3])
  );

  lane u_lane2 (
    .clk              (clk),
    .rst_n            (lane_rst_n[2]),
    .row_valid        (lane_row_valid[5:4]),
    .row_group        (lane_row_group[95:64]),
    .row_key          (lane_row_key[191:128]),
    .row_claim        (lane_row_claim[5:4]),
    .plan_clear       (lane_plan_clear[2]),
    .plan_load        (lane_plan_load[2]),
    .plan_group       (lane_plan_group[47:32]),
    .plan_count0      (lane_plan_count0[32:22]),
    .plan_count1      (lane_plan_count1[32:22]),
    .plan_carried     (lane_plan_carried[2]),
    .plan_carry_count (lane_plan_carry_count[32:22]),
    .plan_continue    (lane_plan_continue[2]),
    .plan_status      (lane_plan_status[5:4]),
    .plan_final       (lane_plan_final[2]),
    .cfg_fraction     (lane_cfg_fraction[191:128]),
    .cfg_count        (lane_cfg_count[8:6]),
    .result_valid     (lane_result_valid[2]),
    .result_ready     (lane_result_ready[2]),
    .result_data      (lane_result_data[191:128]),
    .result_user      (lane_result_user[65:44]),
    .result_last      (lane_result_last[2]),
    .lane_idle        (lane_idle[2]),
    .bist_start       (lane_bist_start[2]),
    .bist_done        (lane_bist_done[2]),
    .bist_fail        (lane_bist_fail[14:10]),
    .bist_fail_addr   (lane_bist_fail_addr[113:76]),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (4'b0000),
    .scan_out         (lane_scan_out[11:8])
  );

  lane_link #(
    .LANE (3)
  ) u_link3 (
    .clk                 (clk),
    .reset_in_n          (relay_rst_n[1]),
    .lane_rst_n          (lane_rst_n[3]),
    .plan_clear_in       (relay_plan_clear[1]),
    .plan_load_in        (relay_plan_load[3]),
    .plan_group_in       (relay_plan_group[63:48]),
    .plan_count0_in      (relay_plan_count0[43:33]),
    .plan_count1_in      (relay_plan_count1[43:33]),
    .plan_carried_in     (relay_plan_carried[3]),
    .plan_carry_count_in (relay_plan_carry_count[43:33]),
    .plan_continue_in    (relay_plan_continue[3]),
    .plan_status_in      (relay_plan_status[7:6]),
    .plan_final_in       (relay_plan_final[1]),
    .cfg_fraction_in     (relay_cfg_fraction[127:64]),
    .cfg_count_in        (relay_cfg_count[5:3]),
    .bist_start_in       (relay_bist_start[1]),
    .plan_clear          (lane_plan_clear[3]),
    .plan_load           (lane_plan_load[3]),
    .plan_group          (lane_plan_group[63:48]),
    .plan_count0         (lane_plan_count0[43:33]),
    .plan_count1         (lane_plan_count1[43:33]),
    .plan_carried        (lane_plan_carried[3]),
    .plan_carry_count    (lane_plan_carry_count[43:33]),
    .plan_continue       (lane_plan_continue[3]),
    .plan_status         (lane_plan_status[7:6]),
    .plan_final          (lane_plan_final[3]),
    .cfg_fraction        (lane_cfg_fraction[255:192]),
    .cfg_count           (lane_cfg_count[11:9]),
    .bist_start          (lane_bist_start[3]),
    .row_claim           (lane_row_claim[7:6]),
    .bist_done           (lane_bist_done[3]),
    .bist_fail           (lane_bist_fail[19:15]),
    .bist_fail_addr      (lane_bist_fail_addr[151:114]),
    .row_claim_out       (link_row_claim[7:6]),
    .bist_done_out       (link_bist_done[3]),
    .bist_fail_out       (link_bist_fail[19:15]),
    .bist_fail_addr_out  (link_bist_fail_addr[151:114]),
    .result_valid        (lane_result_valid[3]),
    .result_ready        (lane_result_ready[3]),
    .result_data         (lane_result_data[255:192]),
    .result_user         (lane_result_user[87:66]),
    .result_last         (lane_result_last[3]),
    .lane_idle           (lane_idle[3]),
    .chain_in_valid      (chain_valid[3]),
    .chain_in_ready      (chain_ready[3]),
    .chain_in_beat       (chain_beat[3]),
    .chain_in_idle       (chain_idle[3]),
    .chain_out_valid     (chain_valid[4]),
    .chain_out_ready     (chain_ready[4]),
    .chain_out_beat      (chain_beat[4]),
    .chain_out_idle      (chain_idle[4])
  );

  lane u_lane3 (
    .clk              (clk),
    .rst_n            (lane_rst_n[3]),
    .row_valid        (lane_row_valid[7:6]),
    .row_group        (lane_row_group[127:96]),
    .row_key          (lane_row_key[255:192]),
    .row_claim        (lane_row_claim[7:6]),
    .plan_clear       (lane_plan_clear[3]),
    .plan_load        (lane_plan_load[3]),
    .plan_group       (lane_plan_group[63:48]),
    .plan_count0      (lane_plan_count0[43:33]),
    .plan_count1      (lane_plan_count1[43:33]),
    .plan_carried     (lane_plan_carried[3]),
    .plan_carry_count (lane_plan_carry_count[43:33]),
    .plan_continue    (lane_plan_continue[3]),
    .plan_status      (lane_plan_status[7:6]),
    .plan_final       (lane_plan_final[3]),
    .cfg_fraction     (lane_cfg_fraction[255:192]),
    .cfg_count        (lane_cfg_count[11:9]),
    .result_valid     (lane_result_valid[3]),
    .result_ready     (lane_result_ready[3]),
    .result_data      (lane_result_data[255:192]),
    .result_user      (lane_result_user[87:66]),
    .result_last      (lane_result_last[3]),
    .lane_idle        (lane_idle[3]),
    .bist_start       (lane_bist_start[3]),
    .bist_done        (lane_bist_done[3]),
    .bist_fail        (lane_bist_fail[19:15]),
    .bist_fail_addr   (lane_bist_fail_addr[151:114]),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (4'b0000),
    .scan_out         (lane_scan_out[15:12])
  );

  // ------------------------------------------------------------
  // Result port
  // ------------------------------------------------------------
  // The egress sits at the east end beside link 3 and takes the east
  // relay's reset. Its port has an enable of its own, because the core's
  // enable serves the row port at the middle of the north edge, too far
  // away for the result port's output budget.
  logic [2:0] result_count;
  logic [2:0] status_seen;
  logic       egress_idle;
  logic       result_port_enable;

  port_enable u_result_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (result_port_enable)
  );

  result_egress u_egress (
    .clk              (clk),
    .rst_n            (relay_rst_n[1]),
    .port_enable      (result_port_enable),
    .chain_valid      (chain_valid[4]),
    .chain_ready      (chain_ready[4]),
    .chain_beat       (chain_beat[4]),
    .chain_idle       (chain_idle[4]),
    .unplaced_valid   (unplaced_valid),
    .unplaced_ready   (unplaced_ready),
    .unplaced_group   (unplaced_group),
    .fraction_count   (result_count),
    .m_results_tvalid (m_results_tvalid),
    .m_results_tready (m_results_tready),
    .m_results_tdata  (m_results_tdata),
    .m_results_tuser  (m_results_tuser),
    .m_results_tlast  (m_results_tlast),
    .status_seen      (status_seen),
    .idle             (egress_idle)
  );

  // ------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------
  logic [2:0]  control_count;
  logic [31:0] fraction01;
  logic [31:0] fraction23;
  logic [4:0]  status_set;
  logic [2:0]  state;
  logic        batch_done;
  logic [3:0]  dropped_rows;

  // COUNTER_FULL, UNPLACED, CARRY_FULL, MISMATCH, PROTOCOL
  assign status_set = {protocol_error,
                       status_seen[2] || |unclaimed,
                       status_seen[1],
                       status_seen[0],
                       counter_lost};

  assign dropped_rows = 4'(unclaimed[0]) + 4'(unclaimed[1]) + counter_lost_rows;

  lite_registers u_registers (
    .lite_clk         (lite_clk),
    .lite_rst_n       (lite_sync_rst_n),
    .lite_port_enable (lite_port_enable),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .control_count    (control_count),
    .fraction01       (fraction01),
    .fraction23       (fraction23),
    .status_set       (status_set),
    .state            (state),
    .batch_done       (batch_done),
    .dropped_rows     (dropped_rows),
    .group_count      (group_count),
    .carry_count      (carry_count)
  );

  // ------------------------------------------------------------
  // TAP and MBIST
  // ------------------------------------------------------------
  logic         mbist_enable;
  logic         bist_pending;
  logic [1:0]   mbist_status;
  logic [224:0] mbist_record;

  jtag_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .mbist_enable (mbist_enable),
    .async_rst_n  (rst_n),
    .mbist_status (mbist_status),
    .mbist_record (mbist_record)
  );

  top_mbist u_mbist (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .bist_start          (bist_start),
    .bist_pending        (bist_pending),
    .bist_mode           (bist_mode),
    .counter_ren         (counter_bist_ren),
    .counter_raddr       (counter_bist_raddr),
    .counter_wen         (counter_bist_wen),
    .counter_waddr       (counter_bist_waddr),
    .counter_wdata       (counter_bist_wdata),
    .counter_rdata       (counter_bist_rdata),
    .carry_req           (carry_bist_req),
    .carry_write         (carry_bist_write),
    .carry_addr          (carry_bist_addr),
    .carry_wdata         (carry_bist_wdata),
    .carry_rdata         (carry_read_data),
    .lane_bist_done      (relay_bist_done),
    .lane_bist_fail      (link_bist_fail),
    .lane_bist_fail_addr (link_bist_fail_addr),
    .mbist_status        (mbist_status),
    .mbist_record        (mbist_record)
  );

  // ------------------------------------------------------------
  // Batch sequencer
  // ------------------------------------------------------------
  batch_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .async_rst_n   (rst_n),
    .batch_start   (batch_start),
    .pass_one_end  (pass_one_end),
    .pass_two_end  (pass_two_end),
    .port_open     (port_open),
    .pass_two_open (pass_two_open),
    .counter_idle  (counter_idle),
    .plan_start    (plan_start),
    .plan_done     (plan_done),
    .egress_idle   (egress_idle),
    .plan_final    (plan_final),
    .table_clear   (table_clear),
    .batch_done    (batch_done),
    .control_count (control_count),
    .fraction01    (fraction01),
    .fraction23    (fraction23),
    .cfg_fraction  (cfg_fraction),
    .cfg_count     (cfg_count),
    .result_count  (result_count),
    .mbist_enable  (mbist_enable),
    .bist_pending  (bist_pending),
    .bist_start    (bist_start),
    .state         (state)
  );

endmodule
