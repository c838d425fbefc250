// APB3 slave on pclk. We register the bus, pass each access to the register file in the
// pixel domain with a four-phase request and acknowledge, and end the access with PREADY
// when the acknowledge arrives. While the pixel reset pin is seen low an access ends at
// once with PSLVERR, and a handshake that is waiting is cut the same way. An access that
// starts as the pixel reset ends waits until the register file is running again.

module swi_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_mode,

  // APB
  input  logic [13:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake with the register file
  input  logic        pix_rst_n,
  input  logic        pixel_running,
  output logic        hs_req,
  output logic [13:2] hs_addr,
  output logic [31:0] hs_wdata,
  output logic        hs_write,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic        hs_err
);

  localparam logic [1:0] APB_IDLE = 2'd0;
  localparam logic [1:0] APB_WAIT = 2'd1;
  localparam logic [1:0] APB_REQUEST = 2'd2;
  localparam logic [1:0] APB_RELEASE = 2'd3;

  // bus registers
  logic        bus_select;
  logic        bus_write;
  logic [13:2] bus_addr;
  logic [31:0] bus_wdata;
  logic [1:0]  apb_paddr_unused;
  logic        apb_penable_unused;

  logic [1:0]  state;
  logic        ready_seen;
  logic        start;
  logic        ack_seen;
  logic        running_seen;
  logic        pixel_out_of_reset;
  logic        pixel_reset_seen;
  logic        can_request;
  logic        pending;
  logic        refuse;
  logic        raise;

  // bus registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      bus_select <= 1'b0;
    end else begin
      bus_select <= apb_psel;
    end
  end

  always_ff @(posedge pclk) begin
    bus_write <= apb_pwrite;
    bus_addr <= apb_paddr[13:2];
    bus_wdata <= apb_pwdata;
  end

  assign apb_paddr_unused = apb_paddr[1:0];
  assign apb_penable_unused = apb_penable;

  // The pixel reset pin, seen in pclk. It clears a reset synchronizer of our
  // own, so that its assertion is seen at once and its release after two pclk
  // edges. A pulse too short to be seen here still drops pixel_running, which
  // stays low until the register file has seen our request low, so a
  // handshake in flight is always cut.
  swi_reset_sync u_pixel_reset_sync (
    .clk      (pclk),
    .rst_n_in (pix_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pixel_out_of_reset)
  );

  assign pixel_reset_seen = ~pixel_out_of_reset;

  swi_sync u_running_sync (
    .clk  (pclk),
    .rst_n(rst_n),
    .d    (pixel_running),
    .q    (running_seen)
  );

  // The acknowledge is taken as high after our own reset, so that we change the held
  // request flops only once the register file has finished a request cut by the reset.
  swi_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (pclk),
    .rst_n(rst_n),
    .d    (hs_ack),
    .q    (ack_seen)
  );

  // We start an access on the registered PSEL alone, so that an access whose setup
  // phase fell into our reset is still served. The registered bus shows the access
  // just ended for two cycles after PREADY, and we take no start from it then.
  assign start = (state == APB_IDLE) & bus_select & ~apb_pready & ~ready_seen;
  assign can_request = running_seen & ~ack_seen & ~pixel_reset_seen;
  assign pending = start | (state == APB_WAIT);
  assign refuse = pending & pixel_reset_seen;
  assign raise = pending & can_request;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= apb_pready;
    end
  end

  // handshake
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= APB_IDLE;
      hs_req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        APB_IDLE, APB_WAIT: begin
          if (refuse) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
            state <= APB_IDLE;
          end else if (raise) begin
            hs_req <= 1'b1;
            state <= APB_REQUEST;
          end else if (start) begin
            state <= APB_WAIT;
          end
        end
        APB_REQUEST: begin
          if (pixel_reset_seen || !running_seen) begin
            hs_req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
            state <= APB_RELEASE;
          end else if (ack_seen) begin
            hs_req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= hs_err;
            apb_prdata <= hs_rdata;
            state <= APB_RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // held from the request until the acknowledge has fallen
  always_ff @(posedge pclk) begin
    if (raise) begin
      hs_addr <= bus_addr;
      hs_wdata <= bus_wdata;
      hs_write <= bus_write;
    end
  end

  // PREADY lasts one cycle
  assert property (@(posedge pclk) disable iff (!rst_n) apb_pready |=> !apb_pready);

endmodule
