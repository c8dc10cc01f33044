// Merge engine bank partition

module wmb_bank #(
  parameter int ENTRIES = 40
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [2:0]   ring_node_id,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // requests from the top
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [28:0]  req_addr,
  input  logic [11:0]  req_tag,
  input  logic [31:0]  req_mask,
  input  logic [255:0] req_data,
  output logic         req_credit,

  // responses to the top
  output logic         rsp_valid,
  output logic [11:0]  rsp_tag,
  output logic [255:0] rsp_data,
  output logic [7:0]   rsp_status,
  input  logic         rsp_credit,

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

  // register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  import wmb_bank_pkg::*;

  // Synchronize both resets on their own clocks
  logic rst_n_sync;
  logic ring_rst_n_sync;

  wmb_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  wmb_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_n_sync (ring_rst_n_sync)
  );

  // Tell the ring node whether the core is in reset (two-flop synchronizer of a
  // level). The ring reset leaves it alone, so that the node claims frames in the
  // first ring cycle after a ring reset.
  logic core_ready_ring;
  logic core_in_reset;

  wmb_sync u_core_ready_sync (
    .clk        (ring_clk),
    .rst_n_sync (1'b1),
    .async_in   (rst_n_sync),
    .sync_out   (core_ready_ring)
  );

  assign core_in_reset = ~core_ready_ring;

  // Gate the data-array valid and credit from a synchronizer of their own
  logic port_rst_n_sync;

  wmb_reset_sync u_port_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (port_rst_n_sync)
  );

  // Timing exception: da_req_valid and da_rsp_credit leave through an AND with
  // the synchronized reset, because the data array must see neither from the
  // moment rst_n asserts and their registers clear only at the next edge. The
  // other outputs come straight from registers, since the top drops what they
  // carry at that edge under the same reset.
  logic array_request_valid;
  logic array_response_credit;

  assign da_req_valid  = array_request_valid & port_rst_n_sync;
  assign da_rsp_credit = array_response_credit & port_rst_n_sync;

  // Scan chains are stitched in layout
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out    = '0;

  // Request FIFO
  logic         head_valid;
  logic         head_write;
  logic [28:0]  head_addr;
  logic [31:0]  head_mask;
  logic [2:0]   head_slot;
  logic         head_take;
  logic [2:0]   fifo_read_slot;
  logic [11:0]  fifo_read_tag;
  logic [31:0]  fifo_read_mask;
  logic [255:0] fifo_read_data;
  logic [3:0]   fifo_stores_waiting;

  wmb_bank_request_fifo u_request_fifo (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_tag      (req_tag),
    .req_mask     (req_mask),
    .req_data     (req_data),
    .req_credit   (req_credit),
    .head_valid   (head_valid),
    .head_write   (head_write),
    .head_addr    (head_addr),
    .head_mask    (head_mask),
    .head_slot    (head_slot),
    .head_take    (head_take),
    .read_slot    (fifo_read_slot),
    .read_tag     (fifo_read_tag),
    .read_mask    (fifo_read_mask),
    .read_data    (fifo_read_data),
    .stores_waiting (fifo_stores_waiting)
  );

  // Sector CAM
  logic [15:0]            high_water;
  logic [15:0]            age_limit;
  logic [INDEX_WIDTH-1:0] lookup_index;
  logic                   open_hit;
  logic                   open_filled;
  logic                   open_pending;
  logic                   closed_hit;
  logic [INDEX_WIDTH-1:0] hit_index;
  logic                   fill_take;
  logic [INDEX_WIDTH-1:0] fill_index;
  logic                   candidate_take;
  logic                   fill_writeback;
  logic                   allocate;
  logic [28:0]            allocate_addr;
  logic                   allocate_filled;
  logic [INDEX_WIDTH-1:0] free_index;
  logic                   close;
  logic [INDEX_WIDTH-1:0] close_index;
  logic                   pending_set;
  logic [INDEX_WIDTH-1:0] pending_index;
  logic                   touch;
  logic [INDEX_WIDTH-1:0] touch_index;
  logic                   shadow;
  logic [INDEX_WIDTH-1:0] shadow_index;
  logic                   release_entry;
  logic [INDEX_WIDTH-1:0] release_index;
  logic [INDEX_WIDTH-1:0] poison_read_index;
  logic                   gate_lookup;
  logic [INDEX_WIDTH-1:0] gate_ahead_index;
  logic                   gate_slot;
  logic [INDEX_WIDTH-1:0] gate_slot_index;
  logic [3:0]             poison_read;
  logic                   fold_valid;
  logic [INDEX_WIDTH-1:0] fold_index;
  logic [255:0]           fold_data;
  logic [31:0]            fold_check;
  logic [31:0]            fold_mask;
  logic [3:0]             fold_poison;
  logic [6:0]             valid_count;
  logic                   writeback_valid;
  logic [INDEX_WIDTH-1:0] writeback_candidate;
  logic                   full;
  logic [INDEX_WIDTH-1:0] query_index;
  logic                   query_closed;
  logic [INDEX_WIDTH-1:0] address_index;
  logic [28:0]            address;

  wmb_bank_cam #(
    .ENTRIES (ENTRIES)
  ) u_cam (
    .clk                 (clk),
    .rst_n_sync          (rst_n_sync),
    .scan_en             (scan_en),
    .high_water          (high_water),
    .age_limit           (age_limit),
    .lookup_addr         (head_addr),
    .lookup_index        (lookup_index),
    .open_hit            (open_hit),
    .open_filled         (open_filled),
    .open_pending        (open_pending),
    .closed_hit          (closed_hit),
    .hit_index           (hit_index),
    .fill_take           (fill_take),
    .fill_index          (fill_index),
    .candidate_take      (candidate_take),
    .fill_writeback      (fill_writeback),
    .allocate            (allocate),
    .allocate_addr       (allocate_addr),
    .allocate_filled     (allocate_filled),
    .free_index          (free_index),
    .close               (close),
    .close_index         (close_index),
    .pending_set         (pending_set),
    .pending_index       (pending_index),
    .touch               (touch),
    .touch_index         (touch_index),
    .shadow              (shadow),
    .shadow_index        (shadow_index),
    .gate_lookup         (gate_lookup),
    .gate_ahead_index    (gate_ahead_index),
    .gate_slot           (gate_slot),
    .gate_slot_index     (gate_slot_index),
    .release_entry       (release_entry),
    .release_index       (release_index),
    .poison_read_index   (poison_read_index),
    .poison_read         (poison_read),
    .poison_write        (fold_valid),
    .poison_write_index  (fold_index),
    .poison_write_value  (fold_poison),
    .valid_count         (valid_count),
    .writeback_valid     (writeback_valid),
    .writeback_candidate (writeback_candidate),
    .full                (full),
    .query_index         (query_index),
    .query_closed        (query_closed),
    .address_index       (address_index),
    .address             (address)
  );

  // Operation selection and pipeline control
  logic                   read_enable_next;
  logic [INDEX_WIDTH-1:0] read_index_next;
  logic                   slot_valid;
  logic [12:0]            slot_meta;
  logic [1:0]             slot_id;
  logic                   slot_take;
  logic                   slot_release;
  logic                   syndrome_enable;
  logic [1:0]             syndrome_id;
  logic                   correct_enable;
  logic [1:0]             correct_id;
  logic [2:0]             queue_count;
  logic                   queue_leaving;
  logic                   enqueue_valid;
  logic                   enqueue_write;
  logic [28:0]            enqueue_addr;
  logic [12:0]            enqueue_meta;
  logic [1:0]             enqueue_id;
  logic                   extra_valid;
  logic [12:0]            extra_meta;
  logic                   writeback_data_valid;
  logic [1:0]             writeback_data_id;
  logic                   credit_available;
  logic                   credit_take;
  logic                   credit_release;
  logic                   store_load;
  logic                   stage3_store;
  logic                   stage3_uses_old;
  logic                   stage3_match_1;
  logic                   stage3_match_2;
  logic                   stage3_match_3;
  logic                   stage4_fill;
  logic                   stage4_unfilled;
  logic                   stage4_writeback;
  logic                   stage4_miss;
  logic                   stage4_writes;
  logic [INDEX_WIDTH-1:0] stage4_index;
  logic                   from_entry;
  logic                   from_merge;
  logic                   from_array;
  logic [11:0]            response_tag;

  wmb_bank_control #(
    .ENTRIES (ENTRIES)
  ) u_control (
    .clk                  (clk),
    .rst_n_sync           (rst_n_sync),
    .head_valid           (head_valid),
    .head_write           (head_write),
    .head_addr            (head_addr),
    .head_mask            (head_mask),
    .head_slot            (head_slot),
    .head_take            (head_take),
    .fifo_read_slot       (fifo_read_slot),
    .fifo_read_tag        (fifo_read_tag),
    .store_load           (store_load),
    .lookup_index         (lookup_index),
    .open_hit             (open_hit),
    .open_filled          (open_filled),
    .open_pending         (open_pending),
    .closed_hit           (closed_hit),
    .lookup_hit_index     (hit_index),
    .free_index           (free_index),
    .valid_count          (valid_count),
    .writeback_valid      (writeback_valid),
    .writeback_candidate  (writeback_candidate),
    .full                 (full),
    .query_index          (query_index),
    .query_closed         (query_closed),
    .address_index        (address_index),
    .address              (address),
    .fill_take            (fill_take),
    .fill_index           (fill_index),
    .candidate_take       (candidate_take),
    .fill_writeback       (fill_writeback),
    .allocate             (allocate),
    .allocate_addr        (allocate_addr),
    .allocate_filled      (allocate_filled),
    .close                (close),
    .close_index          (close_index),
    .pending_set          (pending_set),
    .pending_index        (pending_index),
    .touch                (touch),
    .touch_index          (touch_index),
    .shadow               (shadow),
    .shadow_index         (shadow_index),
    .release_entry        (release_entry),
    .release_index        (release_index),
    .poison_read_index    (poison_read_index),
    .gate_lookup          (gate_lookup),
    .gate_ahead_index     (gate_ahead_index),
    .gate_slot            (gate_slot),
    .gate_slot_index      (gate_slot_index),
    .read_enable_next     (read_enable_next),
    .read_index_next      (read_index_next),
    .slot_valid           (slot_valid),
    .slot_meta            (slot_meta),
    .slot_id              (slot_id),
    .slot_take            (slot_take),
    .slot_release         (slot_release),
    .syndrome_enable      (syndrome_enable),
    .syndrome_id          (syndrome_id),
    .correct_enable       (correct_enable),
    .correct_id           (correct_id),
    .queue_count          (queue_count),
    .queue_leaving        (queue_leaving),
    .enqueue_valid        (enqueue_valid),
    .enqueue_write        (enqueue_write),
    .enqueue_addr         (enqueue_addr),
    .enqueue_meta         (enqueue_meta),
    .enqueue_id           (enqueue_id),
    .extra_valid          (extra_valid),
    .extra_meta           (extra_meta),
    .writeback_data_valid (writeback_data_valid),
    .writeback_data_id    (writeback_data_id),
    .credit_available     (credit_available),
    .credit_take          (credit_take),
    .credit_release       (credit_release),
    .stage3_store         (stage3_store),
    .stage3_uses_old      (stage3_uses_old),
    .stage3_match_1       (stage3_match_1),
    .stage3_match_2       (stage3_match_2),
    .stage3_match_3       (stage3_match_3),
    .stage4_fill          (stage4_fill),
    .stage4_unfilled      (stage4_unfilled),
    .stage4_writeback     (stage4_writeback),
    .stage4_writes        (stage4_writes),
    .stage4_index         (stage4_index),
    .fold_valid           (fold_valid),
    .fold_index           (fold_index),
    .from_entry           (from_entry),
    .from_merge           (from_merge),
    .from_array           (from_array),
    .response_tag         (response_tag),
    .stage4_miss          (stage4_miss)
  );

  // Merge buffer
  logic [255:0]           memory_data;
  logic [31:0]            memory_check;
  logic [31:0]            memory_mask;
  logic                   memory_write;
  logic [INDEX_WIDTH-1:0] memory_index;

  wmb_bank_merge_buffer u_merge_buffer (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .read_enable_next (read_enable_next),
    .read_index_next  (read_index_next),
    .read_data        (memory_data),
    .read_check       (memory_check),
    .read_mask        (memory_mask),
    .write_enable     (memory_write),
    .write_index      (memory_index),
    .write_data       (fold_data),
    .write_check      (fold_check),
    .write_mask       (fold_mask)
  );

  // Data-array ports
  logic [287:0] syndrome_data;
  logic [287:0] correct_data;
  logic [287:0] writeback_data;

  wmb_bank_array_port u_array_port (
    .clk                  (clk),
    .rst_n_sync           (rst_n_sync),
    .scan_en              (scan_en),
    .enqueue_valid        (enqueue_valid),
    .enqueue_write        (enqueue_write),
    .enqueue_addr         (enqueue_addr),
    .enqueue_meta         (enqueue_meta),
    .enqueue_id           (enqueue_id),
    .extra_valid          (extra_valid),
    .extra_meta           (extra_meta),
    .queue_count          (queue_count),
    .queue_leaving        (queue_leaving),
    .writeback_data_valid (writeback_data_valid),
    .writeback_data_id    (writeback_data_id),
    .writeback_data       (writeback_data),
    .da_req_valid         (array_request_valid),
    .da_req_write         (da_req_write),
    .da_req_addr          (da_req_addr),
    .da_req_data          (da_req_data),
    .da_req_credit        (da_req_credit),
    .da_rsp_valid         (da_rsp_valid),
    .da_rsp_data          (da_rsp_data),
    .da_rsp_credit        (array_response_credit),
    .slot_valid           (slot_valid),
    .slot_meta            (slot_meta),
    .slot_id              (slot_id),
    .slot_take            (slot_take),
    .slot_release         (slot_release),
    .syndrome_id          (syndrome_id),
    .syndrome_data        (syndrome_data),
    .correct_id           (correct_id),
    .correct_data         (correct_data)
  );

  // Syndrome unit
  logic [255:0] fill_data;
  logic [31:0]  fill_check;
  logic [3:0]   fill_uncorrectable;
  logic [3:0]   fill_corrected;

  wmb_bank_syndrome u_syndrome (
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .scan_en            (scan_en),
    .syndrome_enable    (syndrome_enable),
    .syndrome_data      (syndrome_data),
    .correct_enable     (correct_enable),
    .correct_data       (correct_data),
    .fill_data          (fill_data),
    .fill_check         (fill_check),
    .fill_uncorrectable (fill_uncorrectable),
    .fill_corrected     (fill_corrected)
  );

  // Fold unit
  logic [255:0] old_data;
  logic [3:0]   old_poison;
  logic [255:0] new_data;
  logic [3:0]   new_poison;
  logic [3:0]   poisoned_words;

  wmb_bank_fold u_fold (
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .scan_en            (scan_en),
    .store_load         (store_load),
    .store_data_in      (fifo_read_data),
    .store_mask_in      (fifo_read_mask),
    .stage3_store       (stage3_store),
    .stage3_uses_old    (stage3_uses_old),
    .stage3_match_1     (stage3_match_1),
    .stage3_match_2     (stage3_match_2),
    .stage3_match_3     (stage3_match_3),
    .stage3_poison      (poison_read),
    .stage4_fill        (stage4_fill),
    .stage4_unfilled    (stage4_unfilled),
    .stage4_writeback   (stage4_writeback),
    .stage4_writes      (stage4_writes),
    .stage4_index       (stage4_index),
    .memory_data        (memory_data),
    .memory_check       (memory_check),
    .memory_mask        (memory_mask),
    .fill_data          (fill_data),
    .fill_check         (fill_check),
    .fill_uncorrectable (fill_uncorrectable),
    .old_data           (old_data),
    .old_poison         (old_poison),
    .new_data           (new_data),
    .new_poison         (new_poison),
    .poisoned_words     (poisoned_words),
    .fold_valid         (fold_valid),
    .fold_index         (fold_index),
    .fold_data          (fold_data),
    .fold_check         (fold_check),
    .fold_mask          (fold_mask),
    .fold_poison        (fold_poison),
    .memory_write       (memory_write),
    .memory_index       (memory_index)
  );

  // Write-back sector from the fold output register, check bits above data in each word
  for (genvar word = 0; word < 4; word++) begin : g_writeback_word
    assign writeback_data[72*word +: 72] = {fold_check[8*word +: 8], fold_data[64*word +: 64]};
  end

  // Responses
  wmb_bank_response u_response (
    .clk                 (clk),
    .rst_n_sync          (rst_n_sync),
    .scan_en             (scan_en),
    .from_entry          (from_entry),
    .from_merge          (from_merge),
    .from_array          (from_array),
    .tag                 (response_tag),
    .entry_data          (old_data),
    .entry_poison        (old_poison),
    .merge_data          (new_data),
    .merge_poison        (new_poison),
    .array_data          (fill_data),
    .array_uncorrectable (fill_uncorrectable),
    .array_corrected     (fill_corrected),
    .credit_take         (credit_take),
    .credit_release      (credit_release),
    .credit_available    (credit_available),
    .rsp_valid           (rsp_valid),
    .rsp_tag             (rsp_tag),
    .rsp_data            (rsp_data),
    .rsp_status          (rsp_status),
    .rsp_credit          (rsp_credit)
  );

  // Error counters and configuration, core side
  logic        config_toggle;
  logic [15:0] config_high_water;
  logic [15:0] config_age_limit;
  logic        counter_request;
  logic        clear_corrected_toggle;
  logic        clear_poisoned_toggle;
  logic        counter_ack;
  logic [15:0] snapshot_corrected;
  logic [15:0] snapshot_poisoned;
  logic [6:0]  snapshot_occupancy;
  logic [3:0]  corrected_words;

  assign corrected_words = fill_corrected & {4{stage4_fill | stage4_miss}};

  wmb_bank_status #(
    .ENTRIES (ENTRIES)
  ) u_status (
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .corrected_words    (corrected_words),
    .poisoned_words     (poisoned_words),
    .valid_count        (valid_count),
    .writeback_released (release_entry),
    .writeback_sent     (array_request_valid & da_req_write),
    .stores_waiting     (fifo_stores_waiting),
    .store_in_lookup    (store_load),
    .ring_rst_n_sync    (ring_rst_n_sync),
    .config_toggle      (config_toggle),
    .config_high_water  (config_high_water),
    .config_age_limit   (config_age_limit),
    .counter_request    (counter_request),
    .clear_corrected_toggle (clear_corrected_toggle),
    .clear_poisoned_toggle  (clear_poisoned_toggle),
    .high_water         (high_water),
    .age_limit          (age_limit),
    .counter_ack        (counter_ack),
    .snapshot_corrected (snapshot_corrected),
    .snapshot_poisoned  (snapshot_poisoned),
    .snapshot_occupancy (snapshot_occupancy)
  );

  // Ring node and bank registers
  logic        reg_write;
  logic [2:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  // Timing exception: ring_in_valid and ring_in_data pass the node's frame
  // decode before its registers, because a node adds one ring cycle and an
  // input register would add a second. ring_node_id is a strap from the top.
  wmb_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n_sync (ring_rst_n_sync),
    .core_in_reset   (core_in_reset),
    .node_id         (ring_node_id),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_data        (ring_out_data),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  wmb_bank_ring_registers #(
    .ENTRIES (ENTRIES)
  ) u_ring_registers (
    .ring_clk           (ring_clk),
    .ring_rst_n_sync    (ring_rst_n_sync),
    .core_in_reset      (core_in_reset),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .config_toggle      (config_toggle),
    .config_high_water  (config_high_water),
    .config_age_limit   (config_age_limit),
    .counter_request    (counter_request),
    .clear_corrected_toggle (clear_corrected_toggle),
    .clear_poisoned_toggle  (clear_poisoned_toggle),
    .counter_ack        (counter_ack),
    .snapshot_corrected (snapshot_corrected),
    .snapshot_poisoned  (snapshot_poisoned),
    .snapshot_occupancy (snapshot_occupancy)
  );

endmodule
