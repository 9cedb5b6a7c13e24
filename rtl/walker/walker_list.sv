// Active list and pair sequencer

module walker_list #(
  parameter int LINES = 480
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         abort,
  input  logic         front_half,
  input  logic         front_valid,
  output logic         running,

  output logic [8:0]   head_addr,
  output logic         head_half,
  input  logic [13:0]  head_data,

  output logic         lwr_valid,
  input  logic         lwr_ready,
  output logic [18:0]  lwr_addr,
  input  logic         lwd_valid,
  input  logic [35:0]  lwd_data,
  input  logic         port_reset,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [766:0] rec_bits,
  output logic         rec_first,
  output logic         rec_second,
  output logic [8:0]   rec_line,
  input  logic         setup_idle,

  output logic         token_valid,
  input  logic         token_ready,
  output logic [1:0]   token_kind,
  output logic [7:0]   pair,
  output logic [19:0]  walk_cycles,
  output logic [8:0]   union_entries,
  input  logic         ledger_busy,

  output logic         pair_end_request,
  input  logic         pair_end_done,
  input  logic         writer_idle,

  output logic         range_hit,
  output logic [8:0]   range_line
);

  localparam int          ACTIVE_LIMIT = 128;
  localparam int          PAIRS        = LINES / 2;
  localparam logic [12:0] RECORD_END   = 13'h1FFF;
  localparam logic [1:0]  KIND_BEGIN   = 2'd1;
  localparam logic [1:0]  KIND_END     = 2'd2;

  // Ledger charges of the walker's own work, in cycles
  localparam logic [19:0] PAIR_CYCLES   = 20'd96;
  localparam logic [19:0] MERGE_CYCLES  = 20'd3;
  localparam logic [19:0] LOAD_CYCLES   = 20'd113;
  localparam logic [19:0] REFUSE_CYCLES = 20'd46;

  // Order lists: carry at 0, first line at 128, pair union at 256
  localparam logic [8:0] CARRY_BASE = 9'd0;
  localparam logic [8:0] FIRST_BASE = 9'd128;
  localparam logic [8:0] UNION_BASE = 9'd256;

  // Every pass reads one list and writes another, so a read never meets a
  // write to the same entry and no collision bypass is built
  (* no_rw_check *) logic [31:0] order [0:511];
  logic [31:0] order_q;
  logic        order_re;
  logic [8:0]  order_raddr;
  logic        order_we;
  logic [8:0]  order_waddr;
  logic [31:0] order_wdata;

  // Register the entry once more, because the EBR output is slow. The RAM
  // reads every cycle and the entry register holds what was asked for.
  logic [31:0] order_entry;
  logic        order_pending;

  always_ff @(posedge clk) begin
    if (order_we)
      order[order_waddr] <= order_wdata;
    order_q       <= order[order_raddr];
    order_pending <= order_re;
    if (order_pending)
      order_entry <= order_q;
  end

  // Entry fields
  function automatic logic [31:0] entry(input logic [12:0] record, input logic [7:0] slot,
                                        input logic [8:0] y_end, input logic first, input logic second);
    entry = {second, first, y_end, slot, record};
  endfunction

  logic [12:0] old_record;
  logic [7:0]  old_slot;
  logic [8:0]  old_y_end;

  assign old_record = order_entry[12:0];
  assign old_slot   = order_entry[20:13];
  assign old_y_end  = order_entry[29:21];

  // Record store, 256 slots of words 1 to 22 as 11 rows of 72 bits. Records
  // land during the merge passes and are read during emission only.
  (* no_rw_check *) logic [35:0] store_low [0:2815];
  (* no_rw_check *) logic [35:0] store_high [0:2815];
  logic [71:0] store_q;
  logic        store_re;
  logic [11:0] store_raddr;
  logic        store_we;
  logic        store_upper;
  logic [11:0] store_waddr;
  logic [35:0] store_wdata;

  always_ff @(posedge clk) begin
    if (store_we && !store_upper)
      store_low[store_waddr] <= store_wdata;
    if (store_we && store_upper)
      store_high[store_waddr] <= store_wdata;
    store_q[35:0]  <= store_low[store_raddr];
    store_q[71:36] <= store_high[store_raddr];
  end

  function automatic logic [11:0] slot_row(input logic [7:0] slot, input logic [3:0] row);
    slot_row = {slot, 3'd0} + {3'd0, slot, 1'b0} + {4'd0, slot} + {8'd0, row};
  endfunction

  // Free slots: fresh ones first, then returned ones
  logic [7:0] free_slots [0:255];
  logic [8:0] fresh;
  logic [8:0] free_read;
  logic [8:0] free_write;
  logic       free_push;
  logic [7:0] free_push_slot;
  logic       free_pop;
  logic [7:0] next_slot;

  assign next_slot = fresh[8] ? free_slots[free_read[7:0]] : fresh[7:0];

  // Write a returned slot one cycle late, to keep the sequencer decision off
  // the write enables of the RAM. A slot is popped no earlier than two cycles
  // after its push, so the read still finds it.
  logic       free_store;
  logic [7:0] free_store_address;
  logic [7:0] free_store_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      free_store <= 1'b0;
    else
      free_store <= free_push;
  end

  always_ff @(posedge clk) begin
    free_store_address <= free_write[7:0];
    free_store_slot    <= free_push_slot;
    if (free_store)
      free_slots[free_store_address] <= free_store_slot;
  end

  // Sequencer states
  typedef enum logic [4:0] {
    Q_IDLE, Q_BEGIN, Q_HEAD, Q_HEAD_WAIT, Q_HEAD_TAKE, Q_OLD_WAIT, Q_OLD_TAKE, Q_DECIDE,
    Q_ISSUE, Q_LINK, Q_DRAIN, Q_EMIT_READ, Q_EMIT_WAIT, Q_EMIT_TAKE, Q_EMIT_ENTRY,
    Q_EMIT_FETCH, Q_EMIT_LAST,
    Q_BEGIN_TOKEN, Q_END_TOKEN, Q_END_LEDGER, Q_PAIR_END, Q_ABORT
  } seq_state_t;

  seq_state_t  state;
  logic        second_pass;
  logic [8:0]  line;
  logic [8:0]  source_base;
  logic [8:0]  target_base;
  logic [8:0]  source_count;
  logic [8:0]  source_index;
  logic        source_valid;
  logic [8:0]  target_count;
  logic [8:0]  carry_count;
  logic [8:0]  union_count;
  logic [7:0]  active_count;
  logic        at_limit;
  logic [12:0] bucket_record;
  logic        bucket_valid;
  logic        bucket_load;
  logic [7:0]  bucket_slot;
  logic [4:0]  issue_word;

  assign at_limit = (active_count == 8'(ACTIVE_LIMIT));

  // Outstanding list reads and their owners
  logic [15:0] outstanding;
  logic [7:0]  job_slot [4];
  logic        job_load [4];
  logic [1:0]  job_write;
  logic [1:0]  job_read;
  logic [4:0]  return_word;
  logic        link_seen;
  logic        y_end_seen;
  logic [12:0] link;
  logic [8:0]  bucket_y_end;

  logic        request;
  logic [17:0] request_offset;

  assign request  = lwr_valid && lwr_ready;
  assign lwr_valid = (state == Q_ISSUE) && !port_reset;
  assign lwr_addr  = {front_half, request_offset};

  always_ff @(posedge clk) begin
    if (state == Q_DECIDE)
      request_offset <= 18'd32768 + {1'b0, bucket_record, 4'd0} + {2'b0, bucket_record, 3'd0};
    else if (request)
      request_offset <= request_offset + 18'd1;
  end

  logic last_word;

  assign last_word = !bucket_load || (issue_word == 5'd23);

  // A reset of the list port loses every read not yet answered
  logic returned;

  assign returned = lwd_valid && !port_reset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      outstanding <= 16'd0;
      job_write   <= 2'd0;
      job_read    <= 2'd0;
      return_word <= 5'd0;
    end else if (port_reset) begin
      outstanding <= 16'd0;
      job_write   <= 2'd0;
      job_read    <= 2'd0;
      return_word <= 5'd0;
    end else begin
      outstanding <= outstanding + (request ? 16'd1 : 16'd0) - (returned ? 16'd1 : 16'd0);
      if (request && issue_word == 5'd0)
        job_write <= job_write + 2'd1;
      if (returned) begin
        if (!job_load[job_read] || return_word == 5'd23) begin
          return_word <= 5'd0;
          job_read    <= job_read + 2'd1;
        end else begin
          return_word <= return_word + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request && issue_word == 5'd0) begin
      job_slot[job_write] <= bucket_slot;
      job_load[job_write] <= bucket_load;
    end
  end

  // Land returned words
  logic [4:0] store_position;

  assign store_position = return_word - 5'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      store_we <= 1'b0;
    else
      store_we <= returned && job_load[job_read] && (return_word != 5'd0) && (return_word <= 5'd22);
  end

  always_ff @(posedge clk) begin
    store_upper <= store_position[0];
    store_waddr <= slot_row(job_slot[job_read], store_position[4:1]);
    store_wdata <= lwd_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      link_seen  <= 1'b0;
      y_end_seen <= 1'b0;
    end else if (state == Q_IDLE || port_reset) begin
      link_seen  <= 1'b0;
      y_end_seen <= 1'b0;
    end else if (state == Q_LINK && link_seen && (y_end_seen || !bucket_load)) begin
      link_seen  <= 1'b0;
      y_end_seen <= 1'b0;
    end else if (returned) begin
      if (return_word == 5'd0)
        link_seen <= 1'b1;
      if (return_word == 5'd3 && job_load[job_read])
        y_end_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (returned && return_word == 5'd0)
      link <= lwd_data[12:0];
    if (returned && return_word == 5'd3)
      bucket_y_end <= lwd_data[8:0];
  end

  // Compare the held entry one cycle before the sequencer decides on it,
  // which the extra states Q_OLD_TAKE and Q_EMIT_TAKE leave time for. Q_LINK
  // compares with the link because the bucket record takes it on the same
  // edge.
  logic [8:0] line_next;
  logic       old_before;
  logic       old_done;
  logic       old_carried;

  always_ff @(posedge clk) begin
    line_next   <= line + 9'd1;
    old_before  <= old_record < ((state == Q_LINK) ? link : bucket_record);
    old_done    <= old_y_end <= line;
    old_carried <= order_entry[31] && (old_y_end > line_next);
  end

  // Merge decisions
  logic take_old;
  logic old_retires;

  assign take_old    = source_valid && (!bucket_valid || old_before);
  assign old_retires = second_pass && old_done;

  // Fetch buffer
  logic [3:0]  fetch_row;
  logic        fetch_active;
  logic        fetch_pending;
  logic [3:0]  fetch_arrived;
  logic [7:0]  fetch_slot;
  logic        buffer_full;
  logic [791:0] buffer;

  // Emission entry
  logic [31:0] emit_entry;
  logic        emit_carry;
  logic        fetch_start;

  assign emit_entry  = order_entry;
  assign fetch_start = (state == Q_EMIT_FETCH) && !fetch_active && !buffer_full && !fetch_pending;

  logic [12:0] emit_record;
  logic [7:0]  emit_slot;
  logic [8:0]  emit_y_end;

  assign emit_record = emit_entry[12:0];
  assign emit_slot   = emit_entry[20:13];
  assign emit_y_end  = emit_entry[29:21];
  assign emit_carry  = old_carried;

  always_comb begin
    order_re    = 1'b0;
    order_raddr = source_base + source_index;
    order_we    = 1'b0;
    order_waddr = target_base + target_count;
    order_wdata = 32'd0;
    free_push      = 1'b0;
    free_push_slot = old_slot;
    free_pop    = 1'b0;

    case (state)
      Q_HEAD_TAKE: begin
        order_re = (source_count != 9'd0);
      end
      Q_DECIDE: begin
        if (take_old) begin
          order_re    = 1'b1;
          order_raddr = source_base + source_index + 9'd1;
          if (!second_pass) begin
            if (!at_limit) begin
              order_we    = 1'b1;
              order_wdata = entry(old_record, old_slot, old_y_end, 1'b1, 1'b0);
            end else begin
              free_push = 1'b1;
            end
          end else begin
            order_we    = 1'b1;
            order_wdata = entry(old_record, old_slot, old_y_end, 1'b1, !old_retires && !at_limit);
          end
        end else if (bucket_valid && !at_limit) begin
          free_pop = 1'b1;
        end
      end
      Q_LINK: begin
        if (link_seen && (y_end_seen || !bucket_load) && bucket_load) begin
          order_we    = 1'b1;
          order_wdata = entry(bucket_record, bucket_slot, bucket_y_end, !second_pass, second_pass);
        end
      end
      Q_EMIT_READ: begin
        order_re    = 1'b1;
        order_raddr = UNION_BASE + source_index;
      end
      Q_EMIT_ENTRY: begin
        order_waddr = CARRY_BASE + carry_count;
        if (emit_carry) begin
          order_we = 1'b1;
          order_wdata = entry(emit_record, emit_slot, emit_y_end, 1'b0, 1'b0);
        end else begin
          free_push      = 1'b1;
          free_push_slot = emit_slot;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fresh      <= 9'd0;
      free_read  <= 9'd0;
      free_write <= 9'd0;
    end else if (start) begin
      fresh      <= 9'd0;
      free_read  <= 9'd0;
      free_write <= 9'd0;
    end else begin
      if (free_push)
        free_write <= free_write + 9'd1;
      if (free_pop) begin
        if (fresh[8])
          free_read <= free_read + 9'd1;
        else
          fresh <= fresh + 9'd1;
      end
    end
  end

  // Sequencer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state            <= Q_IDLE;
      pair             <= 8'd0;
      second_pass      <= 1'b0;
      line             <= 9'd0;
      carry_count      <= 9'd0;
      union_count      <= 9'd0;
      range_hit        <= 1'b0;
      range_line       <= 9'd0;
      pair_end_request <= 1'b0;
      head_addr        <= 9'd0;
      head_half        <= 1'b0;
      bucket_valid     <= 1'b0;
      source_valid     <= 1'b0;
      walk_cycles      <= 20'd0;
    end else if (abort || (port_reset && state != Q_IDLE)) begin
      state            <= Q_ABORT;
      pair_end_request <= 1'b0;
    end else begin
      pair_end_request <= 1'b0;
      case (state)
        Q_IDLE: begin
          if (start) begin
            pair        <= 8'd0;
            carry_count <= 9'd0;
            range_hit   <= 1'b0;
            range_line  <= 9'd0;
            state       <= Q_BEGIN;
          end
        end

        Q_BEGIN: begin
          second_pass  <= 1'b0;
          line         <= {pair, 1'b0};
          source_base  <= CARRY_BASE;
          source_count <= carry_count;
          target_base  <= FIRST_BASE;
          walk_cycles  <= PAIR_CYCLES;
          state        <= Q_HEAD;
        end

        // Read the head of the bucket
        Q_HEAD: begin
          head_addr    <= line;
          head_half    <= front_half;
          source_index <= 9'd0;
          target_count <= 9'd0;
          active_count <= 8'd0;
          state        <= Q_HEAD_WAIT;
        end
        Q_HEAD_WAIT: state <= Q_HEAD_TAKE;
        Q_HEAD_TAKE: begin
          bucket_record <= head_data[12:0];
          bucket_valid  <= front_valid && head_data[13];
          source_valid  <= (source_count != 9'd0);
          state         <= Q_OLD_WAIT;
        end
        Q_OLD_WAIT: state <= Q_OLD_TAKE;
        Q_OLD_TAKE: state <= Q_DECIDE;

        // Merge the next entry in record order
        Q_DECIDE: begin
          if (take_old) begin
            walk_cycles  <= walk_cycles + MERGE_CYCLES;
            source_index <= source_index + 9'd1;
            source_valid <= (source_index + 9'd1 < source_count);
            state        <= Q_OLD_WAIT;
            if (!second_pass) begin
              if (!at_limit) begin
                target_count <= target_count + 9'd1;
                active_count <= active_count + 8'd1;
              end else if (!range_hit) begin
                range_hit  <= 1'b1;
                range_line <= line;
              end
            end else begin
              target_count <= target_count + 9'd1;
              if (!old_retires) begin
                if (!at_limit) begin
                  active_count <= active_count + 8'd1;
                end else if (!range_hit) begin
                  range_hit  <= 1'b1;
                  range_line <= line;
                end
              end
            end
          end else if (bucket_valid) begin
            walk_cycles <= walk_cycles + (at_limit ? REFUSE_CYCLES : LOAD_CYCLES);
            issue_word  <= 5'd0;
            bucket_load <= !at_limit;
            bucket_slot <= next_slot;
            if (at_limit && !range_hit) begin
              range_hit  <= 1'b1;
              range_line <= line;
            end
            state <= Q_ISSUE;
          end else begin
            state <= Q_DRAIN;
          end
        end

        // Read a bucket record, or only its link when it is refused
        Q_ISSUE: begin
          if (request) begin
            issue_word <= issue_word + 5'd1;
            if (last_word)
              state <= Q_LINK;
          end
        end

        Q_LINK: begin
          if (link_seen && (y_end_seen || !bucket_load)) begin
            bucket_record <= link;
            bucket_valid  <= (link != RECORD_END);
            if (bucket_load) begin
              target_count <= target_count + 9'd1;
              active_count <= active_count + 8'd1;
            end
            state <= Q_DECIDE;
          end
        end

        // Let every record land before the next pass
        Q_DRAIN: begin
          if (outstanding == 16'd0) begin
            if (!second_pass) begin
              second_pass  <= 1'b1;
              line         <= line + 9'd1;
              source_base  <= FIRST_BASE;
              source_count <= target_count;
              target_base  <= UNION_BASE;
              state        <= Q_HEAD;
            end else begin
              union_count  <= target_count;
              source_index <= 9'd0;
              carry_count  <= 9'd0;
              walk_cycles  <= walk_cycles + 20'({target_count, 5'd0}) + 20'({target_count, 2'd0});
              state        <= Q_BEGIN_TOKEN;
            end
          end
        end

        // Open the pair in the ledger once its walker work is known
        Q_BEGIN_TOKEN: begin
          if (token_ready) begin
            if (union_count == 9'd0)
              state <= Q_EMIT_LAST;
            else
              state <= Q_EMIT_READ;
          end
        end

        // Hand every record of the pair to span setup
        Q_EMIT_READ: state <= Q_EMIT_WAIT;
        Q_EMIT_WAIT: state <= Q_EMIT_TAKE;
        Q_EMIT_TAKE: state <= Q_EMIT_ENTRY;
        Q_EMIT_ENTRY: begin
          if (emit_carry)
            carry_count <= carry_count + 9'd1;
          state <= Q_EMIT_FETCH;
        end
        Q_EMIT_FETCH: begin
          if (fetch_start) begin
            source_index <= source_index + 9'd1;
            if (source_index + 9'd1 == union_count)
              state <= Q_EMIT_LAST;
            else
              state <= Q_EMIT_READ;
          end
        end
        Q_EMIT_LAST: begin
          if (!fetch_active && !fetch_pending && !buffer_full && setup_idle)
            state <= Q_END_TOKEN;
        end

        // Close the pair in the ledger, then in the queue
        Q_END_TOKEN: begin
          if (token_ready)
            state <= Q_END_LEDGER;
        end
        Q_END_LEDGER: begin
          if (!ledger_busy && writer_idle && setup_idle) begin
            pair_end_request <= 1'b1;
            state            <= Q_PAIR_END;
          end
        end
        Q_PAIR_END: begin
          if (pair_end_done) begin
            if (32'(pair) + 1 == PAIRS) begin
              state <= Q_IDLE;
            end else begin
              pair  <= pair + 8'd1;
              state <= Q_BEGIN;
            end
          end
        end

        // Absorb every outstanding read before going idle
        Q_ABORT: begin
          if (outstanding == 16'd0)
            state <= Q_IDLE;
        end

        default: state <= Q_IDLE;
      endcase
    end
  end

  assign running = (state != Q_IDLE);

  assign token_valid   = (state == Q_BEGIN_TOKEN) || (state == Q_END_TOKEN);
  assign token_kind    = (state == Q_BEGIN_TOKEN) ? KIND_BEGIN : KIND_END;
  assign union_entries = union_count;

  // Fetch a record from the store into the buffer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fetch_active  <= 1'b0;
      fetch_pending <= 1'b0;
      buffer_full   <= 1'b0;
      fetch_row     <= 4'd0;
      fetch_arrived <= 4'd0;
    end else if (abort || (state == Q_IDLE)) begin
      fetch_active  <= 1'b0;
      fetch_pending <= 1'b0;
      buffer_full   <= 1'b0;
      fetch_row     <= 4'd0;
      fetch_arrived <= 4'd0;
    end else begin
      fetch_pending <= store_re;
      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_row    <= 4'd0;
      end else if (fetch_active) begin
        fetch_row <= fetch_row + 4'd1;
        if (fetch_row == 4'd10)
          fetch_active <= 1'b0;
      end
      if (fetch_pending) begin
        if (fetch_arrived == 4'd10) begin
          fetch_arrived <= 4'd0;
          buffer_full   <= 1'b1;
        end else begin
          fetch_arrived <= fetch_arrived + 4'd1;
        end
      end
      if (rec_valid && rec_ready)
        buffer_full <= 1'b0;
    end
  end

  assign store_re    = fetch_active;
  assign store_raddr = slot_row(fetch_slot, fetch_row);

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_slot <= emit_slot;
      rec_first  <= emit_entry[30];
      rec_second <= emit_entry[31];
    end
    if (fetch_pending)
      buffer <= {store_q, buffer[791:72]};
  end

  assign rec_valid = buffer_full;
  assign rec_bits  = buffer[766:0];
  assign rec_line  = {pair, 1'b0};

endmodule
