// =============================================================================
// numbat_tm.sv : Numbat-TM subscriber traffic manager top level
// =============================================================================

module numbat_tm
  import numbat_pkg::*;
(
  input  logic        clk,
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        ref_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        drop_valid,
  output logic [19:0] drop_handle,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets and timebase
  // ---------------------------------------------------------------------------
  // Units whose registers reach the port-0 controls of the group, fan-out,
  // quantum and rate macros take core_edge_rst_n, which asserts just after a
  // clock edge. Its clear pins reach those controls only after a buffer tree,
  // a clear-to-output delay and the units' logic, which can take longer than
  // a cycle, and timing analysis does not trace them. So core_edge_rst_n
  // also disables port 0 of those four macros directly, on a path that is
  // timed: from the first edge at which it is asserted until it is released,
  // port 0 of those macros neither writes nor reads, whatever its other pins
  // do.
  logic core_rst_n;
  logic core_edge_rst_n;
  logic timebase_rst_n;

  numbat_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n),
    .rst_edge_n (core_edge_rst_n)
  );

  numbat_reset_sync u_ref_reset (
    .clk        (ref_clk),
    .rst_n      (ref_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (timebase_rst_n),
    .rst_edge_n ()
  );

  logic [TIME_W-1:0] count_gray;
  logic              timebase_running;

  numbat_timebase u_timebase (
    .ref_clk    (ref_clk),
    .rst_n      (timebase_rst_n),
    .count_gray (count_gray),
    .running    (timebase_running)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  // Group
  logic        group_port0_enable;
  logic        group_port0_write;
  logic [3:0]  group_port0_mask;
  logic [7:0]  group_port0_address;
  logic [31:0] group_port0_data;
  logic [31:0] group_port0_q;
  logic [31:0] group_port1_q;

  numbat_sram_256x32 u_group_mem (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port0_enable  (group_port0_enable & core_edge_rst_n),
    .port0_write   (group_port0_write),
    .port0_mask    (group_port0_mask),
    .port0_address (group_port0_address),
    .port0_data    (group_port0_data),
    .port0_q       (group_port0_q),
    .port1_enable  (1'b0),
    .port1_address (8'b0),
    .port1_q       (group_port1_q)
  );

  // Fan-out
  logic        fanout_port0_enable;
  logic        fanout_port0_write;
  logic [3:0]  fanout_port0_mask;
  logic [8:0]  fanout_port0_address;
  logic [31:0] fanout_port0_data;
  logic [31:0] fanout_port0_q;
  logic        fanout_port1_enable;
  logic [8:0]  fanout_port1_address;
  logic [31:0] fanout_port1_q;

  numbat_sram_512x32 u_fanout_mem (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port0_enable  (fanout_port0_enable & core_edge_rst_n),
    .port0_write   (fanout_port0_write),
    .port0_mask    (fanout_port0_mask),
    .port0_address (fanout_port0_address),
    .port0_data    (fanout_port0_data),
    .port0_q       (fanout_port0_q),
    .port1_enable  (fanout_port1_enable),
    .port1_address (fanout_port1_address),
    .port1_q       (fanout_port1_q)
  );

  // Tail
  logic        tail_port0_enable;
  logic        tail_port0_write;
  logic [3:0]  tail_port0_mask;
  logic [8:0]  tail_port0_address;
  logic [31:0] tail_port0_data;
  logic [31:0] tail_port0_q;
  logic        tail_port1_enable;
  logic [8:0]  tail_port1_address;
  logic [31:0] tail_port1_q;

  numbat_sram_512x32 u_tail_mem (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port0_enable  (tail_port0_enable),
    .port0_write   (tail_port0_write),
    .port0_mask    (tail_port0_mask),
    .port0_address (tail_port0_address),
    .port0_data    (tail_port0_data),
    .port0_q       (tail_port0_q),
    .port1_enable  (tail_port1_enable),
    .port1_address (tail_port1_address),
    .port1_q       (tail_port1_q)
  );

  // Head
  logic        head_port0_enable;
  logic        head_port0_write;
  logic [3:0]  head_port0_mask;
  logic [8:0]  head_port0_address;
  logic [31:0] head_port0_data;
  logic [31:0] head_port0_q;
  logic        head_port1_enable;
  logic [8:0]  head_port1_address;
  logic [31:0] head_port1_q;

  numbat_sram_512x32 u_head_mem (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port0_enable  (head_port0_enable),
    .port0_write   (head_port0_write),
    .port0_mask    (head_port0_mask),
    .port0_address (head_port0_address),
    .port0_data    (head_port0_data),
    .port0_q       (head_port0_q),
    .port1_enable  (head_port1_enable),
    .port1_address (head_port1_address),
    .port1_q       (head_port1_q)
  );

  // Quantum and deficit
  logic        drr_port0_enable;
  logic        drr_port0_write;
  logic [3:0]  drr_port0_mask;
  logic [8:0]  drr_port0_address;
  logic [31:0] drr_port0_data;
  logic [31:0] drr_port0_q;
  logic        drr_port1_enable;
  logic [8:0]  drr_port1_address;
  logic [31:0] drr_port1_q;

  numbat_sram_512x32 u_drr_mem (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port0_enable  (drr_port0_enable & core_edge_rst_n),
    .port0_write   (drr_port0_write),
    .port0_mask    (drr_port0_mask),
    .port0_address (drr_port0_address),
    .port0_data    (drr_port0_data),
    .port0_q       (drr_port0_q),
    .port1_enable  (drr_port1_enable),
    .port1_address (drr_port1_address),
    .port1_q       (drr_port1_q)
  );

  // Rate and tokens
  logic        shaper_port0_enable;
  logic        shaper_port0_write;
  logic [3:0]  shaper_port0_mask;
  logic [8:0]  shaper_port0_address;
  logic [31:0] shaper_port0_data;
  logic [31:0] shaper_port0_q;
  logic        shaper_port1_enable;
  logic [8:0]  shaper_port1_address;
  logic [31:0] shaper_port1_q;

  numbat_sram_512x32 u_shaper_mem (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port0_enable  (shaper_port0_enable & core_edge_rst_n),
    .port0_write   (shaper_port0_write),
    .port0_mask    (shaper_port0_mask),
    .port0_address (shaper_port0_address),
    .port0_data    (shaper_port0_data),
    .port0_q       (shaper_port0_q),
    .port1_enable  (shaper_port1_enable),
    .port1_address (shaper_port1_address),
    .port1_q       (shaper_port1_q)
  );

  // Link banks
  logic        low_port0_enable   [2];
  logic        low_port0_write    [2];
  logic [3:0]  low_port0_mask     [2];
  logic [8:0]  low_port0_address  [2];
  logic [31:0] low_port0_data     [2];
  logic [31:0] low_port0_q        [2];
  logic        low_port1_enable   [2];
  logic [8:0]  low_port1_address  [2];
  logic [31:0] low_port1_q        [2];
  logic        high_port0_enable  [2];
  logic        high_port0_write   [2];
  logic [3:0]  high_port0_mask    [2];
  logic [8:0]  high_port0_address [2];
  logic [31:0] high_port0_data    [2];
  logic [31:0] high_port0_q       [2];
  logic        high_port1_enable  [2];
  logic [8:0]  high_port1_address [2];
  logic [31:0] high_port1_q       [2];

  numbat_sram_512x32 u_link_b0_lo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port0_enable  (low_port0_enable[0]),
    .port0_write   (low_port0_write[0]),
    .port0_mask    (low_port0_mask[0]),
    .port0_address (low_port0_address[0]),
    .port0_data    (low_port0_data[0]),
    .port0_q       (low_port0_q[0]),
    .port1_enable  (low_port1_enable[0]),
    .port1_address (low_port1_address[0]),
    .port1_q       (low_port1_q[0])
  );

  numbat_sram_512x32 u_link_b0_hi (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port0_enable  (high_port0_enable[0]),
    .port0_write   (high_port0_write[0]),
    .port0_mask    (high_port0_mask[0]),
    .port0_address (high_port0_address[0]),
    .port0_data    (high_port0_data[0]),
    .port0_q       (high_port0_q[0]),
    .port1_enable  (high_port1_enable[0]),
    .port1_address (high_port1_address[0]),
    .port1_q       (high_port1_q[0])
  );

  numbat_sram_512x32 u_link_b1_lo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port0_enable  (low_port0_enable[1]),
    .port0_write   (low_port0_write[1]),
    .port0_mask    (low_port0_mask[1]),
    .port0_address (low_port0_address[1]),
    .port0_data    (low_port0_data[1]),
    .port0_q       (low_port0_q[1]),
    .port1_enable  (low_port1_enable[1]),
    .port1_address (low_port1_address[1]),
    .port1_q       (low_port1_q[1])
  );

  numbat_sram_512x32 u_link_b1_hi (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port0_enable  (high_port0_enable[1]),
    .port0_write   (high_port0_write[1]),
    .port0_mask    (high_port0_mask[1]),
    .port0_address (high_port0_address[1]),
    .port0_data    (high_port0_data[1]),
    .port0_q       (high_port0_q[1]),
    .port1_enable  (high_port1_enable[1]),
    .port1_address (high_port1_address[1]),
    .port1_q       (high_port1_q[1])
  );

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  logic                    walk_active;
  logic [BANK_ADDR_W-1:0]  walk_index;

  logic                    head_valid;
  logic [63:0]             head_word;
  logic                    head_group_ready;
  group_word_t             head_group;
  logic                    head_pop;

  logic                    access_request;
  logic                    access_write;
  logic [3:0]              access_table;
  logic [INDEX_W-1:0]      access_index;
  logic [31:0]             access_value;
  logic                    replication_access_done;
  logic [31:0]             replication_access_data;
  logic                    enqueue_access_done;
  logic [31:0]             enqueue_access_data;
  logic                    visit_access_done;
  logic [31:0]             visit_access_data;
  logic                    sweeper_access_done;
  logic [31:0]             sweeper_access_data;
  logic                    search_access_done;
  logic [31:0]             search_access_data;
  logic                    access_done;
  logic [31:0]             access_data;
  logic                    access_accept;
  logic                    held_valid;
  logic [TOKEN_W-1:0]      held_tokens;
  logic                    held_head_valid;
  queue_word_t             held_head;
  logic                    replication_access_accept;
  logic                    enqueue_access_accept;
  logic                    visit_access_accept;
  logic                    sweeper_access_accept;
  logic                    search_access_accept;

  logic                    readback_ready;
  logic                    readback_valid;
  logic [63:0]             readback_word;

  logic                    emit_allowed;
  logic                    emit_valid;
  copy_t                   emit_copy;
  logic [TAG_W-1:0]        first_tag;
  logic                    replication_idle;
  logic                    enqueue_quiet;

  logic [1:0]              bank_ready;
  logic [NODE_W-1:0]       bank_node [2];
  logic [FREE_COUNT_W-1:0] free_count;
  logic                    free_list_throttle;
  logic                    allocate;
  logic                    allocate_bank;
  logic                    allocate_commit;
  logic                    free_any;
  logic                    node_write;
  logic [NODE_W-1:0]       node_address;
  node_word_t              node_data;
  logic                    pointer_write;
  logic                    pointer_defer;
  logic [NODE_W-1:0]       pointer_node;
  logic [NODE_W-1:0]       pointer_next;
  logic                    pointer_candidate;
  logic [1:0]              enqueue_write_banks;

  logic                    landed_write_valid;
  logic [NODE_W-1:0]       landed_write_node;
  logic [NODE_W-1:0]       landed_write_next;
  logic                    landed_retire_valid;
  logic [NODE_W-1:0]       landed_retire_node;
  logic [NODE_W-1:0]       landed_retire_next;
  logic [5:0]              pending_valid;
  logic [NODE_W-1:0]       pending_node [6];
  logic [NODE_W-1:0]       pending_next [6];

  logic [SUB_W-1:0]        lookup_subscriber;
  logic                    lookup_active;
  logic                    lookup_eligible;
  logic [SUB_W-1:0]        emit_lookup_subscriber;
  logic                    emit_lookup_active;
  logic                    set_active;
  logic [SUB_W-1:0]        set_active_subscriber;
  logic                    visit_eligible_write;
  logic [SUB_W-1:0]        visit_eligible_subscriber;
  logic                    visit_eligible_value;
  logic                    sweeper_eligible_write;
  logic [SUB_W-1:0]        sweeper_eligible_subscriber;
  logic                    sweeper_eligible_value;

  logic                    pick_valid;
  logic                    search_empty;
  logic [SUB_W-1:0]        pick_subscriber;
  logic                    pick_take;
  logic                    pick_reject;
  logic [SUB_W-1:0]        pick_lookup_subscriber;
  logic                    pick_lookup_ready;

  logic [SUB_W-1:0]        bypass_check_subscriber;
  logic                    bypass_ok;
  logic                    bypass_valid;
  logic [SUB_W-1:0]        bypass_subscriber;
  logic [NODE_W-1:0]       bypass_node;
  logic [HANDLE_W-1:0]     bypass_handle;
  logic                    append_candidate;
  logic                    sweep_late;
  logic                    sweep_claim;

  logic                    prefetch_request;
  logic [SUB_W-1:0]        prefetch_subscriber;
  logic                    prefetch_port_free;
  queue_word_t             prefetch_head;
  logic [7:0]              head_pending_valid;
  logic [SUB_W-1:0]        head_pending_subscriber [8];

  logic                    visit_empty_valid;
  logic [SUB_W-1:0]        visit_empty_subscriber;
  logic                    visit_empty_match;
  logic                    run_sent_valid;
  logic [SUB_W-1:0]        run_sent_subscriber;
  logic [BYTES_W-1:0]      run_sent;
  logic                    writeback_valid;
  logic                    writeback_release;
  logic                    writeback_head;
  logic [SUB_W-1:0]        writeback_subscriber;
  logic [NODE_W-1:0]       writeback_node;
  logic [BYTES_W-1:0]      writeback_sent;

  logic                    link_read;
  logic [NODE_W-1:0]       link_read_node;
  logic                    prefetch_read;
  logic [NODE_W-1:0]       prefetch_read_node;
  logic                    link_quiet;
  logic                    quiet_read;
  logic [NODE_W-1:0]       quiet_read_node;
  logic                    quiet_prefetch;
  logic [NODE_W-1:0]       quiet_prefetch_node;
  logic                    release_valid;
  logic [NODE_W-1:0]       release_node;

  logic                    copy_ready;
  logic                    copy_valid;
  logic [63:0]             copy_word;

  logic [SUB_W-1:0]        owner_subscriber;
  logic                    owner_holds;
  logic                    owner_wait;
  logic                    credit_free;
  logic                    credit_push;
  logic [TOKEN_W-1:0]      credit_amount;

  logic                    shaper_read;
  logic                    shaper_read_possible;
  logic [SUB_W-1:0]        shaper_read_subscriber;
  logic [31:0]             shaper_read_q;
  logic                    shaper_write;
  logic [SUB_W-1:0]        shaper_write_subscriber;
  logic [TOKEN_W-1:0]      shaper_write_tokens;

  assign access_accept = replication_access_accept | enqueue_access_accept | visit_access_accept
                     | sweeper_access_accept | search_access_accept;
  assign access_done   = replication_access_done | enqueue_access_done | visit_access_done
                   | sweeper_access_done | search_access_done;
  assign access_data   = replication_access_data | enqueue_access_data | visit_access_data
                     | sweeper_access_data | search_access_data;

  numbat_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .edge_rst_n          (core_edge_rst_n),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_ready            (in_ready),
    .walk_active         (walk_active),
    .walk_index          (walk_index),
    .head_valid          (head_valid),
    .head_word           (head_word),
    .head_group_ready    (head_group_ready),
    .head_group          (head_group),
    .head_pop            (head_pop),
    .replication_idle    (replication_idle),
    .enqueue_idle        (enqueue_quiet),
    .free_count          (free_count),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_table        (access_table),
    .access_index        (access_index),
    .access_value        (access_value),
    .access_accept       (access_accept),
    .access_done         (access_done),
    .access_data         (access_data),
    .readback_ready      (readback_ready),
    .readback_valid      (readback_valid),
    .readback_word       (readback_word),
    .group_port0_enable  (group_port0_enable),
    .group_port0_write   (group_port0_write),
    .group_port0_mask    (group_port0_mask),
    .group_port0_address (group_port0_address),
    .group_port0_data    (group_port0_data),
    .group_port0_q       (group_port0_q)
  );

  numbat_replication u_replication (
    .clk                  (clk),
    .rst_n                (core_edge_rst_n),
    .scan_en              (scan_en),
    .head_valid           (head_valid),
    .head_word            (head_word),
    .head_group_ready     (head_group_ready),
    .head_group           (head_group),
    .head_pop             (head_pop),
    .emit_allowed         (emit_allowed),
    .emit_valid           (emit_valid),
    .emit_copy            (emit_copy),
    .first_tag            (first_tag),
    .idle                 (replication_idle),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_table         (access_table),
    .access_index         (access_index),
    .access_value         (access_value),
    .access_accept        (replication_access_accept),
    .access_done          (replication_access_done),
    .access_data          (replication_access_data),
    .fanout_port0_enable  (fanout_port0_enable),
    .fanout_port0_write   (fanout_port0_write),
    .fanout_port0_mask    (fanout_port0_mask),
    .fanout_port0_address (fanout_port0_address),
    .fanout_port0_data    (fanout_port0_data),
    .fanout_port0_q       (fanout_port0_q),
    .fanout_port1_enable  (fanout_port1_enable),
    .fanout_port1_address (fanout_port1_address),
    .fanout_port1_q       (fanout_port1_q)
  );

  numbat_enqueue u_enqueue (
    .clk                         (clk),
    .rst_n                       (core_rst_n),
    .edge_rst_n                  (core_edge_rst_n),
    .scan_en                     (scan_en),
    .walk_active                 (walk_active),
    .walk_index                  (walk_index),
    .emit_valid                  (emit_valid),
    .emit_copy                   (emit_copy),
    .first_tag                   (first_tag),
    .emit_allowed                (emit_allowed),
    .pipeline_quiet              (enqueue_quiet),
    .lookup_subscriber           (lookup_subscriber),
    .lookup_active               (lookup_active),
    .lookup_eligible             (lookup_eligible),
    .emit_lookup_subscriber      (emit_lookup_subscriber),
    .emit_lookup_active          (emit_lookup_active),
    .set_active                  (set_active),
    .set_active_subscriber       (set_active_subscriber),
    .visit_eligible_write        (visit_eligible_write),
    .visit_eligible_subscriber   (visit_eligible_subscriber),
    .visit_eligible_value        (visit_eligible_value),
    .sweeper_eligible_write      (sweeper_eligible_write),
    .sweeper_eligible_subscriber (sweeper_eligible_subscriber),
    .sweeper_eligible_value      (sweeper_eligible_value),
    .visit_empty_valid           (visit_empty_valid),
    .visit_empty_subscriber      (visit_empty_subscriber),
    .visit_empty_match           (visit_empty_match),
    .run_sent_valid              (run_sent_valid),
    .run_sent_subscriber         (run_sent_subscriber),
    .run_sent                    (run_sent),
    .writeback_valid             (writeback_valid),
    .writeback_head              (writeback_head),
    .writeback_subscriber        (writeback_subscriber),
    .writeback_node              (writeback_node),
    .writeback_sent              (writeback_sent),
    .prefetch_request            (prefetch_request),
    .prefetch_subscriber         (prefetch_subscriber),
    .prefetch_port_free          (prefetch_port_free),
    .prefetch_head               (prefetch_head),
    .head_pending_valid          (head_pending_valid),
    .head_pending_subscriber     (head_pending_subscriber),
    .bypass_check_subscriber     (bypass_check_subscriber),
    .bypass_ok                   (bypass_ok),
    .bypass_valid                (bypass_valid),
    .bypass_subscriber           (bypass_subscriber),
    .bypass_node                 (bypass_node),
    .bypass_handle               (bypass_handle),
    .bank_ready                  (bank_ready),
    .bank_node                   (bank_node),
    .free_any                    (free_any),
    .free_list_throttle          (free_list_throttle),
    .allocate                    (allocate),
    .allocate_bank               (allocate_bank),
    .allocate_commit             (allocate_commit),
    .node_write                  (node_write),
    .node_address                (node_address),
    .node_data                   (node_data),
    .pointer_write               (pointer_write),
    .pointer_defer               (pointer_defer),
    .pointer_node                (pointer_node),
    .pointer_next                (pointer_next),
    .pointer_candidate           (pointer_candidate),
    .append_candidate            (append_candidate),
    .write_banks                 (enqueue_write_banks),
    .first_read                  (quiet_prefetch),
    .first_read_node             (quiet_prefetch_node),
    .drop_valid                  (drop_valid),
    .drop_handle                 (drop_handle),
    .access_request              (access_request),
    .access_write                (access_write),
    .access_table                (access_table),
    .access_index                (access_index),
    .access_value                (access_value),
    .access_accept               (enqueue_access_accept),
    .access_done                 (enqueue_access_done),
    .access_data                 (enqueue_access_data),
    .held_head_valid             (held_head_valid),
    .held_head                   (held_head),
    .tail_port0_enable           (tail_port0_enable),
    .tail_port0_write            (tail_port0_write),
    .tail_port0_mask             (tail_port0_mask),
    .tail_port0_address          (tail_port0_address),
    .tail_port0_data             (tail_port0_data),
    .tail_port1_enable           (tail_port1_enable),
    .tail_port1_address          (tail_port1_address),
    .tail_port1_q                (tail_port1_q),
    .head_port0_enable           (head_port0_enable),
    .head_port0_write            (head_port0_write),
    .head_port0_mask             (head_port0_mask),
    .head_port0_address          (head_port0_address),
    .head_port0_data             (head_port0_data),
    .head_port0_q                (head_port0_q),
    .head_port1_enable           (head_port1_enable),
    .head_port1_address          (head_port1_address),
    .head_port1_q                (head_port1_q)
  );

  numbat_free_list u_free_list (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .bank_ready          (bank_ready),
    .bank_node           (bank_node),
    .free_count          (free_count),
    .free_any            (free_any),
    .throttle            (free_list_throttle),
    .allocate            (allocate),
    .allocate_bank       (allocate_bank),
    .allocate_commit     (allocate_commit),
    .node_write          (node_write),
    .node_address        (node_address),
    .node_data           (node_data),
    .pointer_write       (pointer_write),
    .pointer_defer       (pointer_defer),
    .pointer_node        (pointer_node),
    .pointer_next        (pointer_next),
    .visit_read          (link_read),
    .visit_read_node     (link_read_node),
    .prefetch_read       (prefetch_read),
    .prefetch_read_node  (prefetch_read_node),
    .visit_quiet         (link_quiet),
    .quiet_read          (quiet_read),
    .quiet_read_node     (quiet_read_node),
    .quiet_prefetch      (quiet_prefetch),
    .quiet_prefetch_node (quiet_prefetch_node),
    .enqueue_banks       (enqueue_write_banks),
    .release_valid       (release_valid),
    .release_node        (release_node),
    .landed_write_valid  (landed_write_valid),
    .landed_write_node   (landed_write_node),
    .landed_write_next   (landed_write_next),
    .landed_retire_valid (landed_retire_valid),
    .landed_retire_node  (landed_retire_node),
    .landed_retire_next  (landed_retire_next),
    .pending_valid       (pending_valid),
    .pending_node        (pending_node),
    .pending_next        (pending_next),
    .low_port0_enable    (low_port0_enable),
    .low_port0_write     (low_port0_write),
    .low_port0_mask      (low_port0_mask),
    .low_port0_address   (low_port0_address),
    .low_port0_data      (low_port0_data),
    .low_port1_enable    (low_port1_enable),
    .low_port1_address   (low_port1_address),
    .low_port1_q         (low_port1_q),
    .high_port0_enable   (high_port0_enable),
    .high_port0_write    (high_port0_write),
    .high_port0_mask     (high_port0_mask),
    .high_port0_address  (high_port0_address),
    .high_port0_data     (high_port0_data),
    .high_port1_enable   (high_port1_enable),
    .high_port1_address  (high_port1_address)
  );

  numbat_search u_search (
    .clk                         (clk),
    .rst_n                       (core_rst_n),
    .scan_en                     (scan_en),
    .set_active                  (set_active),
    .set_active_subscriber       (set_active_subscriber),
    .clear_active                (visit_empty_valid),
    .clear_active_subscriber     (visit_empty_subscriber),
    .visit_eligible_write        (visit_eligible_write),
    .visit_eligible_subscriber   (visit_eligible_subscriber),
    .visit_eligible_value        (visit_eligible_value),
    .sweeper_eligible_write      (sweeper_eligible_write),
    .sweeper_eligible_subscriber (sweeper_eligible_subscriber),
    .sweeper_eligible_value      (sweeper_eligible_value),
    .hold_set                    (pick_take | bypass_valid),
    .hold_set_subscriber         (bypass_valid ? bypass_subscriber : pick_subscriber),
    .hold_clear                  (writeback_release),
    .hold_clear_subscriber       (writeback_subscriber),
    .hold_release                (pick_reject),
    .hold_release_subscriber     (pick_lookup_subscriber),
    .enqueue_lookup_subscriber   (lookup_subscriber),
    .enqueue_lookup_active       (lookup_active),
    .enqueue_lookup_eligible     (lookup_eligible),
    .pick_lookup_subscriber      (pick_lookup_subscriber),
    .emit_lookup_subscriber      (emit_lookup_subscriber),
    .emit_lookup_active          (emit_lookup_active),
    .pick_lookup_ready           (pick_lookup_ready),
    .pick_valid                  (pick_valid),
    .pick_subscriber             (pick_subscriber),
    .search_empty                (search_empty),
    .pick_take                   (pick_take),
    .bypass_take                 (bypass_valid),
    .bypass_subscriber           (bypass_subscriber),
    .access_request              (access_request),
    .access_table                (access_table),
    .access_index                (access_index),
    .access_accept               (search_access_accept),
    .access_done                 (search_access_done),
    .access_data                 (search_access_data)
  );

  numbat_visit u_visit (
    .clk                     (clk),
    .rst_n                   (core_edge_rst_n),
    .walk_active             (walk_active),
    .walk_index              (walk_index),
    .pick_valid              (pick_valid),
    .pick_subscriber         (pick_subscriber),
    .search_empty            (search_empty),
    .pick_take               (pick_take),
    .pick_reject             (pick_reject),
    .pick_lookup_subscriber  (pick_lookup_subscriber),
    .pick_lookup_ready       (pick_lookup_ready),
    .bypass_check_subscriber (bypass_check_subscriber),
    .bypass_ok               (bypass_ok),
    .bypass_valid            (bypass_valid),
    .bypass_subscriber       (bypass_subscriber),
    .bypass_node             (bypass_node),
    .bypass_handle           (bypass_handle),
    .prefetch_request        (prefetch_request),
    .prefetch_subscriber     (prefetch_subscriber),
    .prefetch_port_free      (prefetch_port_free),
    .prefetch_head           (prefetch_head),
    .head_pending_valid      (head_pending_valid),
    .head_pending_subscriber (head_pending_subscriber),
    .visit_empty_valid       (visit_empty_valid),
    .visit_empty_subscriber  (visit_empty_subscriber),
    .empty_check_subscriber  (lookup_subscriber),
    .visit_empty_match       (visit_empty_match),
    .run_sent_valid          (run_sent_valid),
    .run_sent_subscriber     (run_sent_subscriber),
    .run_sent                (run_sent),
    .writeback_valid         (writeback_valid),
    .writeback_release       (writeback_release),
    .writeback_head          (writeback_head),
    .writeback_subscriber    (writeback_subscriber),
    .writeback_node          (writeback_node),
    .writeback_sent          (writeback_sent),
    .eligible_write          (visit_eligible_write),
    .eligible_subscriber     (visit_eligible_subscriber),
    .eligible_value          (visit_eligible_value),
    .pointer_candidate       (pointer_candidate),
    .append_candidate        (append_candidate),
    .pointer_candidate_node  (pointer_node),
    .landed_write_valid      (landed_write_valid),
    .landed_write_node       (landed_write_node),
    .landed_write_next       (landed_write_next),
    .landed_retire_valid     (landed_retire_valid),
    .landed_retire_node      (landed_retire_node),
    .landed_retire_next      (landed_retire_next),
    .pending_valid           (pending_valid),
    .pending_node            (pending_node),
    .pending_next            (pending_next),
    .link_read               (link_read),
    .link_read_node          (link_read_node),
    .prefetch_read           (prefetch_read),
    .prefetch_read_node      (prefetch_read_node),
    .link_quiet              (link_quiet),
    .quiet_read              (quiet_read),
    .quiet_read_node         (quiet_read_node),
    .quiet_prefetch          (quiet_prefetch),
    .quiet_prefetch_node     (quiet_prefetch_node),
    .link_low_q              (low_port1_q),
    .link_high_q             (high_port1_q),
    .release_valid           (release_valid),
    .release_node            (release_node),
    .egress_ready            (copy_ready),
    .egress_valid            (copy_valid),
    .egress_word             (copy_word),
    .sweeper_subscriber      (owner_subscriber),
    .sweeper_owned           (owner_holds),
    .sweeper_wait            (owner_wait),
    .sweep_late              (sweep_late),
    .sweep_claim             (sweep_claim),
    .credit_free             (credit_free),
    .credit_push             (credit_push),
    .credit_amount           (credit_amount),
    .shaper_read             (shaper_read),
    .shaper_read_possible    (shaper_read_possible),
    .shaper_read_subscriber  (shaper_read_subscriber),
    .shaper_q                (shaper_read_q),
    .shaper_write            (shaper_write),
    .shaper_write_subscriber (shaper_write_subscriber),
    .shaper_write_tokens     (shaper_write_tokens),
    .access_request          (access_request),
    .access_write            (access_write),
    .access_table            (access_table),
    .access_index            (access_index),
    .access_value            (access_value),
    .access_accept           (visit_access_accept),
    .access_done             (visit_access_done),
    .access_data             (visit_access_data),
    .held_valid              (held_valid),
    .held_tokens             (held_tokens),
    .held_head_valid         (held_head_valid),
    .held_head               (held_head),
    .drr_port0_enable        (drr_port0_enable),
    .drr_port0_write         (drr_port0_write),
    .drr_port0_mask          (drr_port0_mask),
    .drr_port0_address       (drr_port0_address),
    .drr_port0_data          (drr_port0_data),
    .drr_port0_q             (drr_port0_q),
    .drr_port1_enable        (drr_port1_enable),
    .drr_port1_address       (drr_port1_address),
    .drr_port1_q             (drr_port1_q)
  );

  numbat_sweeper u_sweeper (
    .clk                    (clk),
    .rst_n                  (core_edge_rst_n),
    .crossing_rst_n         (core_rst_n),
    .scan_en                (scan_en),
    .walk_active            (walk_active),
    .walk_index             (walk_index),
    .count_gray             (count_gray),
    .running                (timebase_running),
    .visit_read             (shaper_read),
    .visit_read_possible    (shaper_read_possible),
    .visit_read_subscriber  (shaper_read_subscriber),
    .visit_read_q           (shaper_read_q),
    .visit_write            (shaper_write),
    .visit_write_subscriber (shaper_write_subscriber),
    .visit_write_tokens     (shaper_write_tokens),
    .owner_subscriber       (owner_subscriber),
    .owner_holds            (owner_holds),
    .owner_wait             (owner_wait),
    .sweep_late             (sweep_late),
    .sweep_claim            (sweep_claim),
    .credit_free            (credit_free),
    .credit_push            (credit_push),
    .credit_amount          (credit_amount),
    .eligible_write         (sweeper_eligible_write),
    .eligible_subscriber    (sweeper_eligible_subscriber),
    .eligible_value         (sweeper_eligible_value),
    .access_request         (access_request),
    .access_write           (access_write),
    .access_table           (access_table),
    .access_index           (access_index),
    .access_value           (access_value),
    .access_accept          (sweeper_access_accept),
    .access_done            (sweeper_access_done),
    .access_data            (sweeper_access_data),
    .held_valid             (held_valid),
    .held_tokens            (held_tokens),
    .shaper_port0_enable    (shaper_port0_enable),
    .shaper_port0_write     (shaper_port0_write),
    .shaper_port0_mask      (shaper_port0_mask),
    .shaper_port0_address   (shaper_port0_address),
    .shaper_port0_data      (shaper_port0_data),
    .shaper_port0_q         (shaper_port0_q),
    .shaper_port1_enable    (shaper_port1_enable),
    .shaper_port1_address   (shaper_port1_address),
    .shaper_port1_q         (shaper_port1_q)
  );

  numbat_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .copy_valid     (copy_valid),
    .copy_word      (copy_word),
    .copy_ready     (copy_ready),
    .readback_valid (readback_valid),
    .readback_word  (readback_word),
    .readback_ready (readback_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready)
  );

endmodule
