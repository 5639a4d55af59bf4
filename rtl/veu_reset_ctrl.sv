// Reset synchronizers and the FIFO clear handshake between the core and host domains.
module veu_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic hq_clk,
  input  logic hq_rst_n,

  // CORE DOMAIN
  output logic core_reset,         // core logic held in reset
  output logic core_freeze,        // core FIFO ends closed for a host reset
  output logic core_clear,         // core FIFO pointers held at zero

  // HOST DOMAIN
  output logic host_reset,
  output logic host_freeze,        // host FIFO ends closed for a core reset
  output logic host_clear,
  output logic host_closed_next    // host FIFO ends closed after this edge
);

  // Requesting side: raise the request, clear once acknowledged, hold the
  // domain until the acknowledge has dropped again.
  typedef enum logic [1:0] {
    RESET_IDLE,
    RESET_REQUEST,
    RESET_CLEAR,
    RESET_RELEASE
  } reset_state_t;

  // Far side: frozen from the request until one cycle after it drops.
  typedef enum logic [1:0] {
    FREEZE_IDLE,
    FREEZE_HOLD,
    FREEZE_SETTLE
  } freeze_state_t;

  logic          core_pin_n;
  logic          core_pin_reset;
  reset_state_t  core_reset_state;
  reset_state_t  core_reset_state_next;
  freeze_state_t core_freeze_state;
  freeze_state_t core_freeze_state_next;
  logic          core_request;       // to the host domain
  logic          core_acknowledge;   // to the host domain
  logic          host_request_synced;
  logic          host_acknowledge_synced;

  logic          host_pin_n;
  logic          host_pin_reset;
  reset_state_t  host_reset_state;
  reset_state_t  host_reset_state_next;
  freeze_state_t host_freeze_state;
  freeze_state_t host_freeze_state_next;
  logic          host_request;       // to the core domain
  logic          host_acknowledge;   // to the core domain
  logic          core_request_synced;
  logic          core_acknowledge_synced;

  // CORE SYNCHRONIZERS
  veu_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_pin_n)
  );

  veu_sync u_host_request_sync (
    .clk (clk),
    .d   (host_request),
    .q   (host_request_synced)
  );

  veu_sync u_host_acknowledge_sync (
    .clk (clk),
    .d   (host_acknowledge),
    .q   (host_acknowledge_synced)
  );

  assign core_pin_reset = !core_pin_n;

  // CORE REQUESTING SIDE
  always_comb begin
    case (core_reset_state)
      RESET_IDLE: begin
        if (core_pin_reset) begin
          core_reset_state_next = RESET_REQUEST;
        end else begin
          core_reset_state_next = RESET_IDLE;
        end
      end
      RESET_REQUEST: begin
        if (host_acknowledge_synced) begin
          core_reset_state_next = RESET_CLEAR;
        end else begin
          core_reset_state_next = RESET_REQUEST;
        end
      end
      RESET_CLEAR: begin
        if (core_pin_reset) begin
          core_reset_state_next = RESET_CLEAR;
        end else begin
          core_reset_state_next = RESET_RELEASE;
        end
      end
      RESET_RELEASE: begin
        if (host_acknowledge_synced) begin
          core_reset_state_next = RESET_RELEASE;
        end else begin
          core_reset_state_next = RESET_IDLE;
        end
      end
      default: begin
        core_reset_state_next = RESET_REQUEST;
      end
    endcase
  end

  // CORE FAR SIDE
  always_comb begin
    case (core_freeze_state)
      FREEZE_IDLE: begin
        if (host_request_synced) begin
          core_freeze_state_next = FREEZE_HOLD;
        end else begin
          core_freeze_state_next = FREEZE_IDLE;
        end
      end
      FREEZE_HOLD: begin
        if (host_request_synced) begin
          core_freeze_state_next = FREEZE_HOLD;
        end else begin
          core_freeze_state_next = FREEZE_SETTLE;
        end
      end
      FREEZE_SETTLE: begin
        core_freeze_state_next = FREEZE_IDLE;
      end
      default: begin
        core_freeze_state_next = FREEZE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    core_reset_state <= core_reset_state_next;
    core_freeze_state <= core_freeze_state_next;
    core_request <= (core_reset_state_next == RESET_REQUEST) || (core_reset_state_next == RESET_CLEAR);
    core_acknowledge <= core_freeze_state_next != FREEZE_IDLE;
    core_reset <= core_pin_reset || (core_reset_state_next != RESET_IDLE);
    core_freeze <= core_freeze_state_next != FREEZE_IDLE;
    core_clear <= (core_reset_state_next == RESET_CLEAR)
               || (core_reset_state_next == RESET_RELEASE)
               || (core_freeze_state_next != FREEZE_IDLE);
  end

  // HOST SYNCHRONIZERS
  veu_sync u_host_reset_sync (
    .clk (hq_clk),
    .d   (hq_rst_n),
    .q   (host_pin_n)
  );

  veu_sync u_core_request_sync (
    .clk (hq_clk),
    .d   (core_request),
    .q   (core_request_synced)
  );

  veu_sync u_core_acknowledge_sync (
    .clk (hq_clk),
    .d   (core_acknowledge),
    .q   (core_acknowledge_synced)
  );

  assign host_pin_reset = !host_pin_n;

  // HOST REQUESTING SIDE
  always_comb begin
    case (host_reset_state)
      RESET_IDLE: begin
        if (host_pin_reset) begin
          host_reset_state_next = RESET_REQUEST;
        end else begin
          host_reset_state_next = RESET_IDLE;
        end
      end
      RESET_REQUEST: begin
        if (core_acknowledge_synced) begin
          host_reset_state_next = RESET_CLEAR;
        end else begin
          host_reset_state_next = RESET_REQUEST;
        end
      end
      RESET_CLEAR: begin
        if (host_pin_reset) begin
          host_reset_state_next = RESET_CLEAR;
        end else begin
          host_reset_state_next = RESET_RELEASE;
        end
      end
      RESET_RELEASE: begin
        if (core_acknowledge_synced) begin
          host_reset_state_next = RESET_RELEASE;
        end else begin
          host_reset_state_next = RESET_IDLE;
        end
      end
      default: begin
        host_reset_state_next = RESET_REQUEST;
      end
    endcase
  end

  // HOST FAR SIDE
  always_comb begin
    case (host_freeze_state)
      FREEZE_IDLE: begin
        if (core_request_synced) begin
          host_freeze_state_next = FREEZE_HOLD;
        end else begin
          host_freeze_state_next = FREEZE_IDLE;
        end
      end
      FREEZE_HOLD: begin
        if (core_request_synced) begin
          host_freeze_state_next = FREEZE_HOLD;
        end else begin
          host_freeze_state_next = FREEZE_SETTLE;
        end
      end
      FREEZE_SETTLE: begin
        host_freeze_state_next = FREEZE_IDLE;
      end
      default: begin
        host_freeze_state_next = FREEZE_IDLE;
      end
    endcase
  end

  assign host_closed_next = host_pin_reset
                         || (host_reset_state_next != RESET_IDLE)
                         || (host_freeze_state_next != FREEZE_IDLE);

  always_ff @(posedge hq_clk) begin
    host_reset_state <= host_reset_state_next;
    host_freeze_state <= host_freeze_state_next;
    host_request <= (host_reset_state_next == RESET_REQUEST) || (host_reset_state_next == RESET_CLEAR);
    host_acknowledge <= host_freeze_state_next != FREEZE_IDLE;
    host_reset <= host_pin_reset || (host_reset_state_next != RESET_IDLE);
    host_freeze <= host_freeze_state_next != FREEZE_IDLE;
    host_clear <= (host_reset_state_next == RESET_CLEAR)
               || (host_reset_state_next == RESET_RELEASE)
               || (host_freeze_state_next != FREEZE_IDLE);
  end

endmodule
