// APB4 bridge, pclk side

module apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_ready,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT_ACK
  } state_t;

  state_t state;
  logic   psel_q;
  logic   pready_last;
  logic   ack_sync;
  logic   ready_sync;
  logic   start;

  // Bring the acknowledge and the core's reset state across
  sync_2ff u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // Register the inputs; the access fields stay held from the start to the end
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
    end
  end

  always_ff @(posedge pclk) begin
    if (state == IDLE) begin
      req_addr <= apb_paddr[11:2];
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
      req_strb <= apb_pstrb;
    end
  end

  // Start on the registered select alone, but not in the cycle of apb_pready
  // or the one after it, where the select still belongs to the finished access.
  assign start = state == IDLE && psel_q && !apb_pready && !pready_last;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      pready_last <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      pready_last <= apb_pready;
      unique case (state)
        IDLE: begin
          if (start && !ready_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (!ready_sync) begin
            state <= IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!ack_sync) begin
            state <= WAIT_ACK;
            req <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (!ready_sync) begin
            state <= IDLE;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (ack_sync) begin
            state <= IDLE;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= ack_err;
            apb_prdata <= ack_rdata;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
