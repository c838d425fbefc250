// APB slave alone: held handshake outputs across the crossing to pix_clk

`timescale 1ns/1ps

module swi_apb_cross_tb;

  localparam realtime PIX_HALF = 13.333 / 2.0;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime PCLK_PHASE = 3.71;
  localparam int POOL_SIZE = 16;
  localparam int MAX_ACK_DELAY = 5;
  localparam int MAX_RELEASE_DELAY = 5;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int REPORTED = 20;

  logic        pix_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        pix_rst_n = 1'b1;
  logic        pixel_running = 1'b0;

  logic [13:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  wire         hs_req;
  wire  [13:2] hs_addr;
  wire  [31:0] hs_wdata;
  wire         hs_write;
  logic        hs_ack = 1'b0;
  logic [31:0] hs_rdata = '0;

  swi_apb dut (
    .pclk         (pclk),
    .rst_n        (presetn),
    .test_mode    (1'b0),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .pix_rst_n    (pix_rst_n),
    .pixel_running(pixel_running),
    .hs_req       (hs_req),
    .hs_addr      (hs_addr),
    .hs_wdata     (hs_wdata),
    .hs_write     (hs_write),
    .hs_ack       (hs_ack),
    .hs_rdata     (hs_rdata),
    .hs_err       (1'b0)
  );

  always #(PIX_HALF) pix_clk = ~pix_clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // Words never written read back as a pattern of their address
  function automatic logic [31:0] initial_word(logic [11:0] word_addr);
    return {8'hc5, word_addr, word_addr};
  endfunction

  // register file model
  typedef enum {MODEL_IDLE, MODEL_RESPOND, MODEL_ACKED, MODEL_RELEASE} model_state_t;

  logic [31:0]  model_memory [0:4095];
  logic         request_meta = 1'b0;
  logic         request_seen = 1'b0;
  model_state_t model_state = MODEL_IDLE;
  int           model_delay = 0;
  logic [11:0]  access_addr;
  logic         access_write;

  initial begin
    for (int index = 0; index < 4096; index++) model_memory[index] = initial_word(index[11:0]);
  end

  always @(posedge pix_clk) begin
    request_meta <= hs_req;
    request_seen <= request_meta;
  end

  always @(posedge pix_clk) begin
    if (model_state == MODEL_IDLE && request_seen === 1'b1) begin
      access_addr = hs_addr;
      access_write = hs_write;
      if (access_write) model_memory[access_addr] = hs_wdata;
      model_delay = $urandom_range(MAX_ACK_DELAY);
      model_state = MODEL_RESPOND;
    end else if (model_state == MODEL_ACKED && request_seen === 1'b0) begin
      model_delay = $urandom_range(MAX_RELEASE_DELAY);
      model_state = MODEL_RELEASE;
    end

    if (model_state == MODEL_RESPOND || model_state == MODEL_RELEASE) begin
      if (model_delay > 0) begin
        model_delay--;
      end else if (model_state == MODEL_RESPOND) begin
        hs_rdata <= access_write ? $urandom() : model_memory[access_addr];
        hs_ack <= 1'b1;
        model_state = MODEL_ACKED;
      end else begin
        hs_rdata <= $urandom();
        hs_ack <= 1'b0;
        model_state = MODEL_IDLE;
      end
    end
  end

  // Held outputs
  // Sampled at each pclk edge before it acts. A change made at the previous
  // edge is a violation when the window was open at that edge, so that a
  // change at the edge where the acknowledge falls is still caught.
  bit          checking = 1'b0;
  bit          request_before = 1'b0;
  bit          window_open = 1'b0;
  bit          guarded = 1'b0;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        held_write;
  int          handshakes = 0;
  int          violations = 0;
  int          write_violations = 0;
  int          early_requests = 0;
  realtime     previous_edge = 0.0;

  always @(posedge pclk) begin
    if (checking) begin
      if (guarded && {hs_addr, hs_wdata, hs_write} !== {held_addr, held_wdata, held_write}) begin
        violations++;
        if (hs_write !== held_write) write_violations++;
        if (violations <= REPORTED) begin
          if (hs_addr !== held_addr)
            $error("APBX hs_addr changed from %h to %h while held, at the pclk edge of %0t",
                   held_addr, hs_addr, previous_edge);
          if (hs_wdata !== held_wdata)
            $error("APBX hs_wdata changed from %h to %h while held, at the pclk edge of %0t",
                   held_wdata, hs_wdata, previous_edge);
          if (hs_write !== held_write)
            $error("APBX hs_write changed from %b to %b while held, at the pclk edge of %0t",
                   held_write, hs_write, previous_edge);
        end
        held_addr = hs_addr;
        held_wdata = hs_wdata;
        held_write = hs_write;
      end

      if (hs_req === 1'b1 && !request_before) begin
        if (window_open) begin
          early_requests++;
          $error("APBX hs_req rose at the pclk edge of %0t, before hs_ack fell", previous_edge);
        end
        window_open = 1'b1;
        handshakes++;
        held_addr = hs_addr;
        held_wdata = hs_wdata;
        held_write = hs_write;
      end else if (window_open && hs_req === 1'b0 && hs_ack === 1'b0) begin
        window_open = 1'b0;
      end
      guarded = window_open;
      request_before = (hs_req === 1'b1);
    end
    previous_edge = $realtime;
  end

  // APB master
  typedef enum {MASTER_OFF, MASTER_IDLE, MASTER_SETUP, MASTER_ACCESS, MASTER_DONE} master_state_t;

  master_state_t master_state = MASTER_OFF;
  int            access_count = 5000;
  int            idle_left = 0;
  int            waited = 0;
  logic          access_write_next = 1'b1;
  logic          master_write;
  logic [11:0]   master_word;
  logic [31:0]   master_data;
  logic [11:0]   address_pool [POOL_SIZE];
  logic [31:0]   expected [0:4095];
  int            accesses = 0;
  int            reads = 0;
  int            read_faults = 0;
  int            error_responses = 0;
  int            timeouts = 0;
  int            stray_ready = 0;

  task automatic drive_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'($urandom());
    apb_paddr <= 14'($urandom());
    apb_pwdata <= $urandom();
  endtask

  task automatic drive_setup();
    master_write = access_write_next;
    master_word = address_pool[$urandom_range(POOL_SIZE - 1)];
    master_data = $urandom();
    access_write_next = ~access_write_next;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= master_write;
    apb_paddr <= {master_word, 2'($urandom())};
    apb_pwdata <= master_data;
  endtask

  task automatic finish_access();
    accesses++;
    if (apb_pslverr !== 1'b0) begin
      error_responses++;
      if (error_responses <= REPORTED) $error("APBX PSLVERR on an access to %h, at %0t", master_word, $realtime);
    end else if (master_write) begin
      expected[master_word] = master_data;
    end else begin
      reads++;
      if (apb_prdata !== expected[master_word]) begin
        read_faults++;
        if (read_faults <= REPORTED)
          $error("APBX read of %h gave %h, expected %h, at %0t", master_word, apb_prdata, expected[master_word],
                 $realtime);
      end
    end
  endtask

  // Reads and writes alternate, mostly back to back
  always @(posedge pclk) begin
    case (master_state)
      MASTER_IDLE: begin
        if (idle_left > 0) begin
          idle_left--;
        end
        if (idle_left > 0) begin
          drive_idle();
        end else begin
          drive_setup();
          master_state = MASTER_SETUP;
        end
      end
      MASTER_SETUP: begin
        apb_penable <= 1'b1;
        waited = 0;
        master_state = MASTER_ACCESS;
      end
      MASTER_ACCESS: begin
        waited++;
        if (apb_pready === 1'b1) begin
          finish_access();
          if (accesses >= access_count) begin
            drive_idle();
            master_state = MASTER_DONE;
          end else if ($urandom_range(3) == 0) begin
            drive_idle();
            idle_left = $urandom_range(1, 4);
            master_state = MASTER_IDLE;
          end else begin
            drive_setup();
            master_state = MASTER_SETUP;
          end
        end else if (waited >= ACCESS_TIMEOUT) begin
          timeouts++;
          $error("APBX no PREADY %0d cycles into an access to %h, at %0t", waited, master_word, $realtime);
          drive_idle();
          master_state = MASTER_DONE;
        end
      end
      default: begin
        drive_idle();
      end
    endcase
  end

  always @(posedge pclk) begin
    if (checking && apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
      stray_ready++;
      if (stray_ready <= REPORTED) $error("APBX PREADY outside an access phase, at %0t", $realtime);
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("accesses=%d", access_count));
    for (int index = 0; index < 4096; index++) expected[index] = initial_word(index[11:0]);
    foreach (address_pool[index]) address_pool[index] = 12'($urandom());

    // Both resets fall after time 0, so that every flop sees an edge, and
    // rise between pclk edges
    #1;
    presetn = 1'b0;
    pix_rst_n = 1'b0;
    repeat (4) @(negedge pclk);
    pix_rst_n = 1'b1;
    pixel_running = 1'b1;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    checking = 1'b1;
    idle_left = 4;
    master_state = MASTER_IDLE;

    wait (master_state == MASTER_DONE);
    repeat (20) @(posedge pclk);

    $display("APBX %0d accesses, %0d reads checked, %0d handshakes", accesses, reads, handshakes);
    if (timeouts != 0) begin
      $display("APBX FAIL an access got no PREADY");
    end else if (violations != 0) begin
      $display("APBX FAIL %0d changes of held outputs, %0d of them on hs_write", violations, write_violations);
    end else if (early_requests != 0 || stray_ready != 0) begin
      $display("APBX FAIL %0d early requests, %0d stray PREADY", early_requests, stray_ready);
    end else if (read_faults != 0 || error_responses != 0) begin
      $display("APBX FAIL %0d wrong reads, %0d PSLVERR", read_faults, error_responses);
    end else if (handshakes != accesses) begin
      $display("APBX FAIL %0d handshakes for %0d accesses", handshakes, accesses);
    end else begin
      $display("APBX PASS");
    end
    $finish;
  end

endmodule
