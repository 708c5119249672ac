// APB registers and update sender

module tse_apb_regs
  import tse_pkg::*;
(
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // update handshake
  output logic                 update_request,
  input  logic                 update_ack,
  output logic [15:0]          quiet_cycles,
  output logic [4*CORES-1:0]   domain_mask,
  input  logic [5*32-1:0]      counter_snapshot
);

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h008;
  localparam logic [11:0] ADDR_DOMAIN_BASE = 12'h010;
  localparam logic [11:0] ADDR_COUNTER_BASE = 12'h040;
  localparam int DOMAIN_WORDS = 8;
  localparam int COUNTER_WORDS = 5;

  logic        handshake_rst_n;
  logic        core_in_reset;

  logic [11:0] domain_offset;
  logic [11:0] counter_offset;
  logic        hit_control;
  logic        hit_status;
  logic        hit_snapshot;
  logic        hit_domain;
  logic        hit_counter;
  logic [2:0]  domain_index;
  logic [2:0]  counter_index;

  logic        update_write;
  logic        access_error;
  logic        hold_write;
  logic        access_phase;
  logic        write_done;
  logic        write_held;
  logic        start_update;
  logic [31:0] read_data;

  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        request_q;
  logic        busy_q;
  logic        owed_q;
  logic        ack_sync;
  logic        send_update;
  logic        ack_arrived;

  logic [15:0]             quiet_cycles_q;
  logic [4*CORES-1:0]      domain_mask_q;
  logic [5*32-1:0]         counter_q;
  logic                    counter_load;
  logic                    counter_clk;

  // Reset the handshake with either domain and the registers with presetn alone.
  assign handshake_rst_n = presetn & core_rst_n;
  assign core_in_reset = !core_rst_n;

  // address decode
  assign domain_offset = apb_paddr - ADDR_DOMAIN_BASE;
  assign counter_offset = apb_paddr - ADDR_COUNTER_BASE;
  assign hit_control = apb_paddr == ADDR_CONTROL;
  assign hit_status = apb_paddr == ADDR_STATUS;
  assign hit_snapshot = apb_paddr == ADDR_SNAPSHOT;
  assign hit_domain = (domain_offset < 12'(4 * DOMAIN_WORDS)) && (apb_paddr[1:0] == 2'b00);
  assign hit_counter = (counter_offset < 12'(4 * COUNTER_WORDS)) && (apb_paddr[1:0] == 2'b00);
  assign domain_index = domain_offset[4:2];
  assign counter_index = counter_offset[4:2];

  // classify the transfer
  assign update_write = apb_pwrite & (hit_control | hit_domain | hit_snapshot);
  assign access_error = !(hit_control | hit_status | hit_snapshot | hit_domain | hit_counter)
                        | (apb_pwrite & (hit_status | hit_counter))
                        | (apb_pwrite & hit_snapshot & core_in_reset);
  assign hold_write = update_write & !core_in_reset & (busy_q | owed_q);

  // read mux
  always_comb begin
    read_data = '0;
    if (hit_control) begin
      read_data[15:0] = quiet_cycles_q;
    end
    if (hit_status) begin
      read_data[0] = busy_q | owed_q;
      read_data[1] = core_in_reset;
    end
    if (hit_domain) begin
      for (int word = 0; word < DOMAIN_WORDS; word++) begin
        if (domain_index == 3'(word)) begin
          read_data = domain_mask_q[32*word +: 32];
        end
      end
    end
    if (hit_counter) begin
      case (counter_index)
        3'd0: read_data = counter_q[31:0];
        3'd1: read_data = counter_q[63:32];
        3'd2: read_data = counter_q[95:64];
        3'd3: read_data = counter_q[127:96];
        default: read_data = counter_q[159:128];
      endcase
    end
  end

  assign access_phase = apb_psel & apb_penable;
  assign write_done = access_phase & pready_q & apb_pwrite;
  assign start_update = write_done & update_write & !access_error & !core_in_reset;

  // Decide ready, error and read data one edge ahead so that the APB outputs
  // leave straight from flops.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (access_phase && pready_q) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (apb_psel) begin
      pready_q <= !hold_write;
      pslverr_q <= access_error;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end
  end

  // Capture read data on the edge that raises ready. An access set up in
  // the first cycles after presetn is released waits out the synchronizer,
  // and a capture in its setup phase alone would return the cleared value.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      prdata_q <= '0;
    end else if (apb_psel && !(access_phase && pready_q)) begin
      prdata_q <= apb_pwrite ? 32'h0 : read_data;
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // configuration registers
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      quiet_cycles_q <= QUIET_CYCLES_DEFAULT;
      domain_mask_q <= '1;
    end else if (write_done && !access_error) begin
      if (hit_control) begin
        quiet_cycles_q <= apb_pwdata[15:0];
      end
      for (int word = 0; word < DOMAIN_WORDS; word++) begin
        if (hit_domain && domain_index == 3'(word)) begin
          domain_mask_q[32*word +: 32] <= apb_pwdata;
        end
      end
    end
  end

  assign quiet_cycles = quiet_cycles_q;
  assign domain_mask = domain_mask_q;

  // synchronize the returning toggle
  tse_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (handshake_rst_n),
    .async_in (update_ack),
    .sync_out (ack_sync)
  );

  // Hold back a send in the cycle of any write, so the data bus is always
  // stable for a full pclk cycle before the request toggles.
  assign send_update = owed_q & !busy_q & !write_done;
  assign ack_arrived = handshake_rst_n & busy_q & (ack_sync == request_q);

  // Start out owing a full update, so one follows the release of either reset.
  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      request_q <= 1'b0;
      busy_q <= 1'b0;
      owed_q <= 1'b1;
    end else begin
      if (send_update) begin
        request_q <= !request_q;
        busy_q <= 1'b1;
        owed_q <= 1'b0;
      end else if (ack_arrived) begin
        busy_q <= 1'b0;
      end
      if (start_update) begin
        owed_q <= 1'b1;
      end
    end
  end

  assign update_request = request_q;

  // counter snapshot bank
  assign counter_load = ack_arrived | !presetn;

  tse_clock_gate u_counter_gate (
    .clk       (pclk),
    .enable    (counter_load),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!presetn) begin
      counter_q <= '0;
    end else begin
      counter_q <= counter_snapshot;
    end
  end

  // Arm the checks once reset has been held for several cycles. From a
  // random start state the registered reset chain, up to five flops deep,
  // can show a short false reset before the real one arrives.
  localparam int ARM_CYCLES = 7;
  int unsigned reset_cycles = 0;
  bit checks_armed = 1'b0;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (reset_cycles >= ARM_CYCLES - 1) begin
        checks_armed <= 1'b1;
      end
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end
  end

  // check the handshake
  request_after_ack: assert property (@(posedge pclk) disable iff (!handshake_rst_n || !checks_armed)
    $changed(request_q) |-> $past(ack_sync == request_q));

  data_stable_in_flight: assert property (@(posedge pclk) disable iff (!handshake_rst_n || !checks_armed)
    busy_q |=> ($stable(quiet_cycles_q) && $stable(domain_mask_q)));

  // bound the wait states of a held write
  assign write_held = access_phase & !pready_q & presetn;

  write_hold_bounded: assert property (@(posedge pclk) disable iff (!presetn || !checks_armed)
    !(write_held && $past(write_held, 1) && $past(write_held, 2) && $past(write_held, 3)
      && $past(write_held, 4) && $past(write_held, 5) && $past(write_held, 6)
      && $past(write_held, 7) && $past(write_held, 8) && $past(write_held, 9)
      && $past(write_held, 10)));

endmodule
