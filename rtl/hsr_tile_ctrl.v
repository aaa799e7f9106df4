// Micro-tile residency, swaps and end-of-tile flush.
// A pair that names another micro-tile, or an end entry while one is
// resident, waits until the lanes have no write left before C, then requests
// a swap. After the grant the four evict beats leave on a fixed schedule, and
// the pair starts once all four fill beats are in the register file.
module hsr_tile_ctrl (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         entry_valid,
    input  wire         entry_end,
    input  wire         entry_buffer,
    input  wire [5:0]   entry_mt,
    input  wire         pipe_busy,
    output wire         entry_go,
    output wire         end_done,

    output reg          fill_req,
    output reg          fill_req_fill,
    output reg  [5:0]   fill_req_mt,
    output reg          fill_req_buffer,
    input  wire         fill_grant,
    input  wire         fill_valid,
    input  wire [1:0]   fill_pair,
    input  wire [255:0] fill_data,

    output reg          evict_valid,
    output reg  [1:0]   evict_pair,
    output wire [5:0]   evict_mt,
    output wire         evict_buffer,
    output reg  [255:0] evict_data,
    output reg          pair_flushed,

    output reg          fill_beat,
    output reg  [1:0]   fill_beat_pair,
    output reg  [255:0] fill_beat_data,
    output wire [1:0]   evict_read_pair,
    input  wire [255:0] evict_read_data
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] REQUEST = 2'd1;
    localparam [1:0] EVICT = 2'd2;
    localparam [1:0] FILL = 2'd3;

    // Pin registers
    reg granted;

    always @(posedge clk) begin
        if (!rst_n) begin
            granted <= 1'b0;
            fill_beat <= 1'b0;
        end else begin
            granted <= fill_grant;
            fill_beat <= fill_valid;
        end
    end

    always @(posedge clk) begin
        fill_beat_pair <= fill_pair;
        fill_beat_data <= fill_data;
    end

    // Residency
    reg [1:0] state;
    reg [1:0] beat;
    reg       resident_valid;
    reg [5:0] resident_mt;
    reg       resident_buffer;

    wire idle = state == IDLE;
    wire last_beat = beat == 2'd3;
    wire resident_match = resident_valid && resident_mt == entry_mt && resident_buffer == entry_buffer;
    wire need_fill = entry_valid && !entry_end && !resident_match;
    wire need_evict = entry_valid && entry_end && resident_valid;
    wire start_swap = idle && (need_fill || need_evict) && !pipe_busy;
    wire evict_active = state == EVICT && resident_valid;

    assign entry_go = idle && resident_match;
    assign end_done = (idle && entry_valid && entry_end && !resident_valid) || (state == EVICT && last_beat && !fill_req_fill);

    // Swap sequence
    //
    // The request is raised at the edge that makes the last write in C, so
    // every earlier write is in the register file before the store can grant.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            beat <= 2'd0;
            resident_valid <= 1'b0;
            fill_req <= 1'b0;
            fill_req_fill <= 1'b0;
            evict_valid <= 1'b0;
            pair_flushed <= 1'b0;
        end else begin
            evict_valid <= evict_active;
            pair_flushed <= end_done;
            case (state)
                IDLE: begin
                    if (start_swap) begin
                        state <= REQUEST;
                        fill_req <= 1'b1;
                        fill_req_fill <= !entry_end;
                    end
                end
                REQUEST: begin
                    if (granted) begin
                        state <= EVICT;
                        fill_req <= 1'b0;
                    end
                end
                EVICT: begin
                    beat <= beat + 2'd1;
                    if (last_beat && fill_req_fill)
                        state <= FILL;
                    else if (last_beat) begin
                        state <= IDLE;
                        resident_valid <= 1'b0;
                    end
                end
                FILL: begin
                    if (fill_beat) begin
                        beat <= beat + 2'd1;
                        if (last_beat) begin
                            state <= IDLE;
                            resident_valid <= 1'b1;
                        end
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (start_swap) begin
            fill_req_mt <= entry_mt;
            fill_req_buffer <= entry_buffer;
        end
        if (state == FILL && fill_beat && last_beat) begin
            resident_mt <= fill_req_mt;
            resident_buffer <= fill_req_buffer;
        end
    end

    assign evict_mt = resident_mt;
    assign evict_buffer = resident_buffer;

    // Evict beats, word pairs 1, 0, 3, 2
    wire evict_clk;

    assign evict_read_pair = {beat[1], ~beat[0]};

    hsr_clock_gate u_evict_gate (
        .clk         (clk),
        .enable      (evict_active),
        .test_enable (test_enable),
        .gated_clk   (evict_clk)
    );

    always @(posedge evict_clk) begin
        evict_pair <= evict_read_pair;
        evict_data <= evict_read_data;
    end

endmodule
