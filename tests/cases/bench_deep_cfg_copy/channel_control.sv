// Channel control, with the condition of the taps copy inverted
module channel_control
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link,

  // Bus side, held in the bus domain
  input  logic [1:0]  bus_request,
  input  logic [7:0]  bus_rate,
  input  logic [2:0]  bus_phases,
  input  logic [2:0]  bus_set,
  input  logic [6:0]  bus_taps,
  input  logic        access_toggle,
  input  logic [1:0]  access_op,
  input  logic [8:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        answer_toggle,
  output logic [31:0] answer_data,
  output logic        answer_refused,

  // Status for the bus domain
  output logic [1:0]  status_state,
  output logic        status_link,
  output logic        status_overrange,
  output logic        status_dropped,

  // Root gate and channel reset
  output logic        gate_enable,
  output logic        channel_release,

  // Partition
  output logic        run,
  input  logic        idle,
  output logic [7:0]  cfg_rate,
  output logic [2:0]  cfg_phases,
  output logic [2:0]  cfg_set,
  output logic [6:0]  cfg_taps,
  output logic        coef_req,
  output logic        coef_write,
  output logic [8:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [31:0] coef_rdata,
  input  logic        out_ovr,

  // FIFO write side
  input  logic        fifo_idle,
  input  logic        drop,
  output logic        discard
);

  // Act on the requested state once it reads the same at two successive edges
  logic [1:0] request_sync;
  logic [1:0] request_previous;
  logic [1:0] request_held;
  logic [1:0] request;
  logic       request_stable;

  sync_2ff #(.WIDTH(2)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_request),
    .q     (request_sync)
  );

  assign request_stable = (request_sync == request_previous);
  assign request        = request_stable ? request_sync : request_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= REQUEST_STOP;
      request_held     <= REQUEST_STOP;
    end else begin
      request_previous <= request_sync;
      request_held     <= request;
    end
  end

  logic request_active;
  logic request_run;

  assign request_active = (request == REQUEST_LOAD) || (request == REQUEST_RUN);
  assign request_run    = (request == REQUEST_RUN);

  // Sequencer phases. The fall of link is asynchronous, so every choice that
  // depends on link is between two phases one bit apart. A fall inside the
  // setup window then only moves the reaction to the next edge.
  typedef enum logic [3:0] {
    PHASE_STOP      = 4'b0000,
    PHASE_OPEN      = 4'b0001,
    PHASE_RELEASE   = 4'b1000,
    PHASE_WAIT_LOAD = 4'b1011,
    PHASE_WAIT_RUN  = 4'b1101,
    PHASE_LOAD      = 4'b1110,
    PHASE_RUN       = 4'b0111,
    PHASE_DRAIN     = 4'b0011,
    PHASE_CLEAR     = 4'b0101,
    PHASE_LEAVE     = 4'b1111
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic       keep_going;
  logic       access_busy;
  logic       link_lost;
  logic       from_drain;
  logic [1:0] drain_wait;
  logic       idle_seen;
  logic       drain_done;

  assign keep_going = request_active & link;
  assign drain_done = (drain_wait == 2'd0) & idle_seen & fifo_idle;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_STOP: begin
        if (keep_going) begin
          phase_next = PHASE_OPEN;
        end
      end
      PHASE_OPEN: begin
        phase_next = keep_going ? PHASE_RELEASE : PHASE_STOP;
      end
      PHASE_RELEASE: begin
        if (!keep_going) begin
          phase_next = PHASE_LEAVE;
        end else if (request_run) begin
          phase_next = PHASE_WAIT_RUN;
        end else begin
          phase_next = PHASE_WAIT_LOAD;
        end
      end
      PHASE_WAIT_LOAD: begin
        phase_next = keep_going ? PHASE_LOAD : PHASE_LEAVE;
      end
      PHASE_WAIT_RUN: begin
        if (!keep_going) begin
          phase_next = PHASE_LEAVE;
        end else if (request_run) begin
          phase_next = PHASE_RUN;
        end else begin
          phase_next = PHASE_LOAD;
        end
      end
      PHASE_LOAD: begin
        if (access_busy) begin
          phase_next = PHASE_LOAD;
        end else if (!keep_going) begin
          phase_next = PHASE_LEAVE;
        end else if (request_run) begin
          phase_next = PHASE_RUN;
        end
      end
      PHASE_RUN: begin
        if (!(request_run && link)) begin
          phase_next = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        if (link_lost && keep_going) begin
          phase_next = PHASE_OPEN;
        end else if (drain_done) begin
          phase_next = PHASE_CLEAR;
        end
      end
      PHASE_CLEAR: begin
        phase_next = PHASE_STOP;
      end
      default: begin
        phase_next = PHASE_STOP;
      end
    endcase
  end

  // Register the phase and its outputs
  logic [1:0] code_next;
  logic       release_next;

  always_comb begin
    case (phase_next)
      PHASE_WAIT_RUN,
      PHASE_LOAD:  code_next = STATE_LOAD;
      PHASE_RUN:   code_next = STATE_RUN;
      PHASE_DRAIN,
      PHASE_CLEAR: code_next = STATE_STOPPING;
      default:     code_next = STATE_STOP;
    endcase
  end

  always_comb begin
    case (phase_next)
      PHASE_RELEASE,
      PHASE_WAIT_LOAD,
      PHASE_WAIT_RUN,
      PHASE_LOAD,
      PHASE_RUN:   release_next = 1'b1;
      PHASE_DRAIN: release_next = channel_release;
      default:     release_next = 1'b0;
    endcase
  end

  // Hold the root gate open while channel control is in reset. The channel
  // synchronizer and the partition then see clock edges during the block
  // reset, so their reset also takes effect from a power-up state in
  // simulation. The gate closes at the first edge after the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= PHASE_STOP;
      status_state    <= STATE_STOP;
      gate_enable     <= 1'b1;
      channel_release <= 1'b0;
      run             <= 1'b0;
      discard         <= 1'b0;
    end else begin
      phase           <= phase_next;
      status_state    <= code_next;
      gate_enable     <= (phase_next != PHASE_STOP);
      channel_release <= release_next;
      run             <= (phase_next == PHASE_RUN);
      discard         <= channel_release & ~release_next;
    end
  end

  // Wait a few edges into the drain before trusting idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_wait <= 2'd0;
      idle_seen  <= 1'b0;
      link_lost  <= 1'b0;
      from_drain <= 1'b0;
    end else begin
      idle_seen  <= idle;
      from_drain <= (phase == PHASE_DRAIN);
      link_lost  <= (phase_next == PHASE_DRAIN) & (link_lost | ~link);
      if (phase != PHASE_DRAIN) begin
        drain_wait <= 2'd3;
      end else if (drain_wait != 2'd0) begin
        drain_wait <= drain_wait - 2'd1;
      end
    end
  end

  // Copy the configuration on entry to run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rate   <= '0;
      cfg_phases <= '0;
      cfg_set    <= '0;
    end else if (phase_next == PHASE_RUN && phase != PHASE_RUN) begin
      cfg_rate   <= bus_rate;
      cfg_phases <= bus_phases;
      cfg_set    <= bus_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_taps <= '0;
    end else if (!(phase_next == PHASE_RUN && phase != PHASE_RUN)) begin
      cfg_taps <= bus_taps;
    end
  end

  // Status copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_link      <= 1'b0;
      status_overrange <= 1'b0;
    end else begin
      status_link      <= link;
      status_overrange <= out_ovr;
    end
  end

  // Coefficient and counter accesses
  logic discard_event;

  assign discard_event = (phase == PHASE_OPEN) & from_drain;

  channel_access u_access (
    .clk            (clk),
    .rst_n          (rst_n),
    .access_toggle  (access_toggle),
    .access_op      (access_op),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .answer_toggle  (answer_toggle),
    .answer_data    (answer_data),
    .answer_refused (answer_refused),
    .load_state     (phase == PHASE_LOAD),
    .busy           (access_busy),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_ack       (coef_ack),
    .coef_rdata     (coef_rdata),
    .drop           (drop),
    .discard_event  (discard_event),
    .dropped        (status_dropped)
  );

endmodule
