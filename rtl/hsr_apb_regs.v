// APB3 slave in the apb_clk domain.
// CONFIG and CLEAR answer locally in the second cycle of the access phase. The
// core registers are reached through a toggle request with held data, and the
// core answers with a toggle acknowledge and held response. The same channel
// sends CLEAR to the core after a CLEAR write, after our own reset, and whenever
// the core reports that it does not hold the value.

module hsr_apb_regs #(
  parameter LANES = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // APB port
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [7:2]  apb_paddr,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output wire        apb_pready,
  output reg         apb_pslverr,

  // core side
  input  wire        core_rst_n,
  input  wire        clear_held,
  output reg         request_toggle,
  output reg         request_write,
  output reg  [2:0]  request_index,
  output reg  [31:0] request_data,
  input  wire        ack_toggle,
  input  wire [31:0] response_data,
  input  wire        response_error
);

  localparam [5:0] CONFIG = 6'd0;
  localparam [5:0] CLEAR = 6'd1;
  localparam [5:0] TESTS = 6'd5;

  // Crossings from the core
  wire ack_seen;
  wire core_running;
  wire clear_held_seen;

  hsr_sync u_ack_sync (
    .clk      (clk),
    .data_in  (ack_toggle),
    .data_out (ack_seen)
  );

  hsr_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  hsr_sync u_clear_held_sync (
    .clk      (clk),
    .data_in  (clear_held),
    .data_out (clear_held_seen)
  );

  // Port registers
  // Address, data and direction are stable from the setup phase on, so the
  // registered copies serve the access phase. A setup phase seen last cycle, or
  // an access phase that did not complete last cycle, means an access phase now.
  reg        select_q;
  reg        enable_q;
  reg        write_q;
  reg [5:0]  offset_q;
  reg [31:0] wdata_q;
  reg        ready_q;
  reg        ready_before;

  always @(posedge clk) begin
    select_q <= apb_psel;
    enable_q <= apb_penable;
    write_q <= apb_pwrite;
    offset_q <= apb_paddr[7:2];
    wdata_q <= apb_pwdata;
  end

  assign apb_pready = ready_q && rst_n;

  // Access decode
  reg         bus_waiting;
  reg         clear_pending;
  reg  [31:0] clear_register;
  wire        access_phase = select_q && (!enable_q || !ready_before);
  wire        access = access_phase && !ready_q && !bus_waiting;
  wire        engine_idle = (request_toggle == ack_seen);
  wire        offset_clear = (offset_q == CLEAR);
  wire        offset_core = (offset_q > CLEAR) && (offset_q <= TESTS);
  wire        offset_unlisted = (offset_q > TESTS);
  wire        needs_core = offset_core || (offset_clear && write_q);
  wire        send_clear = engine_idle && !bus_waiting && core_running &&
                           (clear_pending || !clear_held_seen);
  wire        bus_send = access && needs_core && core_running && engine_idle && !send_clear;
  wire        core_answer = bus_waiting && engine_idle;
  wire        local_answer = access && (!needs_core || !core_running);
  wire        respond = local_answer || core_answer;

  // A CLEAR write never fails. When the core cannot take it now, the value is
  // kept and sent once the core is running again.
  reg  [31:0] answer_data;
  reg         answer_error;

  always @* begin
    answer_data = 32'd0;
    answer_error = 1'b0;
    if (core_answer) begin
      answer_data = response_data;
      answer_error = response_error && !(request_index == CLEAR[2:0]);
    end else if (offset_unlisted) begin
      answer_error = 1'b1;
    end else if (offset_core) begin
      answer_error = 1'b1;
    end else if (offset_q == CONFIG && !write_q) begin
      answer_data = LANES;
    end else if (offset_clear && !write_q) begin
      answer_data = clear_register;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_before <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      ready_q <= respond;
      ready_before <= ready_q;
      apb_pslverr <= respond && answer_error;
      apb_prdata <= respond ? answer_data : 32'd0;
    end
  end

  // Clear register
  wire clear_write = access && offset_clear && write_q;
  wire clear_clock;

  hsr_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_clock)
  );

  always @(posedge clear_clock) begin
    if (!rst_n) begin
      clear_register <= 32'hFFFFFFFF;
    end else begin
      clear_register <= wdata_q;
    end
  end

  // Request channel
  wire engine_send = send_clear || bus_send;
  wire request_clock;

  hsr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (engine_send),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always @(posedge request_clock) begin
    if (send_clear) begin
      request_write <= 1'b1;
      request_index <= CLEAR[2:0];
      request_data <= clear_register;
    end else begin
      request_write <= write_q;
      request_index <= offset_q[2:0];
      request_data <= wdata_q;
    end
  end

  // On reset the toggle returns to 0, and the core side follows the request
  // level while it sees this domain in reset, so no request is left open.
  always @(posedge clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      bus_waiting <= 1'b0;
      clear_pending <= 1'b1;
    end else begin
      if (engine_send) begin
        request_toggle <= !request_toggle;
      end
      if (bus_send) begin
        bus_waiting <= 1'b1;
      end else if (core_answer) begin
        bus_waiting <= 1'b0;
      end
      if (send_clear || (bus_send && offset_clear)) begin
        clear_pending <= 1'b0;
      end else if ((clear_write && !core_running) || (core_answer && request_index == CLEAR[2:0] && response_error)) begin
        clear_pending <= 1'b1;
      end
    end
  end

endmodule
