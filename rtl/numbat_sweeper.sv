// =============================================================================
// numbat_sweeper.sv : Token refill sweep paced by the reference timebase
// =============================================================================

module numbat_sweeper
  import numbat_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   crossing_rst_n,
  input  logic                   scan_en,

  input  logic                   walk_active,
  input  logic [BANK_ADDR_W-1:0] walk_index,

  // Timebase, reference clock domain
  input  logic [TIME_W-1:0]      count_gray,
  input  logic                   running,

  // Visit requests on the shaper table
  input  logic                   visit_read,
  input  logic                   visit_read_possible,
  input  logic [SUB_W-1:0]       visit_read_subscriber,
  output logic [31:0]            visit_read_q,
  input  logic                   visit_write,
  input  logic [SUB_W-1:0]       visit_write_subscriber,
  input  logic [TOKEN_W-1:0]     visit_write_tokens,

  // Hand-over of refills for subscribers held by the visit
  output logic                   sweep_late,
  output logic                   sweep_claim,
  output logic [SUB_W-1:0]       owner_subscriber,
  input  logic                   owner_holds,
  input  logic                   owner_wait,
  input  logic                   credit_free,
  output logic                   credit_push,
  output logic [TOKEN_W-1:0]     credit_amount,

  // Eligible bit
  output logic                   eligible_write,
  output logic [SUB_W-1:0]       eligible_subscriber,
  output logic                   eligible_value,

  // Management access to the rate table
  input  logic                   access_request,
  input  logic                   access_write,
  input  logic [3:0]             access_table,
  input  logic [INDEX_W-1:0]     access_index,
  input  logic [31:0]            access_value,
  output logic                   access_accept,
  output logic                   access_done,
  output logic [31:0]            access_data,
  input  logic                   held_valid,
  input  logic [TOKEN_W-1:0]     held_tokens,

  // Rate and token memory
  output logic                   shaper_port0_enable,
  output logic                   shaper_port0_write,
  output logic [3:0]             shaper_port0_mask,
  output logic [8:0]             shaper_port0_address,
  output logic [31:0]            shaper_port0_data,
  input  logic [31:0]            shaper_port0_q,
  output logic                   shaper_port1_enable,
  output logic [8:0]             shaper_port1_address,
  input  logic [31:0]            shaper_port1_q
);

  localparam int DELTA_W = 11;

  // ---------------------------------------------------------------------------
  // Timebase crossing
  // ---------------------------------------------------------------------------
  logic [TIME_W-1:0] gray_sync;
  logic              running_sync;
  logic [TIME_W-1:0] count_binary;

  // The synchronizers keep the asynchronous core reset
  for (genvar index = 0; index < TIME_W; index++) begin : g_gray_sync
    numbat_sync u_sync (
      .clk   (clk),
      .rst_n (crossing_rst_n),
      .d     (count_gray[index]),
      .q     (gray_sync[index])
    );
  end

  numbat_sync u_running_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (running),
    .q     (running_sync)
  );

  always_comb begin
    count_binary[TIME_W-1] = gray_sync[TIME_W-1];
    for (int index = TIME_W - 2; index >= 0; index--) begin
      count_binary[index] = count_binary[index+1] ^ gray_sync[index];
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep start samples
  // ---------------------------------------------------------------------------
  logic [TIME_W-1:0] sample_count;
  logic              sample_running;
  logic [TIME_W-1:0] start_sample_count;
  logic              start_sample_running;
  logic              clear_seen;
  logic              start_valid;
  logic [TIME_W-1:0] start_count;
  logic [TIME_W-1:0] step;
  logic              credit_step;
  logic              sweep_start;
  logic              sweep_started;

  // The start of a sweep is acted on one edge after its first read, from the
  // samples of that cycle, so the late read grant only sets a flag. The
  // values are first used two cycles later, when subscriber 0 arrives.
  assign step        = start_sample_count - start_count;
  assign credit_step = start_valid & start_sample_running & ~clear_seen & (step < TIME_W'(1 << DELTA_W));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count         <= '0;
      sample_running       <= 1'b0;
      start_sample_count   <= '0;
      start_sample_running <= 1'b0;
      sweep_started        <= 1'b0;
      clear_seen           <= 1'b0;
      start_valid          <= 1'b0;
      start_count          <= '0;
    end else begin
      sample_count         <= count_binary;
      sample_running       <= running_sync;
      start_sample_count   <= sample_count;
      start_sample_running <= sample_running;
      sweep_started        <= sweep_start;
      if (sweep_started) begin
        clear_seen  <= ~start_sample_running | ~sample_running;
        start_valid <= start_sample_running;
        start_count <= start_sample_count;
      end else if (!sample_running) begin
        clear_seen  <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep reads
  // ---------------------------------------------------------------------------
  logic [SUB_W-1:0]   sweep_index;
  logic               read_issue;
  logic               read_possible;
  logic               read_stage1;
  logic               read_stage2;
  logic [SUB_W-1:0]   read_subscriber_stage1;
  logic [SUB_W-1:0]   read_subscriber_stage2;
  logic [1:0]         fifo_count;
  logic [DELTA_W-1:0] next_delta;
  logic [7:0]         next_fraction;
  logic               last_write_valid;
  logic [SUB_W-1:0]   last_write_subscriber;
  logic [TOKEN_W-1:0] last_write_tokens;

  // Sweep read issue
  assign read_possible = ~walk_active
                       & ~read_stage1
                       & ((2'(read_stage2) + fifo_count) <= 2'd1);
  assign read_issue    = read_possible
                       & ~visit_read
                       & ~(visit_write & (visit_write_subscriber == sweep_index));

  assign sweep_start = read_issue & (sweep_index == '0);
  assign sweep_claim = sweep_late & read_possible;

  // A credit step may span 2,047 ticks (6,467 cycles). A sweep is late once
  // the reads it has left, up to and including the next sweep's first, would
  // take it past 6,144 cycles at one read per two cycles. The visit then
  // takes no bursts, and the sweep's reads and token writes go ahead of the
  // visit's picks and of table accesses, so it keeps that pace.
  logic [12:0] sweep_cycles;
  logic [10:0] reads_left_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_cycles <= '0;
    end else if (sweep_start) begin
      sweep_cycles <= '0;
    end else if (!(&sweep_cycles)) begin
      sweep_cycles <= sweep_cycles + 1'b1;
    end
  end

  assign reads_left_cycles = (sweep_index == '0) ? 11'd2 : 11'd1026 - {1'b0, sweep_index, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_late <= 1'b0;
    end else begin
      sweep_late <= ({1'b0, sweep_cycles} + {3'b000, reads_left_cycles}) >= 14'd6144;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_index            <= '0;
      read_stage1            <= 1'b0;
      read_stage2            <= 1'b0;
      read_subscriber_stage1 <= '0;
      read_subscriber_stage2 <= '0;
      next_delta             <= '0;
      next_fraction          <= '0;
      last_write_valid       <= 1'b0;
      last_write_subscriber  <= '0;
      last_write_tokens      <= '0;
    end else begin
      read_stage1            <= read_issue;
      read_stage2            <= read_stage1;
      read_subscriber_stage1 <= sweep_index;
      read_subscriber_stage2 <= read_subscriber_stage1;
      if (read_issue) begin
        sweep_index <= (sweep_index == SUB_W'(NUM_SUBSCRIBERS - 1)) ? '0 : sweep_index + 1'b1;
      end
      if (sweep_started) begin
        next_delta    <= credit_step ? step[DELTA_W-1:0] : '0;
        next_fraction <= start_count[7:0];
      end
      last_write_valid      <= visit_write;
      last_write_subscriber <= visit_write_subscriber;
      last_write_tokens     <= visit_write_tokens;
    end
  end

  // ---------------------------------------------------------------------------
  // Arrival FIFO, tokens kept current with visit write-backs
  // ---------------------------------------------------------------------------
  shaper_word_t       arrival;
  logic [TOKEN_W-1:0] arrival_tokens;
  logic [SUB_W-1:0]   entry_subscriber    [2];
  logic [RATE_W-1:0]  entry_rate   [2];
  logic [TOKEN_W-1:0] entry_tokens [2];
  logic               fifo_push;
  logic               fifo_pop;
  logic               rate_write;
  logic [SUB_W-1:0]   rate_subscriber;
  logic [RATE_W-1:0]  rate_value;

  assign arrival   = shaper_word_t'(shaper_port1_q);
  assign fifo_push = read_stage2;

  always_comb begin
    arrival_tokens = arrival.tokens;
    if (last_write_valid & (last_write_subscriber == read_subscriber_stage2)) begin
      arrival_tokens = last_write_tokens;
    end
    if (visit_write & (visit_write_subscriber == read_subscriber_stage2)) begin
      arrival_tokens = visit_write_tokens;
    end
  end

  // Entry 0 is the oldest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      for (int index = 0; index < 2; index++) begin
        entry_subscriber[index] <= '0;
        entry_rate[index]       <= '0;
        entry_tokens[index]     <= '0;
      end
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (visit_write & (visit_write_subscriber == entry_subscriber[index])) begin
          entry_tokens[index] <= visit_write_tokens;
        end
        if (rate_write & (rate_subscriber == entry_subscriber[index])) begin
          entry_rate[index] <= rate_value;
        end
      end
      if (fifo_pop) begin
        entry_subscriber[0] <= entry_subscriber[1];
        entry_rate[0]       <= entry_rate[1];
        entry_tokens[0]     <= (visit_write & (visit_write_subscriber == entry_subscriber[1])) ? visit_write_tokens : entry_tokens[1];
        if (rate_write & (rate_subscriber == entry_subscriber[1])) begin
          entry_rate[0] <= rate_value;
        end
      end
      if (fifo_push) begin
        if (fifo_count - 2'(fifo_pop) == 2'd0) begin
          entry_subscriber[0] <= read_subscriber_stage2;
          entry_rate[0]       <= (rate_write & (rate_subscriber == read_subscriber_stage2)) ? rate_value : arrival.rate;
          entry_tokens[0]     <= arrival_tokens;
        end else begin
          entry_subscriber[1] <= read_subscriber_stage2;
          entry_rate[1]       <= (rate_write & (rate_subscriber == read_subscriber_stage2)) ? rate_value : arrival.rate;
          entry_tokens[1]     <= arrival_tokens;
        end
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Refill arithmetic
  // ---------------------------------------------------------------------------
  // The carried fraction is rate times the earlier ticks modulo 256, so
  // successive credits telescope and no fraction is lost.
  logic               product_valid;
  logic [SUB_W-1:0]   product_subscriber;
  logic [TOKEN_W-1:0] product_tokens;
  logic [RATE_W+DELTA_W-6:0] product_high;
  logic [RATE_W+4:0]  product_low;
  logic [7:0]         product_fraction;
  logic [DELTA_W-1:0] sweep_delta;
  logic [7:0]         sweep_fraction;
  logic [DELTA_W-1:0] use_delta;
  logic [7:0]         use_fraction;
  logic [15:0]        fraction_product;

  logic               access_hit;
  logic               access_start;
  logic               credit_valid;
  logic [SUB_W-1:0]   credit_subscriber;
  logic [TOKEN_W-1:0] credit_tokens;
  logic [TOKEN_W-1:0] credit_value;
  logic               finish_stall;
  logic               product_stall;
  logic               product_load;
  logic               credit_load;

  assign use_delta        = (entry_subscriber[0] == '0) ? next_delta : sweep_delta;
  assign use_fraction     = (entry_subscriber[0] == '0) ? next_fraction : sweep_fraction;
  assign fraction_product = entry_rate[0][7:0] * use_fraction;

  assign product_stall = product_valid & credit_valid & finish_stall;
  assign product_load  = (fifo_count != '0) & ~product_stall;
  assign fifo_pop      = product_load;
  assign credit_load   = product_valid & ~product_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid      <= 1'b0;
      product_subscriber <= '0;
      product_tokens     <= '0;
      sweep_delta        <= '0;
      sweep_fraction     <= '0;
    end else begin
      if (product_load) begin
        product_valid      <= 1'b1;
        product_subscriber <= entry_subscriber[0];
        product_tokens     <= (visit_write & (visit_write_subscriber == entry_subscriber[0])) ? visit_write_tokens : entry_tokens[0];
        if (entry_subscriber[0] == '0) begin
          sweep_delta    <= next_delta;
          sweep_fraction <= next_fraction;
        end
      end else begin
        if (credit_load) begin
          product_valid <= 1'b0;
        end
        if (visit_write & (visit_write_subscriber == product_subscriber)) begin
          product_tokens <= visit_write_tokens;
        end
      end
    end
  end

  // Partial products, loaded with the stage
  logic product_gated_clk;

  numbat_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (product_gated_clk)
  );

  always_ff @(posedge product_gated_clk) begin
    product_high     <= entry_rate[0] * use_delta[DELTA_W-1:5];
    product_low      <= entry_rate[0] * use_delta[4:0];
    product_fraction <= fraction_product[7:0];
  end

  logic [RATE_W+DELTA_W:0]   credit_sum;
  logic [RATE_W+DELTA_W-8:0] credit_raw;

  assign credit_sum = {product_high, 5'b0} + (RATE_W+DELTA_W+1)'(product_low)
                    + (RATE_W+DELTA_W+1)'(product_fraction);
  assign credit_raw = credit_sum[RATE_W+DELTA_W:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_valid      <= 1'b0;
      credit_subscriber <= '0;
      credit_tokens     <= '0;
      credit_value      <= '0;
    end else begin
      if (credit_load) begin
        credit_valid      <= 1'b1;
        credit_subscriber <= product_subscriber;
        credit_tokens     <= (visit_write & (visit_write_subscriber == product_subscriber)) ? visit_write_tokens : product_tokens;
        credit_value      <= (credit_raw > (RATE_W+DELTA_W-7)'(TOKEN_MAX)) ? TOKEN_W'(TOKEN_MAX) : TOKEN_W'(credit_raw);
      end else begin
        if (~finish_stall) begin
          credit_valid <= 1'b0;
        end
        if (visit_write & (visit_write_subscriber == credit_subscriber)) begin
          credit_tokens <= visit_write_tokens;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Token write or hand-over
  // ---------------------------------------------------------------------------
  logic [TOKEN_W:0]   token_sum;
  logic [TOKEN_W-1:0] tokens_new;
  logic               write_tokens;
  logic               hand_over;

  assign token_sum  = {credit_tokens[TOKEN_W-1], credit_tokens} + {1'b0, credit_value};
  assign tokens_new = (~token_sum[TOKEN_W] & token_sum[TOKEN_W-1]) ? TOKEN_W'(TOKEN_MAX) : token_sum[TOKEN_W-1:0];

  assign owner_subscriber = credit_subscriber;
  assign hand_over        = credit_valid & owner_holds & ~owner_wait & credit_free;
  assign write_tokens     = credit_valid & ~owner_holds & ~owner_wait & ~visit_write & ~walk_active & ~access_start;
  assign finish_stall     = credit_valid & ~hand_over & ~write_tokens;

  assign credit_push   = hand_over;
  assign credit_amount = credit_value;

  assign eligible_write      = write_tokens;
  assign eligible_subscriber = credit_subscriber;
  assign eligible_value      = ~tokens_new[TOKEN_W-1] & (tokens_new != '0);

  // ---------------------------------------------------------------------------
  // Rate access
  // ---------------------------------------------------------------------------
  logic access_read_stage1;
  logic access_read_stage2;
  logic access_clash;

  assign access_hit   = access_request & (access_table == TABLE_RATE);
  // Clash with a possible read, from early signals
  assign access_clash = (visit_read_possible & (visit_read_subscriber == access_index[SUB_W-1:0]))
                      | (read_possible & (sweep_index == access_index[SUB_W-1:0]));
  // Goes ahead of the token write, which keeps the credit decision off this
  // path, except while the sweep is late
  assign access_start  = access_hit & ~visit_write & ~walk_active & ~access_clash
                       & ~(sweep_late & credit_valid);
  assign access_accept = access_start;

  assign rate_write      = access_start & access_write;
  assign rate_subscriber = access_index[SUB_W-1:0];
  assign rate_value      = access_value[RATE_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_stage1 <= 1'b0;
      access_read_stage2 <= 1'b0;
      access_done        <= 1'b0;
    end else begin
      access_read_stage1 <= access_start & ~access_write;
      access_read_stage2 <= access_read_stage1;
      access_done        <= access_read_stage2;
    end
  end

  // Tokens that the visit holds when the table is read. A visit that
  // writes back before the response has then already been seen.
  logic               access_held_valid;
  logic [TOKEN_W-1:0] access_held_tokens;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_held_valid <= 1'b0;
    end else if (access_start) begin
      access_held_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_held_tokens <= held_tokens;
    end
  end

  always_comb begin
    access_data = '0;
    if (access_done) begin
      access_data = shaper_port0_q;
      if (access_held_valid) begin
        access_data[TOKEN_W-1:0] = access_held_tokens;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------
  always_comb begin
    shaper_port0_enable  = 1'b0;
    shaper_port0_write   = 1'b1;
    shaper_port0_mask    = 4'b0011;
    shaper_port0_address = credit_subscriber;
    shaper_port0_data    = {16'b0, tokens_new};
    if (walk_active) begin
      shaper_port0_enable  = 1'b1;
      shaper_port0_address = walk_index;
      shaper_port0_data    = '0;
    end else if (visit_write) begin
      shaper_port0_enable  = 1'b1;
      shaper_port0_address = visit_write_subscriber;
      shaper_port0_data    = {16'b0, visit_write_tokens};
    end else if (access_start) begin
      // Never together with a token write
      shaper_port0_enable  = 1'b1;
      shaper_port0_write   = access_write;
      shaper_port0_mask    = 4'b1100;
      shaper_port0_address = access_index[SUB_W-1:0];
      shaper_port0_data    = {access_value[RATE_W-1:0], 16'b0};
    end else if (write_tokens) begin
      shaper_port0_enable  = 1'b1;
    end
  end

  assign shaper_port1_enable  = visit_read | read_issue;
  assign shaper_port1_address = visit_read ? visit_read_subscriber : sweep_index;
  assign visit_read_q         = shaper_port1_q;

endmodule
