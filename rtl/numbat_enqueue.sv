// =============================================================================
// numbat_enqueue.sv : Tail drop, node allocation and queue append
// =============================================================================

module numbat_enqueue
  import numbat_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   edge_rst_n,
  input  logic                   scan_en,

  input  logic                   walk_active,
  input  logic [BANK_ADDR_W-1:0] walk_index,

  // Copies from the replication
  input  logic                   emit_valid,
  input  copy_t                  emit_copy,
  input  logic [TAG_W-1:0]       first_tag,
  output logic                   emit_allowed,
  output logic                   pipeline_quiet,

  // Bitmaps
  output logic [SUB_W-1:0]       lookup_subscriber,
  input  logic                   lookup_active,
  input  logic                   lookup_eligible,
  output logic [SUB_W-1:0]       emit_lookup_subscriber,
  input  logic                   emit_lookup_active,
  output logic                   set_active,
  output logic [SUB_W-1:0]       set_active_subscriber,
  input  logic                   visit_eligible_write,
  input  logic [SUB_W-1:0]       visit_eligible_subscriber,
  input  logic                   visit_eligible_value,
  input  logic                   sweeper_eligible_write,
  input  logic [SUB_W-1:0]       sweeper_eligible_subscriber,
  input  logic                   sweeper_eligible_value,

  // Visit state that is newer than the head table
  input  logic                   visit_empty_valid,
  input  logic [SUB_W-1:0]       visit_empty_subscriber,
  input  logic                   visit_empty_match,
  input  logic                   run_sent_valid,
  input  logic [SUB_W-1:0]       run_sent_subscriber,
  input  logic [BYTES_W-1:0]     run_sent,
  input  logic                   writeback_valid,
  input  logic                   writeback_head,
  input  logic [SUB_W-1:0]       writeback_subscriber,
  input  logic [NODE_W-1:0]      writeback_node,
  input  logic [BYTES_W-1:0]     writeback_sent,

  // Head reads for the visit prefetch
  input  logic                   prefetch_request,
  input  logic [SUB_W-1:0]       prefetch_subscriber,
  output logic                   prefetch_port_free,
  output queue_word_t            prefetch_head,
  output logic [7:0]             head_pending_valid,
  output logic [SUB_W-1:0]       head_pending_subscriber [8],

  // Idle bypass to the visit
  output logic [SUB_W-1:0]       bypass_check_subscriber,
  input  logic                   bypass_ok,
  output logic                   bypass_valid,
  output logic [SUB_W-1:0]       bypass_subscriber,
  output logic [NODE_W-1:0]      bypass_node,
  output logic [HANDLE_W-1:0]    bypass_handle,

  // Free list and link writes
  input  logic [1:0]             bank_ready,
  input  logic [NODE_W-1:0]      bank_node [2],
  input  logic                   free_any,
  input  logic                   free_list_throttle,
  output logic                   allocate,
  output logic                   allocate_bank,
  output logic                   allocate_commit,
  output logic                   node_write,
  output logic [NODE_W-1:0]      node_address,
  output node_word_t             node_data,
  output logic                   pointer_write,
  output logic                   pointer_defer,
  output logic [NODE_W-1:0]      pointer_node,
  output logic [NODE_W-1:0]      pointer_next,
  output logic                   pointer_candidate,
  output logic                   append_candidate,
  output logic [1:0]             write_banks,
  input  logic                   first_read,
  input  logic [NODE_W-1:0]      first_read_node,

  // Drop release
  output logic                   drop_valid,
  output logic [HANDLE_W-1:0]    drop_handle,

  // Management
  input  logic                   access_request,
  input  logic                   access_write,
  input  logic [3:0]             access_table,
  input  logic [INDEX_W-1:0]     access_index,
  input  logic [31:0]            access_value,
  output logic                   access_accept,
  output logic                   access_done,
  output logic [31:0]            access_data,
  input  logic                   held_head_valid,
  input  queue_word_t            held_head,

  // Tail memory
  output logic                   tail_port0_enable,
  output logic                   tail_port0_write,
  output logic [3:0]             tail_port0_mask,
  output logic [8:0]             tail_port0_address,
  output logic [31:0]            tail_port0_data,
  output logic                   tail_port1_enable,
  output logic [8:0]             tail_port1_address,
  input  logic [31:0]            tail_port1_q,

  // Head memory
  output logic                   head_port0_enable,
  output logic                   head_port0_write,
  output logic [3:0]             head_port0_mask,
  output logic [8:0]             head_port0_address,
  output logic [31:0]            head_port0_data,
  input  logic [31:0]            head_port0_q,
  output logic                   head_port1_enable,
  output logic [8:0]             head_port1_address,
  input  logic [31:0]            head_port1_q
);

  localparam int BUFFER_DEPTH = 8;

  // Queue state carried between copies
  typedef struct packed {
    logic [SUB_W-1:0]   dest;
    logic               restart;
    logic [NODE_W-1:0]  node;
    logic [BYTES_W-1:0] received;
  } queue_state_t;

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------
  logic                      s1_valid;
  copy_t                     s1_copy;
  logic                      s1_suppressed;
  logic                      s1_override_valid;
  logic [BYTES_W-1:0]        s1_override_sent;

  logic                      s2_valid;
  copy_t                     s2_copy;
  logic                      s2_active_base;
  logic                      s2_eligible;
  logic signed [BYTES_W+1:0] s2_room;
  logic                      s2_captured_valid;
  queue_state_t              s2_captured;
  logic                      s2_override_valid;
  logic [BYTES_W-1:0]        s2_override_sent;
  logic                      s2_match_next;

  logic                      s3_valid;
  logic                      s3_committed;
  logic                      s3_appended;
  queue_state_t              s3_state;
  logic [BYTES_W-1:0]        s3_old_received;

  logic                      s2_copy_valid;
  logic                      s3_match;

  // ---------------------------------------------------------------------------
  // Head write buffer for visit write-backs and append fix-ups
  // ---------------------------------------------------------------------------
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [BUFFER_DEPTH-1:0] buffer_live;
  logic [SUB_W-1:0]        buffer_subscriber  [BUFFER_DEPTH];
  logic [NODE_W-1:0]       buffer_node [BUFFER_DEPTH];
  logic [BYTES_W-1:0]      buffer_sent [BUFFER_DEPTH];
  logic [2:0]              buffer_read_pointer;
  logic [2:0]              buffer_write_pointer;
  logic [3:0]              buffer_count;
  logic                    buffer_drain;
  logic                    drain_write;
  logic                    fixup;
  logic                    push_writeback;
  logic                    push_fixup;
  logic [1:0]              buffer_pushes;

  // Fix-up for an append that meets the emptying of its queue. The visit's
  // clear is ordered first, so the appended node becomes the head.
  assign fixup          = s3_valid & s3_appended & visit_empty_valid & (visit_empty_subscriber == s3_state.dest);
  assign push_writeback = writeback_valid & writeback_head;
  assign push_fixup     = fixup;
  assign buffer_pushes  = 2'(push_writeback) + 2'(push_fixup);

  for (genvar index = 0; index < BUFFER_DEPTH; index++) begin : g_buffer
    logic first_push;
    logic second_push;
    logic entry_gated_clk;

    assign first_push  = (push_writeback | push_fixup) & (buffer_write_pointer == 3'(index));
    assign second_push = push_writeback & push_fixup & (buffer_write_pointer + 3'd1 == 3'(index));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_valid[index] <= 1'b0;
      end else if (first_push | second_push) begin
        buffer_valid[index] <= 1'b1;
      end else if (buffer_drain & (buffer_read_pointer == 3'(index))) begin
        buffer_valid[index] <= 1'b0;
      end
    end

    // A buffered write-back is cancelled when the visit empties its queue or
    // writes it back again, so that neither the head table nor the bytes-sent
    // lookup sees it after newer state. An entry pushed at that edge stays live.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_live[index] <= 1'b0;
      end else if (first_push | second_push) begin
        buffer_live[index] <= 1'b1;
      end else if (visit_empty_valid & (buffer_subscriber[index] == visit_empty_subscriber)) begin
        buffer_live[index] <= 1'b0;
      end else if (push_writeback & (buffer_subscriber[index] == writeback_subscriber)) begin
        buffer_live[index] <= 1'b0;
      end else if (buffer_drain & (buffer_read_pointer == 3'(index))) begin
        buffer_live[index] <= 1'b0;
      end
    end

    numbat_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (first_push | second_push),
      .scan_en   (scan_en),
      .gated_clk (entry_gated_clk)
    );

    logic [SUB_W-1:0]   stored_subscriber;
    logic [NODE_W-1:0]  stored_node;
    logic [BYTES_W-1:0] stored_sent;

    always_ff @(posedge entry_gated_clk) begin
      if (first_push & push_writeback) begin
        stored_subscriber <= writeback_subscriber;
        stored_node       <= writeback_node;
        stored_sent       <= writeback_sent;
      end else begin
        stored_subscriber <= s3_state.dest;
        stored_node       <= s3_state.node;
        stored_sent       <= s3_old_received;
      end
    end

    assign buffer_subscriber[index] = stored_subscriber;
    assign buffer_node[index]       = stored_node;
    assign buffer_sent[index]       = stored_sent;

    assign head_pending_valid[index]      = buffer_valid[index];
    assign head_pending_subscriber[index] = buffer_subscriber[index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read_pointer  <= '0;
      buffer_write_pointer <= '0;
      buffer_count         <= '0;
    end else begin
      buffer_write_pointer <= buffer_write_pointer + 3'(buffer_pushes);
      buffer_read_pointer  <= buffer_read_pointer + 3'(buffer_drain);
      buffer_count         <= buffer_count + 4'(buffer_pushes) - 4'(buffer_drain);
    end
  end

  // The emission hold keeps the buffer from overflowing
  assert property (@(posedge clk) disable iff (!rst_n)
                   (5'(buffer_count) + 5'(buffer_pushes) - 5'(buffer_drain)) <= 5'(BUFFER_DEPTH));

  // The bytes-sent lookup takes the highest matching index, not the newest
  // entry, so at most one entry of a subscriber may be live
  for (genvar first = 0; first < BUFFER_DEPTH; first++) begin : g_live_check
    for (genvar second = first + 1; second < BUFFER_DEPTH; second++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
                       !(buffer_live[first] & buffer_live[second]
                         & (buffer_subscriber[first] == buffer_subscriber[second])));
    end
  end

  // Newest buffered bytes sent
  function automatic logic [BYTES_W:0] buffer_lookup (input logic [SUB_W-1:0] subscriber);
    buffer_lookup = '0;
    for (int index = 0; index < BUFFER_DEPTH; index++) begin
      if (buffer_live[index] & (buffer_subscriber[index] == subscriber)) begin
        buffer_lookup = {1'b1, buffer_sent[index]};
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 0: tail and head reads
  // ---------------------------------------------------------------------------
  logic               s0_copy;
  logic               s0_active;
  logic               s0_head_read;
  logic               s0_same_as_s2;
  logic               s0_drain_hit;
  logic               drained_valid;
  logic [SUB_W-1:0]   drained_subscriber;
  logic [BYTES_W-1:0] drained_sent;

  assign s0_copy       = emit_valid & ~emit_copy.release_only;

  // Bytes sent are read only for an active queue, counting the set from the
  // stage after the drop stage. A set by a copy still in stage 1 or 2 needs
  // no read, because that copy restarts the queue with bytes sent cleared.
  assign emit_lookup_subscriber = emit_copy.dest;
  assign s0_active              = emit_lookup_active
                                | (s3_valid & s3_committed & (s3_state.dest == emit_copy.dest));
  assign s0_head_read           = s0_copy & s0_active;

  assign s0_same_as_s2 = s2_copy_valid & (s2_copy.dest == emit_copy.dest);
  assign s0_drain_hit  = drain_write & (buffer_subscriber[buffer_read_pointer] == emit_copy.dest);

  // The stage valids order configuration accesses at the ingress, so stages
  // 1 and 2 take the clock-edge reset
  always_ff @(posedge clk or negedge edge_rst_n) begin
    if (!edge_rst_n) begin
      s1_valid          <= 1'b0;
      s1_copy           <= '0;
      s1_suppressed     <= 1'b0;
      drained_valid     <= 1'b0;
    end else begin
      s1_valid          <= emit_valid;
      s1_copy           <= emit_copy;
      s1_suppressed     <= s0_same_as_s2;
      drained_valid     <= drain_write;
    end
  end

  // The entry drained at the stage-0 edge, which the stage-1 lookup no longer
  // finds. Entries still buffered are found by that lookup.
  always_ff @(posedge clk) begin
    drained_subscriber <= buffer_subscriber[buffer_read_pointer];
    drained_sent       <= buffer_sent[buffer_read_pointer];
  end

  assign s1_override_valid = drained_valid & (drained_subscriber == s1_copy.dest);
  assign s1_override_sent  = drained_sent;

  // ---------------------------------------------------------------------------
  // Stage 1: bitmap lookups, class limit, newer state capture
  // ---------------------------------------------------------------------------
  logic                      s1_active;
  logic                      s1_eligible;
  logic [BYTES_W-1:0]        limit [4];
  logic signed [BYTES_W+1:0] s1_room;
  logic [BYTES_W:0]          s1_buffer;
  logic                      s1_from_writeback;
  logic                      s1_from_fixup;

  assign lookup_subscriber    = s1_copy.dest;

  // Bitmap view corrected for updates that land at the next edge
  assign s1_active = (lookup_active & ~(visit_empty_valid & (visit_empty_subscriber == s1_copy.dest)))
                   | (s3_valid & s3_committed & (s3_state.dest == s1_copy.dest));

  always_comb begin
    s1_eligible = lookup_eligible;
    if (sweeper_eligible_write & (sweeper_eligible_subscriber == s1_copy.dest)) begin
      s1_eligible = sweeper_eligible_value;
    end
    if (visit_eligible_write & (visit_eligible_subscriber == s1_copy.dest)) begin
      s1_eligible = visit_eligible_value;
    end
  end

  assign s1_room = $signed({2'b00, limit[s1_copy.class_id]}) - $signed({{(BYTES_W-LEN_W+2){1'b0}}, s1_copy.length});

  assign s1_buffer         = buffer_lookup(s1_copy.dest);
  assign s1_from_writeback = push_writeback & (writeback_subscriber == s1_copy.dest);
  assign s1_from_fixup     = push_fixup & (s3_state.dest == s1_copy.dest);

  // Stage 2 and the drop stage advance together, so their subscriber match
  // is compared a cycle early to keep it off the allocation path
  assign s2_match_next     = s2_copy_valid & (s2_copy.dest == s1_copy.dest);

  always_ff @(posedge clk or negedge edge_rst_n) begin
    if (!edge_rst_n) begin
      s2_valid          <= 1'b0;
      s2_copy           <= '0;
      s2_active_base    <= 1'b0;
      s2_eligible       <= 1'b0;
      s2_room           <= '0;
      s2_captured_valid <= 1'b0;
      s2_captured       <= '0;
      s2_override_valid <= 1'b0;
      s2_override_sent  <= '0;
      s3_match          <= 1'b0;
    end else begin
      s2_valid          <= s1_valid;
      s3_match          <= s2_match_next;
      s2_copy           <= s1_copy;
      s2_active_base    <= s1_active;
      s2_eligible       <= s1_eligible;
      s2_room           <= s1_room;
      s2_captured_valid <= s1_suppressed;
      s2_captured       <= s3_state;
      if (s1_from_writeback) begin
        s2_override_valid <= 1'b1;
        s2_override_sent  <= writeback_sent;
      end else if (s1_from_fixup) begin
        s2_override_valid <= 1'b1;
        s2_override_sent  <= s3_old_received;
      end else if (s1_buffer[BYTES_W]) begin
        s2_override_valid <= 1'b1;
        s2_override_sent  <= s1_buffer[BYTES_W-1:0];
      end else begin
        s2_override_valid <= s1_override_valid;
        s2_override_sent  <= s1_override_sent;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: occupancy, drop decision, allocation and writes
  // ---------------------------------------------------------------------------
  queue_word_t        tail_read;
  queue_word_t        head_read;
  logic               active_now;
  logic [NODE_W-1:0]  tail_node;
  logic [BYTES_W-1:0] received;
  logic [BYTES_W-1:0] sent;
  logic               over_limit;
  logic               drop;
  logic               commit;
  logic               may_commit;
  logic               needed_bank;
  logic               chosen_bank;
  logic               defer;
  logic [NODE_W-1:0]  new_node;
  logic [BYTES_W-1:0] received_next;
  logic [TAG_W-1:0]   copy_tag;
  logic               prefer_bank;
  logic               pending_for_dest;
  logic               first_read_meets;

  assign tail_read     = queue_word_t'(tail_port1_q);
  assign head_read     = queue_word_t'(head_port1_q);
  assign s2_copy_valid = s2_valid & ~s2_copy.release_only;

  assign active_now = (s2_active_base & ~(visit_empty_valid & visit_empty_match))
                    | (s3_match & s3_committed);

  always_comb begin
    if (s3_match) begin
      tail_node = s3_state.node;
      received  = s3_state.received;
    end else if (s2_captured_valid) begin
      tail_node = s2_captured.node;
      received  = s2_captured.received;
    end else begin
      tail_node = tail_read.node;
      received  = tail_read.bytes;
    end
  end

  always_comb begin
    if (run_sent_valid & (run_sent_subscriber == s2_copy.dest)) begin
      sent = run_sent;
    end else if (writeback_valid & writeback_head & (writeback_subscriber == s2_copy.dest)) begin
      sent = writeback_sent;
    end else if (fixup & s3_match) begin
      sent = s3_old_received;
    end else if (s3_match & s3_state.restart) begin
      sent = '0;
    end else if (s2_captured_valid & s2_captured.restart) begin
      sent = '0;
    end else if (s2_override_valid) begin
      sent = s2_override_sent;
    end else begin
      sent = head_read.bytes;
    end
  end

  // Occupancy against room, both wrap cases at once. A carry-save layer and
  // prefix carries replace the three-input ripple sum to keep the stage short.
  localparam logic [PREFIX_W-1:0] WRAP_ADD = PREFIX_W'(1 << BYTES_W);

  logic [PREFIX_W-1:0] operand_received;
  logic [PREFIX_W-1:0] operand_sent;
  logic [PREFIX_W-1:0] operand_room;
  logic [PREFIX_W-1:0] plain_sum;
  logic [PREFIX_W-1:0] plain_carry;
  logic [PREFIX_W-1:0] wrapped_sum;
  logic [PREFIX_W-1:0] wrapped_carry;
  logic [PREFIX_W:0]   plain_carries;
  logic [PREFIX_W:0]   wrapped_carries;
  logic [PREFIX_W:0]   order_carries;
  logic                over_plain;
  logic                over_wrapped;
  logic                wrapped;

  assign operand_received = PREFIX_W'(received);
  assign operand_sent     = ~PREFIX_W'(sent);
  assign operand_room     = ~{s2_room[BYTES_W+1], s2_room};

  assign plain_sum     = operand_received ^ operand_sent ^ operand_room;
  assign plain_carry   = {((operand_received[PREFIX_W-2:0] & operand_sent[PREFIX_W-2:0])
                          | (operand_received[PREFIX_W-2:0] & operand_room[PREFIX_W-2:0])
                          | (operand_sent[PREFIX_W-2:0] & operand_room[PREFIX_W-2:0])), 1'b0};
  assign wrapped_sum   = plain_sum ^ plain_carry ^ WRAP_ADD;
  assign wrapped_carry = {((plain_sum[PREFIX_W-2:0] & plain_carry[PREFIX_W-2:0])
                          | (plain_sum[PREFIX_W-2:0] & WRAP_ADD[PREFIX_W-2:0])
                          | (plain_carry[PREFIX_W-2:0] & WRAP_ADD[PREFIX_W-2:0])), 1'b0};

  assign plain_carries   = prefix_carries(plain_sum, plain_carry, 1'b1);
  assign wrapped_carries = prefix_carries(wrapped_sum, wrapped_carry, 1'b1);
  assign order_carries   = prefix_carries(PREFIX_W'(received), ~PREFIX_W'(sent) & PREFIX_W'({BYTES_W{1'b1}}), 1'b1);

  // Excess above 0
  assign over_plain   = ~(plain_sum[PREFIX_W-1] ^ plain_carry[PREFIX_W-1] ^ plain_carries[PREFIX_W-1]);
  assign over_wrapped = ~(wrapped_sum[PREFIX_W-1] ^ wrapped_carry[PREFIX_W-1] ^ wrapped_carries[PREFIX_W-1]);
  // Received below sent
  assign wrapped    = ~order_carries[BYTES_W];
  assign over_limit = active_now
                    ? (wrapped ? over_wrapped : over_plain)
                    : s2_room[BYTES_W+1];

  assign may_commit = s2_copy_valid
                    & (s2_copy.length != '0)
                    & (32'(s2_copy.dest) < NUM_SUBSCRIBERS)
                    & free_any;
  assign drop       = s2_copy_valid & ~(may_commit & ~over_limit);
  assign commit     = may_commit & ~over_limit;

  // Bank opposite the tail, else own bank with the pointer write deferred
  always_comb begin
    if (active_now) begin
      needed_bank = ~tail_node[0];
    end else if (bank_ready[prefer_bank]) begin
      needed_bank = prefer_bank;
    end else begin
      needed_bank = ~prefer_bank;
    end
    defer       = active_now & ~bank_ready[needed_bank];
    chosen_bank = defer ? ~needed_bank : needed_bank;
  end

  assign new_node      = bank_node[chosen_bank];
  assign received_next = active_now ? received + BYTES_W'(s2_copy.length) : BYTES_W'(s2_copy.length);
  assign copy_tag      = s2_copy.tag_from_fanout ? first_tag : s2_copy.tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_bank <= 1'b0;
    end else if (commit & ~active_now) begin
      prefer_bank <= ~chosen_bank;
    end
  end

  // The free list gives a node to every copy that may be kept and takes it
  // back on a late drop. Link writes go only for kept copies, so drops leave
  // port 0 to the free list.
  assign allocate        = may_commit;
  assign allocate_bank   = chosen_bank;
  assign allocate_commit = commit;
  assign node_write      = commit;
  assign node_address    = new_node;

  // The old tail's pointer write also goes to the pending store when the
  // visit wants to read that node as a first word in this cycle, because
  // the read must not meet the write and must not wait for it
  assign first_read_meets = first_read & (first_read_node == tail_node);
  assign pointer_write    = commit & active_now & ~defer & ~first_read_meets;
  assign pointer_defer    = may_commit & active_now & (defer | first_read_meets);
  assign pointer_node     = tail_node;
  assign pointer_next     = new_node;

  always_comb begin
    node_data                  = '0;
    node_data.high.tag         = copy_tag;
    node_data.high.length      = s2_copy.length;
    node_data.high.handle_high = s2_copy.handle[HANDLE_W-1:16];
    node_data.low.handle_low   = s2_copy.handle[15:0];
  end

  assign pointer_candidate = may_commit & active_now & ~defer;
  assign append_candidate  = may_commit & active_now;

  // Low-macro banks that the drop stage may write, known before the commit
  assign write_banks[0] = may_commit & ((active_now & ~defer) | ~chosen_bank);
  assign write_banks[1] = may_commit & ((active_now & ~defer) | chosen_bank);

  // Idle bypass of a newly active subscriber
  always_comb begin
    pending_for_dest = 1'b0;
    for (int index = 0; index < BUFFER_DEPTH; index++) begin
      if (buffer_valid[index] & (buffer_subscriber[index] == s2_copy.dest)) begin
        pending_for_dest = 1'b1;
      end
    end
  end

  assign bypass_check_subscriber = s2_copy.dest;
  assign bypass_valid            = commit & ~active_now & bypass_ok & s2_eligible & ~pending_for_dest;
  assign bypass_subscriber       = s2_copy.dest;
  assign bypass_node             = new_node;
  assign bypass_handle           = s2_copy.handle;

  // Active bit is set one edge after the commit
  assign set_active            = s3_valid & s3_committed;
  assign set_active_subscriber = s3_state.dest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid        <= 1'b0;
      s3_committed    <= 1'b0;
      s3_appended     <= 1'b0;
      s3_state        <= '0;
      s3_old_received <= '0;
      drop_valid      <= 1'b0;
    end else begin
      s3_valid          <= s2_copy_valid;
      s3_committed      <= commit;
      s3_appended       <= commit & active_now;
      s3_state.dest     <= s2_copy.dest;
      s3_state.restart  <= commit & ~active_now;
      s3_state.node     <= commit ? new_node : tail_node;
      s3_state.received <= commit ? received_next : received;
      s3_old_received   <= received;
      drop_valid        <= s2_valid & (s2_copy.release_only | drop);
    end
  end

  // No reset on the handle, so that a reset asserted while a release is
  // driven can clear drop_valid but never part of the handle
  always_ff @(posedge clk) begin
    drop_handle <= s2_copy.handle;
  end

  // ---------------------------------------------------------------------------
  // Class limits and access
  // ---------------------------------------------------------------------------
  logic               access_limit;
  logic               access_queue_read;
  logic               access_read_stage1;
  logic               access_read_stage2;
  logic               access_read_tail;
  logic               access_start_read;
  logic               access_head_read;
  logic [BYTES_W-1:0] limit_value;
  logic               access_held_valid;
  queue_word_t        access_held_head;
  logic               access_fixup;

  assign access_limit      = access_request & (access_table == TABLE_LIMIT);
  assign access_queue_read = access_request & ~access_write
                         & ((access_table == TABLE_HEAD) | (access_table == TABLE_TAIL));

  // Head readback waits for the buffer to drain
  assign access_start_read = access_queue_read & ((access_table == TABLE_TAIL) | (buffer_count == '0));
  assign access_head_read  = access_start_read & (access_table == TABLE_HEAD);
  assign access_accept     = access_limit | access_start_read;

  assign limit_value = (access_value[BYTES_W-1:0] > BYTES_W'(LIMIT_MAX))
                     ? BYTES_W'(LIMIT_MAX)
                     : access_value[BYTES_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        limit[index] <= BYTES_W'(LIMIT_MAX);
      end
      access_read_stage1 <= 1'b0;
      access_read_stage2 <= 1'b0;
      access_read_tail   <= 1'b0;
      access_done        <= 1'b0;
      access_data        <= '0;
    end else begin
      access_read_stage1 <= access_start_read;
      access_read_stage2 <= access_read_stage1;
      access_done        <= 1'b0;
      access_data        <= '0;
      if (access_start_read) begin
        access_read_tail <= (access_table == TABLE_TAIL);
      end
      if (access_limit) begin
        access_done <= ~access_write;
        if (access_write) begin
          limit[access_index[1:0]] <= limit_value;
        end else begin
          access_data <= 32'(limit[access_index[1:0]]);
        end
      end else if (access_read_stage2) begin
        access_done <= 1'b1;
        if (access_read_tail) begin
          access_data <= tail_port1_q;
        end else begin
          access_data <= access_held_valid ? access_held_head : head_port1_q;
        end
      end
    end
  end

  // Head held by the visit, or written by a fix-up, when the table is read.
  // A write-back that enters the buffer before the response is then
  // already seen, and the buffer being empty at the start covers the rest.
  assign access_fixup = push_fixup & (s3_state.dest == access_index[SUB_W-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_held_valid <= 1'b0;
    end else if (access_head_read) begin
      access_held_valid <= held_head_valid | access_fixup;
    end
  end

  always_ff @(posedge clk) begin
    if (access_head_read) begin
      access_held_head <= access_fixup ? {s3_old_received, s3_state.node} : held_head;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------
  logic head_may_write;
  logic buffer_urgent;
  logic prefetch_on_port1;
  logic prefetch_on_port0;
  logic prefetch_port1_stage1;
  logic prefetch_port1_stage2;

  // Tail memory
  always_comb begin
    tail_port0_enable  = 1'b0;
    tail_port0_write   = 1'b1;
    tail_port0_mask    = 4'b1111;
    tail_port0_address = s2_copy.dest;
    tail_port0_data    = {received_next, new_node};
    if (walk_active) begin
      tail_port0_enable  = 1'b1;
      tail_port0_address = walk_index;
      tail_port0_data    = '0;
    end else if (may_commit) begin
      tail_port0_enable = 1'b1;
      tail_port0_mask   = {4{commit}};
    end
  end

  assign tail_port1_enable  = (s0_copy & ~s0_same_as_s2) | access_start_read;
  assign tail_port1_address = s0_copy ? emit_copy.dest : access_index[SUB_W-1:0];

  // Head memory
  // An empty queue's head write takes port 0 first. Head and tail writes of
  // the drop stage carry the late commit on the write mask only.
  assign head_may_write    = s2_copy_valid & ~active_now;
  assign prefetch_on_port1 = prefetch_request & ~s0_head_read & ~access_start_read;
  assign buffer_urgent     = (buffer_count >= 4'd6);
  assign prefetch_on_port0 = prefetch_request & ~prefetch_on_port1 & ~head_may_write & ~walk_active & ~buffer_urgent;

  // A prefetch is granted whenever a port is free, so the visit's issue
  // does not wait for its request to pass through here
  assign prefetch_port_free = (~s0_head_read & ~access_start_read)
                            | (~head_may_write & ~walk_active & ~buffer_urgent);

  assign buffer_drain      = (buffer_count != '0) & ~head_may_write & ~prefetch_on_port0 & ~walk_active;
  assign drain_write       = buffer_drain & buffer_live[buffer_read_pointer];

  always_comb begin
    head_port0_enable  = 1'b0;
    head_port0_write   = 1'b1;
    head_port0_mask    = 4'b1111;
    head_port0_address = s2_copy.dest;
    head_port0_data    = {BYTES_W'(0), new_node};
    if (walk_active) begin
      head_port0_enable  = 1'b1;
      head_port0_address = walk_index;
      head_port0_data    = '0;
    end else if (head_may_write) begin
      head_port0_enable = may_commit;
      head_port0_mask   = {4{commit}};
    end else if (prefetch_on_port0) begin
      head_port0_enable  = 1'b1;
      head_port0_write   = 1'b0;
      head_port0_address = prefetch_subscriber;
    end else if (buffer_drain) begin
      head_port0_enable  = buffer_live[buffer_read_pointer];
      head_port0_address = buffer_subscriber[buffer_read_pointer];
      head_port0_data    = {buffer_sent[buffer_read_pointer], buffer_node[buffer_read_pointer]};
    end
  end

  // A port-1 read never meets a port-0 write of the same subscriber
  assign head_port1_enable  = (s0_head_read & ~(s0_same_as_s2 & head_may_write) & ~s0_drain_hit)
                            | prefetch_on_port1
                            | access_head_read;
  // The prefetch address needs no grant, because the port is not enabled
  // for it without one
  assign head_port1_address = s0_head_read ? emit_copy.dest
                            : (access_start_read ? access_index[SUB_W-1:0] : prefetch_subscriber);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_port1_stage1 <= 1'b0;
      prefetch_port1_stage2 <= 1'b0;
    end else begin
      prefetch_port1_stage1 <= prefetch_on_port1;
      prefetch_port1_stage2 <= prefetch_port1_stage1;
    end
  end

  assign prefetch_head = queue_word_t'(prefetch_port1_stage2 ? head_port1_q : head_port0_q);

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------
  // Hold at five buffered entries. Copies already formed can keep the drain
  // off port 0 for three cycles, in which at most four write-backs and
  // fix-ups arrive, so the buffer never holds more than its eight entries.
  assign emit_allowed   = ~walk_active & ~free_list_throttle & (buffer_count < 4'd5);
  assign pipeline_quiet = ~s1_valid & ~s2_valid;

endmodule
