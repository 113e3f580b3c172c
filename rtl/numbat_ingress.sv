// =============================================================================
// numbat_ingress.sv : Ingress buffer, group lookup and configuration dispatch
// =============================================================================

module numbat_ingress
  import numbat_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    edge_rst_n,

  // West edge
  input  logic                    in_valid,
  input  logic [63:0]             in_data,
  output logic                    in_ready,

  // Memory initialization walk
  output logic                    walk_active,
  output logic [BANK_ADDR_W-1:0]  walk_index,

  // Head of the buffer towards the replication
  output logic                    head_valid,
  output logic [63:0]             head_word,
  output logic                    head_group_ready,
  output group_word_t             head_group,
  input  logic                    head_pop,

  // Configuration and readback dispatch
  input  logic                    replication_idle,
  input  logic                    enqueue_idle,
  input  logic [FREE_COUNT_W-1:0] free_count,
  output logic                    access_request,
  output logic                    access_write,
  output logic [3:0]              access_table,
  output logic [INDEX_W-1:0]      access_index,
  output logic [31:0]             access_value,
  input  logic                    access_accept,
  input  logic                    access_done,
  input  logic [31:0]             access_data,

  // Readback words towards the egress
  input  logic                    readback_ready,
  output logic                    readback_valid,
  output logic [63:0]             readback_word,

  // Group memory
  output logic                    group_port0_enable,
  output logic                    group_port0_write,
  output logic [3:0]              group_port0_mask,
  output logic [7:0]              group_port0_address,
  output logic [31:0]             group_port0_data,
  input  logic [31:0]             group_port0_q
);

  localparam logic [1:0] GROUP_NONE     = 2'd0;
  localparam logic [1:0] GROUP_INFLIGHT = 2'd1;
  localparam logic [1:0] GROUP_ARRIVED  = 2'd2;
  localparam logic [1:0] GROUP_VALID    = 2'd3;

  // ---------------------------------------------------------------------------
  // Memory initialization walk
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge edge_rst_n) begin
    if (!edge_rst_n) begin
      walk_active <= 1'b1;
      walk_index  <= '0;
    end else if (walk_active) begin
      walk_index <= walk_index + 1'b1;
      if (walk_index == '1) begin
        walk_active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input register with a two-entry skid behind it
  // ---------------------------------------------------------------------------
  // Entry 0 is the head, entries 1 and 2 the skid
  localparam int ENTRIES = 3;

  logic [63:0]  entry_word  [ENTRIES];
  logic [1:0]   entry_state [ENTRIES];
  group_word_t  entry_group [ENTRIES];
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         push;
  logic         pop;
  logic         offer_read;
  logic         accept_read;
  logic         head_reread;
  logic         group_write_pending;
  logic         group_write_now;
  logic         group_local_access;
  descriptor_t  incoming;
  descriptor_t  head;
  config_word_t command;
  logic         access_pop;

  assign incoming = descriptor_t'(in_data);
  assign push     = in_valid & in_ready;
  assign pop      = head_pop | access_pop;

  assign head_valid = (count != '0);
  assign head_word  = entry_word[0];
  assign head       = descriptor_t'(head_word);
  assign command    = config_word_t'(head_word);

  // Buffered GROUP write pending for the incoming group
  always_comb begin
    group_write_pending = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if ((2'(index) < count)
          & (entry_word[index][63:62] == KIND_CONFIG)
          & (entry_word[index][61:58] == TABLE_GROUP)
          & (entry_word[index][55:48] == incoming.dest[7:0])) begin
        group_write_pending = 1'b1;
      end
    end
  end

  assign head_reread      = head_valid
                          & (head.kind == KIND_MULTICAST)
                          & (entry_state[0] == GROUP_NONE);
  // The group read is issued for an offered word whether or not it is
  // taken. That keeps in_ready, which a reset clears at once, off the macro.
  assign offer_read  = in_valid & (incoming.kind == KIND_MULTICAST)
                     & ~group_write_pending & ~head_reread & ~group_local_access;
  assign accept_read = offer_read & in_ready;

  assign head_group_ready = (entry_state[0] == GROUP_ARRIVED) | (entry_state[0] == GROUP_VALID);
  assign head_group       = (entry_state[0] == GROUP_ARRIVED)
                          ? group_word_t'(group_port0_q)
                          : entry_group[0];

  // Group state after this cycle
  logic [1:0]  state_now [ENTRIES + 1];
  group_word_t group_now [ENTRIES + 1];
  logic [63:0] word_now  [ENTRIES + 1];

  always_comb begin
    for (int index = 0; index <= ENTRIES; index++) begin
      logic forward;
      if (index < ENTRIES) begin
        word_now[index]  = entry_word[index];
        state_now[index] = entry_state[index];
        group_now[index] = entry_group[index];
      end else begin
        word_now[index]  = in_data;
        state_now[index] = accept_read ? GROUP_INFLIGHT : GROUP_NONE;
        group_now[index] = entry_group[0];
      end
      if (index < ENTRIES) begin
        if ((index == 0) & head_reread) begin
          state_now[index] = GROUP_INFLIGHT;
        end else if (entry_state[index] == GROUP_INFLIGHT) begin
          state_now[index] = GROUP_ARRIVED;
        end else if (entry_state[index] == GROUP_ARRIVED) begin
          state_now[index] = GROUP_VALID;
          group_now[index] = group_word_t'(group_port0_q);
        end
      end
      // The incoming word is left to the re-read at the head instead, which
      // keeps the input pins off this path
      forward = group_write_now
              & (index != 0)
              & (index < ENTRIES)
              & (2'(index) < count)
              & (word_now[index][63:62] == KIND_MULTICAST)
              & (word_now[index][57:50] == command.index[7:0]);
      if (forward) begin
        state_now[index] = GROUP_VALID;
        group_now[index] = group_word_t'({4'b0, command.value[27:0]});
      end
    end
  end

  // Entry shift
  logic [1:0] kept;

  assign kept       = count - 2'(pop);
  assign count_next = kept + 2'(push);

  always_ff @(posedge clk or negedge edge_rst_n) begin
    if (!edge_rst_n) begin
      for (int index = 0; index < ENTRIES; index++) begin
        entry_state[index] <= GROUP_NONE;
      end
      count <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (pop & (index < ENTRIES - 1)) begin
          entry_state[index] <= state_now[index + 1];
        end else if (!pop) begin
          entry_state[index] <= state_now[index];
        end
        if (push & (2'(index) == kept)) begin
          entry_state[index] <= state_now[ENTRIES];
        end
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~(walk_active & (walk_index != '1)) & (count_next != 2'd3);
    end
  end

  // Free entries load the input pins every cycle, so the handshake reaches
  // no load enable
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (pop) begin
        if (index + 1 < int'(count)) begin
          entry_word[index]  <= word_now[index + 1];
          entry_group[index] <= group_now[index + 1];
        end else begin
          entry_word[index]  <= in_data;
          entry_group[index] <= group_now[ENTRIES];
        end
      end else if (index < int'(count)) begin
        entry_group[index] <= group_now[index];
      end else begin
        entry_word[index]  <= in_data;
        entry_group[index] <= group_now[ENTRIES];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration and readback dispatch
  // ---------------------------------------------------------------------------
  localparam logic [1:0] ACCESS_IDLE    = 2'd0;
  localparam logic [1:0] ACCESS_WAIT    = 2'd1;
  localparam logic [1:0] ACCESS_RESPOND = 2'd2;

  logic [1:0]  access_state;
  logic        command_valid;
  logic        index_valid;
  logic        writable;
  logic        is_write;
  logic        local_group;
  logic        local_status;
  logic        remote;
  logic        ordered;
  logic        idle_command;
  logic        group_read_stage1;
  logic        group_read_stage2;
  logic [31:0] response;

  assign command_valid = head_valid & head.kind[1];
  assign is_write      = (command.kind == KIND_CONFIG);
  assign idle_command  = command_valid & (access_state == ACCESS_IDLE);

  always_comb begin
    index_valid = 1'b0;
    writable    = 1'b0;
    case (command.table_id)
      TABLE_GROUP: begin
        index_valid = (command.index < INDEX_W'(256));
        writable    = 1'b1;
      end
      TABLE_FANOUT: begin
        index_valid = (command.index < INDEX_W'(512));
        writable    = 1'b1;
      end
      TABLE_QUANTUM, TABLE_RATE: begin
        index_valid = (command.index < INDEX_W'(NUM_SUBSCRIBERS));
        writable    = 1'b1;
      end
      TABLE_LIMIT: begin
        index_valid = (command.index < INDEX_W'(4));
        writable    = 1'b1;
      end
      TABLE_HEAD, TABLE_TAIL, TABLE_ACTIVE: begin
        index_valid = (command.index < INDEX_W'(NUM_SUBSCRIBERS));
      end
      TABLE_STATUS: begin
        index_valid = (command.index == '0);
      end
      default: begin
        index_valid = 1'b0;
      end
    endcase
  end

  // Ordering waits against copies formed earlier
  always_comb begin
    case (command.table_id)
      TABLE_FANOUT:                                      ordered = replication_idle;
      TABLE_HEAD, TABLE_TAIL, TABLE_LIMIT, TABLE_ACTIVE: ordered = replication_idle & enqueue_idle;
      default:                              ordered = 1'b1;
    endcase
  end

  assign local_group  = (command.table_id == TABLE_GROUP);
  assign local_status = (command.table_id == TABLE_STATUS);
  assign remote       = index_valid & ~local_group & ~local_status & (writable | ~is_write);

  assign access_request     = idle_command & remote & ordered;
  assign group_local_access = idle_command & index_valid & local_group;
  assign group_write_now    = group_local_access & is_write;

  always_ff @(posedge clk or negedge edge_rst_n) begin
    if (!edge_rst_n) begin
      access_state      <= ACCESS_IDLE;
      group_read_stage1 <= 1'b0;
      group_read_stage2 <= 1'b0;
      response          <= '0;
    end else begin
      group_read_stage1 <= group_local_access & ~is_write;
      group_read_stage2 <= group_read_stage1;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_request & access_accept & ~is_write) begin
            access_state <= ACCESS_WAIT;
          end else if (group_local_access & ~is_write) begin
            access_state <= ACCESS_WAIT;
          end else if (idle_command & ~is_write & ~remote & ~(local_group & index_valid)) begin
            response     <= (index_valid & local_status) ? 32'(free_count) : '0;
            access_state <= ACCESS_RESPOND;
          end
        end
        ACCESS_WAIT: begin
          if (access_done) begin
            response     <= access_data;
            access_state <= ACCESS_RESPOND;
          end else if (group_read_stage2) begin
            response     <= group_port0_q & 32'h0FFF_FFFF;
            access_state <= ACCESS_RESPOND;
          end
        end
        ACCESS_RESPOND: begin
          if (readback_ready) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // No table is written while the clock-edge reset is asserted. It clears
  // the write selects through their clear pins, which timing does not trace.
  assign access_write = is_write & edge_rst_n;
  assign access_table = command.table_id;
  assign access_index = command.index;
  assign access_value = command.value;

  // Command pop
  assign access_pop = (idle_command & is_write & (group_write_now | (access_request & access_accept) | ~remote & ~local_group))
                  | (idle_command & is_write & local_group & ~index_valid)
                  | ((access_state == ACCESS_RESPOND) & readback_ready);

  assign readback_valid = (access_state == ACCESS_RESPOND);
  assign readback_word  = {KIND_READBACK, command.table_id, command.index, 16'b0, response};

  // ---------------------------------------------------------------------------
  // Group memory port 0
  // ---------------------------------------------------------------------------
  assign group_port0_enable = offer_read | head_reread | group_local_access;
  assign group_port0_write  = group_write_now & edge_rst_n;
  assign group_port0_mask   = 4'b1111;
  assign group_port0_data   = {4'b0, command.value[27:0]};

  always_comb begin
    if (group_local_access) begin
      group_port0_address = command.index[7:0];
    end else if (head_reread) begin
      group_port0_address = head.dest[7:0];
    end else begin
      group_port0_address = incoming.dest[7:0];
    end
  end

endmodule
