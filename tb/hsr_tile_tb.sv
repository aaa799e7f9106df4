// Self-checking testbench of hsr_tile
`timescale 1ns/1ps

module hsr_tile_tb;

  localparam int MAX_ENTRIES = 8192;
  localparam int STORE_WORDS = 1024;
  localparam int LANES = 4;
  localparam int FAIL_LIMIT = 50;
  localparam int STALL_LIMIT = 5000;
  localparam longint CYCLE_LIMIT = 1000000;
  localparam int READY_MARGIN = 12;

  // Clock and reset
  real period_ns;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // Design under test
  logic pair_valid = 1'b0;
  logic pair_end = 1'b0;
  logic pair_accept = 1'b0;
  logic [255:0] pair_record = '0;
  logic [7:0] pair_tag = '0;
  logic [2:0] pair_row = '0;
  logic pair_buffer = 1'b0;
  logic [2:0] pair_column = '0;
  logic pair_credit;
  logic [2:0] pair_issued;
  logic pair_flushed;
  logic fill_req;
  logic fill_req_fill;
  logic [5:0] fill_req_mt;
  logic fill_req_buffer;
  logic fill_grant = 1'b0;
  logic fill_valid = 1'b0;
  logic [1:0] fill_pair = '0;
  logic [255:0] fill_data = '0;
  logic evict_valid;
  logic [1:0] evict_pair;
  logic [5:0] evict_mt;
  logic evict_buffer;
  logic [255:0] evict_data;
  logic [1:0] scan_out;

  hsr_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pair_valid(pair_valid),
    .pair_end(pair_end),
    .pair_accept(pair_accept),
    .pair_record(pair_record),
    .pair_tag(pair_tag),
    .pair_row(pair_row),
    .pair_buffer(pair_buffer),
    .pair_column(pair_column),
    .pair_credit(pair_credit),
    .pair_issued(pair_issued),
    .pair_flushed(pair_flushed),
    .fill_req(fill_req),
    .fill_req_fill(fill_req_fill),
    .fill_req_mt(fill_req_mt),
    .fill_req_buffer(fill_req_buffer),
    .fill_grant(fill_grant),
    .fill_valid(fill_valid),
    .fill_pair(fill_pair),
    .fill_data(fill_data),
    .evict_valid(evict_valid),
    .evict_pair(evict_pair),
    .evict_mt(evict_mt),
    .evict_buffer(evict_buffer),
    .evict_data(evict_data),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // Run bookkeeping
  string test_name = "";
  int seed = 1;
  int fail_count = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d check(s) failed in run %s", fail_count, test_name);
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished)
      return;
    fail_count++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    if (fail_count >= FAIL_LIMIT)
      finish_run();
  endfunction

  task automatic case_error(input string message);
    fail(message);
    finish_run();
    forever
      @(posedge core_clk);
  endtask

  function automatic void info(input string message);
    if (!finished)
      $display("INFO %s", message);
  endfunction

  function automatic int unsigned random_below(input int unsigned bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (bound == 0)
      return 0;
    return random_state[47:16] % bound;
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // Case data
  logic [271:0] entries [MAX_ENTRIES];
  logic [128:0] store [STORE_WORDS];
  logic [128:0] store_final [STORE_WORDS];
  logic [32:0] meta [8];
  int entry_count = 0;
  int end_count = 0;
  logic [2:0] column;

  // Swap list
  int swap_count = 0;
  int fill_swap_count = 0;
  bit swap_fill [MAX_ENTRIES];
  logic [5:0] swap_mt [MAX_ENTRIES];
  bit swap_buffer [MAX_ENTRIES];
  bit swap_resident [MAX_ENTRIES];
  logic [5:0] swap_evict_mt [MAX_ENTRIES];
  bit swap_evict_buffer [MAX_ENTRIES];
  bit end_evicts [MAX_ENTRIES];

  // Issue plan of every entry
  int entry_words [MAX_ENTRIES];
  int entry_cycles [MAX_ENTRIES];
  bit entry_reports [MAX_ENTRIES];
  longint entry_sent [MAX_ENTRIES];

  function automatic void add_swap(input bit fill, input logic [5:0] mt, input bit buffer,
                                   input bit resident, input logic [5:0] evicted_mt, input bit evicted_buffer);
    swap_fill[swap_count] = fill;
    swap_mt[swap_count] = mt;
    swap_buffer[swap_count] = buffer;
    swap_resident[swap_count] = resident;
    swap_evict_mt[swap_count] = evicted_mt;
    swap_evict_buffer[swap_count] = evicted_buffer;
    swap_count++;
    if (fill)
      fill_swap_count++;
  endfunction

  // Word w is selected when every edge is zero or positive somewhere on the word's box.
  function automatic logic [7:0] word_mask(input logic [255:0] record, input logic [5:0] mt);
    longint a;
    longint b;
    longint c;
    longint i0;
    longint j0;
    logic [7:0] mask;
    mask = '1;
    for (int w = 0; w < 8; w++) begin
      i0 = 8 * longint'(mt[2:0]) + 4 * (w % 2);
      j0 = 8 * longint'(mt[5:3]) + 2 * (w / 2);
      for (int k = 0; k < 3; k++) begin
        a = longint'($signed(record[58 * k +: 17]));
        b = longint'($signed(record[58 * k + 17 +: 17]));
        c = longint'($signed(record[58 * k + 34 +: 24]));
        if (c + (a > 0 ? a * (i0 + 3) : a * i0) + (b > 0 ? b * (j0 + 1) : b * j0) < 0)
          mask[w] = 1'b0;
      end
    end
    return mask;
  endfunction

  task automatic load_case(input string name);
    string folder;
    bit resident;
    logic [5:0] resident_mt;
    bit resident_buffer;
    logic [5:0] mt;
    bit buffer;
    folder = {"tests/cases/tile/", name, "/"};

    for (int i = 0; i < 8; i++)
      meta[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_ENTRIES; i++)
      entries[i] = {1'b1, 271'h0};
    for (int i = 0; i < STORE_WORDS; i++) begin
      store[i] = {1'b1, 128'h0};
      store_final[i] = {1'b1, 128'h0};
    end

    $readmemh({folder, "meta.hex"}, meta);
    for (int i = 0; i < 8; i++)
      if (meta[i][32])
        case_error($sformatf("case %s: meta.hex is missing or has fewer than 8 lines", name));
    for (int i = 4; i < 8; i++)
      if (meta[i][31:0] != 0)
        case_error($sformatf("case %s: meta.hex line %0d is not zero", name, i));
    entry_count = int'(meta[0][31:0]);
    if (entry_count < 1 || entry_count > MAX_ENTRIES)
      case_error($sformatf("case %s: %0d entries, the bench holds 1 to %0d", name, entry_count, MAX_ENTRIES));
    if (meta[1][31:0] > 7)
      case_error($sformatf("case %s: column %0d out of range", name, meta[1][31:0]));
    column = meta[1][2:0];

    $readmemh({folder, "entries.hex"}, entries);
    $readmemh({folder, "store_init.hex"}, store);
    $readmemh({folder, "store_final.hex"}, store_final);
    for (int i = 0; i < entry_count; i++)
      if (entries[i][271:270] != 0)
        case_error($sformatf("case %s: entries.hex line %0d is missing or has bits above 269", name, i));
    if (entry_count < MAX_ENTRIES && !entries[entry_count][271])
      case_error($sformatf("case %s: entries.hex has more than %0d lines", name, entry_count));
    for (int i = 0; i < STORE_WORDS; i++)
      if (store[i][128] || store_final[i][128])
        case_error($sformatf("case %s: store_init.hex or store_final.hex has fewer than %0d lines", name, STORE_WORDS));
    if (!entries[entry_count - 1][269])
      case_error($sformatf("case %s: the last entry is not an end entry", name));

    // Expected swaps
    swap_count = 0;
    fill_swap_count = 0;
    end_count = 0;
    resident = 1'b0;
    resident_mt = '0;
    resident_buffer = 1'b0;
    for (int i = 0; i < entry_count; i++) begin
      entry_words[i] = 0;
      entry_cycles[i] = 0;
      entry_reports[i] = 1'b0;
      entry_sent[i] = -1;
      if (entries[i][269]) begin
        end_evicts[end_count] = resident;
        end_count++;
        if (resident)
          add_swap(1'b0, resident_mt, resident_buffer, 1'b1, resident_mt, resident_buffer);
        resident = 1'b0;
      end else begin
        mt = {entries[i][266:264], column};
        buffer = entries[i][267];
        entry_words[i] = $countones(word_mask(entries[i][255:0], mt));
        entry_reports[i] = !entries[i][268] && entry_words[i] > 0;
        if (entries[i][268])
          entry_cycles[i] = 32 / LANES;
        else
          entry_cycles[i] = entry_words[i] == 0 ? 1 : (4 * entry_words[i] + LANES - 1) / LANES;
        if (!resident || mt != resident_mt || buffer != resident_buffer) begin
          add_swap(1'b1, mt, buffer, resident, resident_mt, resident_buffer);
          resident = 1'b1;
          resident_mt = mt;
          resident_buffer = buffer;
        end
      end
    end
    if (fill_swap_count != int'(meta[3][31:0]))
      case_error($sformatf("case %s: the entries need %0d filling swaps, meta.hex gives %0d",
                           name, fill_swap_count, meta[3][31:0]));
    info($sformatf("case %s: %0d entries, %0d end entries, %0d swaps, column %0d",
             name, entry_count, end_count, swap_count, column));
  endtask

  // Entry side
  bit sending = 1'b0;
  bit monitor_on = 1'b0;
  int entry_gap_percent = 0;
  int next_entry = 0;
  int end_sent = 0;
  int credits = 2;
  int credits_returned = 0;
  longint first_entry_cycle = -1;

  // Issue accounting
  longint issued_sum = 0;
  longint first_issue_cycle = -1;
  longint last_issue_cycle = -1;
  int zero_run = 0;
  bit swap_in_gap = 1'b0;
  int idle_issue_cycles = 0;
  int partial_issue_cycles = 0;

  // Pair boundaries in pair_issued
  int report_entry = 0;
  int report_left = 0;
  int last_reported = -1;
  longint last_report_end = -1;
  int start_checks = 0;

  // Store side
  typedef enum int {SWAP_IDLE, SWAP_WAIT, SWAP_GRANTED} swap_state_t;
  swap_state_t swap_state = SWAP_IDLE;
  int swap_index = 0;
  int grant_countdown = 0;
  longint grant_cycle = 0;
  bit request_fill;
  logic [5:0] request_mt;
  bit request_buffer;
  bit request_resident;
  logic [5:0] request_evict_mt;
  bit request_evict_buffer;
  int beats_sent = 0;
  longint next_beat_cycle = 0;
  int fill_swaps_seen = 0;
  int flush_count = 0;
  longint last_flush_cycle = -1;
  longint last_progress = 0;

  function automatic int word_address(input bit buffer, input logic [5:0] mt, input int word);
    return 512 * buffer + 8 * mt + word;
  endfunction

  function automatic int evict_order(input longint sample_cycle);
    case (int'(sample_cycle - grant_cycle))
      3: return 1;
      4: return 0;
      5: return 3;
      default: return 2;
    endcase
  endfunction

  function automatic bit same_micro_tile(input int first, input int second);
    return !entries[second][269] && entries[second][267:264] == entries[first][267:264];
  endfunction

  // A pair that has waited in the tile for READY_MARGIN cycles before the pairs
  // ahead of it end must issue in the next cycle. Only runs of pairs on one
  // resident micro-tile are judged, since a swap or an end entry idles the lanes.
  function automatic void check_start(input int pair, input longint start);
    longint expected;
    if (last_reported < 0)
      return;
    expected = last_report_end + 1;
    for (int e = last_reported + 1; e <= pair; e++) begin
      if (!same_micro_tile(last_reported, e) || entry_sent[e] < 0 || entry_sent[e] + READY_MARGIN > expected)
        return;
      if (e < pair)
        expected += entry_cycles[e];
    end
    start_checks++;
    if (start != expected)
      fail($sformatf("pair %0d began issuing at cycle %0d, expected %0d after pair %0d ended at cycle %0d",
                     pair, start, expected, last_reported, last_report_end));
  endfunction

  function automatic void next_reporting_entry();
    while (report_entry < entry_count && !entry_reports[report_entry])
      report_entry++;
  endfunction

  // Every ambiguous pair with a selected word issues one word a cycle, with no pause.
  function automatic void follow_issue();
    if (pair_issued != 0 && int'(pair_issued) != LANES)
      fail($sformatf("pair_issued %0d, expected %0d, one word a cycle", pair_issued, LANES));
    if (pair_issued == 0) begin
      if (report_left > 0) begin
        fail($sformatf("pair %0d paused with %0d of its %0d issue cycles left",
                       report_entry, report_left, entry_cycles[report_entry]));
        report_left = 0;
        report_entry++;
      end
      return;
    end
    if (report_left == 0) begin
      next_reporting_entry();
      if (report_entry >= entry_count) begin
        fail("pair_issued with no ambiguous pair left to issue");
        return;
      end
      if (entry_sent[report_entry] < 0) begin
        fail($sformatf("pair_issued for pair %0d before it was sent", report_entry));
        return;
      end
      check_start(report_entry, cycle);
      report_left = entry_cycles[report_entry];
    end
    report_left--;
    if (report_left == 0) begin
      last_reported = report_entry;
      last_report_end = cycle;
      report_entry++;
    end
  endfunction

  function automatic void take_request();
    request_fill = fill_req_fill;
    request_mt = fill_req_mt;
    request_buffer = fill_req_buffer;
    if (swap_index >= swap_count) begin
      fail($sformatf("swap request %0d (fill %0d, micro-tile %0d, buffer %0d) beyond the %0d swaps of the case",
                     swap_index, fill_req_fill, fill_req_mt, fill_req_buffer, swap_count));
      request_resident = 1'b0;
      return;
    end
    if (fill_req_fill !== swap_fill[swap_index] ||
        (swap_fill[swap_index] && (fill_req_mt !== swap_mt[swap_index] || fill_req_buffer !== swap_buffer[swap_index])))
      fail($sformatf("swap %0d requested fill %0d micro-tile %0d buffer %0d, expected fill %0d micro-tile %0d buffer %0d",
                     swap_index, fill_req_fill, fill_req_mt, fill_req_buffer,
                     swap_fill[swap_index], swap_mt[swap_index], swap_buffer[swap_index]));
    request_resident = swap_resident[swap_index];
    request_evict_mt = swap_evict_mt[swap_index];
    request_evict_buffer = swap_evict_buffer[swap_index];
  endfunction

  always @(posedge core_clk) begin
    bit expect_evict;
    bit progress;
    int address;
    int pair;

    cycle++;
    progress = 1'b0;
    fill_grant <= 1'b0;
    fill_valid <= 1'b0;

    if (monitor_on) begin
      // Credits
      if (pair_credit) begin
        credits++;
        credits_returned++;
        progress = 1'b1;
        if (credits > 2 || credits_returned > next_entry)
          fail($sformatf("pair_credit with no occupied slot: %0d credits returned for %0d entries sent",
                         credits_returned, next_entry));
      end

      // Issue
      if (int'(pair_issued) > LANES)
        fail($sformatf("pair_issued %0d exceeds the %0d lanes", pair_issued, LANES));
      issued_sum += longint'(pair_issued);
      follow_issue();
      if (pair_issued != 0) begin
        progress = 1'b1;
        // A micro-tile change idles the lanes by design, so only gaps without a swap count.
        if (first_issue_cycle < 0)
          first_issue_cycle = cycle;
        else if (!swap_in_gap)
          idle_issue_cycles += zero_run;
        swap_in_gap = 1'b0;
        if (int'(pair_issued) != LANES)
          partial_issue_cycles++;
        last_issue_cycle = cycle;
        zero_run = 0;
      end else if (first_issue_cycle >= 0) begin
        zero_run++;
      end

      // Evict beats
      expect_evict = swap_state == SWAP_GRANTED && request_resident &&
                     cycle >= grant_cycle + 3 && cycle <= grant_cycle + 6;
      if (evict_valid !== expect_evict) begin
        if (expect_evict)
          fail($sformatf("evict beat missing %0d cycles after the grant edge", cycle - grant_cycle - 1));
        else
          fail("evict_valid high outside the evict cycles of a granted swap");
      end
      if (evict_valid && expect_evict) begin
        progress = 1'b1;
        pair = evict_order(cycle);
        if (evict_pair !== 2'(pair) || evict_mt !== request_evict_mt || evict_buffer !== request_evict_buffer)
          fail($sformatf("evict beat pair %0d micro-tile %0d buffer %0d, expected pair %0d micro-tile %0d buffer %0d",
                         evict_pair, evict_mt, evict_buffer, pair, request_evict_mt, request_evict_buffer));
        address = word_address(evict_buffer, evict_mt, 2 * int'(evict_pair));
        store[address] = {1'b0, evict_data[127:0]};
        store[address + 1] = {1'b0, evict_data[255:128]};
      end

      // Flushes
      if (pair_flushed) begin
        progress = 1'b1;
        if (flush_count >= end_sent) begin
          fail($sformatf("pair_flushed number %0d with only %0d end entries sent", flush_count + 1, end_sent));
        end else if (end_evicts[flush_count]) begin
          if (!(swap_state == SWAP_GRANTED && !request_fill && cycle == grant_cycle + 6))
            fail($sformatf("pair_flushed of end entry %0d is not in the cycle of its last evict beat", flush_count));
        end else if (swap_state != SWAP_IDLE) begin
          fail($sformatf("pair_flushed of end entry %0d (nothing resident) during a swap", flush_count));
        end
        flush_count++;
        last_flush_cycle = cycle;
      end
      if (swap_state == SWAP_GRANTED && !request_fill && cycle == grant_cycle + 6 && !pair_flushed)
        fail("no pair_flushed with the last evict beat of an end entry");

      // Swap requests and grants
      case (swap_state)
        SWAP_IDLE: begin
          if (fill_req) begin
            take_request();
            grant_countdown = random_below(6);
            swap_state = SWAP_WAIT;
            progress = 1'b1;
          end
        end
        SWAP_WAIT: begin
          if (!fill_req || fill_req_fill !== request_fill ||
              (request_fill && (fill_req_mt !== request_mt || fill_req_buffer !== request_buffer)))
            fail("fill_req dropped or changed before fill_grant");
        end
        SWAP_GRANTED: begin
          if (request_fill && cycle >= grant_cycle + 3 && fill_req)
            fail("fill_req raised again before the granted fill was complete");
        end
        default: ;
      endcase

      if (swap_state == SWAP_WAIT) begin
        if (grant_countdown == 0) begin
          fill_grant <= 1'b1;
          grant_cycle = cycle + 1;
          swap_in_gap = 1'b1;
          swap_state = SWAP_GRANTED;
          beats_sent = 0;
          next_beat_cycle = grant_cycle + 6 + longint'(chance(50) ? random_below(4) : 0);
          if (request_fill)
            fill_swaps_seen++;
        end else begin
          grant_countdown--;
        end
      end else if (swap_state == SWAP_GRANTED) begin
        if (request_fill) begin
          // Fill beats
          if (cycle >= next_beat_cycle) begin
            address = word_address(request_buffer, request_mt, 2 * beats_sent);
            fill_valid <= 1'b1;
            fill_pair <= 2'(beats_sent);
            fill_data <= {store[address + 1][127:0], store[address][127:0]};
            beats_sent++;
            next_beat_cycle = cycle + 1 + longint'(chance(30) ? random_below(3) + 1 : 0);
            if (beats_sent == 4) begin
              swap_state = SWAP_IDLE;
              swap_index++;
            end
          end
        end else if (cycle == grant_cycle + 6) begin
          swap_state = SWAP_IDLE;
          swap_index++;
        end
      end
    end

    // Entries against credits
    if (sending && next_entry < entry_count && credits > 0 && !chance(entry_gap_percent)) begin
      pair_valid <= 1'b1;
      pair_record <= entries[next_entry][255:0];
      pair_tag <= entries[next_entry][263:256];
      pair_row <= entries[next_entry][266:264];
      pair_buffer <= entries[next_entry][267];
      pair_accept <= entries[next_entry][268];
      pair_end <= entries[next_entry][269];
      if (entries[next_entry][269])
        end_sent++;
      if (first_entry_cycle < 0)
        first_entry_cycle = cycle + 1;
      entry_sent[next_entry] = cycle + 1;
      credits--;
      next_entry++;
      progress = 1'b1;
    end else begin
      pair_valid <= 1'b0;
      pair_record <= '0;
      pair_tag <= '0;
      pair_row <= '0;
      pair_buffer <= 1'b0;
      pair_accept <= 1'b0;
      pair_end <= 1'b0;
    end

    // Watchdogs
    if (progress || !sending)
      last_progress = cycle;
    if (cycle - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("no progress for %0d cycles: %0d of %0d entries sent, %0d credits back, %0d of %0d flushes, swap %0d of %0d",
                     STALL_LIMIT, next_entry, entry_count, credits_returned, flush_count, end_count,
                     swap_index, swap_count));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("run longer than %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  task automatic run_case(input string name);
    int mismatches;
    load_case(name);
    pair_column = column;

    // Reset with the column already in place
    core_rst_n = 1'b0;
    repeat (8)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    monitor_on = 1'b1;
    repeat (3)
      @(posedge core_clk);
    sending = 1'b1;

    // Wait for the drain
    while (!(next_entry == entry_count && flush_count == end_count && swap_state == SWAP_IDLE && credits == 2))
      @(posedge core_clk);
    repeat (32)
      @(posedge core_clk);
    sending = 1'b0;

    // Results
    mismatches = 0;
    for (int i = 0; i < STORE_WORDS; i++)
      if (store[i][127:0] !== store_final[i][127:0]) begin
        mismatches++;
        fail($sformatf("store buffer %0d micro-tile %0d word %0d: got %h expected %h",
                       i / 512, (i % 512) / 8, i % 8, store[i][127:0], store_final[i][127:0]));
      end
    if (issued_sum != longint'(meta[2][31:0]))
      fail($sformatf("pair_issued sums to %0d, expected %0d", issued_sum, meta[2][31:0]));
    if (fill_swaps_seen != int'(meta[3][31:0]))
      fail($sformatf("%0d filling swaps, expected %0d", fill_swaps_seen, meta[3][31:0]));
    if (swap_index != swap_count)
      fail($sformatf("%0d swaps, expected %0d", swap_index, swap_count));
    if (credits_returned != entry_count)
      fail($sformatf("%0d credits returned for %0d entries", credits_returned, entry_count));
    if (flush_count != end_count)
      fail($sformatf("%0d flushes for %0d end entries", flush_count, end_count));
    next_reporting_entry();
    if (report_entry < entry_count || report_left != 0)
      fail($sformatf("pair %0d never finished issuing", report_entry));
    if (start_checks == 0)
      fail("no pair waited long enough to judge when it began issuing");
    info($sformatf("case %s: %0d samples issued, %0d filling swaps, %0d store words differ, %0d pair starts judged",
             name, issued_sum, fill_swaps_seen, mismatches, start_checks));
  endtask

  // Test sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0)
      random_state = 64'h1;
    info($sformatf("run %s, seed %0d, core_clk %0.4f ns", test_name, seed, period_ns));

    case (test_name)
      "forward", "roundclamp", "accept", "swaps": run_case(test_name);
      "random": begin
        entry_gap_percent = 10 + random_below(40);
        run_case(test_name);
      end
      "backtoback": begin
        run_case(test_name);
        if (first_issue_cycle < 0)
          fail("no sample test issued");
        if (idle_issue_cycles != 0 || partial_issue_cycles != 0)
          fail($sformatf("issue between cycles %0d and %0d had %0d idle cycles outside swaps and %0d partial cycles, expected %0d a cycle",
                         first_issue_cycle, last_issue_cycle, idle_issue_cycles, partial_issue_cycles, LANES));
        else
          info($sformatf("%0d samples issued in %0d cycles", issued_sum, last_issue_cycle - first_issue_cycle + 1));
      end
      default: fail($sformatf("unknown run '%s': give +test=forward, backtoback, roundclamp, accept, swaps or random",
                              test_name));
    endcase
    if (test_name == "forward" && last_flush_cycle >= 0)
      $display("FIGURE cycles %0d", last_flush_cycle - first_entry_cycle);
    finish_run();
  end

endmodule
