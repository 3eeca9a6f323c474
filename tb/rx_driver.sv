// Line clock and row source of one receive port
module rx_driver #(
    parameter int PORT = 0
) (
    output logic        clk,
    output logic        valid,
    output logic        cw_start,
    output logic [79:0] data
);
  import fec_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1fs;

  row_t row;

  // Clock, held at a level while stopped
  initial begin
    clk = 1'b0;
    wait (rx_period[PORT] > 0);
    #(rx_phase[PORT]);
    forever begin
      if (!rx_running[PORT]) begin
        clk = rx_hold_level[PORT];
        wait (rx_running[PORT]);
      end
      #(rx_period[PORT] / 2.0 + rx_stretch[PORT]);
      rx_stretch[PORT] = 0;
      clk = ~clk;
    end
  end

  // Rows change on the falling edge, away from the sampling edge
  initial begin
    valid = 1'b0;
    cw_start = 1'b0;
    data = '0;
  end

  // Row with cw_start held on the inputs while the line clock is stopped
  initial begin
    forever begin
      wait (rx_present[PORT]);
      valid = 1'b1;
      cw_start = 1'b1;
      data = {$urandom, $urandom, $urandom};
      wait (!rx_present[PORT]);
      valid = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (rx_queue[PORT].size() > 0) begin
      row = rx_queue[PORT].pop_front();
      valid = row.valid;
      cw_start = row.start;
      data = row.data;
      if (row.valid) rows_sent[PORT]++;
      if (row.item >= 0 && row.first) begin
        items[PORT][row.item].sent_first = 1'b1;
        items[PORT][row.item].first_time = $realtime;
      end
      if (row.item >= 0 && row.last) begin
        items[PORT][row.item].sent_last = 1'b1;
        items[PORT][row.item].last_time = $realtime;
      end
    end else begin
      valid = 1'b0;
      cw_start = 1'($urandom);
      data = {$urandom, $urandom, $urandom};
    end
  end

endmodule
