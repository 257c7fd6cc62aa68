// AXI4-Lite slave with the control register and the command flags, on the register clock.
module btb_csr #(
  parameter logic [3:0] PUB_ENTRIES = 4'd12
) (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // CONTROL
  output logic        lookup_en,
  output logic        update_en,
  output logic        dir_en,
  output logic [1:0]  policy_mode,
  output logic        parity_inject,
  output logic        invalidate_flag,
  output logic        clear_flag,

  // STATUS AND COUNTERS, clk domain
  input  logic        busy,
  input  logic [9:0]  selector,
  input  logic [1:0]  epoch,
  input  logic [31:0] lookups,
  input  logic [31:0] hits,
  input  logic [31:0] holdoff_cycles,
  input  logic [31:0] updates,
  input  logic [31:0] allocs,
  input  logic [31:0] dropped,
  input  logic [31:0] parity_errors
);

  localparam logic [31:0] ID_VALUE = 32'h4254_4201;
  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;

  // word offsets
  localparam logic [9:0] REG_ID       = 10'h000;
  localparam logic [9:0] REG_CTRL     = 10'h001;
  localparam logic [9:0] REG_CMD      = 10'h002;
  localparam logic [9:0] REG_STATUS   = 10'h003;
  localparam logic [9:0] REG_LOOKUPS  = 10'h004;
  localparam logic [9:0] REG_HITS     = 10'h005;
  localparam logic [9:0] REG_HOLDOFF  = 10'h006;
  localparam logic [9:0] REG_UPDATES  = 10'h007;
  localparam logic [9:0] REG_ALLOCS   = 10'h008;
  localparam logic [9:0] REG_DROPPED  = 10'h009;
  localparam logic [9:0] REG_PARITY   = 10'h00a;

  // CHANNEL HOLDING
  // A write is done on the edge at which its second part is taken, from
  // the pins or from the part held earlier. A read waits behind a write
  // that has one part held, so it returns the written value.
  logic       awready_q;
  logic       wready_q;
  logic       arready_q;
  logic       aw_full;
  logic       w_full;
  logic       ar_full;
  logic [9:0] aw_word;
  logic [9:0] ar_word;
  logic [2:0] w_low;      // data bits 2:0
  logic [1:0] w_policy;   // data bits 5:4
  logic       w_parity;   // data bit 8
  logic [1:0] w_strb;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_do;
  logic read_do;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic bvalid_next;
  logic rvalid_next;

  assign axi_awready = awready_q & rst_n;
  assign axi_wready = wready_q & rst_n;
  assign axi_arready = arready_q & rst_n;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;
  assign write_do = (aw_full | aw_take) & (w_full | w_take);
  assign read_do = ar_full & !aw_full & !w_full & !axi_rvalid;

  assign aw_full_next = !write_do & (aw_full | aw_take);
  assign w_full_next = !write_do & (w_full | w_take);
  assign ar_full_next = !read_do & (ar_full | ar_take);
  assign bvalid_next = write_do | (axi_bvalid & !axi_bready);
  assign rvalid_next = read_do | (axi_rvalid & !axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      arready_q <= 1'b1;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      axi_bvalid <= bvalid_next;
      axi_rvalid <= rvalid_next;
      awready_q <= !aw_full_next & !bvalid_next & !rvalid_next;
      wready_q <= !w_full_next & !bvalid_next & !rvalid_next;
      arready_q <= !ar_full_next & !aw_full_next & !w_full_next & !bvalid_next & !rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_word <= axi_awaddr[11:2];
    end
    if (w_take) begin
      w_low <= axi_wdata[2:0];
      w_policy <= axi_wdata[5:4];
      w_parity <= axi_wdata[8];
      w_strb <= axi_wstrb[1:0];
    end
    if (ar_take) begin
      ar_word <= axi_araddr[11:2];
    end
  end

  // WRITE
  logic [9:0] write_word;
  logic [2:0] write_low;
  logic [1:0] write_policy;
  logic       write_parity;
  logic [1:0] write_strb;
  logic       ctrl_write;
  logic       cmd_write;
  logic       ctrl_clk;

  assign write_word = aw_take ? axi_awaddr[11:2] : aw_word;
  assign write_low = w_take ? axi_wdata[2:0] : w_low;
  assign write_policy = w_take ? axi_wdata[5:4] : w_policy;
  assign write_parity = w_take ? axi_wdata[8] : w_parity;
  assign write_strb = w_take ? axi_wstrb[1:0] : w_strb;
  assign ctrl_write = write_do & (write_word == REG_CTRL);
  assign cmd_write = write_do & (write_word == REG_CMD) & write_strb[0];

  always_ff @(posedge axi_clk) begin
    if (write_do) begin
      axi_bresp <= (write_word <= REG_PARITY) ? OKAY : SLVERR;
    end
  end

  btb_clock_gate u_ctrl_gate (
    .clk       (axi_clk),
    .enable    (ctrl_write | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      lookup_en <= 1'b1;
      update_en <= 1'b1;
      dir_en <= 1'b1;
      policy_mode <= 2'd0;
      parity_inject <= 1'b0;
    end else begin
      if (write_strb[0]) begin
        lookup_en <= write_low[0];
        update_en <= write_low[1];
        dir_en <= write_low[2];
        policy_mode <= write_policy;
      end
      if (write_strb[1]) begin
        parity_inject <= write_parity;
      end
    end
  end

  // Each command flag is high for exactly one axi_clk cycle, and the core
  // clock takes its rising edge.
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      invalidate_flag <= 1'b0;
      clear_flag <= 1'b0;
    end else begin
      invalidate_flag <= cmd_write & write_low[0];
      clear_flag <= cmd_write & write_low[1];
    end
  end

  // READ
  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign ctrl_value = {23'd0, parity_inject, 2'd0, policy_mode, 1'b0, dir_en, update_en, lookup_en};
  assign status_value = {10'd0, epoch, PUB_ENTRIES, 2'd0, selector, 3'd0, busy};

  always_comb begin
    case (ar_word)
      REG_ID:      read_value = ID_VALUE;
      REG_CTRL:    read_value = ctrl_value;
      REG_STATUS:  read_value = status_value;
      REG_LOOKUPS: read_value = lookups;
      REG_HITS:    read_value = hits;
      REG_HOLDOFF: read_value = holdoff_cycles;
      REG_UPDATES: read_value = updates;
      REG_ALLOCS:  read_value = allocs;
      REG_DROPPED: read_value = dropped;
      REG_PARITY:  read_value = parity_errors;
      default:     read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (read_do) begin
      axi_rdata <= read_value;
      axi_rresp <= (ar_word <= REG_PARITY) ? OKAY : SLVERR;
    end
  end

endmodule
