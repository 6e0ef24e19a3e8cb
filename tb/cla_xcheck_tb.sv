// ===========================================================================
// cla_xcheck_tb.sv  Control outputs known after reset, four states
// ===========================================================================

`timescale 1ns/1ps

module cla_xcheck_tb;

  localparam real CLOCK_NS = 0.6734;

  logic          clk = 1'b0;
  logic          aclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          aresetn = 1'b0;

  logic          lnk_valid = 1'b0;
  logic          lnk_ready;
  logic [4607:0] lnk_data = '0;
  logic [10:0]   lnk_row = '0;
  logic [5:0]    lnk_pass = '0;
  logic          drn_valid;
  logic          drn_ready = 1'b1;
  logic [1023:0] drn_data;
  logic [10:0]   drn_row;
  logic [6:0]    drn_col;
  logic          drn_half;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic [2:0]    s_axi_awprot = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic [2:0]    s_axi_arprot = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          irq;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;

  cla_top dut (.*);

  // Clocks from one time base
  always #(CLOCK_NS / 2.0) clk = !clk;
  always #(CLOCK_NS) aclk = !aclk;

  // Control outputs
  function automatic logic unknown_controls();
    return $isunknown({lnk_ready, drn_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                       s_axi_arready, s_axi_rvalid, s_axi_rresp, irq});
  endfunction

  // Reset at its minimum lengths, then watch
  int errors = 0;

  initial begin
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (4) @(posedge clk);

    repeat (200) begin
      @(negedge clk);
      if (unknown_controls()) begin
        errors++;
        if (errors <= 5) begin
          $display("ERROR at %0t: a control output is unknown: lnk_ready %b drn_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                   $time, lnk_ready, drn_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq);
        end
      end
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
