// Latency, solver iteration and port output bench of the port partition. The
// words on out_data and the status pulses are compared with the pool's
// expected blocks and status bytes. NUM_EVU is the partition's sizing
// parameter; the Makefile builds the bench once for each value in its range.

`timescale 1ps / 1fs

module latency_tb #(
    parameter int NUM_EVU = 4
);

  localparam real CORE_HALF_PERIOD = 470.588;
  localparam real RX_HALF_PERIOD_50G = 752.941;
  localparam real RX_HALF_PERIOD_25G = 1551.515;
  localparam int MESSAGE_ROWS = 65;
  localparam int MAX_ROWS = 68 * 256;
  localparam int DRAIN_CYCLES = 4000;

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [79:0] rx_data = '0;
  logic        rx_cw_start = 1'b0;
  logic        rx_valid = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        cfg_rate = 1'b1;
  logic        cfg_bypass = 1'b0;
  logic        cfg_reset = 1'b1;
  logic [3:0]  scan_out;
  logic [63:0] out_data;
  logic        out_valid;
  logic        stat_valid;
  logic        stat_nonzero;
  logic        stat_corrected;
  logic        stat_uncorrectable;
  logic [3:0]  stat_symbols;
  logic        stat_align_err;
  logic        stat_fifo_overflow;
  logic        stat_core_reset;
  logic        stat_rx_reset;

  fec_port #(
    .NUM_EVU (NUM_EVU)
  ) dut (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .rx_data            (rx_data),
    .rx_cw_start        (rx_cw_start),
    .rx_valid           (rx_valid),
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .scan_clk           (scan_clk),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .cfg_rate           (cfg_rate),
    .cfg_bypass         (cfg_bypass),
    .cfg_reset          (cfg_reset),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .stat_valid         (stat_valid),
    .stat_nonzero       (stat_nonzero),
    .stat_corrected     (stat_corrected),
    .stat_uncorrectable (stat_uncorrectable),
    .stat_symbols       (stat_symbols),
    .stat_align_err     (stat_align_err),
    .stat_fifo_overflow (stat_fifo_overflow),
    .stat_core_reset    (stat_core_reset),
    .stat_rx_reset      (stat_rx_reset)
  );

  // Settings
  int    rate = 1;
  int    bypass = 0;
  int    bypass_limit = 6;
  int    correct_limit = 76;
  string pool;
  string blocks_path;
  string status_path;
  int    flip_block = -1;
  int    flip_status = -1;
  int    rows_per_codeword;
  int    iterations_expected;
  real   rx_half_period;

  logic [79:0] rows [MAX_ROWS];
  int          row_count;
  int          codewords;
  int          errors;

  // Pool file
  task automatic read_pool(input string path);
    int          file;
    string       line;
    logic [79:0] value;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $display("LATENCY FAIL");
      $finish;
    end
    row_count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 20 || line[0] == "/" || line[0] == "#")
        continue;
      if ($sscanf(line, "%h", value) == 1 && row_count < MAX_ROWS) begin
        rows[row_count] = value;
        row_count++;
      end
    end
    $fclose(file);
  endtask

  // Expected output: 513b blocks (129 hex digits) and status bytes, one a line
  localparam int BLOCK_BITS = 513;
  localparam int BLOCKS_PER_CODEWORD = 10;

  logic [515:0] expected_blocks [$];
  logic [7:0]   expected_status [$];

  task automatic read_expected(input string path, input bit wide);
    int           file;
    string        line;
    logic [515:0] value;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $display("LATENCY FAIL");
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "/" || line[0] == "#")
        continue;
      if ($sscanf(line, "%h", value) != 1) begin
        $display("ERROR %s: unparsed line %s", path, line);
        $display("LATENCY FAIL");
        $finish;
      end
      if (wide)
        expected_blocks.push_back(value);
      else
        expected_status.push_back(value[7:0]);
    end
    $fclose(file);
  endtask

  // Clocks
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(5000) scan_clk = ~scan_clk;

  initial begin
    if (!$value$plusargs("rate=%d", rate))
      rate = 1;
    if (!$value$plusargs("bypass=%d", bypass))
      bypass = 0;
    void'($value$plusargs("bypass_limit=%d", bypass_limit));
    void'($value$plusargs("correct_limit=%d", correct_limit));
    if (!$value$plusargs("pool=%s", pool))
      pool = "tests/cases/pool50/rows.hex";
    rows_per_codeword = (rate == 1) ? 68 : 66;
    iterations_expected = (rate == 1) ? 30 : 14;
    void'($value$plusargs("iterations=%d", iterations_expected));
    rx_half_period = (rate == 1) ? RX_HALF_PERIOD_50G : RX_HALF_PERIOD_25G;
    // Planted faults of the output check: one expected bit flipped
    void'($value$plusargs("flip_block=%d", flip_block));
    void'($value$plusargs("flip_status=%d", flip_status));
  end

  initial begin
    #(1.0);
    forever #(rx_half_period) rx_clk = ~rx_clk;
  end

  // Core edge count
  longint edge_count = 0;

  always @(posedge core_clk)
    edge_count <= edge_count + 1;

  // Reset and row feed
  initial begin
    #(1.0);
    read_pool(pool);
    codewords = row_count / rows_per_codeword;
    if (codewords == 0 || row_count % rows_per_codeword != 0) begin
      $display("ERROR %s holds %0d rows, not a whole number of %0d-row codewords",
               pool, row_count, rows_per_codeword);
      $display("LATENCY FAIL");
      $finish;
    end
    if (!$value$plusargs("blocks=%s", blocks_path) || !$value$plusargs("status=%s", status_path)) begin
      $display("ERROR no +blocks= or +status= given, the port outputs cannot be checked");
      $display("LATENCY FAIL");
      $finish;
    end
    read_expected(blocks_path, 1'b1);
    read_expected(status_path, 1'b0);
    if (expected_blocks.size() != codewords * BLOCKS_PER_CODEWORD
        || expected_status.size() != codewords) begin
      $display("ERROR %s holds %0d blocks and %s %0d status bytes, expected %0d and %0d",
               blocks_path, expected_blocks.size(), status_path, expected_status.size(),
               codewords * BLOCKS_PER_CODEWORD, codewords);
      $display("LATENCY FAIL");
      $finish;
    end
    if (flip_block >= 0 && flip_block < expected_blocks.size())
      expected_blocks[flip_block][0] = ~expected_blocks[flip_block][0];
    if (flip_status >= 0 && flip_status < expected_status.size())
      expected_status[flip_status][7] = ~expected_status[flip_status][7];
    $display("INFO %s: %0d codewords, rate %0s, %0s, NUM_EVU %0d", pool, codewords,
             rate == 1 ? "50G" : "25G", bypass != 0 ? "bypass" : "correcting", NUM_EVU);

    cfg_rate = (rate == 1);
    cfg_bypass = (bypass != 0);
    repeat (64) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (16) @(negedge core_clk);
    cfg_reset = 1'b0;

    // Both sides must leave reset before rows are sent, or they are dropped
    for (int cycle = 0; stat_core_reset !== 1'b0 || stat_rx_reset !== 1'b0; cycle++) begin
      if (cycle == 2000) begin
        $display("ERROR port still in reset after 2000 cycles");
        $display("LATENCY FAIL");
        $finish;
      end
      @(negedge core_clk);
    end
    repeat (8) @(negedge rx_clk);

    for (int index = 0; index < row_count; index++) begin
      @(negedge rx_clk);
      rx_valid = 1'b1;
      rx_cw_start = (index % rows_per_codeword == 0);
      rx_data = rows[index];
    end
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_cw_start = 1'b0;
    rx_data = '0;
  end

  // Measurement, sampled at the falling edge of core_clk. A read enable seen
  // here is taken at the next rising edge, while a register value seen here
  // was loaded at the last one.
  longint message_reads [$];
  longint last_reads [$];
  int     reads = 0;
  int     rows_out = 0;
  int     firsts_out = 0;
  int     status_count = 0;

  int bypass_min = 1 << 30;
  int bypass_max = -1;
  int correct_min = 1 << 30;
  int correct_max = -1;
  int span_min = 1 << 30;
  int span_max = -1;
  longint first_edge = 0;

  always @(negedge core_clk) begin
    longint read_edge;
    longint load_edge;
    int     row;
    int     latency;

    read_edge = edge_count + 1;
    load_edge = edge_count;

    if (dut.fifo_read === 1'b1 && cfg_reset == 1'b0) begin
      row = reads % rows_per_codeword;
      if (row < MESSAGE_ROWS)
        message_reads.push_back(read_edge);
      if (row == rows_per_codeword - 1)
        last_reads.push_back(read_edge);
      reads++;
    end

    if (dut.corr_valid === 1'b1) begin
      row = rows_out % MESSAGE_ROWS;
      if (message_reads.size() == 0) begin
        $display("ERROR corrected row %0d leaves before it was read", rows_out);
        errors++;
      end else begin
        latency = int'(load_edge - message_reads.pop_front());
        if (bypass != 0) begin
          if (latency < bypass_min)
            bypass_min = latency;
          if (latency > bypass_max)
            bypass_max = latency;
          if (latency > bypass_limit) begin
            if (errors < 10)
              $display("ERROR codeword %0d row %0d: bypass latency %0d > %0d",
                       rows_out / MESSAGE_ROWS, row, latency, bypass_limit);
            errors++;
          end
          if (dut.corr_data !== rows[(rows_out / MESSAGE_ROWS) * rows_per_codeword + row]) begin
            if (errors < 10)
              $display("ERROR codeword %0d row %0d: bypass data %h, expected %h",
                       rows_out / MESSAGE_ROWS, row, dut.corr_data,
                       rows[(rows_out / MESSAGE_ROWS) * rows_per_codeword + row]);
            errors++;
          end
        end
      end
      if (dut.corr_first !== (row == 0) || dut.corr_last !== (row == MESSAGE_ROWS - 1)) begin
        if (errors < 10)
          $display("ERROR corrected row %0d: corr_first %b corr_last %b, expected row %0d of a codeword",
                   rows_out, dut.corr_first, dut.corr_last, row);
        errors++;
      end

      if (row == 0 && bypass == 0) begin
        if (last_reads.size() == 0) begin
          $display("ERROR codeword %0d starts before its last row was read", firsts_out);
          errors++;
        end else begin
          latency = int'(load_edge - last_reads.pop_front());
          if (latency < correct_min)
            correct_min = latency;
          if (latency > correct_max)
            correct_max = latency;
          if (latency > correct_limit) begin
            if (errors < 10)
              $display("ERROR codeword %0d: correcting latency %0d > %0d",
                       firsts_out, latency, correct_limit);
            errors++;
          end
        end
      end
      if (row == 0) begin
        firsts_out++;
        first_edge = load_edge;
      end
      if (row == MESSAGE_ROWS - 1) begin
        if (int'(load_edge - first_edge) < span_min)
          span_min = int'(load_edge - first_edge);
        if (int'(load_edge - first_edge) > span_max)
          span_max = int'(load_edge - first_edge);
      end
      rows_out++;
    end

    if (stat_valid === 1'b1)
      status_count++;
    if (stat_align_err === 1'b1) begin
      if (errors < 10)
        $display("ERROR alignment error at edge %0d", edge_count);
      errors++;
    end
    if (stat_fifo_overflow === 1'b1) begin
      if (errors < 10)
        $display("ERROR FIFO overflow at edge %0d", edge_count);
      errors++;
    end
  end

  // Solver iteration
  int  runs = 0;
  int  busy_cycles = 0;
  int  pulses = 0;
  int  last_pulse = 0;
  int  first_min = 1 << 30;
  int  first_max = -1;
  int  interval_min = 1 << 30;
  int  interval_max = -1;
  int  pulses_min = 1 << 30;
  int  pulses_max = -1;
  int  busy_min = 1 << 30;
  int  busy_max = -1;
  logic busy_before = 1'b0;

  always @(negedge core_clk) begin
    logic busy;
    logic done;

    busy = dut.u_solver.busy;
    done = dut.u_solver.iteration_done;

    if (busy === 1'b1) begin
      busy_cycles++;
      if (done === 1'b1) begin
        if (pulses == 0) begin
          if (busy_cycles < first_min)
            first_min = busy_cycles;
          if (busy_cycles > first_max)
            first_max = busy_cycles;
        end else begin
          if (busy_cycles - last_pulse < interval_min)
            interval_min = busy_cycles - last_pulse;
          if (busy_cycles - last_pulse > interval_max)
            interval_max = busy_cycles - last_pulse;
          if (busy_cycles - last_pulse != 2) begin
            if (errors < 10)
              $display("ERROR solver run %0d: iteration %0d ends %0d cycles after the last",
                       runs, pulses, busy_cycles - last_pulse);
            errors++;
          end
        end
        pulses++;
        last_pulse = busy_cycles;
      end
    end else if (done === 1'b1) begin
      $display("ERROR iteration_done outside busy at edge %0d", edge_count);
      errors++;
    end

    if (busy !== 1'b1 && busy_before === 1'b1) begin
      if (pulses < pulses_min)
        pulses_min = pulses;
      if (pulses > pulses_max)
        pulses_max = pulses;
      if (busy_cycles < busy_min)
        busy_min = busy_cycles;
      if (busy_cycles > busy_max)
        busy_max = busy_cycles;
      if (pulses != iterations_expected) begin
        if (errors < 10)
          $display("ERROR solver run %0d: %0d iterations, expected %0d",
                   runs, pulses, iterations_expected);
        errors++;
      end
      runs++;
      busy_cycles = 0;
      pulses = 0;
    end
    busy_before = (busy === 1'b1);
  end

  // Port outputs, sampled at the falling edge of core_clk. Blocks are packed
  // onto out_data from bit 0 of the first word on, without gaps.
  logic [1023:0] pack_bits = '0;
  int            pack_count = 0;
  int            blocks_out = 0;
  int            words_out = 0;
  int            block_misses = 0;
  int            status_misses = 0;
  int            status_seen = 0;

  always @(negedge core_clk) begin
    logic [512:0] block;
    logic [7:0]   status;
    logic [7:0]   wanted;

    if (rst_n === 1'b1 && out_valid !== 1'b0 && out_valid !== 1'b1) begin
      if (errors < 10)
        $display("ERROR out_valid is %b at edge %0d", out_valid, edge_count);
      errors++;
    end
    if (out_valid === 1'b1) begin
      words_out++;
      pack_bits = pack_bits | ({960'b0, out_data} << pack_count);
      pack_count += 64;
      while (pack_count >= BLOCK_BITS) begin
        block = pack_bits[512:0];
        pack_bits = pack_bits >> BLOCK_BITS;
        pack_count -= BLOCK_BITS;
        if (blocks_out >= expected_blocks.size()) begin
          if (errors < 10)
            $display("ERROR block %0d on out_data beyond the %0d expected", blocks_out,
                     expected_blocks.size());
          errors++;
        end else if (block !== expected_blocks[blocks_out][512:0]) begin
          if (block_misses < 10)
            $display("ERROR codeword %0d block %0d: out_data gives %h, expected %h",
                     blocks_out / BLOCKS_PER_CODEWORD, blocks_out % BLOCKS_PER_CODEWORD,
                     block, expected_blocks[blocks_out][512:0]);
          block_misses++;
          errors++;
        end
        blocks_out++;
      end
    end

    if (stat_valid === 1'b1) begin
      status = {stat_nonzero, stat_corrected, stat_uncorrectable, 1'b0, stat_symbols};
      if (status_seen >= expected_status.size()) begin
        wanted = 'x;
      end else if (bypass != 0) begin
        // In bypass only the nonzero flag applies; the other fields stay 0
        wanted = {expected_status[status_seen][7], 7'd0};
      end else begin
        wanted = expected_status[status_seen];
      end
      if (status !== wanted) begin
        if (status_misses < 10)
          $display("ERROR codeword %0d status: ports give %h, expected %h",
                   status_seen, status, wanted);
        status_misses++;
        errors++;
      end
      status_seen++;
    end
  end

  // Drain and report
  initial begin
    longint quiet;

    wait (rx_valid === 1'b1);
    wait (rx_valid === 1'b0);
    quiet = 0;
    while (quiet < DRAIN_CYCLES && rows_out < codewords * MESSAGE_ROWS) begin
      @(posedge core_clk);
      quiet++;
    end
    repeat (200) @(posedge core_clk);

    if (reads != row_count) begin
      $display("ERROR %0d rows read from the FIFO, %0d sent", reads, row_count);
      errors++;
    end
    if (rows_out != codewords * MESSAGE_ROWS) begin
      $display("ERROR %0d rows in the corrected-data register, expected %0d",
               rows_out, codewords * MESSAGE_ROWS);
      errors++;
    end
    if (status_count != codewords) begin
      $display("ERROR %0d status pulses, expected %0d", status_count, codewords);
      errors++;
    end
    if (bypass == 0 && runs != codewords) begin
      $display("ERROR %0d solver runs, expected %0d", runs, codewords);
      errors++;
    end

    if (blocks_out != expected_blocks.size() || pack_count != 0) begin
      $display("ERROR %0d blocks and %0d further bits on out_data, expected %0d blocks",
               blocks_out, pack_count, expected_blocks.size());
      errors++;
    end

    $display("FIGURE codewords %0d", codewords);
    $display("FIGURE out_words %0d", words_out);
    $display("FIGURE out_blocks %0d", blocks_out);
    $display("FIGURE out_block_misses %0d", block_misses);
    $display("FIGURE status_misses %0d", status_misses);
    if (bypass != 0) begin
      $display("FIGURE bypass_latency_min %0d", bypass_min);
      $display("FIGURE bypass_latency_max %0d", bypass_max);
    end else begin
      $display("FIGURE correct_latency_min %0d", correct_min);
      $display("FIGURE correct_latency_max %0d", correct_max);
    end
    $display("FIGURE codeword_span_min %0d", span_min);
    $display("FIGURE codeword_span_max %0d", span_max);
    $display("FIGURE solver_runs %0d", runs);
    if (runs > 0) begin
      $display("FIGURE solver_iterations_min %0d", pulses_min);
      $display("FIGURE solver_iterations_max %0d", pulses_max);
      $display("FIGURE solver_interval_min %0d", interval_min);
      $display("FIGURE solver_interval_max %0d", interval_max);
      $display("FIGURE solver_first_iteration_min %0d", first_min);
      $display("FIGURE solver_first_iteration_max %0d", first_max);
      $display("FIGURE solver_busy_min %0d", busy_min);
      $display("FIGURE solver_busy_max %0d", busy_max);
    end
    $display("FIGURE errors %0d", errors);
    if (errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

endmodule
