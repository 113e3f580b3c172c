// =============================================================================
// numbat_visit.sv : Deficit round-robin visit with prefetch and dequeue
// =============================================================================

module numbat_visit
  import numbat_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   walk_active,
  input  logic [BANK_ADDR_W-1:0] walk_index,

  // Search
  input  logic                   pick_valid,
  input  logic [SUB_W-1:0]       pick_subscriber,
  input  logic                   search_empty,
  output logic                   pick_take,
  output logic                   pick_reject,
  output logic [SUB_W-1:0]       pick_lookup_subscriber,
  input  logic                   pick_lookup_ready,

  // Idle bypass from the enqueue
  input  logic [SUB_W-1:0]       bypass_check_subscriber,
  output logic                   bypass_ok,
  input  logic                   bypass_valid,
  input  logic [SUB_W-1:0]       bypass_subscriber,
  input  logic [NODE_W-1:0]      bypass_node,
  input  logic [HANDLE_W-1:0]    bypass_handle,

  // Head table through the enqueue
  output logic                   prefetch_request,
  output logic [SUB_W-1:0]       prefetch_subscriber,
  input  logic                   prefetch_port_free,
  input  queue_word_t            prefetch_head,
  input  logic [7:0]             head_pending_valid,
  input  logic [SUB_W-1:0]       head_pending_subscriber [8],

  // State newer than the tables, for the enqueue
  output logic                   visit_empty_valid,
  output logic [SUB_W-1:0]       visit_empty_subscriber,
  input  logic [SUB_W-1:0]       empty_check_subscriber,
  output logic                   visit_empty_match,
  output logic                   run_sent_valid,
  output logic [SUB_W-1:0]       run_sent_subscriber,
  output logic [BYTES_W-1:0]     run_sent,
  output logic                   writeback_valid,
  output logic                   writeback_release,
  output logic                   writeback_head,
  output logic [SUB_W-1:0]       writeback_subscriber,
  output logic [NODE_W-1:0]      writeback_node,
  output logic [BYTES_W-1:0]     writeback_sent,
  output logic                   eligible_write,
  output logic [SUB_W-1:0]       eligible_subscriber,
  output logic                   eligible_value,

  // Pointer writes from the enqueue and free list
  input  logic                   pointer_candidate,
  input  logic                   append_candidate,
  input  logic [NODE_W-1:0]      pointer_candidate_node,
  input  logic                   landed_write_valid,
  input  logic [NODE_W-1:0]      landed_write_node,
  input  logic [NODE_W-1:0]      landed_write_next,
  input  logic                   landed_retire_valid,
  input  logic [NODE_W-1:0]      landed_retire_node,
  input  logic [NODE_W-1:0]      landed_retire_next,
  input  logic [5:0]             pending_valid,
  input  logic [NODE_W-1:0]      pending_node [6],
  input  logic [NODE_W-1:0]      pending_next [6],

  // Link reads and freed nodes
  output logic                   link_read,
  output logic [NODE_W-1:0]      link_read_node,
  output logic                   prefetch_read,
  output logic [NODE_W-1:0]      prefetch_read_node,
  output logic                   link_quiet,
  output logic                   quiet_read,
  output logic [NODE_W-1:0]      quiet_read_node,
  output logic                   quiet_prefetch,
  output logic [NODE_W-1:0]      quiet_prefetch_node,
  input  logic [31:0]            link_low_q  [2],
  input  logic [31:0]            link_high_q [2],
  output logic                   release_valid,
  output logic [NODE_W-1:0]      release_node,

  // Egress
  input  logic                   egress_ready,
  output logic                   egress_valid,
  output logic [63:0]            egress_word,

  // Token refill handed over by the sweeper
  input  logic [SUB_W-1:0]       sweeper_subscriber,
  output logic                   sweeper_owned,
  output logic                   sweeper_wait,
  input  logic                   sweep_late,
  input  logic                   sweep_claim,
  output logic                   credit_free,
  input  logic                   credit_push,
  input  logic [TOKEN_W-1:0]     credit_amount,

  // Shaper table through the sweeper
  output logic                   shaper_read,
  output logic                   shaper_read_possible,
  output logic [SUB_W-1:0]       shaper_read_subscriber,
  input  logic [31:0]            shaper_q,
  output logic                   shaper_write,
  output logic [SUB_W-1:0]       shaper_write_subscriber,
  output logic [TOKEN_W-1:0]     shaper_write_tokens,

  // Management access to the quantum table
  input  logic                   access_request,
  input  logic                   access_write,
  input  logic [3:0]             access_table,
  input  logic [INDEX_W-1:0]     access_index,
  input  logic [31:0]            access_value,
  output logic                   access_accept,
  output logic                   access_done,
  output logic [31:0]            access_data,
  output logic                   held_valid,
  output logic [TOKEN_W-1:0]     held_tokens,
  output logic                   held_head_valid,
  output queue_word_t            held_head,

  // Quantum and deficit memory
  output logic                   drr_port0_enable,
  output logic                   drr_port0_write,
  output logic [3:0]             drr_port0_mask,
  output logic [8:0]             drr_port0_address,
  output logic [31:0]            drr_port0_data,
  input  logic [31:0]            drr_port0_q,
  output logic                   drr_port1_enable,
  output logic [8:0]             drr_port1_address,
  input  logic [31:0]            drr_port1_q
);

  localparam logic [1:0] WORD_NONE    = 2'd0;
  localparam logic [1:0] WORD_WAIT    = 2'd1;
  localparam logic [1:0] WORD_ARRIVED = 2'd2;
  localparam logic [1:0] WORD_HELD    = 2'd3;

  // Visit context from the prefetch to the write-back
  typedef struct packed {
    logic [SUB_W-1:0]     subscriber;
    logic [NODE_W-1:0]    node;
    logic [BYTES_W-1:0]   sent;
    logic [DEFICIT_W-1:0] deficit;
    logic [QUANTUM_W-1:0] quantum;
    logic [TOKEN_W-1:0]   tokens;
    logic                 dequeued;
    logic                 only_copy;
    logic                 bypassed;
    logic [HANDLE_W-1:0]  handle;
  } context_t;

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------
  logic                 pick_held;
  logic [SUB_W-1:0]     pick_held_subscriber;
  logic                 pick_bypass;
  logic [NODE_W-1:0]    pick_bypass_node;
  logic                 pick_only_copy;
  logic [HANDLE_W-1:0]  pick_handle;

  logic                 wait_valid;
  logic                 wait_bypass;
  logic [SUB_W-1:0]     wait_subscriber;
  logic [NODE_W-1:0]    wait_node;
  logic                 wait_only_copy;
  logic [HANDLE_W-1:0]  wait_handle;
  logic                 wait_quantum_valid;
  logic [QUANTUM_W-1:0] wait_quantum;

  logic                 link_valid     [2];
  logic                 link_fresh     [2];
  logic                 link_bypass    [2];
  logic                 link_resume    [2];
  context_t             link_context   [2];
  logic [SUB_W-1:0]     link_fresh_subscriber [2];

  logic                 flight_valid;
  context_t             flight_context;

  logic                 ready_valid [2];
  logic [1:0]           ready_state [2];
  context_t             ready_context [2];
  node_word_t           ready_word [2];

  logic                 run_valid;
  logic                 run_resume;
  logic                 run_done;
  logic                 run_emptied;
  logic [1:0]           run_state;
  context_t             run_context;
  node_word_t           run_word;

  logic                 closing_valid;
  logic                 closing_resume;
  logic                 closing_emptied;
  logic                 closing_requeue;
  context_t             closing_context;

  logic [NUM_SUBSCRIBERS-1:0] resume_pending;
  logic [SUB_W-1:0]           resume_subscriber;
  logic                       resume_read;
  logic                       resume_set;
  logic [SUB_W-1:0]           resume_set_subscriber;

  logic                 credit_valid;
  logic [SUB_W-1:0]     credit_subscriber;
  logic [TOKEN_W-1:0]   credit_value;
  context_t             slot_now [2];
  context_t             link_now [2];
  context_t             ready_now [2];
  logic                 link_waiting_credit_hit;
  logic [1:0]           ready_credit_hit;
  logic [TOKEN_W-1:0]   waiting_credited;

  // ---------------------------------------------------------------------------
  // Busy subscribers
  // ---------------------------------------------------------------------------
  localparam int HOLDERS = 5;

  logic [HOLDERS-1:0] holder_valid;
  logic [SUB_W-1:0]   holder_subscriber [HOLDERS];

  // Wait stage, flight, the two ready slots and the running visit
  assign holder_valid         = {run_valid, ready_valid[1], ready_valid[0], flight_valid, wait_valid};
  assign holder_subscriber[0] = wait_subscriber;
  assign holder_subscriber[1] = flight_context.subscriber;
  assign holder_subscriber[2] = ready_context[0].subscriber;
  assign holder_subscriber[3] = ready_context[1].subscriber;
  assign holder_subscriber[4] = run_context.subscriber;

  function automatic logic holds (input logic [SUB_W-1:0] subscriber,
                                  input logic [HOLDERS-1:0] valid,
                                  input logic [SUB_W-1:0] holder [HOLDERS]);
    holds = 1'b0;
    for (int index = 0; index < HOLDERS; index++) begin
      if (valid[index] & (holder[index] == subscriber)) begin
        holds = 1'b1;
      end
    end
  endfunction

  logic             held_by_pick;
  logic             pick_blocked;
  logic             pick_busy;
  logic             head_pending_hit;
  logic [SUB_W-1:0] link_subscriber [2];
  logic             link_holds_pick;
  logic             link_holds_sweeper;
  logic             link_holds_bypass;

  assign link_subscriber[0] = link_fresh[0] ? link_fresh_subscriber[0] : link_context[0].subscriber;
  assign link_subscriber[1] = link_fresh[1] ? link_fresh_subscriber[1] : link_context[1].subscriber;

  assign link_holds_pick    = (link_valid[0] & (link_subscriber[0] == pick_held_subscriber))
                            | (link_valid[1] & (link_subscriber[1] == pick_held_subscriber));
  assign link_holds_sweeper = (link_valid[0] & (link_subscriber[0] == sweeper_subscriber))
                            | (link_valid[1] & (link_subscriber[1] == sweeper_subscriber));
  assign link_holds_bypass  = (link_valid[0] & (link_subscriber[0] == bypass_check_subscriber))
                            | (link_valid[1] & (link_subscriber[1] == bypass_check_subscriber));

  always_comb begin
    head_pending_hit = 1'b0;
    for (int index = 0; index < 8; index++) begin
      if (head_pending_valid[index] & (head_pending_subscriber[index] == pick_held_subscriber)) begin
        head_pending_hit = 1'b1;
      end
    end
  end

  assign pick_busy = link_holds_pick
                   | holds(pick_held_subscriber, holder_valid, holder_subscriber)
                   | (closing_valid & (closing_context.subscriber == pick_held_subscriber))
                   | head_pending_hit;

  // Sweeper refills of held subscribers
  assign sweeper_owned = link_holds_sweeper
                       | holds(sweeper_subscriber, holder_valid, holder_subscriber);
  assign held_by_pick  = pick_held & (pick_held_subscriber == sweeper_subscriber);
  assign sweeper_wait  = (held_by_pick & ~pick_blocked)
                       | (closing_valid & (closing_context.subscriber == sweeper_subscriber));
  assign credit_free   = ~credit_valid;

  // ---------------------------------------------------------------------------
  // Next pointers the read did not see
  // ---------------------------------------------------------------------------
  function automatic logic [NODE_W:0] landed (input logic [NODE_W-1:0] node,
                                              input logic [NODE_W:0]   current,
                                              input logic write_v, input logic [NODE_W-1:0] write_n, input logic [NODE_W-1:0] write_x,
                                              input logic retire_v, input logic [NODE_W-1:0] retire_n, input logic [NODE_W-1:0] retire_x);
    landed = current;
    if (write_v & (write_n == node)) begin
      landed = {1'b1, write_x};
    end
    if (retire_v & (retire_n == node)) begin
      landed = {1'b1, retire_x};
    end
  endfunction

  logic [NODE_W:0] pending_lookup_run;
  logic [NODE_W:0] pending_lookup_next;

  // ---------------------------------------------------------------------------
  // Words at the decision
  // ---------------------------------------------------------------------------
  node_word_t      run_word_now;
  node_word_t      next_word_now;
  logic            run_word_ok;
  logic            run_blocking;
  logic            next_ok;
  logic [NODE_W:0] run_next;
  logic [NODE_W:0] next_next;

  always_comb begin
    if (run_state == WORD_ARRIVED) begin
      run_word_now.low  = link_low_t'(link_low_q[run_context.node[0]]);
      run_word_now.high = link_high_t'(link_high_q[run_context.node[0]]);
    end else begin
      run_word_now = run_word;
    end
    if (ready_state[0] == WORD_ARRIVED) begin
      next_word_now.low  = link_low_t'(link_low_q[ready_context[0].node[0]]);
      next_word_now.high = link_high_t'(link_high_q[ready_context[0].node[0]]);
    end else begin
      next_word_now = ready_word[0];
    end
  end

  always_comb begin
    pending_lookup_run  = {run_word_now.low.valid, run_word_now.low.next};
    pending_lookup_next = {next_word_now.low.valid, next_word_now.low.next};
    for (int index = 0; index < 6; index++) begin
      if (pending_valid[index] & (pending_node[index] == run_context.node)) begin
        pending_lookup_run = {1'b1, pending_next[index]};
      end
      if (pending_valid[index] & (pending_node[index] == ready_context[0].node)) begin
        pending_lookup_next = {1'b1, pending_next[index]};
      end
    end
  end

  assign run_next  = landed(run_context.node, pending_lookup_run,
                            landed_write_valid, landed_write_node, landed_write_next,
                            landed_retire_valid, landed_retire_node, landed_retire_next);
  assign next_next = landed(ready_context[0].node, pending_lookup_next,
                            landed_write_valid, landed_write_node, landed_write_next,
                            landed_retire_valid, landed_retire_node, landed_retire_next);

  assign run_word_ok  = run_valid & ~run_done & ((run_state == WORD_ARRIVED) | (run_state == WORD_HELD));
  assign run_blocking = run_valid & ~run_done & ((run_state == WORD_WAIT) | (run_state == WORD_NONE));
  assign next_ok      = ready_valid[0] & ((ready_state[0] == WORD_ARRIVED) | (ready_state[0] == WORD_HELD));

  // ---------------------------------------------------------------------------
  // Dequeue decision
  // ---------------------------------------------------------------------------
  logic               decide;
  logic               fit_run;
  logic               fit_next;
  logic               promote;
  logic               dequeue;
  logic               run_ends;
  node_word_t         out_word;
  context_t           out_context;
  logic [NODE_W:0]    out_next;
  logic [TOKEN_W:0]   run_tokens_credit;
  logic [TOKEN_W-1:0] run_tokens_now;
  logic               run_credit_hit;
  logic               run_keeps_tokens;
  logic               next_keeps_tokens;
  logic               run_conflict;
  logic               next_conflict;
  logic               continues;
  logic               next_continues;
  logic               suspends;
  logic               conflict;
  logic [LEN_W-1:0]   run_length;
  logic [LEN_W-1:0]   next_length;

  assign run_length  = run_word_now.high.length;
  assign next_length = next_word_now.high.length;

  // Deficit of the next visit, and no other subscriber in the visit stages.
  // The search's answer is taken one cycle old, because its choice logic
  // would otherwise lead into the deficit compare of the visit loop.
  logic                 search_empty_last;
  logic                 alone;
  logic                 restart;
  logic [DEFICIT_W:0]   restart_sum;
  logic [DEFICIT_W-1:0] restart_cap;
  logic [DEFICIT_W-1:0] restart_deficit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_empty_last <= 1'b0;
    end else begin
      search_empty_last <= search_empty;
    end
  end

  assign alone = ~pick_held & ~wait_valid & ~link_valid[0] & ~link_valid[1] & ~flight_valid
               & ~ready_valid[0] & ~ready_valid[1] & ~closing_valid & search_empty_last;

  assign restart_sum     = {1'b0, run_context.deficit} + {2'b00, run_context.quantum};
  assign restart_cap     = {1'b0, run_context.quantum} + DEFICIT_W'(LEN_MAX);
  assign restart_deficit = (restart_sum > {1'b0, restart_cap}) ? restart_cap : restart_sum[DEFICIT_W-1:0];

  // Refill credit, saturated before the charge
  assign run_tokens_credit = {run_context.tokens[TOKEN_W-1], run_context.tokens}
                           + (run_credit_hit ? {1'b0, credit_value} : '0);
  assign run_tokens_now    = (~run_tokens_credit[TOKEN_W] & run_tokens_credit[TOKEN_W-1])
                           ? TOKEN_W'(TOKEN_MAX) : run_tokens_credit[TOKEN_W-1:0];

  // No decision in the cycle after a decision, which leaves every other
  // cycle to pops, retires and configuration writes. The exception is a
  // burst: the copy that the enqueue handed over with its subscriber, with
  // the packet handle of the copy decided in the last cycle, whose data the
  // buffer reader has already prefetched. A burst lasts as long as the
  // packet's copies arrive, and none is taken while a sweep runs late.
  logic          decided_last;
  logic          run_unfit;
  logic          promotes_last;
  logic          promotes_handed;
  logic          copy_only;
  logic          burst_armed;
  logic          burst;
  logic          same_packet_next;
  context_t      ready_next;

  // The first ready word is promoted and is the last of its queue, so the
  // decision reads no link word. An append sampled at the decision edge is
  // left to the fix-up, as for every decision on a last node.
  assign promotes_last = ~run_word_ok & next_ok & ready_context[0].only_copy;

  // The first ready word is the copy handed over by the enqueue, and no
  // running copy can be taken: there is none, or it was promoted at the
  // last decision without fitting its deficit. When the next context holds
  // a copy of the same packet, the visit is suspended after this copy, so
  // the decision reads no link word and the members behind it keep their
  // slots. A suspended visit resumes later without a new quantum. The
  // handle compare is made a cycle ahead.
  assign promotes_handed  = next_ok & ready_context[0].bypassed & (~run_word_ok | run_unfit);
  assign ready_next       = ready_valid[1] ? ready_context[1] : flight_context;
  assign same_packet_next = (ready_valid[1] | flight_valid) & ready_next.bypassed
                          & (ready_next.handle == ready_context[0].handle);
  assign copy_only        = promotes_handed & same_packet_next;

  assign burst = burst_armed & promotes_handed & ~sweep_late;

  assign decide = egress_ready & (~decided_last | burst) & ~run_blocking & (run_word_ok | next_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_last <= 1'b0;
      run_unfit    <= 1'b0;
      burst_armed  <= 1'b0;
    end else begin
      decided_last <= decide;
      run_unfit    <= promote & ~fit_next;
      burst_armed  <= decide & copy_only;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(dequeue & decided_last & ~burst));

  // A running subscriber that is alone may also take the copy on its next
  // quantum, so its next visit starts in place in the same decision. The
  // renewed deficit is registered a cycle after the running state changes,
  // which keeps the adder out of the loop. Two decisions on the running
  // copy are never in adjacent cycles, so the register is current at every
  // one, and the compare and the charge use the same value.
  logic [DEFICIT_W-1:0] renewed_deficit;
  logic [DEFICIT_W-1:0] run_allowance;
  logic                 run_fits_deficit;

  always_ff @(posedge clk) begin
    renewed_deficit <= restart_deficit;
  end

  assign run_allowance    = alone ? renewed_deficit : run_context.deficit;
  assign run_fits_deficit = {3'b000, run_length} <= {1'b0, run_context.deficit};

  assign fit_run  = run_word_ok
                  & ({3'b000, run_length} <= {1'b0, run_allowance});
  assign fit_next = next_ok
                  & ({3'b000, next_length} <= {1'b0, ready_context[0].deficit});

  // Tokens left above zero
  assign run_keeps_tokens  = ~run_tokens_now[TOKEN_W-1]
                           & ({3'b000, run_length} < {1'b0, run_tokens_now});
  assign next_keeps_tokens = {3'b000, next_length} < {1'b0, ready_context[0].tokens};

  assign run_conflict  = pointer_candidate & (pointer_candidate_node == run_next[NODE_W-1:0]);
  assign next_conflict = pointer_candidate & (pointer_candidate_node == next_next[NODE_W-1:0]);

  // Restart in place when the running copy does not fit even on the next
  // quantum and nothing else is ready, in flight or found by the search
  assign restart = decide & run_word_ok & ~fit_run & alone;

  assign promote  = decide & ~fit_run & next_ok;
  assign run_ends = decide & run_word_ok & ~fit_run & ~restart;
  assign dequeue  = decide & (fit_run | (promote & fit_next));

  // A visit that leaves with copies and tokens left goes back to the
  // first-word stage with its next quantum, and is written back without
  // release, while the search offers no other subscriber and none waits in
  // the pick stage. The search would otherwise offer it again after a round
  // trip. A subscriber in the table stage enters the first-word stage ahead
  // of it, so the round-robin order is kept.
  logic     leaves_backlogged;
  logic     requeue;
  context_t requeue_context;

  assign leaves_backlogged = ((run_valid & run_done & ~run_emptied) | run_ends)
                           & ~run_tokens_now[TOKEN_W-1] & (run_tokens_now != '0);
  assign requeue           = leaves_backlogged & search_empty & ~pick_held
                           & ~link_valid[1] & ~(wait_valid & link_valid[0]);

  always_comb begin
    requeue_context           = held_update(run_context);
    requeue_context.deficit   = run_resume ? run_context.deficit : restart_deficit;
    requeue_context.tokens    = run_tokens_now;
    requeue_context.dequeued  = 1'b0;
    requeue_context.only_copy = 1'b0;
    requeue_context.bypassed  = 1'b0;
  end

  // A visit that ends on a copy that does not fit already holds that copy's
  // link word. With no other subscriber between the table stage and the
  // ready entries, it goes straight to the first ready entry with that word
  // and can start its next visit at the next decision. Through the
  // first-word stage it would come back a decision late behind a one-copy
  // visit of the other subscriber.
  logic            requeue_ready;
  logic [NODE_W:0] run_fold;

  assign requeue_ready = requeue & run_ends & ~wait_valid & ~link_valid[0] & ~link_valid[1]
                       & ~flight_valid & ~ready_valid[1];

  // A fully spent deficit ends the visit, unless the subscriber is alone,
  // in which case its next node is read for a visit in place
  logic run_spends_deficit;
  logic next_spends_deficit;
  logic next_alone;

  assign run_spends_deficit  = ({2'b00, run_length} == run_context.deficit);
  assign next_spends_deficit = ({2'b00, next_length} == ready_context[0].deficit);
  assign next_alone          = ~run_valid & ~pick_held & ~wait_valid & ~link_valid[0] & ~link_valid[1]
                             & ~flight_valid & ~ready_valid[1] & ~closing_valid & search_empty_last;

  assign next_continues = next_next[NODE_W] & next_keeps_tokens & (~next_spends_deficit | next_alone);
  assign suspends       = dequeue & ~fit_run & copy_only & next_continues;

  always_comb begin
    if (fit_run) begin
      out_word    = run_word_now;
      out_context = run_context;
      out_next    = run_next;
      continues   = run_next[NODE_W] & run_keeps_tokens & (~run_spends_deficit | alone);
      conflict    = run_conflict;
    end else begin
      out_word    = next_word_now;
      out_context = ready_context[0];
      out_next    = next_next;
      continues   = next_continues & ~copy_only;
      conflict    = next_conflict;
    end
  end

  // Copy word
  egress_word_t copy_word;

  always_comb begin
    copy_word            = '0;
    copy_word.kind       = KIND_UNICAST;
    copy_word.subscriber = out_context.subscriber;
    copy_word.tag        = out_word.high.tag;
    copy_word.length     = out_word.high.length;
    copy_word.handle     = {out_word.high.handle_high, out_word.low.handle_low};
  end

  assign egress_valid = dequeue;
  assign egress_word  = copy_word;

  // ---------------------------------------------------------------------------
  // Link reads
  // ---------------------------------------------------------------------------
  logic              decision_read;
  logic              retry_read;
  logic              link_issue;
  logic              link_issue_early;
  logic              link_wanted;
  logic [NODE_W-1:0] link_head;
  logic [1:0]        ready_count;

  // A visit that ended on its last dequeue with copies left holds its next
  // node. When it is requeued with no subscriber between the table stage
  // and the flight stage, that node is read in the cycle in which it
  // leaves, and the word reaches a ready entry two cycles later. The search
  // is taken a cycle old here, to keep it off the link address. Like a
  // first-word read, this read sends a pointer write to the same node to
  // the pending store.
  logic requeue_read;
  logic requeue_flight;

  assign requeue_read   = run_valid & run_done & ~run_emptied & search_empty_last & ~pick_held
                        & ~wait_valid & ~link_valid[0] & ~link_valid[1]
                        & ((ready_count + 2'(flight_valid)) <= 2'd1);
  assign requeue_flight = requeue_read & ~decide & ~run_tokens_now[TOKEN_W-1] & (run_tokens_now != '0);

  assign decision_read = dequeue & continues & ~conflict;
  assign retry_read    = run_valid & ~run_done & (run_state == WORD_NONE)
                       & ~(pointer_candidate & (pointer_candidate_node == run_context.node));

  assign link_read      = decide ? decision_read : (retry_read | requeue_read);
  assign link_read_node = decide ? out_next[NODE_W-1:0] : run_context.node;

  // A pointer write to the head node in the same cycle is deferred by the
  // enqueue, so the first-word read never waits for one. A decision that
  // promotes the first ready subscriber with no running word frees a ready
  // entry, so a third word may then be read.
  logic frees_ready;

  assign frees_ready = decide & next_ok & (~run_word_ok | run_unfit);
  assign link_head   = link_now[0].node;
  assign ready_count = 2'(ready_valid[0]) + 2'(ready_valid[1]);
  assign link_wanted = link_valid[0] & (((ready_count + 2'(flight_valid)) <= 2'd1)
                                        | (((ready_count + 2'(flight_valid)) == 2'd2) & frees_ready));

  // The prefetch yields the bank to the running visit's read
  assign link_issue       = link_wanted & ~(link_read & (link_read_node[0] == link_head[0]));
  assign link_issue_early = link_wanted & (~decide | promotes_last | copy_only)
                          & ~(retry_read & (run_context.node[0] == link_head[0]));

  assign prefetch_read      = link_issue;
  assign prefetch_read_node = link_head;
  assign link_quiet         = ~decide;

  // Reads that a quiet cycle can carry, from early signals
  assign quiet_read          = retry_read;
  assign quiet_read_node     = run_context.node;
  assign quiet_prefetch      = link_wanted | requeue_read;
  assign quiet_prefetch_node = link_valid[0] ? link_head : run_context.node;

  // ---------------------------------------------------------------------------
  // Pick stage
  // ---------------------------------------------------------------------------
  logic pick_stage_free;
  logic pick_good;
  logic pick_issue;
  logic pick_leave;
  logic access_pick_conflict;

  assign pick_lookup_subscriber = pick_held_subscriber;
  // One waiting context at most
  assign pick_stage_free = (2'(wait_valid) + 2'(link_valid[0]) + 2'(link_valid[1])
                            - 2'(link_issue_early)) <= 2'd1;
  assign pick_good       = pick_bypass | (pick_lookup_ready & ~pick_busy);

  assign prefetch_request    = pick_held & ~pick_bypass & pick_good & pick_stage_free;
  assign prefetch_subscriber = pick_held_subscriber;
  assign pick_issue          = pick_held & pick_good & pick_stage_free & (pick_bypass | prefetch_port_free)
                             & ~sweep_claim;
  assign pick_reject         = pick_held & ~pick_good;
  assign pick_leave          = pick_issue | pick_reject;
  assign pick_take           = pick_valid & ~bypass_valid & (~pick_held | pick_leave);

  assign drr_port1_enable       = pick_issue;
  assign drr_port1_address      = pick_held_subscriber;
  assign shaper_read            = pick_issue;
  assign shaper_read_possible   = pick_held;
  assign shaper_read_subscriber = pick_held_subscriber;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_held            <= 1'b0;
      pick_held_subscriber <= '0;
      pick_bypass          <= 1'b0;
      pick_bypass_node     <= '0;
      pick_only_copy       <= 1'b0;
      pick_handle          <= '0;
    end else if (bypass_valid) begin
      pick_held            <= 1'b1;
      pick_held_subscriber <= bypass_subscriber;
      pick_bypass          <= 1'b1;
      pick_bypass_node     <= bypass_node;
      pick_only_copy       <= 1'b1;
      pick_handle          <= bypass_handle;
    end else if (pick_take) begin
      pick_held            <= 1'b1;
      pick_held_subscriber <= pick_subscriber;
      pick_bypass          <= 1'b0;
      pick_only_copy       <= 1'b0;
    end else begin
      if (pick_leave) begin
        pick_held <= 1'b0;
      end
      if (appended(pick_bypass_node)) begin
        pick_only_copy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Quantum access
  // ---------------------------------------------------------------------------
  logic access_hit;
  logic access_start;
  logic access_read_stage1;
  logic access_read_stage2;

  assign access_hit           = access_request & (access_table == TABLE_QUANTUM);
  // Waits while the subscriber's table read is in progress
  assign access_pick_conflict = (pick_held & (pick_held_subscriber == access_index[SUB_W-1:0]))
                            | (link_fresh[0] & (link_fresh_subscriber[0] == access_index[SUB_W-1:0]))
                            | (link_fresh[1] & (link_fresh_subscriber[1] == access_index[SUB_W-1:0]));
  assign access_start         = access_hit & ~closing_valid & ~access_pick_conflict & ~walk_active;
  assign access_accept        = access_start;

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

  // Held state for readback
  logic                 held_run;
  logic                 held_back;
  logic [DEFICIT_W-1:0] held_deficit;

  assign held_run  = run_valid & (run_context.subscriber == access_index[SUB_W-1:0]);
  assign held_back = closing_valid & (closing_context.subscriber == access_index[SUB_W-1:0]);

  always_comb begin
    held_valid      = held_run | held_back;
    held_head_valid = 1'b0;
    held_deficit    = '0;
    held_tokens     = '0;
    held_head       = '0;
    if (held_run) begin
      held_deficit    = (run_done & run_emptied) ? '0 : run_context.deficit;
      held_tokens     = run_context.tokens;
      held_head_valid = ~(run_done & run_emptied);
      held_head       = {run_context.sent, run_context.node};
    end else if (held_back) begin
      held_deficit    = closing_emptied ? '0 : closing_context.deficit;
      held_tokens     = closing_context.tokens;
      held_head_valid = ~closing_emptied;
      held_head       = {closing_context.sent, closing_context.node};
    end
  end

  // Deficit held when the table is read
  logic                 access_held_valid;
  logic [DEFICIT_W-1:0] access_held_deficit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_held_valid <= 1'b0;
    end else if (access_start) begin
      access_held_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_held_deficit <= held_deficit;
    end
  end

  always_comb begin
    access_data = '0;
    if (access_done) begin
      access_data = drr_port0_q & 32'h7FFF_FFFF;
      if (access_held_valid) begin
        access_data[DEFICIT_W-1:0] = access_held_deficit;
      end
    end
  end

  // Quantum write into a context in flight
  logic                 quantum_write;
  logic [SUB_W-1:0]     quantum_subscriber;
  logic [QUANTUM_W-1:0] quantum_value;

  assign quantum_write      = access_start & access_write;
  assign quantum_subscriber = access_index[SUB_W-1:0];
  assign quantum_value      = access_value[QUANTUM_W-1:0];

  // An append to a node makes it no longer the last of its queue
  function automatic logic appended (input logic [NODE_W-1:0] node);
    appended = append_candidate & (pointer_candidate_node == node);
  endfunction

  // Held contexts take a new quantum for their next visit, and lose the
  // last-copy mark on an append
  function automatic context_t held_update (input context_t held);
    held_update = held;
    if (quantum_write & (quantum_subscriber == held.subscriber)) begin
      held_update.quantum = quantum_value;
    end
    if (appended(held.node)) begin
      held_update.only_copy = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Table wait and link stages
  // ---------------------------------------------------------------------------
  drr_word_t            drr_read;
  shaper_word_t         shaper_read_word;
  logic [QUANTUM_W-1:0] fresh_quantum;
  logic [DEFICIT_W:0]   deficit_sum;
  logic [DEFICIT_W-1:0] deficit_cap;
  logic [DEFICIT_W-1:0] fresh_deficit;
  logic [TOKEN_W:0]     link_tokens_sum;
  logic                 link_credit_hit;
  context_t             fresh_context;

  assign drr_read         = drr_word_t'(drr_port1_q);
  assign shaper_read_word = shaper_word_t'(shaper_q);

  assign fresh_quantum = wait_quantum_valid ? wait_quantum : drr_read.quantum;

  logic                fresh_resume;

  // Quantum added at the visit start, unless the visit resumes
  assign fresh_resume  = link_fresh[0] ? link_resume[0] : link_resume[1];
  assign deficit_sum   = {1'b0, drr_read.deficit} + {2'b00, fresh_quantum};
  assign deficit_cap   = {1'b0, fresh_quantum} + DEFICIT_W'(LEN_MAX);
  assign fresh_deficit = fresh_resume ? drr_read.deficit
                       : (deficit_sum > {1'b0, deficit_cap}) ? deficit_cap : deficit_sum[DEFICIT_W-1:0];

  logic                fresh_bypass;
  logic [SUB_W-1:0]    fresh_subscriber;
  logic [NODE_W-1:0]   fresh_bypass_node;
  logic                fresh_only_copy;
  logic [HANDLE_W-1:0] fresh_handle;

  // Fresh table data of the newest link entry
  assign fresh_bypass      = link_fresh[0] ? link_bypass[0] : link_bypass[1];
  assign fresh_subscriber  = link_fresh[0] ? link_fresh_subscriber[0] : link_fresh_subscriber[1];
  assign fresh_bypass_node = link_fresh[0] ? link_context[0].node : link_context[1].node;
  assign fresh_only_copy   = link_fresh[0] ? link_context[0].only_copy : link_context[1].only_copy;
  assign fresh_handle      = link_fresh[0] ? link_context[0].handle : link_context[1].handle;

  always_comb begin
    fresh_context            = '0;
    fresh_context.subscriber = fresh_subscriber;
    fresh_context.node       = fresh_bypass ? fresh_bypass_node : prefetch_head.node;
    fresh_context.sent       = fresh_bypass ? '0 : prefetch_head.bytes;
    fresh_context.deficit    = fresh_deficit;
    fresh_context.quantum    = fresh_quantum;
    fresh_context.tokens     = shaper_read_word.tokens;
    fresh_context.dequeued   = 1'b0;
    fresh_context.only_copy  = fresh_bypass & fresh_only_copy;
    fresh_context.bypassed   = fresh_bypass;
    fresh_context.handle     = fresh_handle;
    for (int slot = 0; slot < 2; slot++) begin
      slot_now[slot] = link_fresh[slot] ? fresh_context : link_context[slot];
    end
  end

  // Refill credit into the oldest link entry
  assign link_credit_hit = link_valid[0] & credit_valid & (credit_subscriber == link_subscriber[0]);
  assign link_tokens_sum = {slot_now[0].tokens[TOKEN_W-1], slot_now[0].tokens}
                         + (link_credit_hit ? {1'b0, credit_value} : '0);

  always_comb begin
    link_now[0]        = slot_now[0];
    link_now[0].tokens = (~link_tokens_sum[TOKEN_W] & link_tokens_sum[TOKEN_W-1])
                       ? TOKEN_W'(TOKEN_MAX) : link_tokens_sum[TOKEN_W-1:0];
    link_now[1]        = slot_now[1];
    if (link_waiting_credit_hit) begin
      link_now[1].tokens = waiting_credited;
    end
  end

  // Entries the arrivals land in, after the shift of an issued read. A
  // picked subscriber goes ahead of a requeued one.
  logic [1:0] link_kept;
  logic [1:0] wait_slot;
  logic [1:0] requeue_slot;

  assign link_kept = link_issue ? 2'(link_valid[1]) : (2'(link_valid[0]) + 2'(link_valid[1]));

  for (genvar slot = 0; slot < 2; slot++) begin : g_arrival
    assign wait_slot[slot]    = wait_valid & (link_kept == 2'(slot));
    assign requeue_slot[slot] = requeue & ~requeue_ready & ~requeue_flight
                              & ((link_kept + 2'(wait_valid)) == 2'(slot));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid         <= 1'b0;
      wait_bypass        <= 1'b0;
      wait_subscriber    <= '0;
      wait_node          <= '0;
      wait_only_copy     <= 1'b0;
      wait_handle        <= '0;
      wait_quantum_valid <= 1'b0;
      wait_quantum       <= '0;
      for (int slot = 0; slot < 2; slot++) begin
        link_valid[slot]            <= 1'b0;
        link_fresh[slot]            <= 1'b0;
        link_bypass[slot]           <= 1'b0;
        link_resume[slot]           <= 1'b0;
        link_fresh_subscriber[slot] <= '0;
        link_context[slot]          <= '0;
      end
      flight_valid       <= 1'b0;
    end else begin
      wait_valid         <= pick_issue;
      wait_bypass        <= pick_bypass;
      wait_subscriber    <= pick_held_subscriber;
      wait_node          <= pick_bypass_node;
      wait_only_copy     <= pick_bypass & pick_only_copy & ~appended(pick_bypass_node);
      wait_handle        <= pick_handle;
      wait_quantum_valid <= quantum_write & (quantum_subscriber == wait_subscriber) & wait_valid;
      wait_quantum       <= quantum_value;

      // Hold with fresh table data taken in
      for (int slot = 0; slot < 2; slot++) begin
        link_fresh[slot]   <= 1'b0;
        link_context[slot] <= held_update(link_now[slot]);
      end

      // Shift on a read, arrivals into the free entries. A requeued context
      // arrives whole, a picked one takes its table data next cycle.
      if (link_issue) begin
        link_context[0] <= held_update(link_now[1]);
      end
      for (int slot = 0; slot < 2; slot++) begin
        link_valid[slot] <= (link_kept > 2'(slot)) | wait_slot[slot] | requeue_slot[slot];
        if (wait_slot[slot]) begin
          link_fresh[slot]             <= 1'b1;
          link_bypass[slot]            <= wait_bypass;
          link_resume[slot]            <= resume_read;
          link_fresh_subscriber[slot]  <= wait_subscriber;
          link_context[slot].node      <= wait_node;
          link_context[slot].only_copy <= wait_only_copy & ~appended(wait_node);
          link_context[slot].handle    <= wait_handle;
        end
        if (requeue_slot[slot]) begin
          link_context[slot] <= requeue_context;
        end
      end

      flight_valid <= link_issue | requeue_flight;
    end
  end

  // Load enables rather than clock gates here and at the write-back: a gate's
  // clock arrives about 2 ns ahead of the registers it feeds, which the long
  // issue and leave decisions cannot spare.
  always_ff @(posedge clk) begin
    if (link_issue) begin
      flight_context <= held_update(link_now[0]);
    end else if (requeue_flight) begin
      flight_context <= requeue_context;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready contexts, oldest first
  // ---------------------------------------------------------------------------
  node_word_t      ready_word_now [2];
  logic [NODE_W:0] ready_fold [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_fold
    always_comb begin
      if (ready_state[slot] == WORD_ARRIVED) begin
        ready_word_now[slot].low  = link_low_t'(link_low_q[ready_context[slot].node[0]]);
        ready_word_now[slot].high = link_high_t'(link_high_q[ready_context[slot].node[0]]);
      end else begin
        ready_word_now[slot] = ready_word[slot];
      end
    end
    assign ready_fold[slot] = landed(ready_context[slot].node,
                                     {ready_word_now[slot].low.valid, ready_word_now[slot].low.next},
                                     landed_write_valid, landed_write_node, landed_write_next,
                                     landed_retire_valid, landed_retire_node, landed_retire_next);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        ready_valid[slot]   <= 1'b0;
        ready_state[slot]   <= WORD_NONE;
        ready_context[slot] <= '0;
        ready_word[slot]    <= '0;
      end
    end else begin
      // Arriving words with late pointer writes folded in
      for (int slot = 0; slot < 2; slot++) begin
        ready_context[slot]        <= held_update(ready_now[slot]);
        ready_word[slot]           <= ready_word_now[slot];
        ready_word[slot].low.valid <= ready_fold[slot][NODE_W];
        ready_word[slot].low.next  <= ready_fold[slot][NODE_W-1:0];
        if (ready_state[slot] == WORD_ARRIVED) begin
          ready_state[slot] <= WORD_HELD;
        end
      end
      if (promote) begin
        ready_valid[0]          <= ready_valid[1] | flight_valid;
        ready_context[0]        <= held_update(ready_valid[1] ? ready_now[1] : flight_context);
        ready_state[0]          <= ready_valid[1]
                                 ? ((ready_state[1] == WORD_ARRIVED) ? WORD_HELD : ready_state[1])
                                 : WORD_ARRIVED;
        ready_word[0]           <= ready_word_now[1];
        ready_word[0].low.valid <= ready_fold[1][NODE_W];
        ready_word[0].low.next  <= ready_fold[1][NODE_W-1:0];
        ready_valid[1]          <= ready_valid[1] & flight_valid;
        ready_context[1]        <= held_update(flight_context);
        ready_state[1]          <= WORD_ARRIVED;
      end else if (flight_valid) begin
        if (!ready_valid[0]) begin
          ready_valid[0]   <= 1'b1;
          ready_context[0] <= held_update(flight_context);
          ready_state[0]   <= WORD_ARRIVED;
        end else begin
          ready_valid[1]   <= 1'b1;
          ready_context[1] <= held_update(flight_context);
          ready_state[1]   <= WORD_ARRIVED;
        end
      end

      // Requeued with its word, into the entry that the decision leaves free
      if (requeue_ready) begin
        ready_valid[0]          <= 1'b1;
        ready_context[0]        <= requeue_context;
        ready_state[0]          <= WORD_HELD;
        ready_word[0]           <= run_word_now;
        ready_word[0].low.valid <= run_fold[NODE_W];
        ready_word[0].low.next  <= run_fold[NODE_W-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Running visit
  // ---------------------------------------------------------------------------
  context_t        run_after;
  logic            run_leaves;

  assign run_fold = landed(run_context.node, {run_word_now.low.valid, run_word_now.low.next},
                           landed_write_valid, landed_write_node, landed_write_next,
                           landed_retire_valid, landed_retire_node, landed_retire_next);

  // Both candidates' next contexts, so the fit compare only selects
  context_t         run_dequeued;
  context_t         next_dequeued;
  logic [TOKEN_W:0] run_tokens_after;
  logic [TOKEN_W:0] next_tokens_after;

  assign run_tokens_after  = {run_tokens_now[TOKEN_W-1], run_tokens_now}
                           - {{(TOKEN_W-LEN_W+1){1'b0}}, run_length};
  assign next_tokens_after = {ready_context[0].tokens[TOKEN_W-1], ready_context[0].tokens}
                           - {{(TOKEN_W-LEN_W+1){1'b0}}, next_length};

  always_comb begin
    run_dequeued            = run_context;
    run_dequeued.node       = run_next[NODE_W-1:0];
    run_dequeued.sent       = run_context.sent + BYTES_W'(run_length);
    run_dequeued.deficit    = (run_fits_deficit ? run_context.deficit : renewed_deficit) - DEFICIT_W'(run_length);
    run_dequeued.tokens     = run_tokens_after[TOKEN_W-1:0];
    run_dequeued.dequeued   = 1'b1;
    run_dequeued.only_copy  = 1'b0;
    run_dequeued.bypassed   = 1'b0;
    next_dequeued           = ready_context[0];
    next_dequeued.node      = next_next[NODE_W-1:0];
    next_dequeued.sent      = ready_context[0].sent + BYTES_W'(next_length);
    next_dequeued.deficit   = ready_context[0].deficit - DEFICIT_W'(next_length);
    next_dequeued.tokens    = next_tokens_after[TOKEN_W-1:0];
    next_dequeued.dequeued  = 1'b1;
    next_dequeued.only_copy = 1'b0;
    next_dequeued.bypassed  = 1'b0;
  end

  assign run_after = fit_run ? run_dequeued : next_dequeued;

  // Run slot
  assign run_leaves = (run_valid & run_done) | run_ends;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid   <= 1'b0;
      run_resume  <= 1'b0;
      run_done    <= 1'b0;
      run_emptied <= 1'b0;
      run_state   <= WORD_NONE;
      run_context <= '0;
      run_word    <= '0;
    end else begin
      if ((run_state == WORD_ARRIVED) | (run_state == WORD_HELD)) begin
        run_word           <= run_word_now;
        run_word.low.valid <= run_fold[NODE_W];
        run_word.low.next  <= run_fold[NODE_W-1:0];
        run_state          <= WORD_HELD;
      end else if (run_state == WORD_WAIT) begin
        run_state <= WORD_ARRIVED;
      end else if ((run_state == WORD_NONE) & retry_read) begin
        run_state <= WORD_WAIT;
      end

      if (run_credit_hit & ~dequeue) begin
        run_context.tokens <= run_tokens_now;
      end
      if (restart) begin
        run_context.deficit <= restart_deficit;
      end
      if (quantum_write & (quantum_subscriber == run_context.subscriber)) begin
        run_context.quantum <= quantum_value;
      end

      if (dequeue) begin
        run_valid   <= 1'b1;
        run_resume  <= suspends;
        run_context <= held_update(run_after);
        if (continues) begin
          run_done    <= 1'b0;
          run_emptied <= 1'b0;
          run_state   <= decision_read ? WORD_WAIT : WORD_NONE;
        end else begin
          run_done    <= 1'b1;
          run_emptied <= ~out_next[NODE_W];
          run_state   <= WORD_NONE;
        end
      end else if (promote) begin
        run_valid          <= 1'b1;
        run_resume         <= 1'b0;
        run_done           <= 1'b0;
        run_emptied        <= 1'b0;
        run_context        <= held_update(ready_context[0]);
        run_state          <= WORD_HELD;
        run_word           <= next_word_now;
        run_word.low.valid <= next_next[NODE_W];
        run_word.low.next  <= next_next[NODE_W-1:0];
      end else if (run_leaves) begin
        run_valid <= 1'b0;
        run_done  <= 1'b0;
      end
    end
  end

  assign run_sent_valid      = run_valid & ~(run_done & run_emptied);
  assign run_sent_subscriber = run_context.subscriber;
  assign run_sent            = run_context.sent;

  // Emptying and freed node. The match against the copy entering the
  // enqueue's drop stage is registered here, so that stage tests the
  // emptying without a subscriber compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_empty_valid      <= 1'b0;
      visit_empty_subscriber <= '0;
      visit_empty_match      <= 1'b0;
      release_valid          <= 1'b0;
      release_node           <= '0;
    end else begin
      visit_empty_valid      <= dequeue & ~out_next[NODE_W];
      visit_empty_subscriber <= out_context.subscriber;
      visit_empty_match      <= (out_context.subscriber == empty_check_subscriber);
      release_valid          <= dequeue;
      release_node           <= out_context.node;
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------------
  logic               closing_credit_hit;
  logic [TOKEN_W:0]   closing_tokens_sum;
  logic [TOKEN_W-1:0] closing_tokens;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_valid   <= 1'b0;
      closing_requeue <= 1'b0;
    end else begin
      closing_valid   <= run_leaves;
      closing_requeue <= requeue | requeue_flight;
    end
  end

  always_ff @(posedge clk) begin
    if (run_leaves) begin
      closing_resume         <= run_done & run_resume;
      closing_emptied        <= run_done & run_emptied;
      closing_context        <= run_context;
      closing_context.tokens <= run_tokens_now;
    end
  end

  // A requeued subscriber leaves a refill in the mailbox for its next visit
  assign closing_credit_hit = closing_valid & ~closing_requeue & credit_valid
                            & (credit_subscriber == closing_context.subscriber);
  assign closing_tokens_sum = {closing_context.tokens[TOKEN_W-1], closing_context.tokens}
                         + (closing_credit_hit ? {1'b0, credit_value} : '0);
  assign closing_tokens     = (~closing_tokens_sum[TOKEN_W] & closing_tokens_sum[TOKEN_W-1])
                         ? TOKEN_W'(TOKEN_MAX) : closing_tokens_sum[TOKEN_W-1:0];

  assign writeback_valid      = closing_valid;
  assign writeback_release    = closing_valid & ~closing_requeue;
  assign writeback_head       = closing_valid & closing_context.dequeued & ~closing_emptied;
  assign writeback_subscriber = closing_context.subscriber;
  assign writeback_node       = closing_context.node;
  assign writeback_sent       = closing_context.sent;

  assign shaper_write            = closing_valid;
  assign shaper_write_subscriber = closing_context.subscriber;
  assign shaper_write_tokens     = closing_tokens;

  assign eligible_write      = closing_valid;
  assign eligible_subscriber = closing_context.subscriber;
  assign eligible_value      = ~closing_tokens[TOKEN_W-1] & (closing_tokens != '0);

  // Suspended visits released to the search. The table keeps the deficit,
  // and the subscriber's next table stage takes the mark so that no quantum
  // is added again. The mark is set and read through registers of its own,
  // which keeps the 512-bit decode and select off the pick and write-back
  // subscriber registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume_subscriber     <= '0;
      resume_set            <= 1'b0;
      resume_set_subscriber <= '0;
    end else begin
      if (pick_issue) begin
        resume_subscriber <= pick_held_subscriber;
      end
      resume_set <= closing_valid & ~closing_requeue & closing_resume;
      if (closing_valid) begin
        resume_set_subscriber <= closing_context.subscriber;
      end
    end
  end

  assign resume_read = resume_pending[resume_subscriber] & ~wait_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume_pending <= '0;
    end else begin
      if (wait_valid) begin
        resume_pending[resume_subscriber] <= 1'b0;
      end
      if (resume_set) begin
        resume_pending[resume_set_subscriber] <= 1'b1;
      end
    end
  end

  // A released subscriber reaches the table stage two cycles after its
  // write-back at the earliest, when its mark is already set.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(wait_valid & resume_set & (resume_set_subscriber == resume_subscriber)));

  // Quantum and deficit port 0
  always_comb begin
    drr_port0_enable  = 1'b0;
    drr_port0_write   = 1'b1;
    drr_port0_mask    = 4'b0011;
    drr_port0_address = closing_context.subscriber;
    drr_port0_data    = {16'b0, closing_emptied ? DEFICIT_W'(0) : closing_context.deficit};
    if (walk_active) begin
      drr_port0_enable  = 1'b1;
      drr_port0_address = walk_index;
      drr_port0_data    = '0;
    end else if (closing_valid) begin
      drr_port0_enable  = 1'b1;
    end else if (access_start) begin
      drr_port0_enable  = 1'b1;
      drr_port0_write   = access_write;
      drr_port0_mask    = 4'b1100;
      drr_port0_address = access_index[SUB_W-1:0];
      drr_port0_data    = {1'b0, access_value[QUANTUM_W-1:0], 16'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Credit mailbox
  // ---------------------------------------------------------------------------
  logic credit_taken;

  // A first ready entry that is promoted leaves its refill to the running
  // visit, which takes it in the next cycle
  assign credit_taken = link_credit_hit | link_waiting_credit_hit
                      | (ready_credit_hit[0] & ~promote) | ready_credit_hit[1]
                      | run_credit_hit | closing_credit_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_valid      <= 1'b0;
      credit_subscriber <= '0;
      credit_value      <= '0;
    end else if (credit_push) begin
      credit_valid      <= 1'b1;
      credit_subscriber <= sweeper_subscriber;
      credit_value      <= credit_amount;
    end else if (credit_taken) begin
      credit_valid <= 1'b0;
    end
  end

  // Credit for the running subscriber, matched a cycle ahead from the next
  // running subscriber and the next mailbox entry. The refill compare then
  // stays out of the token test of the visit loop.
  logic run_valid_next;
  logic credit_valid_next;
  logic credit_same_run;
  logic credit_same_ready;
  logic push_same_run;
  logic push_same_ready;
  logic run_credit_next;

  assign run_valid_next    = dequeue | promote | (run_valid & ~run_leaves);
  assign credit_valid_next = credit_push | (credit_valid & ~credit_taken);
  assign credit_same_run   = (credit_subscriber == run_context.subscriber);
  assign credit_same_ready = (credit_subscriber == ready_context[0].subscriber);
  assign push_same_run     = (sweeper_subscriber == run_context.subscriber);
  assign push_same_ready   = (sweeper_subscriber == ready_context[0].subscriber);

  always_comb begin
    case ({credit_push, promote})
      2'b00:   run_credit_next = credit_same_run;
      2'b01:   run_credit_next = credit_same_ready;
      2'b10:   run_credit_next = push_same_run;
      default: run_credit_next = push_same_ready;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_credit_hit <= 1'b0;
    end else begin
      run_credit_hit <= run_valid_next & credit_valid_next & run_credit_next;
    end
  end

  // A pick that waits for room in the first-word stage has not read its
  // tables and cannot read them in this cycle, so the sweeper writes its
  // refill to the table rather than wait for as long as a visit. The test
  // takes the first-word read as possible whenever a decision could allow it.
  logic link_may_issue;

  assign link_may_issue = link_valid[0] & (((ready_count + 2'(flight_valid)) <= 2'd1)
                                           | (((ready_count + 2'(flight_valid)) == 2'd2) & next_ok
                                              & (~run_word_ok | run_unfit)));
  assign pick_blocked   = (2'(wait_valid) + 2'(link_valid[0]) + 2'(link_valid[1]) - 2'(link_may_issue)) > 2'd1;

  assert property (@(posedge clk) disable iff (!rst_n) !(pick_blocked & pick_stage_free));

  // Refill for the second first-word entry or a ready entry, which can wait
  // behind a long visit, so that the mailbox is free for the next refill.
  // A subscriber stands in one entry at most, so the entries share an adder.
  logic [TOKEN_W-1:0] waiting_tokens;
  logic [TOKEN_W:0]   waiting_sum;

  assign link_waiting_credit_hit = link_valid[1] & credit_valid & (credit_subscriber == link_subscriber[1]);
  assign ready_credit_hit[0]     = ready_valid[0] & credit_valid & credit_same_ready;
  assign ready_credit_hit[1]     = ready_valid[1] & credit_valid & (credit_subscriber == ready_context[1].subscriber);

  always_comb begin
    waiting_tokens = '0;
    if (link_waiting_credit_hit) begin
      waiting_tokens = slot_now[1].tokens;
    end
    if (ready_credit_hit[0]) begin
      waiting_tokens = ready_context[0].tokens;
    end
    if (ready_credit_hit[1]) begin
      waiting_tokens = ready_context[1].tokens;
    end
  end

  assign waiting_sum      = {waiting_tokens[TOKEN_W-1], waiting_tokens} + {1'b0, credit_value};
  assign waiting_credited = (~waiting_sum[TOKEN_W] & waiting_sum[TOKEN_W-1])
                          ? TOKEN_W'(TOKEN_MAX) : waiting_sum[TOKEN_W-1:0];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      ready_now[slot] = ready_context[slot];
      if (ready_credit_hit[slot]) begin
        ready_now[slot].tokens = waiting_credited;
      end
    end
  end

  // Idle bypass into the pick stage
  // A bypassed pick leaving for the table stage makes room for the next
  assign bypass_ok = ~pick_valid & (~pick_held | (pick_bypass & pick_stage_free))
                   & ~link_holds_bypass
                   & ~holds(bypass_check_subscriber, holder_valid, holder_subscriber)
                   & ~(closing_valid & (closing_context.subscriber == bypass_check_subscriber));

endmodule
