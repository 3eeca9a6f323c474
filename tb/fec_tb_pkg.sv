// Shared state of the fec_top testbench: case pools, traffic queues and scoreboard bookkeeping
package fec_tb_pkg;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int PORTS = 8;
  localparam int POOL_SIZE = 64;
  localparam int BLOCKS = 10;
  localparam int BLOCK_BITS = 513;
  localparam int CODEWORD_BITS = 5130;
  localparam int MARGIN_RX_CYCLES = 32;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [31:0] ID_VALUE = 32'h4645_4301;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0005;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0200;

  localparam int CTRL = 0;
  localparam int STATUS = 1;
  localparam int COUNTERS = 9;
  localparam int CW_COUNT = 0;
  localparam int CW_NONZERO = 1;
  localparam int CW_CORRECTED = 2;
  localparam int SYM_CORRECTED = 3;
  localparam int CW_UNCORRECTABLE = 4;
  localparam int ALIGN_ERR = 5;
  localparam int FIFO_OVERFLOW = 6;
  localparam int ES_OVERFLOW = 7;
  localparam int ES_UNDERFLOW = 8;

  function automatic logic [11:0] port_reg(int port, int index);
    return 12'(32'h100 + 32'h40 * port + 4 * index);
  endfunction

  function automatic logic [11:0] counter_reg(int port, int counter);
    return port_reg(port, 2 + counter);
  endfunction

  function automatic int counter_width(int counter);
    return (counter >= ALIGN_ERR) ? 16 : 32;
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      CW_COUNT: return "CW_COUNT";
      CW_NONZERO: return "CW_NONZERO";
      CW_CORRECTED: return "CW_CORRECTED";
      SYM_CORRECTED: return "SYM_CORRECTED";
      CW_UNCORRECTABLE: return "CW_UNCORRECTABLE";
      ALIGN_ERR: return "ALIGN_ERR";
      FIFO_OVERFLOW: return "FIFO_OVERFLOW";
      ES_OVERFLOW: return "ES_OVERFLOW";
      default: return "ES_UNDERFLOW";
    endcase
  endfunction

  // Case pools
  logic [79:0] rows50 [POOL_SIZE * 68];
  logic [79:0] rows25 [POOL_SIZE * 66];
  logic [515:0] corr50 [POOL_SIZE * BLOCKS];
  logic [515:0] corr25 [POOL_SIZE * BLOCKS];
  logic [515:0] bypass50 [POOL_SIZE * BLOCKS];
  logic [515:0] bypass25 [POOL_SIZE * BLOCKS];
  logic [7:0] status50 [POOL_SIZE];
  logic [7:0] status25 [POOL_SIZE];

  // Directed cases, at fixed places in each case pool
  function automatic int dense_case(bit rate50, int k);
    int adjacent_errors [2] = '{32, 34};
    int one_row [2] = '{40, 42};
    int miscorrected [2] = '{41, 43};
    case (k % 3)
      0: return adjacent_errors[rate50];
      1: return one_row[rate50];
      default: return miscorrected[rate50];
    endcase
  endfunction

  function automatic int solver_failure_case(bit rate50, int k);
    return (rate50 ? 44 : 42) + k % 4;
  endfunction

  function automatic logic [79:0] pool_row(bit rate50, int index, int row);
    return rate50 ? rows50[index * 68 + row] : rows25[index * 66 + row];
  endfunction

  function automatic logic [7:0] pool_status(bit rate50, int index);
    return rate50 ? status50[index] : status25[index];
  endfunction

  function automatic logic [512:0] pool_block(bit rate50, bit bypass, int index, int block);
    int line;
    line = index * BLOCKS + block;
    if (bypass) return rate50 ? bypass50[line][512:0] : bypass25[line][512:0];
    return rate50 ? corr50[line][512:0] : corr25[line][512:0];
  endfunction

  function automatic int rows_of(bit rate50);
    return rate50 ? 68 : 66;
  endfunction

  // Errors and reporting
  int errors;
  int error_prints;
  int print_limit;
  int trace_lane;

  function automatic void fail(string message);
    errors++;
    if (error_prints < print_limit) $display("%.3f ns: BENCH ERROR: %s", $realtime / 1000.0, message);
    error_prints++;
  endfunction

  function automatic void note(int port, string message);
    if (port == trace_lane) $display("%.3f ns: lane %0d %s", $realtime / 1000.0, port, message);
  endfunction

  // GF(2^10) arithmetic, p(x) = x^10 + x^3 + 1 and alpha = 0x002
  function automatic logic [9:0] gf_times(logic [9:0] a, logic [9:0] b);
    logic [9:0] product;
    logic [9:0] shifted;
    product = '0;
    shifted = a;
    for (int k = 0; k < 10; k++) begin
      if (b[k]) product ^= shifted;
      shifted = {shifted[8:0], 1'b0} ^ (shifted[9] ? 10'h009 : 10'h000);
    end
    return product;
  endfunction

  logic [9:0] power_table [1023];
  bit power_table_ready;

  function automatic logic [9:0] gf_power(int exponent);
    if (!power_table_ready) begin
      power_table[0] = 10'h001;
      for (int k = 1; k < 1023; k++) power_table[k] = gf_times(power_table[k-1], 10'h002);
      power_table_ready = 1'b1;
    end
    return power_table[((exponent % 1023) + 1023) % 1023];
  endfunction

  // Parity patterns. Entry i is added to the symbol at position i, the
  // coefficient of x^i, and only positions 0 to 2t-1 (parity) are used, so an
  // error-free codeword keeps its message.
  typedef logic [9:0] pattern_t [30];

  function automatic int check_symbols(bit rate50);
    return rate50 ? 30 : 14;
  endfunction

  // Product over k != j of (x + alpha^k): of the codeword's syndromes only S_j is nonzero
  function automatic pattern_t single_syndrome_pattern(bit rate50, int j);
    pattern_t pattern;
    pattern = '{default: '0};
    pattern[0] = 10'h001;
    for (int k = 0; k < check_symbols(rate50); k++) begin
      if (k == j) continue;
      for (int d = check_symbols(rate50) - 1; d > 0; d--) pattern[d] = pattern[d-1] ^ gf_times(pattern[d], gf_power(k));
      pattern[0] = gf_times(pattern[0], gf_power(k));
    end
    return pattern;
  endfunction

  // x^position mod g(x): the syndromes of one error at a position past the
  // codeword's end, so the locator's only root lies outside positions 0 to n-1
  function automatic pattern_t outside_error_pattern(bit rate50, int position);
    logic [9:0] generator [31];
    pattern_t pattern;
    logic [9:0] top;
    int checks;
    checks = check_symbols(rate50);
    generator = '{default: '0};
    generator[0] = 10'h001;
    for (int k = 0; k < checks; k++) begin
      for (int d = checks; d > 0; d--) generator[d] = generator[d-1] ^ gf_times(generator[d], gf_power(k));
      generator[0] = gf_times(generator[0], gf_power(k));
    end
    pattern = '{default: '0};
    pattern[0] = 10'h001;
    for (int step = 0; step < position; step++) begin
      top = pattern[checks-1];
      for (int d = checks - 1; d > 0; d--) pattern[d] = pattern[d-1] ^ gf_times(top, generator[d]);
      pattern[0] = gf_times(top, generator[0]);
    end
    return pattern;
  endfunction

  function automatic logic [79:0] patterned_row(bit rate50, int index, int row, pattern_t pattern);
    logic [79:0] data;
    int position;
    data = pool_row(rate50, index, row);
    for (int m = 0; m < 8; m++) begin
      position = 8 * rows_of(rate50) - 1 - 8 * row - m;
      if (position < check_symbols(rate50)) data[10*m+:10] ^= pattern[position];
    end
    return data;
  endfunction

  // Syndromes of the rows by Horner's rule, one row at a time
  function automatic pattern_t row_syndromes(bit rate50, int index, pattern_t pattern);
    pattern_t syndromes;
    logic [79:0] data;
    syndromes = '{default: '0};
    for (int r = 0; r < rows_of(rate50); r++) begin
      data = patterned_row(rate50, index, r, pattern);
      for (int j = 0; j < check_symbols(rate50); j++) begin
        syndromes[j] = gf_times(syndromes[j], gf_power(8 * j));
        for (int m = 0; m < 8; m++) syndromes[j] ^= gf_times(data[10*m+:10], gf_power(j * (7 - m)));
      end
    end
    return syndromes;
  endfunction

  // One of the error-free codewords of a pool, in turn
  function automatic int clean_case(bit rate50, int k);
    int clean [$];
    for (int i = 0; i < POOL_SIZE; i++) if (pool_status(rate50, i) == 8'h00) clean.push_back(i);
    if (clean.size() == 0) begin
      fail("case pool has no error-free codeword");
      return 0;
    end
    return clean[k % clean.size()];
  endfunction

  // Codewords sent on a port
  typedef enum int {MUST, MAYBE, PREFIX, ABSENT} kind_t;

  typedef struct {
    bit rate50;
    int index;
    bit bypass;
    bit sent_first;
    bit sent_last;
    bit flushed;
    realtime first_time;
    realtime last_time;
    int prefix_blocks;    // bypass blocks expected from a dropped codeword, -1 when unknown
    bit forced_absent;
    int blocks_matched;
    bit intact;
    bit counted;
    logic [7:0] status;
  } item_t;

  item_t items [PORTS][$];
  int expect_queue [PORTS][$];

  // Rows for the rx drivers
  typedef struct {
    bit valid;
    bit start;
    logic [79:0] data;
    int item;
    bit first;
    bit last;
  } row_t;

  row_t rx_queue [PORTS][$];
  int rows_sent [PORTS];

  // rx clock settings
  realtime rx_period [PORTS];
  realtime rx_phase [PORTS];
  realtime rx_stretch [PORTS];
  bit rx_running [PORTS];
  bit rx_hold_level [PORTS];
  bit rx_present [PORTS];

  // Disruptions that make codewords optional
  typedef enum int {RX_RESET, CORE_RESTART, ROW_LOSS} disruption_kind_t;

  typedef struct {
    disruption_kind_t kind;
    realtime start_time;
    realtime must_time;
    realtime rx_cycle;
  } disruption_t;

  disruption_t disruptions [PORTS][$];

  // Expected counter ranges
  longint count_min [PORTS][COUNTERS];
  longint count_max [PORTS][COUNTERS];

  function automatic void expect_count(int port, int counter, longint low, longint high);
    count_min[port][counter] += low;
    count_max[port][counter] += high;
  endfunction

  function automatic void clear_expected_counts(int port);
    for (int c = 0; c < COUNTERS; c++) begin
      count_min[port][c] = 0;
      count_max[port][c] = 0;
    end
  endfunction

  // Counts of one codeword as the port reports it
  function automatic void add_codeword_counts(int port, int id, bit sure);
    logic [7:0] status;
    longint low;
    status = items[port][id].status;
    low = sure ? 1 : 0;
    expect_count(port, CW_COUNT, low, 1);
    if (status[7]) expect_count(port, CW_NONZERO, low, 1);
    if (!items[port][id].bypass) begin
      if (status[6]) expect_count(port, CW_CORRECTED, low, 1);
      if (status[6]) expect_count(port, SYM_CORRECTED, low * status[3:0], status[3:0]);
      if (status[5]) expect_count(port, CW_UNCORRECTABLE, low, 1);
    end
  endfunction

  // A package function, because as a static function of the bench class it left
  // index at 0 in every item under Verilator 5.046
  function automatic bit expected_soon(int p, bit rate50, int index);
    for (int q = 0; q < expect_queue[p].size(); q++) begin
      int id;
      id = expect_queue[p][q];
      if (items[p][id].rate50 == rate50 && items[p][id].index == index) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [512:0] expected_block(int port, int id, int block);
    return pool_block(items[port][id].rate50, items[port][id].bypass, items[port][id].index, block);
  endfunction

  // Last row of block k, counted from row 0
  function automatic int block_last_row(int block);
    return (514 * block + 513) / 80;
  endfunction

  function automatic kind_t classify(int port, int id);
    item_t item;
    kind_t kind;
    item = items[port][id];
    if (item.flushed && !item.sent_first) return ABSENT;
    if (item.forced_absent) return ABSENT;
    if (!item.sent_last) return item.bypass ? PREFIX : ABSENT;
    kind = MUST;
    foreach (disruptions[port][d]) begin
      disruption_t event_record;
      event_record = disruptions[port][d];
      case (event_record.kind)
        RX_RESET: begin
          if (item.first_time < event_record.start_time
              && item.last_time >= event_record.start_time - 8 * event_record.rx_cycle) begin
            if (item.last_time > event_record.start_time + event_record.rx_cycle) return item.bypass ? PREFIX : ABSENT;
            return item.bypass ? PREFIX : MAYBE;
          end
          if (item.first_time >= event_record.start_time && item.first_time < event_record.must_time) kind = MAYBE;
        end
        CORE_RESTART: begin
          if (item.first_time >= event_record.start_time && item.first_time < event_record.must_time) kind = MAYBE;
        end
        ROW_LOSS: begin
          if (item.last_time >= event_record.start_time && item.first_time < event_record.must_time)
            return item.bypass ? PREFIX : MAYBE;
        end
      endcase
    end
    return kind;
  endfunction

  // Scoreboard of each lane
  logic [1023:0] sb_bits [PORTS];
  int sb_count [PORTS];
  int sb_item [PORTS];
  int sb_block [PORTS];
  int intact_count [PORTS];

  function automatic void deliver_item(int port, int id, kind_t kind);
    items[port][id].blocks_matched = BLOCKS;
    if (items[port][id].counted) ;
    else if (kind == PREFIX) add_codeword_counts(port, id, 1'b0);
    else add_codeword_counts(port, id, 1'b1);
    items[port][id].counted = 1'b1;
    if (items[port][id].intact) intact_count[port]++;
  endfunction

  function automatic void take_block(int port, logic [512:0] block);
    kind_t kind;
    logic [512:0] expected;
    forever begin
      if (sb_item[port] < 0) begin
        if (expect_queue[port].size() == 0) begin
          fail($sformatf("lane %0d: block with no codeword expected", port));
          return;
        end
        sb_item[port] = expect_queue[port].pop_front();
        sb_block[port] = 0;
      end
      kind = classify(port, sb_item[port]);
      if (kind == ABSENT
          || (kind == PREFIX && items[port][sb_item[port]].prefix_blocks >= 0
              && sb_block[port] >= items[port][sb_item[port]].prefix_blocks)) begin
        sb_item[port] = -1;
        continue;
      end
      expected = expected_block(port, sb_item[port], sb_block[port]);
      if (block == expected) begin
        sb_block[port]++;
        if (sb_block[port] == BLOCKS) begin
          deliver_item(port, sb_item[port], kind);
          sb_item[port] = -1;
        end
        return;
      end
      if (kind == MUST || (kind == MAYBE && sb_block[port] > 0)
          || (kind == PREFIX && items[port][sb_item[port]].prefix_blocks > sb_block[port])) begin
        note(port, $sformatf("codeword %0d kind %0d sent %.1f to %.1f ns, word %0d", sb_item[port], kind,
                             items[port][sb_item[port]].first_time / 1000.0, items[port][sb_item[port]].last_time / 1000.0,
                             monitor_words[port]));
        fail($sformatf("lane %0d: codeword %0d (pool%0d index %0d%s) block %0d differs",
                       port, sb_item[port], items[port][sb_item[port]].rate50 ? 50 : 25,
                       items[port][sb_item[port]].index, items[port][sb_item[port]].bypass ? " bypass" : "",
                       sb_block[port]));
        if (block == pool_block(items[port][sb_item[port]].rate50, !items[port][sb_item[port]].bypass,
                                items[port][sb_item[port]].index, sb_block[port]))
          fail($sformatf("lane %0d: codeword %0d came %s", port, sb_item[port],
                         items[port][sb_item[port]].bypass ? "corrected, not bypassed" : "bypassed, not corrected"));
        items[port][sb_item[port]].intact = 1'b0;
        sb_block[port]++;
        if (sb_block[port] == BLOCKS) begin
          deliver_item(port, sb_item[port], kind);
          sb_item[port] = -1;
        end
        return;
      end
      sb_item[port] = -1;
    end
  endfunction

  function automatic void take_word(int port, logic [63:0] word);
    sb_bits[port] |= {960'b0, word} << sb_count[port];
    sb_count[port] += 64;
    while (sb_count[port] >= BLOCK_BITS) begin
      take_block(port, sb_bits[port][512:0]);
      sb_bits[port] = sb_bits[port] >> BLOCK_BITS;
      sb_count[port] -= BLOCK_BITS;
    end
  endfunction

  // A restart ends the stream: whatever is left of codewords sent before it is lost
  function automatic void close_epoch(int port, realtime trigger, bit counts_cleared);
    sb_bits[port] = '0;
    sb_count[port] = 0;
    if (sb_item[port] >= 0 && !counts_cleared && !items[port][sb_item[port]].counted)
      add_codeword_counts(port, sb_item[port], 1'b0);
    sb_item[port] = -1;
    while (expect_queue[port].size() > 0) begin
      int id;
      id = expect_queue[port][0];
      if (items[port][id].flushed && !items[port][id].sent_first) begin
        void'(expect_queue[port].pop_front());
        continue;
      end
      if (!items[port][id].sent_first || items[port][id].first_time >= trigger) break;
      void'(expect_queue[port].pop_front());
      if (!counts_cleared && !items[port][id].counted) add_codeword_counts(port, id, 1'b0);
    end
  endfunction

  // Bits that codewords still expected may deliver. Optional codewords count in full,
  // which at worst costs an underflow, where leaving them out could overflow the store.
  function automatic longint pending_bits(int port);
    longint bits;
    bits = -sb_count[port];
    if (sb_item[port] >= 0 && classify(port, sb_item[port]) != ABSENT)
      bits += longint'(BLOCKS - sb_block[port]) * BLOCK_BITS;
    foreach (expect_queue[port][q])
      if (classify(port, expect_queue[port][q]) != ABSENT) bits += CODEWORD_BITS;
    return bits;
  endfunction

  // After the final drain only the tail of the last block may be missing
  function automatic void check_complete(int port);
    kind_t kind;
    if (word_limit[port] > 0) begin
      if (monitor_words[port] != word_limit[port])
        fail($sformatf("lane %0d: %0d words delivered, expected %0d", port, monitor_words[port], word_limit[port]));
      if (sb_item[port] >= 0) add_codeword_counts(port, sb_item[port], 1'b1);
      foreach (expect_queue[port][q])
        if (classify(port, expect_queue[port][q]) == MUST) add_codeword_counts(port, expect_queue[port][q], 1'b1);
      expect_queue[port].delete();
      sb_item[port] = -1;
      sb_count[port] = 0;
      return;
    end
    forever begin
      if (sb_item[port] < 0) begin
        if (expect_queue[port].size() == 0) break;
        sb_item[port] = expect_queue[port].pop_front();
        sb_block[port] = 0;
      end
      kind = classify(port, sb_item[port]);
      if (kind == ABSENT || (kind != MUST && sb_block[port] == 0 && sb_count[port] == 0)) begin
        sb_item[port] = -1;
        continue;
      end
      if (kind == PREFIX && sb_count[port] == 0) begin
        if (items[port][sb_item[port]].prefix_blocks >= 0 && sb_block[port] != items[port][sb_item[port]].prefix_blocks)
          fail($sformatf("lane %0d: dropped codeword %0d left %0d blocks, expected %0d", port, sb_item[port],
                         sb_block[port], items[port][sb_item[port]].prefix_blocks));
        sb_item[port] = -1;
        continue;
      end
      if (sb_block[port] == BLOCKS - 1 && sb_count[port] > BLOCK_BITS - 64) begin
        logic [512:0] expected;
        logic [512:0] mask;
        expected = expected_block(port, sb_item[port], sb_block[port]);
        mask = (513'b1 << sb_count[port]) - 1;
        if ((sb_bits[port][512:0] & mask) != (expected & mask))
          fail($sformatf("lane %0d: tail of codeword %0d differs", port, sb_item[port]));

        // The rest of the block stays in the packer and leads the next traffic
        if (!items[port][sb_item[port]].counted) add_codeword_counts(port, sb_item[port], kind != PREFIX);
        items[port][sb_item[port]].counted = 1'b1;
        if (expect_queue[port].size() != 0) begin
          foreach (expect_queue[port][q])
            if (classify(port, expect_queue[port][q]) == MUST)
              fail($sformatf("lane %0d: codeword %0d missing", port, expect_queue[port][q]));
        end
        return;
      end
      fail($sformatf("lane %0d: codeword %0d (pool%0d index %0d) missing from block %0d, %0d bits pending",
                     port, sb_item[port], items[port][sb_item[port]].rate50 ? 50 : 25,
                     items[port][sb_item[port]].index, sb_block[port], sb_count[port]));
      sb_item[port] = -1;
      sb_count[port] = 0;
    end
    if (sb_count[port] != 0) fail($sformatf("lane %0d: %0d bits left over", port, sb_count[port]));
    sb_count[port] = 0;
  endfunction

  // Lane control, set by the test and used by the lane monitors
  typedef enum int {DRAIN_OFF, DRAIN_RATE, DRAIN_FULL, DRAIN_COUNT, DRAIN_PROBE} drain_t;

  drain_t drain_mode [PORTS];
  real drain_words_per_ps [PORTS];
  int drain_count [PORTS];
  bit allow_underflow [PORTS];
  bit expect_silent [PORTS];
  bit check_start_burst [PORTS];
  int word_limit [PORTS];
  int monitor_words [PORTS];
  bit monitor_started [PORTS];
  int monitor_misses [PORTS];
  realtime monitor_first_valid [PORTS];

  // Requests from the test to the lane monitors
  bit restart_request [PORTS];
  bit restart_clears_counts [PORTS];
  realtime restart_time [PORTS];
  bit restart_busy [PORTS];
  bit rebase_request [PORTS];
  bit monitors_on;

  // Register accesses, served in order by the AXI master
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    int tag;
  } axi_request_t;

  localparam realtime POLL = 500.0;

  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  int next_tag;
  int writes_done;
  logic [31:0] read_results [int];

  task automatic axi_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe = 4'hF, int order = 0);
    axi_request_t request;
    request.address = address;
    request.data = value;
    request.strobe = strobe;
    request.order = order;
    request.tag = next_tag++;
    write_requests.push_back(request);
    while (writes_done <= request.tag) #(POLL);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] value);
    axi_request_t request;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.order = 0;
    request.tag = next_tag++;
    read_requests.push_back(request);
    while (!read_results.exists(request.tag)) #(POLL);
    value = read_results[request.tag];
    read_results.delete(request.tag);
  endtask

  task automatic axi_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // Counters against the expected ranges, then cleared
  task automatic check_counters(int port);
    for (int c = 0; c < COUNTERS; c++) begin
      logic [31:0] value;
      longint full;
      longint low;
      longint high;
      full = (longint'(1) << counter_width(c)) - 1;
      low = count_min[port][c] > full ? full : count_min[port][c];
      high = count_max[port][c] > full ? full : count_max[port][c];
      axi_read(counter_reg(port, c), value);
      if (longint'(value) < low || longint'(value) > high) begin
        if (low == high) fail($sformatf("port %0d %s reads %0d, expected %0d", port, counter_name(c), value, low));
        else fail($sformatf("port %0d %s reads %0d, expected %0d to %0d", port, counter_name(c), value, low, high));
      end
      count_min[port][c] = 0;
      count_max[port][c] = 0;
    end
  endtask

  bit finish_request [PORTS];

  // Traffic and register helpers of the test sequences
  localparam realtime RX_PERIOD_50G = 1505.882;
  localparam realtime RX_PERIOD_25G = 3103.03;
  localparam realtime RX_PERIOD_FAST = 1494.8;
  localparam realtime RX_PERIOD_BURST = 900.0;

  typedef enum int {ANY, CORRECTABLE, UNCORRECTABLE} category_t;

  bit port_rate50 [PORTS];
  bit port_bypass [PORTS];
  realtime port_restart_time [PORTS];
  int last_pick [PORTS][2];
  logic [31:0] scratch_model;
  logic [31:0] ctrl_model [PORTS];

  class bench;

  // Register access with a model of the RW registers

  static function automatic logic [31:0] apply_strobes(logic [31:0] old, logic [31:0] value, logic [3:0] strobe);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) if (strobe[b]) result[8*b+:8] = value[8*b+:8];
    return result;
  endfunction

  static task automatic reg_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe = 4'hF, int order = 0);
    logic [11:0] word_address;
    axi_write(address, value, strobe, order);
    word_address = {address[11:2], 2'b00};
    if (word_address == REG_SCRATCH) scratch_model = apply_strobes(scratch_model, value, strobe);
    for (int p = 0; p < PORTS; p++)
      if (word_address == port_reg(p, CTRL)) ctrl_model[p] = apply_strobes(ctrl_model[p], value, strobe) & 32'h7;
  endtask

  static function automatic real words_per_ps(int p, real gap_rows);
    return real'(CODEWORD_BITS) / 64.0 / ((real'(rows_of(port_rate50[p])) + gap_rows) * rx_period[p]);
  endfunction

  static task automatic set_drain_rate(int p, real gap_rows = 0.0);
    drain_words_per_ps[p] = words_per_ps(p, gap_rows);
  endtask

  static function automatic void add_restart_window(int p, realtime must_time);
    disruption_t record;
    record.kind = CORE_RESTART;
    record.start_time = port_restart_time[p];
    record.must_time = must_time;
    record.rx_cycle = rx_period[p];
    disruptions[p].push_back(record);
  endfunction

  // Drop queued rows of codewords that have not started
  static function automatic void flush_rows(int p);
    row_t kept [$];
    foreach (rx_queue[p][r]) begin
      row_t row;
      row = rx_queue[p][r];
      if (row.item >= 0 && items[p][row.item].sent_first) kept.push_back(row);
      else if (row.item >= 0) items[p][row.item].flushed = 1'b1;
    end
    rx_queue[p] = kept;
  endfunction

  // Traffic
  static function automatic bit in_category(bit rate50, int index, category_t category);
    logic [7:0] status;
    status = pool_status(rate50, index);
    case (category)
      CORRECTABLE: return !status[5];
      UNCORRECTABLE: return status[5];
      default: return 1'b1;
    endcase
  endfunction

  // A codeword still expected is not sent again where the pool allows, because an
  // optional copy of it would match the later one
  static function automatic int pick(int p, bit rate50, category_t category);
    int index;
    int tries;
    tries = 0;
    forever begin
      index = $urandom_range(0, POOL_SIZE - 1);
      tries++;
      if (in_category(rate50, index, category) && index != last_pick[p][0] && index != last_pick[p][1]
          && (tries > 200 || !expected_soon(p, rate50, index))) break;
    end
    last_pick[p][1] = last_pick[p][0];
    last_pick[p][0] = index;
    return index;
  endfunction

  static function automatic int new_item(int p, bit rate50, int index, bit bypass);
    item_t item;
    item.rate50 = rate50;
    item.index = index;
    item.bypass = bypass;
    item.sent_first = 1'b0;
    item.sent_last = 1'b0;
    item.flushed = 1'b0;
    item.first_time = 0;
    item.last_time = 0;
    item.prefix_blocks = -1;
    item.forced_absent = 1'b0;
    item.blocks_matched = 0;
    item.intact = 1'b1;
    item.counted = 1'b0;
    item.status = pool_status(rate50, index);
    items[p].push_back(item);
    return items[p].size() - 1;
  endfunction

  // Rows first_row to last_row of a pool codeword; id -1 sends them as rows of no codeword
  static function automatic void push_rows(int p, bit rate50, int index, int id, int first_row, int last_row, bit with_start);
    int rows;
    rows = rows_of(rate50);
    for (int r = first_row; r <= last_row; r++) begin
      row_t row;
      row.valid = 1'b1;
      row.start = with_start && r == 0;
      row.data = pool_row(rate50, index, r);
      row.item = id;
      row.first = r == 0;
      row.last = r == rows - 1;
      rx_queue[p].push_back(row);
    end
  endfunction

  static function automatic int push_codeword(int p, int index);
    int id;
    id = new_item(p, port_rate50[p], index, port_bypass[p]);
    push_rows(p, port_rate50[p], index, id, 0, rows_of(port_rate50[p]) - 1, 1'b1);
    expect_queue[p].push_back(id);
    return id;
  endfunction

  // Error-free codeword with a parity pattern added, and the status it must report
  static function automatic int push_patterned(int p, int index, pattern_t pattern, logic [7:0] status);
    int id;
    int rows;
    id = new_item(p, port_rate50[p], index, port_bypass[p]);
    items[p][id].status = status;
    rows = rows_of(port_rate50[p]);
    for (int r = 0; r < rows; r++) begin
      row_t row;
      row.valid = 1'b1;
      row.start = r == 0;
      row.data = patterned_row(port_rate50[p], index, r, pattern);
      row.item = id;
      row.first = r == 0;
      row.last = r == rows - 1;
      rx_queue[p].push_back(row);
    end
    expect_queue[p].push_back(id);
    return id;
  endfunction

  static function automatic void push_idle(int p, int cycles);
    for (int c = 0; c < cycles; c++) begin
      row_t row;
      row.valid = 1'b0;
      row.start = 1'($urandom);
      row.data = {$urandom, $urandom, $urandom};
      row.item = -1;
      row.first = 1'b0;
      row.last = 1'b0;
      rx_queue[p].push_back(row);
    end
  endfunction

  // Codewords back to back, or with gaps that average gap_max / 2 rows
  static function automatic void push_traffic(int p, int count, category_t category, int gap_max = 0);
    int gap;
    for (int c = 0; c < count; c++) begin
      void'(push_codeword(p, pick(p, port_rate50[p], category)));
      if (gap_max > 0) begin
        if (c % 2 == 0) gap = $urandom_range(0, gap_max);
        else gap = gap_max - gap;
        push_idle(p, gap);
      end
    end
  endfunction

  static function automatic void add_row_loss(int p, realtime start_time, realtime must_time);
    disruption_t record;
    record.kind = ROW_LOSS;
    record.start_time = start_time;
    record.must_time = must_time;
    record.rx_cycle = rx_period[p];
    disruptions[p].push_back(record);
  endfunction


  endclass

endpackage
