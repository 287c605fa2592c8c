// Channel control under the CFG access rule
module configuration_rule
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link,

  // Bus side
  input  logic [1:0]  bus_request,
  input  logic        cfg_write,
  input  logic [7:0]  write_rate,
  input  logic [2:0]  write_phases,
  input  logic [2:0]  write_set,
  input  logic [6:0]  write_taps,
  input  logic        access_toggle,
  input  logic [1:0]  access_op,
  input  logic [8:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        answer_toggle,
  output logic [31:0] answer_data,
  output logic        answer_refused,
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

  // CFG register, written only as the bus's access rule allows. The rule is
  // taken on the request at channel control's port and on status_state in
  // the same cycle. This is not a superset of the real bus, which holds the
  // request one hclk edge ahead of that port and reads the state through its
  // own synchronizer, two or three hclk edges late. The real bus can
  // therefore also write in cycles that this register refuses.
  logic [7:0] bus_rate;
  logic [2:0] bus_phases;
  logic [2:0] bus_set;
  logic [6:0] bus_taps;
  logic       write_allowed;

  assign write_allowed = (bus_request == REQUEST_STOP && status_state == STATE_STOP)
                      || (bus_request == REQUEST_LOAD && status_state == STATE_LOAD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rate   <= '0;
      bus_phases <= '0;
      bus_set    <= '0;
      bus_taps   <= '0;
    end else if (cfg_write && write_allowed) begin
      bus_rate   <= write_rate;
      bus_phases <= write_phases;
      bus_set    <= write_set;
      bus_taps   <= write_taps;
    end
  end

  logic [6:0] control_taps;

  channel_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .link             (link),
    .bus_request      (bus_request),
    .bus_rate         (bus_rate),
    .bus_phases       (bus_phases),
    .bus_set          (bus_set),
    .bus_taps         (bus_taps),
    .access_toggle    (access_toggle),
    .access_op        (access_op),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .answer_toggle    (answer_toggle),
    .answer_data      (answer_data),
    .answer_refused   (answer_refused),
    .status_state     (status_state),
    .status_link      (status_link),
    .status_overrange (status_overrange),
    .status_dropped   (status_dropped),
    .gate_enable      (gate_enable),
    .channel_release  (channel_release),
    .run              (run),
    .idle             (idle),
    .cfg_rate         (cfg_rate),
    .cfg_phases       (cfg_phases),
    .cfg_set          (cfg_set),
    .cfg_taps         (control_taps),
    .coef_req         (coef_req),
    .coef_write       (coef_write),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_ack         (coef_ack),
    .coef_rdata       (coef_rdata),
    .out_ovr          (out_ovr),
    .fifo_idle        (fifo_idle),
    .drop             (drop),
    .discard          (discard)
  );

  // Show the taps only while the partition can read them. The FIR scheduler
  // reads them at a job's start and while the job runs, and a job follows a
  // CIC output, which needs a group taken since the channel reset. The first
  // group is taken at the edge that ends the first cycle with run high. From
  // then on the taps can be read through run and the drain, while
  // channel_release holds the channel out of reset. Every drain ends with
  // channel_release low (clear, or the open of an abandoned drain), and the
  // channel reset clears the partition before the next run. The other
  // fields are shown throughout.
  logic run_previous;
  logic readable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous <= 1'b0;
    end else begin
      run_previous <= run;
    end
  end

  assign readable = channel_release
                 && ((run && run_previous) || status_state == STATE_STOPPING);

  assign cfg_taps = readable ? control_taps : '0;

endmodule
