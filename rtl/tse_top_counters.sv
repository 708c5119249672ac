// Event counters

module tse_top_counters
  import tse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // event pulses
  input  logic [CLUSTERS-1:0]    event_post,
  input  logic [CLUSTERS-1:0]    event_parity_error,
  input  logic [CLUSTERS-1:0]    event_duplicate,
  input  logic [5*CLUSTERS-1:0]  event_stray_acks,
  input  logic                   event_completion,

  // POSTS, PARITY_ERRORS, DUPLICATES, STRAY_ACKS, COMPLETIONS from bit 0 up
  output logic [5*32-1:0]        counter_values
);

  localparam int SMALL_BITS = $clog2(CLUSTERS + 1);
  localparam int STRAY_BITS = $clog2(CLUSTERS * 16 + 1);

  logic [CLUSTERS-1:0]    post_q;
  logic [CLUSTERS-1:0]    parity_error_q;
  logic [CLUSTERS-1:0]    duplicate_q;
  logic [5*CLUSTERS-1:0]  stray_acks_q;
  logic                   completion_q;

  logic [SMALL_BITS-1:0]  post_sum;
  logic [SMALL_BITS-1:0]  parity_error_sum;
  logic [SMALL_BITS-1:0]  duplicate_sum;
  logic [STRAY_BITS-1:0]  stray_acks_sum;

  logic [SMALL_BITS-1:0]  post_step_q;
  logic [SMALL_BITS-1:0]  parity_error_step_q;
  logic [SMALL_BITS-1:0]  duplicate_step_q;
  logic [STRAY_BITS-1:0]  stray_acks_step_q;
  logic                   completion_step_q;

  logic [31:0]            posts_q;
  logic [31:0]            parity_errors_q;
  logic [31:0]            duplicates_q;
  logic [31:0]            stray_acks_count_q;
  logic [31:0]            completions_q;

  // register the pulses at the partition ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_q <= '0;
      parity_error_q <= '0;
      duplicate_q <= '0;
      stray_acks_q <= '0;
      completion_q <= 1'b0;
    end else begin
      post_q <= event_post;
      parity_error_q <= event_parity_error;
      duplicate_q <= event_duplicate;
      stray_acks_q <= event_stray_acks;
      completion_q <= event_completion;
    end
  end

  // add up the clusters
  always_comb begin
    post_sum = '0;
    parity_error_sum = '0;
    duplicate_sum = '0;
    stray_acks_sum = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      post_sum = post_sum + SMALL_BITS'(post_q[c]);
      parity_error_sum = parity_error_sum + SMALL_BITS'(parity_error_q[c]);
      duplicate_sum = duplicate_sum + SMALL_BITS'(duplicate_q[c]);
      stray_acks_sum = stray_acks_sum + STRAY_BITS'(stray_acks_q[5*c +: 5]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_step_q <= '0;
      parity_error_step_q <= '0;
      duplicate_step_q <= '0;
      stray_acks_step_q <= '0;
      completion_step_q <= 1'b0;
    end else begin
      post_step_q <= post_sum;
      parity_error_step_q <= parity_error_sum;
      duplicate_step_q <= duplicate_sum;
      stray_acks_step_q <= stray_acks_sum;
      completion_step_q <= completion_q;
    end
  end

  // accumulate, wrapping at 32 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posts_q <= '0;
      parity_errors_q <= '0;
      duplicates_q <= '0;
      stray_acks_count_q <= '0;
      completions_q <= '0;
    end else begin
      posts_q <= posts_q + 32'(post_step_q);
      parity_errors_q <= parity_errors_q + 32'(parity_error_step_q);
      duplicates_q <= duplicates_q + 32'(duplicate_step_q);
      stray_acks_count_q <= stray_acks_count_q + 32'(stray_acks_step_q);
      completions_q <= completions_q + 32'(completion_step_q);
    end
  end

  assign counter_values = {completions_q, stray_acks_count_q, duplicates_q, parity_errors_q, posts_q};

endmodule
