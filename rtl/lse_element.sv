// Load-store element

module lse_element
  import lsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // MODE register
  input  logic                         mode_write,
  input  logic [3:0]                   mode_write_data,
  input  logic                         mode_apply,
  output logic [3:0]                   mode_register,
  output logic [2:0]                   mode_effective,

  // role in effect, decoded by the pair
  input  logic                         role_load,
  input  logic                         role_write,
  input  logic                         role_follower,
  input  logic                         role_chain,

  // PE input
  input  logic                         input_enable,
  input  logic                         input_open,
  input  logic                         pe_in_valid,
  output logic                         pe_in_ready,
  input  logic [DATA_BITS-1:0]         pe_in_data,

  // tag allocation
  input  logic                         entry_free,
  output logic                         allocate,
  output logic [BUFFER_INDEX_BITS:0]   allocate_pointer,
  output logic [DATA_BITS-1:0]         allocate_word,

  // request buffer head
  output logic                         request_valid,
  output logic [ADDRESS_BITS-1:0]      request_address,
  output logic [ENTRY_BITS-1:0]        request_entry,
  input  logic                         request_grant,

  // ready table
  input  logic                         table_allocate,
  input  logic                         table_allocate_ready,
  input  logic [BUFFER_DEPTH-1:0]      table_allocate_select,
  input  logic                         table_fill,
  input  logic [BUFFER_DEPTH-1:0]      table_fill_select,
  input  logic                         table_release,
  input  logic [BUFFER_DEPTH-1:0]      table_release_select,
  output logic [BUFFER_DEPTH-1:0]      table_valid,
  output logic [BUFFER_DEPTH-1:0]      table_ready,

  // release pointer
  input  logic                         release_advance,
  output logic [BUFFER_INDEX_BITS:0]   release_pointer,

  // replay queue
  input  logic                         replay_valid,
  input  logic [ENTRY_BITS-1:0]        replay_data,
  output logic                         replay_head_valid,
  output logic [BUFFER_INDEX_BITS-1:0] replay_head,
  input  logic                         replay_pop,
  output logic                         replay_credit,

  // output stage
  input  logic                         read_issue,
  input  logic                         read_from_partner,
  input  logic [BUFFER_INDEX_BITS-1:0] read_index,
  input  logic [DATA_BITS-1:0]         own_read_data,
  input  logic [DATA_BITS-1:0]         partner_read_data,
  input  logic                         output_enable,
  output logic                         output_free,
  output logic                         output_room,
  output logic                         pe_out_valid,
  input  logic                         pe_out_ready,
  output logic [DATA_BITS-1:0]         pe_out_data,

  // L1 requests in flight
  input  logic                         issued,
  input  logic                         responded,
  output logic [7:0]                   outstanding,

  // status
  output logic                         skid_empty,
  output logic                         read_pending,
  output logic                         request_empty,
  output logic                         table_empty,
  output logic                         idle
);

  localparam int REPLAY_INDEX_BITS = $clog2(REPLAY_DEPTH);

  logic [DATA_BITS-1:0]         skid_word [2];
  logic                         skid_write_slot;
  logic                         skid_read_slot;
  logic [1:0]                   skid_count;
  logic [1:0]                   skid_count_next;
  logic                         skid_push;

  logic [ADDRESS_BITS-1:0]      request_address_slot [2];
  logic [ENTRY_BITS-1:0]        request_entry_slot [2];
  logic                         request_write_slot;
  logic                         request_read_slot;
  logic [1:0]                   request_count;
  logic [1:0]                   request_count_kept;
  logic [1:0]                   request_count_taken;
  logic                         request_push;
  logic [ENTRY_BITS-1:0]        allocate_entry;

  logic [BUFFER_INDEX_BITS-1:0] replay_slot [REPLAY_DEPTH];
  logic [REPLAY_INDEX_BITS-1:0] replay_write_slot;
  logic [REPLAY_INDEX_BITS-1:0] replay_read_slot;
  logic [REPLAY_INDEX_BITS:0]   replay_count;
  logic                         replay_push;
  logic                         replay_restart;

  logic                         handover;
  logic                         allocate_held;
  logic                         allocate_upper;

  logic                         pending;
  logic                         pending_from_partner;
  logic [BUFFER_INDEX_BITS-1:0] pending_index;
  logic [DATA_BITS-1:0]         macro_word;
  logic                         catch_valid;
  logic                         catch_load;
  logic                         catch_from_partner;
  logic [BUFFER_INDEX_BITS-1:0] catch_index;
  logic [DATA_BITS-1:0]         catch_data;

  // hold the written and the applied mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_register <= '0;
    end else if (mode_write) begin
      mode_register <= mode_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_effective <= '0;
    end else if (mode_apply) begin
      mode_effective <= mode_register[2:0];
    end
  end

  // count the input skid
  assign skid_push = pe_in_valid && pe_in_ready;
  assign skid_empty = (skid_count == 2'd0);

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !allocate) begin
      skid_count_next = skid_count + 2'd1;
    end else if (!skid_push && allocate) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // A mode change empties the skid. The pair applies it with words still
  // there only when they can never take a tag, and they must not enter the
  // new mode.
  always_ff @(posedge clk) begin
    if (!rst_n || mode_apply) begin
      skid_count <= 2'd0;
      skid_write_slot <= 1'b0;
      skid_read_slot <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write_slot <= !skid_write_slot;
      end
      if (allocate) begin
        skid_read_slot <= !skid_read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_in_ready <= 1'b0;
    end else begin
      pe_in_ready <= input_enable && input_open && (skid_count_next != 2'd2);
    end
  end

  // While ready is high the write slot is free, so it can load without
  // waiting for valid, which keeps the PE input off the enable.
  always_ff @(posedge clk) begin
    if (pe_in_ready) begin
      skid_word[skid_write_slot] <= pe_in_data;
    end
  end

  assign allocate_word = skid_word[skid_read_slot];

  // Take the next tag only while its entry is free. Loads also need a free
  // request buffer slot, counted from the register so that no grant reaches here.
  assign allocate = !skid_empty && entry_free && !allocate_held
                    && ((role_load && (request_count != 2'd2)) || role_write);

  // The table frees an entry when it is picked, but the entry is taken again
  // only once its word has reached the output register. An element then holds
  // no more words than its depth and its skid. Chain entries from depth upward
  // lie in the partner's buffer.
  assign allocate_upper = role_chain && allocate_pointer[BUFFER_INDEX_BITS];
  assign allocate_held = (pending && (pending_index == allocate_pointer[BUFFER_INDEX_BITS-1:0])
                          && (pending_from_partner == allocate_upper))
                         || (catch_valid && (catch_index == allocate_pointer[BUFFER_INDEX_BITS-1:0])
                             && (catch_from_partner == allocate_upper));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
    end else if (mode_apply) begin
      allocate_pointer <= '0;
    end else if (allocate) begin
      allocate_pointer <= allocate_pointer + 1'b1;
    end
  end

  // form the L1 entry field, chain counts over both buffers
  assign allocate_entry = role_chain ? ENTRY_BITS'(allocate_pointer)
                                     : ENTRY_BITS'(allocate_pointer[BUFFER_INDEX_BITS-1:0]);

  // queue load requests
  assign request_push = allocate && role_load;
  assign request_valid = (request_count != 2'd0);
  assign request_empty = !request_valid;
  assign request_address = request_address_slot[request_read_slot];
  assign request_entry = request_entry_slot[request_read_slot];

  // The grant comes late from the credit input, so it selects last.
  assign request_count_kept = request_push ? request_count + 2'd1 : request_count;
  assign request_count_taken = request_push ? request_count : request_count - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= 2'd0;
      request_write_slot <= 1'b0;
      request_read_slot <= 1'b0;
    end else begin
      request_count <= request_grant ? request_count_taken : request_count_kept;
      if (request_push) begin
        request_write_slot <= !request_write_slot;
      end
      request_read_slot <= request_read_slot ^ request_grant;
    end
  end

  // The free slot follows the skid head until a push moves the pointer, so the
  // slot load does not wait for the allocation decision.
  always_ff @(posedge clk) begin
    if (request_count != 2'd2) begin
      request_address_slot[request_write_slot] <= allocate_word[ADDRESS_BITS-1:0];
      request_entry_slot[request_write_slot] <= allocate_entry;
    end
  end

  // update the ready table
  always_ff @(posedge clk) begin
    if (!rst_n || mode_apply) begin
      table_valid <= '0;
      table_ready <= '0;
    end else begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (table_release && table_release_select[i]) begin
          table_valid[i] <= 1'b0;
          table_ready[i] <= 1'b0;
        end else begin
          if (table_allocate && table_allocate_select[i]) begin
            table_valid[i] <= 1'b1;
            table_ready[i] <= table_allocate_ready;
          end
          if (table_fill && table_fill_select[i]) begin
            table_ready[i] <= 1'b1;
          end
        end
      end
    end
  end

  assign table_empty = !(|table_valid);

  // advance the release pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pointer <= '0;
    end else if (mode_apply) begin
      release_pointer <= '0;
    end else if (release_advance) begin
      release_pointer <= release_pointer + 1'b1;
    end
  end

  // queue replayed tags, followers only
  // A word with the top entry bit set is no tag. The tag FIFO sends it to
  // every element after a rewrite, to empty the queue of the old loop's tags.
  assign replay_restart = replay_valid && replay_data[ENTRY_BITS-1];
  assign replay_push = replay_valid && !replay_data[ENTRY_BITS-1] && role_follower;
  assign replay_head_valid = (replay_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || mode_apply || replay_restart) begin
      replay_count <= '0;
      replay_write_slot <= '0;
      replay_read_slot <= '0;
    end else begin
      if (replay_push && !replay_pop) begin
        replay_count <= replay_count + 1'b1;
      end else if (!replay_push && replay_pop) begin
        replay_count <= replay_count - 1'b1;
      end
      if (replay_push) begin
        replay_write_slot <= replay_write_slot + 1'b1;
      end
      if (replay_pop) begin
        replay_read_slot <= replay_read_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_push) begin
      replay_slot[replay_write_slot] <= replay_data[BUFFER_INDEX_BITS-1:0];
    end
  end

  // Keep the head tag in its own register, so that the follower's read
  // address does not pass the queue mux.
  always_ff @(posedge clk) begin
    if (replay_push && ((replay_count == '0) || (replay_pop && (replay_count == 1)))) begin
      replay_head <= replay_data[BUFFER_INDEX_BITS-1:0];
    end else if (replay_pop) begin
      replay_head <= replay_slot[replay_read_slot + 1'b1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_credit <= 1'b0;
    end else begin
      replay_credit <= replay_pop && !replay_restart;
    end
  end

  // Pick only while the macro output or the catch register is free, so that
  // pe_out_ready reaches no pick. It only loads the output and catch registers.
  assign output_free = !pe_out_valid || pe_out_ready;
  assign output_room = !(pending && catch_valid);
  assign read_pending = pending || catch_valid;
  assign handover = read_pending && output_enable;
  assign macro_word = pending_from_partner ? partner_read_data : own_read_data;

  // A word waits at the macro output, which holds while the macro is not read,
  // and then in the catch register until the output register takes it. A mode
  // change discards both, but keeps the word in the output register.
  always_ff @(posedge clk) begin
    if (!rst_n || mode_apply) begin
      pending <= 1'b0;
      catch_valid <= 1'b0;
    end else begin
      pending <= read_issue || (pending && catch_valid && !output_enable);
      if (catch_valid) begin
        catch_valid <= pending || !output_enable;
      end else begin
        catch_valid <= pending && !output_enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_out_valid <= 1'b0;
    end else begin
      if (handover) begin
        pe_out_valid <= 1'b1;
      end else if (pe_out_ready) begin
        pe_out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_from_partner <= read_from_partner;
      pending_index <= read_index;
    end
  end

  // load the catch register
  assign catch_load = pending && (!catch_valid || output_enable);

  always_ff @(posedge clk) begin
    if (catch_load) begin
      catch_data <= macro_word;
      catch_index <= pending_index;
      catch_from_partner <= pending_from_partner;
    end
  end

  // load the output register, oldest word first
  always_ff @(posedge clk) begin
    if (handover) begin
      pe_out_data <= catch_valid ? catch_data : macro_word;
    end
  end

  // count L1 requests outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (issued && !responded) begin
      outstanding <= outstanding + 8'd1;
    end else if (!issued && responded) begin
      outstanding <= outstanding - 8'd1;
    end
  end

  assign idle = skid_empty && request_empty && table_empty && (outstanding == 8'd0)
                && !pe_out_valid && !read_pending && !replay_head_valid;

endmodule
