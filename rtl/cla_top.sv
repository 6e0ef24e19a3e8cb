// ===========================================================================
// cla_top.sv  Top level of the convolution line accumulator
// ===========================================================================

module cla_top (
  input  logic          lnk_valid,
  output logic          lnk_ready,
  input  logic [4607:0] lnk_data,
  input  logic [10:0]   lnk_row,
  input  logic [5:0]    lnk_pass,

  output logic          drn_valid,
  input  logic          drn_ready,
  output logic [1023:0] drn_data,
  output logic [10:0]   drn_row,
  output logic [6:0]    drn_col,
  output logic          drn_half,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic [2:0]    s_axi_awprot,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  input  logic [2:0]    s_axi_arprot,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          irq,

  input  logic          clk,
  input  logic          aclk,
  input  logic          rst_n,
  input  logic          aresetn,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  localparam int PARTS    = 4;
  localparam int CAPACITY = 129;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic             core_reset_n;
  logic             axi_reset_n;
  (* keep = "true" *) logic [PARTS-1:0] part_reset_n;

  cla_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  cla_reset_sync u_axi_reset_sync (
    .clk         (aclk),
    .reset_n_in  (aresetn),
    .test_mode   (test_mode),
    .reset_n_out (axi_reset_n)
  );

  // One copy per partition, placed next to its south pins
  always_ff @(posedge clk) begin
    part_reset_n <= {PARTS{core_reset_n}};
  end

  // ---------------------------------------------------------------------------
  // Link control
  // ---------------------------------------------------------------------------

  logic             permit_return;
  logic [PARTS-1:0] lnk_beat;
  logic             link_accept;
  logic [10:0]      link_row;
  logic [5:0]       link_pass;
  logic             link_valid;

  cla_link_ctrl #(
    .PARTS (PARTS)
  ) u_link_ctrl (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .lnk_valid   (lnk_valid),
    .lnk_ready   (lnk_ready),
    .lnk_row     (lnk_row),
    .lnk_pass    (lnk_pass),
    .permit      (permit_return),
    .lnk_beat    (lnk_beat),
    .accept      (link_accept),
    .accept_row  (link_row),
    .accept_pass (link_pass),
    .valid_level (link_valid)
  );

  // ---------------------------------------------------------------------------
  // Central channel
  // ---------------------------------------------------------------------------

  // Two stages down to the sequencer, one back up to the link control
  logic [2:1]        channel_accept;
  logic [2:1][10:0]  channel_row;
  logic [2:1][5:0]   channel_pass;
  logic [2:1]        channel_valid;
  logic              permit;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      channel_accept <= '0;
      channel_valid  <= '0;
      permit_return  <= 1'b0;
    end else begin
      channel_accept <= {channel_accept[1], link_accept};
      channel_valid  <= {channel_valid[1], link_valid};
      permit_return  <= permit;
    end
  end

  always_ff @(posedge clk) begin
    channel_row  <= {channel_row[1], link_row};
    channel_pass <= {channel_pass[1], link_pass};
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        enable;
  logic [10:0] layer_h_m1;
  logic [5:0]  layer_p_m1;
  logic [31:0] status;
  logic [1:0]  irq_status;
  logic [15:0] tag_errors;
  logic [31:0] layers_done;
  logic        irq_clear;
  logic [1:0]  irq_clear_mask;
  logic        tag_clear;

  cla_axi_regs u_axi_regs (
    .aclk           (aclk),
    .reset_n        (axi_reset_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .status         (status),
    .irq_status     (irq_status),
    .tag_errors     (tag_errors),
    .layers_done    (layers_done),
    .enable         (enable),
    .layer_h_m1     (layer_h_m1),
    .layer_p_m1     (layer_p_m1),
    .irq_clear      (irq_clear),
    .irq_clear_mask (irq_clear_mask),
    .tag_clear      (tag_clear)
  );

  logic        layer_done;
  logic        tag_error;
  logic        layer_open;
  logic        asleep;
  logic        drain_busy;
  logic [10:0] row;

  cla_core_regs u_core_regs (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .layer_done     (layer_done),
    .tag_error      (tag_error),
    .layer_open     (layer_open),
    .asleep         (asleep),
    .drain_busy     (drain_busy),
    .row            (row),
    .irq_clear      (irq_clear),
    .irq_clear_mask (irq_clear_mask),
    .tag_clear      (tag_clear),
    .status         (status),
    .irq_status     (irq_status),
    .tag_errors     (tag_errors),
    .layers_done    (layers_done)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [PARTS-1:0]       seq_clk_en;
  logic                   fifo_clk_en;
  logic [PARTS-1:0]       seq_plan_load;
  logic [PARTS-1:0][11:0] seq_plan;
  logic [PARTS-1:0]       drn_rd_en;
  logic [PARTS-1:0][1:0]  drn_rd_buf;
  logic [PARTS-1:0][6:0]  drn_rd_col;
  logic [PARTS-1:0]       drn_rd_half;
  logic                   take;
  logic                   arrive;
  logic                   start_valid;
  logic [7:0]             start_mark;
  logic                   start_pair;
  logic                   start_last;
  logic [10:0]            start_row;
  logic [10:0]            start_row_second;
  logic                   ring_busy;

  cla_sequencer #(
    .PARTS    (PARTS),
    .CAPACITY (CAPACITY)
  ) u_sequencer (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .seen_accept      (channel_accept[2]),
    .seen_row         (channel_row[2]),
    .seen_pass        (channel_pass[2]),
    .seen_valid       (channel_valid[2]),
    .enable           (enable),
    .layer_h_m1       (layer_h_m1),
    .layer_p_m1       (layer_p_m1),
    .take             (take),
    .ring_busy        (ring_busy),
    .permit           (permit),
    .seq_clk_en       (seq_clk_en),
    .fifo_clk_en      (fifo_clk_en),
    .seq_plan_load    (seq_plan_load),
    .seq_plan         (seq_plan),
    .drn_rd_en        (drn_rd_en),
    .drn_rd_buf       (drn_rd_buf),
    .drn_rd_col       (drn_rd_col),
    .drn_rd_half      (drn_rd_half),
    .arrive           (arrive),
    .start_valid      (start_valid),
    .start_mark       (start_mark),
    .start_pair       (start_pair),
    .start_last       (start_last),
    .start_row        (start_row),
    .start_row_second (start_row_second),
    .tag_error        (tag_error),
    .layer_open       (layer_open),
    .asleep           (asleep),
    .drain_busy       (drain_busy),
    .row              (row)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  logic [PARTS*256-1:0] part_data;

  cla_part u_part0 (
    .lnk_data      (lnk_data[1152*0 +: 1152]),
    .lnk_beat      (lnk_beat[0]),
    .clk           (clk),
    .rst_n         (part_reset_n[0]),
    .seq_clk_en    (seq_clk_en[0]),
    .seq_plan_load (seq_plan_load[0]),
    .seq_plan      (seq_plan[0]),
    .drn_rd_en     (drn_rd_en[0]),
    .drn_rd_buf    (drn_rd_buf[0]),
    .drn_rd_col    (drn_rd_col[0]),
    .drn_rd_half   (drn_rd_half[0]),
    .drn_data      (part_data[256*0 +: 256]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8*0 +: 8]),
    .scan_out      (scan_out[8*0 +: 8])
  );

  cla_part u_part1 (
    .lnk_data      (lnk_data[1152*1 +: 1152]),
    .lnk_beat      (lnk_beat[1]),
    .clk           (clk),
    .rst_n         (part_reset_n[1]),
    .seq_clk_en    (seq_clk_en[1]),
    .seq_plan_load (seq_plan_load[1]),
    .seq_plan      (seq_plan[1]),
    .drn_rd_en     (drn_rd_en[1]),
    .drn_rd_buf    (drn_rd_buf[1]),
    .drn_rd_col    (drn_rd_col[1]),
    .drn_rd_half   (drn_rd_half[1]),
    .drn_data      (part_data[256*1 +: 256]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8*1 +: 8]),
    .scan_out      (scan_out[8*1 +: 8])
  );

  cla_part u_part2 (
    .lnk_data      (lnk_data[1152*2 +: 1152]),
    .lnk_beat      (lnk_beat[2]),
    .clk           (clk),
    .rst_n         (part_reset_n[2]),
    .seq_clk_en    (seq_clk_en[2]),
    .seq_plan_load (seq_plan_load[2]),
    .seq_plan      (seq_plan[2]),
    .drn_rd_en     (drn_rd_en[2]),
    .drn_rd_buf    (drn_rd_buf[2]),
    .drn_rd_col    (drn_rd_col[2]),
    .drn_rd_half   (drn_rd_half[2]),
    .drn_data      (part_data[256*2 +: 256]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8*2 +: 8]),
    .scan_out      (scan_out[8*2 +: 8])
  );

  cla_part u_part3 (
    .lnk_data      (lnk_data[1152*3 +: 1152]),
    .lnk_beat      (lnk_beat[3]),
    .clk           (clk),
    .rst_n         (part_reset_n[3]),
    .seq_clk_en    (seq_clk_en[3]),
    .seq_plan_load (seq_plan_load[3]),
    .seq_plan      (seq_plan[3]),
    .drn_rd_en     (drn_rd_en[3]),
    .drn_rd_buf    (drn_rd_buf[3]),
    .drn_rd_col    (drn_rd_col[3]),
    .drn_rd_half   (drn_rd_half[3]),
    .drn_data      (part_data[256*3 +: 256]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8*3 +: 8]),
    .scan_out      (scan_out[8*3 +: 8])
  );

  // ---------------------------------------------------------------------------
  // Drain FIFO
  // ---------------------------------------------------------------------------

  cla_drain_fifo #(
    .PARTS (PARTS)
  ) u_drain_fifo (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .branch_enable    (fifo_clk_en),
    .arrive           (arrive),
    .arrive_data      (part_data),
    .start_valid      (start_valid),
    .start_mark       (start_mark),
    .start_pair       (start_pair),
    .start_last       (start_last),
    .start_row        (start_row),
    .start_row_second (start_row_second),
    .drn_valid        (drn_valid),
    .drn_ready        (drn_ready),
    .drn_data         (drn_data),
    .drn_row          (drn_row),
    .drn_col          (drn_col),
    .drn_half         (drn_half),
    .take             (take),
    .layer_done       (layer_done),
    .ring_busy        (ring_busy)
  );

  // The top's own chains are stitched after placement
  assign scan_out[35:32] = '0;

endmodule
