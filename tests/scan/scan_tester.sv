// Scan tester for the shift simulation

module scan_tester #(
  parameter int CHAINS = 4,
  parameter int MAX_CYCLES = 65536
) (
  output logic              scan_clock,
  output logic              scan_enable,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam time HALF_PERIOD = 5ns;
  localparam int PORT_CHAINS = 4;
  localparam int MAX_CHAINS = 16;

  // Options
  string chain_path;
  string port_chain_path;
  bit top_level;
  int margin;
  int seed;
  int scan_flops;
  int port_scan_flops;

  // Chain lists
  int errors = 0;
  int port_flops [PORT_CHAINS];
  int own_flops [CHAINS];
  int latches [CHAINS];
  int block_flops [CHAINS];
  int length [CHAINS];

  // Streams and results
  bit   sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  bit [31:0] generator [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // One chain list in the flow's format. A partition list gives port_flops,
  // and the list of the level under test gives the per-chain arrays.
  task automatic read_list(input string path, input bit partition_list);
    int fd;
    int code;
    int chains;
    int chain;
    int in_index;
    int out_index;
    int flops;
    int latch_count;
    int port;
    int port_chain;
    int expected_chains;
    int header_flops [MAX_CHAINS];
    int header_latches [MAX_CHAINS];
    int flop_links [MAX_CHAINS];
    int latch_links [MAX_CHAINS];
    int block_links [MAX_CHAINS];
    string line;
    string word;

    expected_chains = partition_list ? PORT_CHAINS : CHAINS;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR chain list %s cannot be read", path);
      errors++;
      return;
    end

    chains = 0;
    chain = -1;
    while ($fgets(line, fd) > 0) begin
      code = $sscanf(line, "chain %d scan_in[%d] scan_out[%d] flops %d latches %d",
                     chain, in_index, out_index, flops, latch_count);
      if (code == 5) begin
        if (chain != chains || in_index != chain || out_index != chain || chain >= expected_chains) begin
          $display("ERROR %s: unexpected header %s", path, line);
          errors++;
          break;
        end
        header_flops[chain] = flops;
        header_latches[chain] = latch_count;
        flop_links[chain] = 0;
        latch_links[chain] = 0;
        block_links[chain] = 0;
        if (!partition_list)
          block_flops[chain] = 0;
        chains++;
        continue;
      end

      if ($sscanf(line, "%s", word) != 1)
        continue;
      if (chain < 0) begin
        $display("ERROR %s: link before the first chain %s", path, line);
        errors++;
        break;
      end
      if (word == "flop") begin
        flop_links[chain]++;
      end else if (word == "latch") begin
        latch_links[chain]++;
      end else if (word == "block" && !partition_list) begin
        code = $sscanf(line, " block u_port%d scan_in[%d] scan_out[%d]", port, port_chain, out_index);
        // Top chain 4m+j runs through chain j of u_port(2m), then of u_port(2m+1)
        if (code != 3 || port_chain != chain % PORT_CHAINS || out_index != port_chain
            || port != 2 * (chain / PORT_CHAINS) + block_links[chain]) begin
          $display("ERROR %s: chain %0d passes the wrong partition chain: %s", path, chain, line);
          errors++;
        end else begin
          block_flops[chain] += port_flops[port_chain];
        end
        block_links[chain]++;
      end else begin
        $display("ERROR %s: unknown link %s", path, line);
        errors++;
      end
    end
    $fclose(fd);

    // Links against each header
    if (chains != expected_chains) begin
      $display("ERROR %s: %0d chains listed, %0d expected", path, chains, expected_chains);
      errors++;
    end
    for (int k = 0; k < chains; k++) begin
      if (flop_links[k] != header_flops[k] || latch_links[k] != header_latches[k]) begin
        $display("ERROR %s: chain %0d lists %0d flops and %0d latches, its header %0d and %0d",
                 path, k, flop_links[k], latch_links[k], header_flops[k], header_latches[k]);
        errors++;
      end
      if (!partition_list && block_links[k] != (top_level ? 2 : 0)) begin
        $display("ERROR %s: chain %0d passes %0d partitions", path, k, block_links[k]);
        errors++;
      end
      if (partition_list) begin
        port_flops[k] = header_flops[k];
      end else begin
        own_flops[k] = header_flops[k];
        latches[k] = header_latches[k];
      end
    end
  endtask

  // Pseudo-random stream, one xorshift generator per chain
  function automatic bit next_bit(input int chain);
    bit [31:0] x;
    x = generator[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    generator[chain] = x;
    return x[31];
  endfunction

  // For a failing chain, the delay and polarity that explain the last samples
  function automatic string diagnose(input int chain, input int cycles, input int window);
    int start;
    bit fits;
    start = cycles - window;
    for (int delay = 1; delay <= start; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        fits = 1'b1;
        for (int n = start; n < cycles && fits; n++) begin
          if (seen[chain][n] !== (sent[chain][n - delay] ^ polarity[0]))
            fits = 1'b0;
        end
        if (fits && polarity == 1)
          return $sformatf("scan_out follows scan_in %0d cycles later, inverted", delay);
        if (fits)
          return $sformatf("scan_out follows scan_in %0d cycles later", delay);
      end
    end
    return "no delay or polarity explains scan_out";
  endfunction

  // Capture groups of the chain positions, written from the netlists by
  // capture_groups.tcl: one line "chain K N", then a line "GROUP NAME" for
  // each of its N flops from scan_in on
  localparam int GROUPS = 2;
  localparam string GROUP_NAMES [GROUPS + 1] = '{"core", "rx", "none"};

  bit capture_mode;
  string group_path;
  byte position_group [CHAINS][MAX_CYCLES];
  string position_name [int];
  bit next_sent [CHAINS][MAX_CYCLES];

  task automatic read_groups();
    int fd;
    int chain;
    int count;
    int listed [CHAINS];
    int group;
    string line;
    string word;
    string name;

    fd = $fopen(group_path, "r");
    if (fd == 0) begin
      $display("ERROR group map %s cannot be read", group_path);
      errors++;
      return;
    end
    foreach (listed[k])
      listed[k] = -1;
    chain = -1;
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %s", word, name) != 2) begin
        $display("ERROR %s: line not understood: %s", group_path, line);
        errors++;
        break;
      end
      if (word == "gate") begin
        $write("capture gate %s", line.substr(5, line.len() - 1));
        continue;
      end
      if (word == "chain") begin
        if ($sscanf(line, "chain %d %d", chain, count) != 2 || chain < 0 || chain >= CHAINS || listed[chain] >= 0) begin
          $display("ERROR %s: unexpected header %s", group_path, line);
          errors++;
          break;
        end
        listed[chain] = 0;
        if (count != length[chain]) begin
          $display("ERROR %s: chain %0d has %0d positions, its chain list %0d", group_path, chain, count, length[chain]);
          errors++;
        end
        continue;
      end
      group = -1;
      for (int g = 0; g < GROUPS; g++)
        if (word == GROUP_NAMES[g])
          group = g;
      if (group < 0 || chain < 0 || listed[chain] >= count) begin
        $display("ERROR %s: position not understood: %s", group_path, line);
        errors++;
        break;
      end
      position_group[chain][listed[chain]] = byte'(group);
      position_name[chain * MAX_CYCLES + listed[chain]] = name;
      listed[chain]++;
    end
    $fclose(fd);
    foreach (listed[k]) begin
      if (listed[k] != length[k]) begin
        $display("ERROR %s: chain %0d has %0d positions listed, its chain list %0d", group_path, k, listed[k], length[k]);
        errors++;
      end
    end
  endtask

  // One random pattern a capture: loaded through every chain, one pulse with
  // scan_en low and the selected group's scan input high, unloaded while the
  // next one is loaded. A flop outside the group must unload what was loaded.
  task automatic capture_test();
    logic [1:0] select;
    int selected;
    int position;
    int group;
    int sizes [GROUPS];
    int changed [GROUPS];
    int first [GROUPS];
    bit expected_bit;
    string verdict;

    foreach (generator[k])
      generator[k] = 32'h2545f491 ^ (32'(seed) * 32'h85ebca6b) ^ (32'(k + 1) * 32'hc2b2ae35);

    for (int pattern = 0; pattern <= GROUPS + 1; pattern++) begin
      selected = pattern - 1;
      foreach (changed[g]) begin
        sizes[g] = 0;
        changed[g] = 0;
        first[g] = -1;
      end

      // Unload the last pattern and load the next one
      for (int n = 0; n < longest; n++) begin
        for (int k = 0; k < CHAINS; k++) begin
          if (pattern > 0 && n < length[k]) begin
            position = length[k] - 1 - n;
            group = position_group[k][position];
            expected_bit = sent[k][longest - length[k] + n] ^ length[k][0];
            sizes[group]++;
            if (scan_out[k] !== expected_bit) begin
              changed[group]++;
              if (first[group] < 0)
                first[group] = k * MAX_CYCLES + position;
            end
          end
          if (pattern <= GROUPS) begin
            next_sent[k][n] = next_bit(k);
            scan_in[k] = next_sent[k][n];
          end
        end
        #(HALF_PERIOD) scan_clock = 1'b1;
        #(HALF_PERIOD) scan_clock = 1'b0;
      end

      // Results of the last capture
      if (pattern > 0) begin
        verdict = "PASS";
        for (int g = 0; g < GROUPS; g++)
          if ((g == selected) != (changed[g] > 0))
            verdict = "FAIL";
        if (verdict == "FAIL")
          errors++;
        $display("capture %s: core flops %0d changed %0d, rx flops %0d changed %0d %s",
                 GROUP_NAMES[selected < 0 ? GROUPS : selected], sizes[0], changed[0], sizes[1], changed[1],
                 verdict);
        for (int g = 0; g < GROUPS; g++) begin
          if (g != selected && changed[g] > 0)
            $display("  %s flops changed in a %s capture, first %s (chain %0d position %0d)", GROUP_NAMES[g],
                     GROUP_NAMES[selected < 0 ? GROUPS : selected], position_name[first[g]],
                     first[g] / MAX_CYCLES, first[g] % MAX_CYCLES);
          if (g == selected && changed[g] == 0)
            $display("  no %s flop changed in its own capture", GROUP_NAMES[g]);
        end
      end
      if (pattern > GROUPS)
        break;
      foreach (sent[k, n])
        if (n < longest)
          sent[k][n] = next_sent[k][n];

      // Capture, core and rx in turn, then with no group selected. The
      // inputs change while scan_clock is low.
      select = pattern < GROUPS ? 2'b01 << pattern : 2'b00;
      scan_enable = 1'b0;
      scan_in = '0;
      scan_in[1:0] = select;
      #(HALF_PERIOD) scan_clock = 1'b1;
      #(HALF_PERIOD) scan_clock = 1'b0;
      scan_enable = 1'b1;
    end
  endtask

  int longest;
  int cycles;
  int total;
  int failed;
  bit expected;
  string split;
  string polarity;
  string verdict;

  initial begin
    scan_clock = 1'b0;
    scan_enable = 1'b1;
    scan_in = '0;

    // Options
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("ERROR no chain list given (+chains=)");
      errors++;
    end
    top_level = $value$plusargs("port_chains=%s", port_chain_path);
    if (!$value$plusargs("margin=%d", margin))
      margin = 256;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("scan_flops=%d", scan_flops))
      scan_flops = -1;
    if (!$value$plusargs("port_scan_flops=%d", port_scan_flops))
      port_scan_flops = -1;
    capture_mode = $value$plusargs("groups=%s", group_path);

    // Chain lengths
    if (top_level)
      read_list(port_chain_path, 1'b1);
    if (errors == 0)
      read_list(chain_path, 1'b0);

    // Every scan flop of a netlist must be on a chain
    if (errors == 0) begin
      total = 0;
      foreach (own_flops[k])
        total += own_flops[k];
      if (total != scan_flops) begin
        $display("ERROR the chains hold %0d flops, the netlist %0d scan flops", total, scan_flops);
        errors++;
      end
      if (top_level) begin
        total = 0;
        foreach (port_flops[j])
          total += port_flops[j];
        if (total != port_scan_flops) begin
          $display("ERROR the partition chains hold %0d flops, its netlist %0d scan flops",
                   total, port_scan_flops);
          errors++;
        end
      end
    end

    longest = 0;
    foreach (length[k]) begin
      length[k] = own_flops[k] + block_flops[k];
      if (length[k] > longest)
        longest = length[k];
      if (length[k] < 1 && errors == 0) begin
        $display("ERROR chain %0d is empty", k);
        errors++;
      end
    end
    cycles = longest + margin;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR %0d shift cycles needed, the tester holds %0d", cycles, MAX_CYCLES);
      errors++;
    end
    if (errors != 0) begin
      $display("SCAN FAIL");
      $finish;
    end

    if (capture_mode) begin
      read_groups();
      if (errors == 0)
        capture_test();
      if (errors == 0)
        $display("SCAN PASS");
      else
        $display("SCAN FAIL");
      $finish;
    end

    // Shift
    // scan_out is strobed and scan_in driven while the clock is low, so a
    // bit driven in cycle n must reach scan_out in cycle n + length.
    foreach (generator[k])
      generator[k] = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b) ^ (32'(k + 1) * 32'hc2b2ae35);
    foreach (compared[k]) begin
      compared[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][n] = scan_out[k];
        if (n >= length[k]) begin
          expected = sent[k][n - length[k]] ^ length[k][0];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0)
              first_mismatch[k] = n;
          end
        end
        sent[k][n] = next_bit(k);
        scan_in[k] = sent[k][n];
      end
      #(HALF_PERIOD) scan_clock = 1'b1;
      #(HALF_PERIOD) scan_clock = 1'b0;
    end

    // Summary
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      split = "";
      if (top_level)
        split = $sformatf(" (top %0d, partitions %0d)", own_flops[k], block_flops[k]);
      polarity = length[k] % 2 ? "inverting" : "non-inverting";
      verdict = "PASS";
      if (mismatches[k] != 0) begin
        verdict = "FAIL";
        failed++;
      end
      $display("chain %0d scan_in[%0d] scan_out[%0d] flops %0d%s latches %0d %s, compared %0d, mismatches %0d %s",
               k, k, k, length[k], split, latches[k], polarity, compared[k], mismatches[k], verdict);
      if (mismatches[k] != 0)
        $display("  first mismatch in cycle %0d, %s", first_mismatch[k], diagnose(k, cycles, margin));
    end
    $display("%0d chains, %0d shift cycles", CHAINS, cycles);
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
