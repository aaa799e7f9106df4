// Start seen by the classification sequencer
//
// mutant_pending is the sequencer's pending pair as it would be if a start
// counted whenever start_ready is high, valid or not. The two differ only for
// a free buffer. A free buffer leaves that state only at a start taken from
// the hub, which sets both, and the sequencer reads a buffer's bit only once
// the store has made it working.

module hsr_top_start_seen (
    input wire        clk,
    input wire        rst_n,

    // hub
    input wire        start_valid,
    input wire        start_ready,
    input wire        start_buffer,
    input wire [1:0]  pending,
    input wire [1:0]  phase,
    input wire        buffer,
    input wire        end_write,

    // store
    input wire [3:0]  states,
    input wire [1:0]  clear_jobs,
    input wire        clear_buffer,
    input wire [1:0]  load_jobs,
    input wire [8:0]  load_word,
    input wire        load_buffer,
    input wire [10:0] load_remaining,
    input wire [1:0]  load_queue_count,
    input wire        load_opened,
    input wire        write_stage_valid,
    input wire        write_stage_last,
    input wire [5:0]  write_stage_mt,
    input wire        write_stage_buffer,
    input wire        pair_stage_valid,
    input wire        pair_stage_last,
    input wire [5:0]  pair_stage_mt,
    input wire        pair_stage_buffer,
    input wire        word_stage_valid,
    input wire        word_stage_last,
    input wire [5:0]  word_stage_mt,
    input wire        word_stage_buffer,
    input wire        summary_wr_valid,
    input wire [5:0]  summary_wr_mt,
    input wire        summary_wr_buffer,
    input wire        summary_done,
    input wire        working_event,
    input wire [1:0]  working_buffers,
    input wire        drain_buffer,

    // drain
    input wire        drain_active
);

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] FILLING = 2'd1;
    localparam [1:0] WORKING = 2'd2;
    localparam [1:0] DRAINING = 2'd3;

    // Check window
    //
    // Checks start one edge after the core reset is seen. The hub, the store
    // and the drain all reset then, so every trace after reset is covered.
    reg       armed = 1'b0;
    reg       apart_seen = 1'b0;
    reg [1:0] mutant_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b1;
            mutant_pending <= 2'b00;
        end else begin
            if (start_ready && !start_buffer)
                mutant_pending[0] <= 1'b1;
            else if (end_write && !buffer)
                mutant_pending[0] <= 1'b0;
            if (start_ready && start_buffer)
                mutant_pending[1] <= 1'b1;
            else if (end_write && buffer)
                mutant_pending[1] <= 1'b0;
        end
        if (armed && mutant_pending != pending)
            apart_seen <= 1'b1;
    end

    wire [1:0] state_of [0:1];

    assign state_of[0] = states[1:0];
    assign state_of[1] = states[3:2];

    wire [1:0] in_use = {state_of[1] != FREE, state_of[0] != FREE};
    wire [1:0] filling = {state_of[1] == FILLING, state_of[0] == FILLING};
    wire [1:0] taken = start_valid && start_ready ? {start_buffer, !start_buffer} : 2'b00;

    // Summary jobs, one bit per buffer
    //
    // A buffer turns working at the end of the clear or load job that its
    // start began. Each job holds one mark from its start, through its last
    // summary, to the working event, so a buffer without a mark never turns
    // working.
    wire [1:0] clear_mark = (clear_jobs != 2'd0 ? {clear_buffer, !clear_buffer} : 2'b00) |
                            (clear_jobs == 2'd2 ? 2'b11 : 2'b00);
    wire [1:0] load_mark = (load_jobs != 2'd0 ? {load_buffer, !load_buffer} : 2'b00) |
                           (load_jobs == 2'd2 ? 2'b11 : 2'b00);
    wire [1:0] write_mark = write_stage_valid && write_stage_last && write_stage_mt == 6'd63 ?
                            {write_stage_buffer, !write_stage_buffer} : 2'b00;
    wire [1:0] pair_mark = pair_stage_valid && pair_stage_last && pair_stage_mt == 6'd63 ?
                           {pair_stage_buffer, !pair_stage_buffer} : 2'b00;
    wire [1:0] word_mark = word_stage_valid && word_stage_last && word_stage_mt == 6'd63 ?
                           {word_stage_buffer, !word_stage_buffer} : 2'b00;
    wire [1:0] summary_mark = summary_wr_valid && summary_wr_mt == 6'd63 ?
                              {summary_wr_buffer, !summary_wr_buffer} : 2'b00;
    wire [1:0] done_mark = summary_done ? {working_buffers[0], !working_buffers[0]} : 2'b00;
    wire [1:0] event_mark = working_event ? {working_buffers[1], !working_buffers[1]} : 2'b00;

    reg [1:0] marked;
    reg [1:0] marked_twice;
    reg [3:0] marks;
    integer   b;

    always @* begin
        for (b = 0; b < 2; b = b + 1) begin
            marks = {3'd0, clear_mark[b]} + {3'd0, load_mark[b]} + {3'd0, write_mark[b]} +
                    {3'd0, pair_mark[b]} + {3'd0, word_mark[b]} + {3'd0, summary_mark[b]} +
                    {3'd0, done_mark[b]} + {3'd0, event_mark[b]};
            marked[b] = marks != 4'd0;
            marked_twice[b] = marks > 4'd1;
        end
    end

    // Load words owed to the started jobs
    //
    // The port's word counts in load_remaining until the edge after it
    // arrives, so the port flop is not added here.
    wire [12:0] load_owed = {2'd0, load_jobs, 9'd0};
    wire [12:0] load_held = {4'd0, load_word} + {2'd0, load_remaining} + {11'd0, load_queue_count} +
                            (load_opened ? 13'd512 : 13'd0);

    always @* begin
        if (armed) begin
            // Pending bits
            pending_agrees: assert (((mutant_pending ^ pending) & in_use) == 2'b00);
            start_agrees: assert (!(phase == 2'd0 && state_of[buffer] == WORKING) ||
                                  mutant_pending[buffer] == pending[buffer]);

            // Jobs and their marks
            jobs_bounded: assert (clear_jobs != 2'd3 && load_jobs != 2'd3);
            load_balance: assert (load_owed == load_held && load_queue_count != 2'd3);
            marks_single: assert (marked_twice == 2'b00);
            marks_filling: assert ((marked & ~filling) == 2'b00);

            // Drain of a draining buffer
            drain_held: assert (!drain_active || state_of[drain_buffer] == DRAINING);
        end

        // The two apart after reset, joined again by a start, and a buffer
        // read by the sequencer once working
        apart: cover (armed && mutant_pending != pending);
        joined: cover (apart_seen && |(taken & (mutant_pending ^ pending)));
        read: cover (apart_seen && phase == 2'd0 && state_of[buffer] == WORKING);
    end

endmodule

bind hsr_top hsr_top_start_seen u_start_seen (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .start_valid        (start_valid),
    .start_ready        (start_ready),
    .start_buffer       (start_buffer),
    .pending            (u_hub.u_classify_seq.pending),
    .phase              (u_hub.u_classify_seq.phase),
    .buffer             (u_hub.u_classify_seq.buffer),
    .end_write          (u_hub.u_classify_seq.end_write),
    .states             (u_store.states),
    .clear_jobs         (u_store.clear_jobs),
    .clear_buffer       (u_store.clear_buffer),
    .load_jobs          (u_store.load_jobs),
    .load_word          (u_store.load_word),
    .load_buffer        (u_store.load_buffer),
    .load_remaining     (u_store.load_remaining),
    .load_queue_count   (u_store.load_queue_count),
    .load_opened        (u_store.load_opened),
    .write_stage_valid  (u_store.write_stage_valid),
    .write_stage_last   (u_store.write_stage_last),
    .write_stage_mt     (u_store.write_stage_mt),
    .write_stage_buffer (u_store.write_stage_buffer),
    .pair_stage_valid   (u_store.pair_stage_valid),
    .pair_stage_last    (u_store.pair_stage_last),
    .pair_stage_mt      (u_store.pair_stage_mt),
    .pair_stage_buffer  (u_store.pair_stage_buffer),
    .word_stage_valid   (u_store.word_stage_valid),
    .word_stage_last    (u_store.word_stage_last),
    .word_stage_mt      (u_store.word_stage_mt),
    .word_stage_buffer  (u_store.word_stage_buffer),
    .summary_wr_valid   (u_store.summary_wr_valid),
    .summary_wr_mt      (u_store.summary_wr_mt),
    .summary_wr_buffer  (u_store.summary_wr_buffer),
    .summary_done       (u_store.summary_done),
    .working_event      (u_store.working_event),
    .working_buffers    (u_store.working_buffers),
    .drain_buffer       (u_store.drain_buffer),
    .drain_active       (u_vis.active)
);

// Macro in function mode
//
// The outputs stay open, so logic that reaches no check is dropped.
module hsr_top_start_seen_top (
    input wire         core_clk,
    input wire         core_rst_n,
    input wire         apb_clk,
    input wire         apb_rst_n,
    input wire         prim_valid,
    input wire [255:0] prim_data,
    input wire         prim_load,
    input wire         prim_same,
    input wire         prim_last,
    input wire         depth_ld_valid,
    input wire [127:0] depth_ld_data,
    input wire         depth_st_ready,
    input wire         vis_ready,
    input wire         apb_psel,
    input wire         apb_penable,
    input wire         apb_pwrite,
    input wire [7:0]   apb_paddr,
    input wire [31:0]  apb_pwdata,
    input wire [18:0]  scan_in
);

    hsr_top u_top (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .apb_clk        (apb_clk),
        .apb_rst_n      (apb_rst_n),
        .prim_valid     (prim_valid),
        .prim_ready     (),
        .prim_data      (prim_data),
        .prim_load      (prim_load),
        .prim_same      (prim_same),
        .prim_last      (prim_last),
        .depth_ld_valid (depth_ld_valid),
        .depth_ld_ready (),
        .depth_ld_data  (depth_ld_data),
        .depth_st_valid (),
        .depth_st_ready (depth_st_ready),
        .depth_st_data  (),
        .vis_valid      (),
        .vis_ready      (vis_ready),
        .vis_data       (),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (),
        .apb_pready     (),
        .apb_pslverr    (),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (scan_in),
        .scan_out       ()
    );

endmodule
