// =============================================================================
// numbat_free_list.sv : Node free lists and link memory ports
// =============================================================================

module numbat_free_list
  import numbat_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Allocation towards the enqueue
  output logic [1:0]              bank_ready,
  output logic [NODE_W-1:0]       bank_node [2],
  output logic [FREE_COUNT_W-1:0] free_count,
  output logic                    free_any,
  output logic                    throttle,
  input  logic                    allocate,
  input  logic                    allocate_bank,
  input  logic                    allocate_commit,

  // Link writes of the enqueue drop stage
  input  logic                    node_write,
  input  logic [NODE_W-1:0]       node_address,
  input  node_word_t              node_data,
  input  logic                    pointer_write,
  input  logic                    pointer_defer,
  input  logic [NODE_W-1:0]       pointer_node,
  input  logic [NODE_W-1:0]       pointer_next,

  // Visit reads
  input  logic                    visit_read,
  input  logic [NODE_W-1:0]       visit_read_node,
  input  logic                    prefetch_read,
  input  logic [NODE_W-1:0]       prefetch_read_node,
  input  logic                    visit_quiet,
  input  logic                    quiet_read,
  input  logic [NODE_W-1:0]       quiet_read_node,
  input  logic                    quiet_prefetch,
  input  logic [NODE_W-1:0]       quiet_prefetch_node,
  input  logic [1:0]              enqueue_banks,

  // Freed nodes
  input  logic                    release_valid,
  input  logic [NODE_W-1:0]       release_node,

  // Pointer writes not yet visible to a read issued at the last edge
  output logic                    landed_write_valid,
  output logic [NODE_W-1:0]       landed_write_node,
  output logic [NODE_W-1:0]       landed_write_next,
  output logic                    landed_retire_valid,
  output logic [NODE_W-1:0]       landed_retire_node,
  output logic [NODE_W-1:0]       landed_retire_next,
  output logic [5:0]              pending_valid,
  output logic [NODE_W-1:0]       pending_node [6],
  output logic [NODE_W-1:0]       pending_next [6],

  // Link memories, index 0 and 1 for the two banks
  output logic                    low_port0_enable  [2],
  output logic                    low_port0_write   [2],
  output logic [3:0]              low_port0_mask    [2],
  output logic [8:0]              low_port0_address [2],
  output logic [31:0]             low_port0_data    [2],
  output logic                    low_port1_enable  [2],
  output logic [8:0]              low_port1_address [2],
  input  logic [31:0]             low_port1_q       [2],
  output logic                    high_port0_enable  [2],
  output logic                    high_port0_write   [2],
  output logic [3:0]              high_port0_mask    [2],
  output logic [8:0]              high_port0_address [2],
  output logic [31:0]             high_port0_data    [2],
  output logic                    high_port1_enable  [2],
  output logic [8:0]              high_port1_address [2]
);

  localparam int FIFO_DEPTH    = 8;
  localparam int PUSH_DEPTH    = 8;
  localparam int OVERFLOW_HIGH = 5;
  localparam int PENDING_DEPTH = 6;

  // ---------------------------------------------------------------------------
  // Free count
  // ---------------------------------------------------------------------------
  // Nodes of late drops return to a spare register per bank, so the stored
  // count leaves them out and the total adds them.
  logic [FREE_COUNT_W-1:0] stored_count;
  logic [1:0]              spare_valid;
  logic [1:0]              take_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_count <= FREE_COUNT_W'(2 * NODES_PER_BANK);
    end else begin
      stored_count <= stored_count + FREE_COUNT_W'(release_valid)
                                   - FREE_COUNT_W'(take_stored != 2'b00);
    end
  end

  assign free_count = stored_count + FREE_COUNT_W'(spare_valid[0]) + FREE_COUNT_W'(spare_valid[1]);
  assign free_any   = (stored_count != '0) | (spare_valid != 2'b00);

  // ---------------------------------------------------------------------------
  // Deferred pointer writes
  // ---------------------------------------------------------------------------
  logic [PENDING_DEPTH-1:0] retire_grant;
  logic [2:0]               pending_count;
  logic                     pending_free_found;
  logic [2:0]               pending_free_index;

  always_comb begin
    pending_free_found = 1'b0;
    pending_free_index = '0;
    for (int index = PENDING_DEPTH - 1; index >= 0; index--) begin
      if (!pending_valid[index]) begin
        pending_free_found = 1'b1;
        pending_free_index = 3'(index);
      end
    end
  end

  for (genvar index = 0; index < PENDING_DEPTH; index++) begin : g_pending
    logic load;
    logic cancel;

    // Cancel on release, because a freed node is written whole when reused.
    // The entry fills early and becomes valid only for a kept copy.
    assign load   = pointer_defer & pending_free_found & (pending_free_index == 3'(index));
    assign cancel = release_valid & (release_node == pending_node[index]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_valid[index] <= 1'b0;
        pending_node[index]  <= '0;
        pending_next[index]  <= '0;
      end else if (load) begin
        pending_valid[index] <= allocate_commit;
        pending_node[index]  <= pointer_node;
        pending_next[index]  <= pointer_next;
      end else if (retire_grant[index] | cancel) begin
        pending_valid[index] <= 1'b0;
      end
    end
  end

  // The enqueue throttle keeps a free entry for every deferral
  assert property (@(posedge clk) disable iff (!rst_n) !(pointer_defer & ~pending_free_found));

  // A deferral never names the node released in the same cycle, because the
  // enqueue counts the visit's emptying from that cycle on. A load therefore
  // needs no cancel of its own.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(pointer_defer & allocate_commit & release_valid & (release_node == pointer_node)));

  always_comb begin
    pending_count = '0;
    for (int index = 0; index < PENDING_DEPTH; index++) begin
      pending_count = pending_count + 3'(pending_valid[index]);
    end
  end

  // ---------------------------------------------------------------------------
  // Per-bank free nodes
  // ---------------------------------------------------------------------------
  logic [1:0]             push_grant;
  logic [1:0]             push_ready;
  logic [1:0]             pop_issue;
  logic [1:0]             bank_written;
  logic [NODE_W-1:0]      push_head_node  [2];
  logic [NODE_W-1:0]      memory_head     [2];
  logic [NODE_W-1:0]      pop_head        [2];
  logic [1:0]             memory_busy;
  logic [1:0]             overflow_high;
  logic [BANK_ADDR_W+1:0] bank_ready_count [2];
  logic                   refill_wanted;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [BANK_ADDR_W-1:0] fifo_entry     [FIFO_DEPTH];
    logic [BANK_ADDR_W-1:0] overflow_entry [PUSH_DEPTH];
    logic [2:0]             fifo_read_pointer;
    logic [2:0]             fifo_write_pointer;
    logic [3:0]             fifo_count;
    logic [2:0]             overflow_read_pointer;
    logic [2:0]             overflow_write_pointer;
    logic [3:0]             overflow_count;
    logic [BANK_ADDR_W:0]   fresh_next;
    logic                   fresh_left;
    logic                   fifo_nonempty;
    logic                   overflow_nonempty;
    logic                   fifo_space;
    logic                   take;
    logic                   take_fifo;
    logic                   take_overflow;
    logic                   take_fresh;
    logic                   freed_here;
    logic                   in_pop;
    logic                   in_free;
    logic                   in_overflow;
    logic                   fifo_in;
    logic [BANK_ADDR_W-1:0] fifo_in_address;
    logic                   to_overflow;
    logic                   overflow_out;
    logic [BANK_ADDR_W:0]   memory_count;
    logic                   pop_stage1;
    logic                   pop_stage2;
    logic [BANK_ADDR_W-1:0] pop_address;
    link_low_t              popped;

    assign fresh_left        = ~fresh_next[BANK_ADDR_W];
    assign fifo_nonempty     = (fifo_count != '0);
    assign overflow_nonempty = (overflow_count != '0);
    assign fifo_space        = (fifo_count != 4'(FIFO_DEPTH));
    assign freed_here        = release_valid & (release_node[0] == 1'(bank));

    // Allocation order
    logic [BANK_ADDR_W-1:0] spare_address;

    assign take          = allocate & (allocate_bank == 1'(bank));
    assign take_fifo     = take & ~spare_valid[bank] & fifo_nonempty;
    assign take_overflow = take & ~spare_valid[bank] & ~fifo_nonempty & overflow_nonempty;
    assign take_fresh    = take & ~spare_valid[bank] & ~fifo_nonempty & ~overflow_nonempty;

    assign take_stored[bank] = take & ~spare_valid[bank];

    // Spare node of a late drop
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spare_valid[bank] <= 1'b0;
        spare_address     <= '0;
      end else if (take) begin
        spare_valid[bank] <= ~allocate_commit;
        spare_address     <= bank_node[bank][NODE_W-1:1];
      end
    end

    assign bank_ready[bank] = spare_valid[bank] | fifo_nonempty | overflow_nonempty | fresh_left;
    always_comb begin
      if (spare_valid[bank]) begin
        bank_node[bank] = {spare_address, 1'(bank)};
      end else if (fifo_nonempty) begin
        bank_node[bank] = {fifo_entry[fifo_read_pointer], 1'(bank)};
      end else if (overflow_nonempty) begin
        bank_node[bank] = {overflow_entry[overflow_read_pointer], 1'(bank)};
      end else begin
        bank_node[bank] = {fresh_next[BANK_ADDR_W-1:0], 1'(bank)};
      end
    end

    // FIFO input, one node a cycle
    assign popped          = link_low_t'(low_port1_q[bank]);
    assign in_pop          = pop_stage2;
    assign in_free         = freed_here & ~in_pop & fifo_space;
    assign in_overflow     = ~in_pop & ~freed_here & fifo_space & overflow_nonempty & fifo_nonempty;
    assign fifo_in         = in_pop | in_free | in_overflow;
    assign fifo_in_address = in_pop ? pop_address
                           : (in_free ? release_node[NODE_W-1:1] : overflow_entry[overflow_read_pointer]);
    assign to_overflow     = freed_here & ~in_free;

    assert property (@(posedge clk) disable iff (!rst_n) !(in_pop & ~fifo_space));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(to_overflow & (overflow_count == 4'(PUSH_DEPTH))));
    assign overflow_out    = in_overflow | take_overflow | push_grant[bank];

    // Counts for both push outcomes
    logic [3:0] fifo_count_kept;
    logic [3:0] fifo_count_taken;
    logic [3:0] overflow_count_kept;
    logic [3:0] overflow_count_taken;

    assign fifo_count_kept      = fifo_count + 4'(fifo_in);
    assign fifo_count_taken     = fifo_count_kept - 1'b1;
    assign overflow_count_kept  = overflow_count + 4'(to_overflow) - 4'(in_overflow);
    assign overflow_count_taken = overflow_count_kept - 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_read_pointer      <= '0;
        fifo_write_pointer     <= '0;
        fifo_count             <= '0;
        overflow_read_pointer  <= '0;
        overflow_write_pointer <= '0;
        overflow_count         <= '0;
        fresh_next             <= '0;
      end else begin
        if (take_fifo) begin
          fifo_read_pointer <= fifo_read_pointer + 1'b1;
        end
        if (fifo_in) begin
          fifo_write_pointer <= fifo_write_pointer + 1'b1;
        end
        fifo_count <= take_fifo ? fifo_count_taken : fifo_count_kept;
        if (overflow_out) begin
          overflow_read_pointer <= overflow_read_pointer + 1'b1;
        end
        if (to_overflow) begin
          overflow_write_pointer <= overflow_write_pointer + 1'b1;
        end
        overflow_count <= (take_overflow | push_grant[bank]) ? overflow_count_taken : overflow_count_kept;
        if (take_fresh) begin
          fresh_next <= fresh_next + 1'b1;
        end
      end
    end

    logic fifo_gated_clk;
    logic overflow_gated_clk;

    numbat_clock_gate u_fifo_gate (
      .clk       (clk),
      .enable    (fifo_in),
      .scan_en   (scan_en),
      .gated_clk (fifo_gated_clk)
    );

    numbat_clock_gate u_overflow_gate (
      .clk       (clk),
      .enable    (to_overflow),
      .scan_en   (scan_en),
      .gated_clk (overflow_gated_clk)
    );

    always_ff @(posedge fifo_gated_clk) begin
      fifo_entry[fifo_write_pointer] <= fifo_in_address;
    end

    always_ff @(posedge overflow_gated_clk) begin
      overflow_entry[overflow_write_pointer] <= release_node[NODE_W-1:1];
    end

    assign push_head_node[bank] = {overflow_entry[overflow_read_pointer], 1'(bank)};

    // List in memory
    assign memory_busy[bank]      = (memory_count != '0) | pop_stage1 | pop_stage2;
    assign overflow_high[bank]    = (overflow_count >= 4'(OVERFLOW_HIGH));
    assign bank_ready_count[bank] = (BANK_ADDR_W+2)'(spare_valid[bank])
                                  + (BANK_ADDR_W+2)'(fifo_count)
                                  + (BANK_ADDR_W+2)'(overflow_count)
                                  + (BANK_ADDR_W+2)'(10'd512 - fresh_next);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_head[bank] <= '0;
        memory_count      <= '0;
        pop_stage1        <= 1'b0;
        pop_stage2        <= 1'b0;
        pop_address       <= '0;
      end else begin
        pop_stage1 <= pop_issue[bank];
        pop_stage2 <= pop_stage1;
        if (pop_issue[bank]) begin
          pop_address <= pop_head[bank][NODE_W-1:1];
        end
        if (push_grant[bank]) begin
          memory_head[bank] <= push_head_node[bank];
        end else if (pop_stage2) begin
          memory_head[bank] <= popped.next;
        end
        memory_count <= memory_count + (BANK_ADDR_W+1)'(push_grant[bank])
                                     - (BANK_ADDR_W+1)'(pop_issue[bank]);
      end
    end

    // Pops in quiet visit cycles. The next pop goes out as the last one's
    // word arrives, addressed by that word, so a bank pops every two cycles.
    // Pops start at two ready nodes, which leaves the FIFO room for freed
    // nodes. Otherwise these pile up in the overflow queue, where appends
    // writing the bank every cycle keep them from being pushed. While the
    // throttle waits for ready nodes, a bank pops at any FIFO level, because
    // the wait can start with three nodes in one FIFO, and no allocation
    // then brings that FIFO down to two.
    assign pop_head[bank]  = pop_stage2 ? popped.next : memory_head[bank];
    assign pop_issue[bank] = visit_quiet
                           & ~(quiet_read & (quiet_read_node[0] == 1'(bank)))
                           & ~(quiet_prefetch & (quiet_prefetch_node[0] == 1'(bank)))
                           & ((fifo_count <= 4'(FIFO_DEPTH - 6)) | refill_wanted)
                           & ~overflow_nonempty
                           & (memory_count != '0)
                           & ~pop_stage1;

    // Pushes while the FIFO is full
    assign bank_written[bank] = (node_write & (node_address[0] == 1'(bank)))
                              | (pointer_write & (pointer_node[0] == 1'(bank)));
    assign push_ready[bank]   = overflow_nonempty & ~fifo_space
                              & ~pop_stage1
                              & ~pop_stage2;
    assign push_grant[bank]   = push_ready[bank] & ~bank_written[bank];
  end

  // Enqueue throttle
  logic nodes_short;

  assign nodes_short = (bank_ready_count[0] + bank_ready_count[1] < (BANK_ADDR_W+2)'(4))
                     & (memory_busy[0] | memory_busy[1]);

  assign throttle = nodes_short
                  | (pending_count >= 3'd4)
                  | (overflow_high != 2'b00);

  // Registered to keep the count sums off the read enables of the link
  // macros. A FIFO is then at four nodes or fewer when the pop is issued and
  // at six or fewer when its word arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_wanted <= 1'b0;
    end else begin
      refill_wanted <= nodes_short;
    end
  end

  // ---------------------------------------------------------------------------
  // Port 0 of the low halves
  // ---------------------------------------------------------------------------
  logic [1:0] retire_bank_found;
  logic [2:0] retire_index [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_retire
    always_comb begin
      retire_bank_found[bank] = 1'b0;
      retire_index[bank]      = '0;
      for (int index = PENDING_DEPTH - 1; index >= 0; index--) begin
        if (pending_valid[index]
            & (pending_node[index][0] == 1'(bank))
            & ~(quiet_read & (quiet_read_node == pending_node[index]))
            & ~(quiet_prefetch & (quiet_prefetch_node == pending_node[index]))) begin
          retire_bank_found[bank] = 1'b1;
          retire_index[bank]      = 3'(index);
        end
      end
    end

  end

  // Deferred writes retire in a bank that the drop stage leaves free. The
  // bank test counts a copy that may still be dropped, which keeps the late
  // commit off the retire path.
  logic [1:0] retire_possible;

  for (genvar bank = 0; bank < 2; bank++) begin : g_retire_possible
    assign retire_possible[bank] = retire_bank_found[bank]
                                 & visit_quiet
                                 & ~enqueue_banks[bank]
                                 & ~push_ready[bank];
  end

  always_comb begin
    retire_grant = '0;
    if (retire_possible[0]) begin
      retire_grant[retire_index[0]] = 1'b1;
    end else if (retire_possible[1]) begin
      retire_grant[retire_index[1]] = 1'b1;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    logic      new_here;
    logic      pointer_here;
    logic      retire_here;
    link_low_t pointer_word;
    link_low_t push_word;
    link_low_t retire_word;

    assign new_here     = node_write & (node_address[0] == 1'(bank));
    assign pointer_here = pointer_write & (pointer_node[0] == 1'(bank));
    assign retire_here  = retire_possible[bank] & ((bank == 0) | ~retire_possible[0]);

    always_comb begin
      pointer_word       = '0;
      pointer_word.valid = 1'b1;
      pointer_word.next  = pointer_next;
      retire_word        = '0;
      retire_word.valid  = 1'b1;
      retire_word.next   = pending_next[retire_index[bank]];
      push_word          = '0;
      push_word.next     = memory_head[bank];
    end

    always_comb begin
      low_port0_enable[bank]  = 1'b1;
      low_port0_write[bank]   = 1'b1;
      low_port0_mask[bank]    = 4'b0011;
      low_port0_address[bank] = pointer_node[NODE_W-1:1];
      low_port0_data[bank]    = pointer_word;
      if (new_here) begin
        low_port0_mask[bank]    = 4'b1111;
        low_port0_address[bank] = node_address[NODE_W-1:1];
        low_port0_data[bank]    = node_data.low;
      end else if (pointer_here) begin
        low_port0_address[bank] = pointer_node[NODE_W-1:1];
        low_port0_data[bank]    = pointer_word;
      end else if (push_grant[bank]) begin
        low_port0_address[bank] = push_head_node[bank][NODE_W-1:1];
        low_port0_data[bank]    = push_word;
      end else if (retire_here) begin
        low_port0_address[bank] = pending_node[retire_index[bank]][NODE_W-1:1];
        low_port0_data[bank]    = retire_word;
      end else begin
        low_port0_enable[bank] = 1'b0;
        low_port0_write[bank]  = 1'b0;
      end
    end

    assign high_port0_enable[bank]  = new_here;
    assign high_port0_write[bank]   = new_here;
    assign high_port0_mask[bank]    = 4'b1111;
    assign high_port0_address[bank] = node_address[NODE_W-1:1];
    assign high_port0_data[bank]    = node_data.high;

    // Port 1
    logic       visit_here;
    logic       prefetch_here;
    logic [8:0] read_address;

    assign visit_here    = visit_read & (visit_read_node[0] == 1'(bank));
    assign prefetch_here = prefetch_read & (prefetch_read_node[0] == 1'(bank));
    assign read_address  = visit_here ? visit_read_node[NODE_W-1:1] : prefetch_read_node[NODE_W-1:1];

    assign low_port1_enable[bank]   = visit_here | prefetch_here | pop_issue[bank];
    assign low_port1_address[bank]  = (visit_here | prefetch_here) ? read_address
                                                                   : pop_head[bank][NODE_W-1:1];
    assign high_port1_enable[bank]  = visit_here | prefetch_here;
    assign high_port1_address[bank] = read_address;
  end

  // ---------------------------------------------------------------------------
  // Pointer writes of the last edge
  // ---------------------------------------------------------------------------
  logic [NODE_W-1:0] retire_node_now;
  logic [NODE_W-1:0] retire_next_now;

  always_comb begin
    retire_node_now = '0;
    retire_next_now = '0;
    for (int index = 0; index < PENDING_DEPTH; index++) begin
      if (retire_grant[index]) begin
        retire_node_now = pending_node[index];
        retire_next_now = pending_next[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed_write_valid  <= 1'b0;
      landed_write_node   <= '0;
      landed_write_next   <= '0;
      landed_retire_valid <= 1'b0;
      landed_retire_node  <= '0;
      landed_retire_next  <= '0;
    end else begin
      landed_write_valid  <= pointer_write;
      landed_write_node   <= pointer_node;
      landed_write_next   <= pointer_next;
      landed_retire_valid <= |retire_grant;
      landed_retire_node  <= retire_node_now;
      landed_retire_next  <= retire_next_now;
    end
  end

endmodule
