// APB3 slave that carries register accesses to the core clock by a four-phase handshake.
module ibuf_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,          // access held, handshake not yet idle
    APB_REQUEST        // request raised, waiting for the acknowledge
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_RESUME,       // after a reset, waiting for the request to fall
    CORE_IDLE,
    CORE_BUSY,         // access issued to the registers
    CORE_ACKNOWLEDGE   // acknowledge raised, waiting for the request to fall
  } core_state_t;

  // APB CLOCK DOMAIN

  logic        apb_rst_n;
  logic        core_running;     // core out of reset, seen on pclk
  logic        ack_seen;
  apb_state_t  apb_state;
  logic        request;
  logic        response;         // pready before the reset gate
  logic        error;
  logic        request_new;      // request raised at the last edge
  logic        withdrawn;        // request withdrawn at the last edge
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        start;

  // CORE CLOCK DOMAIN

  core_state_t core_state;
  logic        core_open;        // out of reset and resumed
  logic        request_seen;
  logic        acknowledge;
  logic        abandoned;        // request fell while the access was under way
  logic [31:0] held_rdata;

  // SYNCHRONIZERS

  ibuf_sync u_apb_reset_sync (
    .clk(pclk),
    .clear_n(1'b1),
    .d(presetn),
    .q(apb_rst_n)
  );

  ibuf_sync u_core_status_sync (
    .clk(pclk),
    .clear_n(1'b1),
    .d(core_open),
    .q(core_running)
  );

  ibuf_sync u_acknowledge_sync (
    .clk(pclk),
    .clear_n(1'b1),
    .d(acknowledge),
    .q(ack_seen)
  );

  ibuf_sync u_request_sync (
    .clk(core_clk),
    .clear_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  // APB STATE

  // An access is also taken up in its access phase, because its setup phase can fall in the
  // cycles in which the reset synchronizer still holds the interface after presetn rises.
  assign start = psel && !response && apb_state == APB_IDLE;

  // core_running and ack_seen show the core side as it was two edges ago. A request is
  // withdrawn only on a core reset seen at or after the edge that raised it, because an
  // older one cannot have touched it. After a withdrawal the request is raised again one
  // edge later at the earliest, so that an acknowledge of the withdrawn request that is
  // still in its synchronizer has shown and gone before the new request waits on one.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      request_new <= 1'b0;
      withdrawn <= 1'b0;
      response <= 1'b0;
      error <= 1'b0;
      prdata <= '0;
    end else begin
      request_new <= 1'b0;
      withdrawn <= 1'b0;
      response <= 1'b0;
      error <= 1'b0;

      case (apb_state)
        APB_IDLE: begin
          if (start && !core_running) begin
            response <= 1'b1;
            error <= 1'b1;
            prdata <= '0;
          end else if (start && !ack_seen) begin
            request <= 1'b1;
            request_new <= 1'b1;
            apb_state <= APB_REQUEST;
          end else if (start) begin
            apb_state <= APB_WAIT;
          end
        end

        APB_WAIT: begin
          if (!ack_seen && core_running && !withdrawn) begin
            request <= 1'b1;
            request_new <= 1'b1;
            apb_state <= APB_REQUEST;
          end
        end

        APB_REQUEST: begin
          // A core reset seen here may have cleared an acknowledge on its way, so the
          // request is withdrawn and raised again once the core runs.
          if (!core_running && !request_new) begin
            request <= 1'b0;
            withdrawn <= 1'b1;
            apb_state <= APB_WAIT;
          end else if (ack_seen) begin
            request <= 1'b0;
            response <= 1'b1;
            prdata <= held_rdata;
            apb_state <= APB_IDLE;
          end
        end

        default: begin
          request <= 1'b0;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // The held fields take no reset, so that an APB reset cannot change them while the core
  // side may still be capturing them for a request that was raised before the reset.
  always_ff @(posedge pclk) begin
    if (start && core_running) begin
      held_write <= pwrite;
      held_addr <= paddr;
      held_wdata <= pwdata;
    end
  end

  // pready must be low while the presetn pin is low, before the reset synchronizer has
  // cleared response. response is already low when presetn rises, so the gate cannot glitch.
  assign pready = response && presetn;
  assign pslverr = error;

  // CORE STATE
  // After a core reset the core side serves nothing until the request has fallen. A reset
  // shorter than a pclk cycle can pass unseen on the APB side, which may then still take
  // an acknowledge raised before the reset, so held_rdata must not be reloaded for the
  // same request. core_open stays low meanwhile, so that an APB side that waits on an
  // acknowledge sees the reset and withdraws its request.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_RESUME;
      core_open <= 1'b0;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_valid <= 1'b0;

      case (core_state)
        CORE_RESUME: begin
          if (!request_seen) begin
            core_open <= 1'b1;
            core_state <= CORE_IDLE;
          end
        end

        CORE_IDLE: begin
          if (request_seen) begin
            access_valid <= 1'b1;
            access_write <= held_write;
            access_addr <= held_addr;
            access_wdata <= held_wdata;
            abandoned <= 1'b0;
            core_state <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          // An access whose request fell on the way ends without an acknowledge, so a
          // request raised again after an APB reset is served as a new access.
          if (access_done && request_seen && !abandoned) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end else if (access_done) begin
            core_state <= CORE_IDLE;
          end
        end

        CORE_ACKNOWLEDGE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The read data takes no reset, because the APB side may be sampling it when a core
  // reset removes the acknowledge.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUSY && access_done) begin
      held_rdata <= access_rdata;
    end
  end

  // CHECKS
  // The read data must hold while the APB side waits with the acknowledge in view. The
  // check compares the two clock domains' registers at each core edge and drives nothing.
  logic checks_on;

  initial begin
    checks_on = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  a_rdata_held: assert property (@(posedge core_clk) disable iff (!checks_on || !apb_rst_n)
    (core_state == CORE_BUSY && access_done) |-> !(apb_state == APB_REQUEST && ack_seen));

endmodule
