// ===========================================================================
// cla_axi_regs.sv  AXI4-Lite slave and register clock registers
// ===========================================================================

module cla_axi_regs (
  input  logic        aclk,
  input  logic        reset_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic [31:0] status,
  input  logic [1:0]  irq_status,
  input  logic [15:0] tag_errors,
  input  logic [31:0] layers_done,

  output logic        enable,
  output logic [10:0] layer_h_m1,
  output logic [5:0]  layer_p_m1,
  output logic        irq_clear,
  output logic [1:0]  irq_clear_mask,
  output logic        tag_clear
);

  localparam logic [9:0] INDEX_CTRL        = 10'd0;
  localparam logic [9:0] INDEX_LAYER       = 10'd1;
  localparam logic [9:0] INDEX_STATUS      = 10'd2;
  localparam logic [9:0] INDEX_IRQ_STATUS  = 10'd3;
  localparam logic [9:0] INDEX_IRQ_ENABLE  = 10'd4;
  localparam logic [9:0] INDEX_TAG_ERRORS  = 10'd5;
  localparam logic [9:0] INDEX_LAYERS_DONE = 10'd6;

  // Responses are OKAY (0) or SLVERR (2), so only bit 1 is stored
  logic write_error;
  logic read_error;

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  logic [1:0] irq_enable;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic        write_accept;
  logic        write_take;
  logic        write_response;
  logic [9:0]  write_index;
  logic [10:0] write_low;
  logic [5:0]  write_high;
  logic [2:0]  write_strobe;
  logic        write_mapped;

  assign write_take   = s_axi_awvalid && s_axi_wvalid && !write_accept
                        && (!write_response || s_axi_bready);
  assign write_mapped = write_index <= INDEX_LAYERS_DONE;

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      write_accept   <= 1'b0;
      write_response <= 1'b0;
      write_error    <= 1'b0;
    end else begin
      write_accept <= write_take;

      if (write_accept) begin
        write_response <= 1'b1;
        write_error    <= !write_mapped;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (write_take) begin
      write_index  <= s_axi_awaddr[11:2];
      write_low    <= s_axi_wdata[10:0];
      write_high   <= s_axi_wdata[21:16];
      write_strobe <= s_axi_wstrb[2:0];
    end
  end

  assign s_axi_awready = write_accept & reset_n;
  assign s_axi_wready  = write_accept & reset_n;
  assign s_axi_bvalid  = write_response & reset_n;

  // ---------------------------------------------------------------------------
  // Register clock registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      enable     <= 1'b0;
      layer_h_m1 <= '0;
      layer_p_m1 <= '0;
      irq_enable <= '0;
    end else if (write_accept) begin
      if (write_index == INDEX_CTRL && write_strobe[0]) begin
        enable <= write_low[0];
      end

      if (write_index == INDEX_LAYER) begin
        if (write_strobe[0]) begin
          layer_h_m1[7:0] <= write_low[7:0];
        end
        if (write_strobe[1]) begin
          layer_h_m1[10:8] <= write_low[10:8];
        end
        if (write_strobe[2]) begin
          layer_p_m1 <= write_high;
        end
      end

      if (write_index == INDEX_IRQ_ENABLE && write_strobe[0]) begin
        irq_enable <= write_low[1:0];
      end
    end
  end

  // Core register writes are decoded from the handshake registers and stay
  // asserted for the whole register clock cycle of the handshake
  assign irq_clear      = write_accept && write_index == INDEX_IRQ_STATUS;
  assign irq_clear_mask = write_low[1:0] & {2{write_strobe[0]}};
  assign tag_clear      = write_accept && write_index == INDEX_TAG_ERRORS;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic       read_accept;
  logic       read_take;
  logic       read_response;
  logic [9:0] read_index;

  assign read_take = s_axi_arvalid && !read_accept && (!read_response || s_axi_rready);

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      read_accept   <= 1'b0;
      read_response <= 1'b0;
      read_error    <= 1'b0;
      s_axi_rdata   <= '0;
    end else begin
      read_accept <= read_take;

      if (read_accept) begin
        read_response <= 1'b1;
        read_error    <= read_index > INDEX_LAYERS_DONE;

        unique case (read_index)
          INDEX_CTRL:        s_axi_rdata <= {31'd0, enable};
          INDEX_LAYER:       s_axi_rdata <= {10'd0, layer_p_m1, 5'd0, layer_h_m1};
          INDEX_STATUS:      s_axi_rdata <= status;
          INDEX_IRQ_STATUS:  s_axi_rdata <= {30'd0, irq_status};
          INDEX_IRQ_ENABLE:  s_axi_rdata <= {30'd0, irq_enable};
          INDEX_TAG_ERRORS:  s_axi_rdata <= {16'd0, tag_errors};
          INDEX_LAYERS_DONE: s_axi_rdata <= layers_done;
          default:           s_axi_rdata <= '0;
        endcase
      end else if (s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (read_take) begin
      read_index <= s_axi_araddr[11:2];
    end
  end

  assign s_axi_arready = read_accept & reset_n;
  assign s_axi_rvalid  = read_response & reset_n;

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (irq_status & irq_enable) != 2'b00;
    end
  end

endmodule
