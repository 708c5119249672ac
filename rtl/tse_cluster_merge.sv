// Upload merge and output

module tse_cluster_merge
  import tse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     read_valid,
  input  logic [3:0]               read_core,
  input  logic                     read_last,
  input  logic                     read_first,
  input  logic [ENTRY_BITS-1:0]    read_entry,

  output logic                     hub_upload_valid,
  output logic [UPLOAD_BITS-1:0]   hub_upload_data,
  output logic                     event_duplicate
);

  localparam int ROWS = QUEUE_DEPTH;

  logic                    compare_valid_q;
  logic [3:0]              compare_core_q;
  logic                    compare_last_q;
  logic                    compare_first_q;
  logic [ENTRY_BITS-1:0]   compare_entry_q;

  logic [ENTRY_BITS-1:0]   row_entry [ROWS];
  logic [ROWS-1:0]         row_valid_q;
  logic [ROWS-1:0]         row_clk;
  logic [ROWS-1:0]         row_match;
  logic [3:0]              write_row_q;
  logic                    duplicate;
  logic                    send;

  // register the SRAM word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
      compare_core_q <= '0;
      compare_last_q <= 1'b0;
      compare_first_q <= 1'b0;
    end else begin
      compare_valid_q <= read_valid;
      compare_core_q <= read_core;
      compare_last_q <= read_last;
      compare_first_q <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    compare_entry_q <= read_entry;
  end

  // compare with the entries already sent in this batch
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_match[row] = row_valid_q[row] & (row_entry[row] == compare_entry_q);
    end
  end

  // The first entry of a batch sees an empty CAM, which clears it without
  // losing a cycle between batches.
  assign duplicate = ~compare_first_q & (|row_match);
  assign send = compare_valid_q & (~duplicate | compare_last_q);

  // Write every compared entry into the next free row. The row counts as
  // filled only when the entry was sent.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    tse_clock_gate u_gate (
      .clk       (clk),
      .enable    (compare_valid_q & (compare_first_q ? (row == 0) : (write_row_q == 4'(row)))),
      .scan_en   (scan_en),
      .gated_clk (row_clk[row])
    );

    logic [ENTRY_BITS-1:0] entry_q;

    always_ff @(posedge row_clk[row]) begin
      entry_q <= compare_entry_q;
    end

    assign row_entry[row] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= '0;
      write_row_q <= '0;
    end else if (compare_valid_q) begin
      if (compare_first_q) begin
        row_valid_q <= ROWS'(1);
        write_row_q <= 4'd1;
      end else if (!duplicate) begin
        row_valid_q[write_row_q] <= 1'b1;
        write_row_q <= write_row_q + 4'd1;
      end
    end
  end

  // upload port and event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_upload_valid <= 1'b0;
      hub_upload_data <= '0;
      event_duplicate <= 1'b0;
    end else begin
      hub_upload_valid <= send;
      if (send) begin
        hub_upload_data <= {compare_last_q, compare_core_q, compare_entry_q};
      end
      event_duplicate <= compare_valid_q & duplicate & ~compare_last_q;
    end
  end

  // Arm the checks once reset has been held for several cycles. From a
  // random start state the registered reset chain, up to five flops deep,
  // can show a short false reset before the real one arrives.
  localparam int ARM_CYCLES = 7;
  int unsigned reset_cycles = 0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles >= ARM_CYCLES - 1) begin
        checks_armed <= 1'b1;
      end
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end
  end

  // invariants
  closing_entry_sent: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    compare_valid_q & compare_last_q |=> hub_upload_valid & hub_upload_data[UPLOAD_LAST_BIT]);

endmodule
