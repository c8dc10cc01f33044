// Data-array request queue, credits and response slots

module wmb_bank_array_port
  import wmb_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  // requests decided in B2, in order; a released fill follows the write-back
  input  logic         enqueue_valid,
  input  logic         enqueue_write,
  input  logic [28:0]  enqueue_addr,
  input  logic [12:0]  enqueue_meta,
  input  logic [1:0]   enqueue_id,
  input  logic         extra_valid,
  input  logic [12:0]  extra_meta,
  output logic [2:0]   queue_count,
  output logic         queue_leaving,

  // write-back data from B4
  input  logic         writeback_data_valid,
  input  logic [1:0]   writeback_data_id,
  input  logic [287:0] writeback_data,

  // data-array requests
  output logic         da_req_valid,
  output logic         da_req_write,
  output logic [28:0]  da_req_addr,
  output logic [287:0] da_req_data,
  input  logic         da_req_credit,

  // data-array responses
  input  logic         da_rsp_valid,
  input  logic [287:0] da_rsp_data,
  output logic         da_rsp_credit,

  // response slot offered to B1
  output logic         slot_valid,
  output logic [12:0]  slot_meta,
  output logic [1:0]   slot_id,
  input  logic         slot_take,
  input  logic         slot_release,

  // slot reads of the syndrome unit in B2 and B3
  input  logic [1:0]   syndrome_id,
  output logic [287:0] syndrome_data,
  input  logic [1:0]   correct_id,
  output logic [287:0] correct_data
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int OUTSTANDING = 8;
  localparam int SLOTS = 4;

  // Request queue; entry 0 drives the port
  logic [DEPTH-1:0]         queue_valid;
  logic [DEPTH-1:0]         queue_ready;
  logic [DEPTH-1:0]         queue_write;
  logic [DEPTH-1:0][28:0]   queue_addr;
  logic [DEPTH-1:0][287:0]  queue_data;
  logic [DEPTH-1:0][12:0]   queue_meta;
  logic [DEPTH-1:0][1:0]    queue_id;

  logic [3:0]               credits;
  logic                     credit_in;
  logic                     presented;
  logic                     send;
  logic [1:0]               candidate;
  logic [3:0]               outstanding_count;
  logic [2:0]               base;
  logic [DEPTH-1:0]         arrival;

  // Send the entry that will be at the port next cycle
  assign candidate = {1'b0, presented};
  assign send      = rst_n_sync
                   & queue_valid[candidate] & queue_ready[candidate]
                   & (credits != 4'd0)
                   & (queue_write[candidate] | (outstanding_count != 4'(OUTSTANDING)));

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_in    <= 1'b0;
      credits      <= 4'd8;
      presented    <= 1'b0;
      da_req_valid <= 1'b0;
      queue_count  <= '0;
    end else begin
      credit_in    <= da_req_credit;
      credits      <= credits + 4'(credit_in) - 4'(send);
      presented    <= send;
      da_req_valid <= send;
      queue_count  <= queue_count - 3'(presented) + 3'(enqueue_valid) + 3'(extra_valid);
    end
  end

  assign base          = queue_count - 3'(presented);
  assign queue_leaving = presented;

  // Shift toward the port, take new entries at the tail and write-back data where it waits
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic          source_valid;
    logic          source_ready;
    logic          source_write;
    logic [28:0]   source_addr;
    logic [287:0]  source_data;
    logic [12:0]   source_meta;
    logic [1:0]    source_id;
    logic          data_arrives;
    logic          load_first;
    logic          load_extra;
    logic          entry_enable;
    logic          entry_clk;

    if (entry + 1 < DEPTH) begin : g_next
      assign source_valid = presented ? queue_valid[entry+1] : queue_valid[entry];
      assign source_ready = presented ? queue_ready[entry+1] : queue_ready[entry];
      assign source_write = presented ? queue_write[entry+1] : queue_write[entry];
      assign source_addr  = presented ? queue_addr[entry+1] : queue_addr[entry];
      assign source_data  = presented ? queue_data[entry+1] : queue_data[entry];
      assign source_meta  = presented ? queue_meta[entry+1] : queue_meta[entry];
      assign source_id    = presented ? queue_id[entry+1] : queue_id[entry];
    end else begin : g_last
      assign source_valid = ~presented & queue_valid[entry];
      assign source_ready = queue_ready[entry];
      assign source_write = queue_write[entry];
      assign source_addr  = queue_addr[entry];
      assign source_data  = queue_data[entry];
      assign source_meta  = queue_meta[entry];
      assign source_id    = queue_id[entry];
    end

    assign data_arrives = writeback_data_valid & source_valid & source_write & ~source_ready
                        & (source_id == writeback_data_id);
    assign load_first   = enqueue_valid & (base == 3'(entry));
    assign load_extra   = extra_valid & (base + 3'd1 == 3'(entry));
    assign entry_enable = presented | data_arrives | load_first | load_extra;
    assign arrival[entry] = data_arrives;

    wmb_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .scan_en    (scan_en),
      .rst_n_sync (rst_n_sync),
      .gated_clk  (entry_clk)
    );

    logic          stored_valid;
    logic          stored_ready;
    logic          stored_write;
    logic [28:0]   stored_addr;
    logic [287:0]  stored_data;
    logic [12:0]   stored_meta;
    logic [1:0]    stored_id;

    always_ff @(posedge entry_clk) begin
      if (!rst_n_sync) begin
        stored_valid <= 1'b0;
        stored_ready <= 1'b0;
      end else if (load_first) begin
        stored_valid <= 1'b1;
        stored_ready <= ~enqueue_write;
      end else if (load_extra) begin
        stored_valid <= 1'b1;
        stored_ready <= 1'b1;
      end else begin
        stored_valid <= source_valid;
        stored_ready <= source_ready | data_arrives;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (load_first) begin
        stored_write <= enqueue_write;
        stored_addr  <= enqueue_addr;
        stored_meta  <= enqueue_meta;
        stored_id    <= enqueue_id;
      end else if (load_extra) begin
        stored_write <= 1'b0;
        stored_addr  <= enqueue_addr;
        stored_meta  <= extra_meta;
        stored_id    <= enqueue_id;
      end else begin
        stored_write <= source_write;
        stored_addr  <= source_addr;
        stored_meta  <= source_meta;
        stored_id    <= source_id;
      end
      if (data_arrives) begin
        stored_data <= writeback_data;
      end else begin
        stored_data <= source_data;
      end
    end

    assign queue_valid[entry] = stored_valid;
    assign queue_ready[entry] = stored_ready;
    assign queue_write[entry] = stored_write;
    assign queue_addr[entry]  = stored_addr;
    assign queue_data[entry]  = stored_data;
    assign queue_meta[entry]  = stored_meta;
    assign queue_id[entry]    = stored_id;
  end

  assign da_req_write = queue_write[0];
  assign da_req_addr  = queue_addr[0];
  assign da_req_data  = queue_data[0];

  // Reads sent and not yet answered, in order
  logic [OUTSTANDING-1:0][12:0] outstanding_meta;
  logic [2:0]                   outstanding_push;
  logic [2:0]                   outstanding_pop;
  logic                         arrived;
  logic [1:0]                   arrived_id;
  logic                         push;

  assign push = send & ~queue_write[candidate];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      outstanding_push  <= '0;
      outstanding_pop   <= '0;
      outstanding_count <= '0;
    end else begin
      outstanding_push  <= outstanding_push + 3'(push);
      outstanding_pop   <= outstanding_pop + 3'(arrived);
      outstanding_count <= outstanding_count + 4'(push) - 4'(arrived);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      outstanding_meta[outstanding_push] <= queue_meta[candidate];
    end
  end

  // Response slots, written straight from the port
  logic [SLOTS-1:0][287:0] slot_data;
  logic [SLOTS-1:0][12:0]  slot_meta_store;
  logic [SLOTS-1:0]        slot_ready;
  logic [1:0]              write_slot;
  logic [1:0]              issue_pointer;
  logic [2:0]              slot_count;
  logic [2:0]              slots_used;

  // Count the response that landed at the last edge with the slots in use
  assign write_slot = arrived_id + 2'(arrived);
  assign slots_used = slot_count + 3'(arrived);

  // Write the next free slot straight from the port in every cycle, valid or
  // not, so that the write enable comes from registers alone. Slots are freed in
  // the order they fill, and one in use is written only when all four are.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_enable;
    logic slot_clk;

    assign slot_enable = (write_slot == 2'(slot)) & (slots_used != 3'd4);

    wmb_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_enable),
      .scan_en    (scan_en),
      .rst_n_sync (rst_n_sync),
      .gated_clk  (slot_clk)
    );

    logic [287:0] stored_data;

    always_ff @(posedge slot_clk) begin
      stored_data <= da_rsp_data;
    end

    assign slot_data[slot] = stored_data;
  end

  // Register the valid straight from the port, and tag each response with the
  // read it answers one cycle after it lands. The reset keeps a response that
  // arrives during the core reset out.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      issue_pointer <= '0;
      arrived       <= 1'b0;
      arrived_id    <= '0;
      slot_count    <= '0;
      slot_ready    <= '0;
      da_rsp_credit <= 1'b0;
    end else begin
      issue_pointer <= issue_pointer + 2'(slot_take);
      arrived       <= da_rsp_valid;
      arrived_id    <= write_slot;
      slot_count    <= slots_used - 3'(slot_release);
      da_rsp_credit <= slot_release;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (arrived & (arrived_id == 2'(slot))) begin
          slot_ready[slot] <= 1'b1;
        end else if (slot_take & (issue_pointer == 2'(slot))) begin
          slot_ready[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      slot_meta_store[arrived_id] <= outstanding_meta[outstanding_pop];
    end
  end

  assign slot_valid = slot_ready[issue_pointer];
  assign slot_meta  = slot_meta_store[issue_pointer];
  assign slot_id    = issue_pointer;

  assign syndrome_data = slot_data[syndrome_id];
  assign correct_data  = slot_data[correct_id];

  // Check that reservations keep the queue and the response slots from overflowing
  assert property (@(posedge clk) disable iff (!rst_n_sync)
                   (4'(queue_count) - 4'(presented) + 4'(enqueue_valid) + 4'(extra_valid)) <= 4'(DEPTH))
    else $error("data-array request queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n_sync) writeback_data_valid |-> (|arrival))
    else $error("write-back data found no queue entry");
  assert property (@(posedge clk) disable iff (!rst_n_sync) da_rsp_valid |-> slots_used != 3'd4)
    else $error("data-array response without a free slot");

endmodule
