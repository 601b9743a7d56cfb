// AXI4-Lite slave on clk_axi that hands each access to the register file.
module cls_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,                // core reset on clk_axi, falls asynchronously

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

  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ADDRESS AND DATA CHANNELS
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] write_addr;
  logic [11:0] read_addr;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_done;
  logic        read_done;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        aw_open;
  logic        w_open;
  logic        ar_open;
  logic        write_response;
  logic        read_response;
  logic        core_up;
  logic        up;
  logic        access_open;

  // CORE RESET
  // The core reset falls asynchronously, so it passes two flops before it reaches the ready outputs, the take
  // logic and the response capture. Master and slave then see each ready change at the same clk_axi edge.
  cls_sync u_core_sync (
    .clk (clk),
    .in  (core_rst_n),
    .out (core_up)
  );

  // READY AND RESPONSE OUTPUTS
  // The AXI4-Lite reset clears them at once. A core reset alone holds the ready outputs low from the second
  // clk_axi edge after it asserts, answers SLVERR for what is still held, and lets a held response out.
  assign up = rst_n && core_up;
  assign axi_awready = up && aw_open;
  assign axi_wready = up && w_open;
  assign axi_arready = up && ar_open;
  assign axi_bvalid = rst_n && write_response;
  assign axi_rvalid = rst_n && read_response;

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign ar_take = axi_arvalid && axi_arready;
  assign write_done = access_open && access_write;
  assign read_done = access_open && !access_write;
  assign aw_held_next = (aw_held || aw_take) && !write_done;
  assign w_held_next = (w_held || w_take) && !write_done;
  assign ar_held_next = (ar_held || ar_take) && !read_done;

  // ACCESS
  // An access is held for one clk_axi cycle, and the register file executes it at the closing edge. While
  // the slave's copy of the core reset is low the register file does not see it, and the answer is SLVERR.
  assign access_valid = access_open && core_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      aw_open <= 1'b0;
      w_open <= 1'b0;
      ar_open <= 1'b0;
      access_open <= 1'b0;
      access_write <= 1'b0;
      write_response <= 1'b0;
      axi_bresp <= OKAY;
      read_response <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= 32'd0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      aw_open <= !aw_held_next;
      w_open <= !w_held_next;
      ar_open <= !ar_held_next;
      if (aw_take) begin
        write_addr <= axi_awaddr;
      end
      if (w_take) begin
        access_wdata <= axi_wdata;
        access_strb <= axi_wstrb;
      end
      if (ar_take) begin
        read_addr <= axi_araddr;
      end

      if (access_open) begin
        access_open <= 1'b0;
        if (access_write) begin
          write_response <= 1'b1;
          axi_bresp <= (access_error || !core_up) ? SLVERR : OKAY;
        end else begin
          read_response <= 1'b1;
          axi_rresp <= (access_error || !core_up) ? SLVERR : OKAY;
          axi_rdata <= core_up ? access_rdata : 32'd0;
        end
      end else if (aw_held && w_held && !write_response) begin
        access_open <= 1'b1;
        access_write <= 1'b1;
      end else if (ar_held && !read_response) begin
        access_open <= 1'b1;
        access_write <= 1'b0;
      end

      if (write_response && axi_bready) begin
        write_response <= 1'b0;
      end
      if (read_response && axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  assign access_addr = access_write ? write_addr : read_addr;

endmodule
