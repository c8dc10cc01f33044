// Operation selection and pipeline control, B1 to B4

module wmb_bank_control
  import wmb_bank_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                   clk,
  input  logic                   rst_n_sync,

  // request FIFO head in B1, its slot read in B2
  input  logic                   head_valid,
  input  logic                   head_write,
  input  logic [28:0]            head_addr,
  input  logic [31:0]            head_mask,
  input  logic [2:0]             head_slot,
  output logic                   head_take,
  output logic [2:0]             fifo_read_slot,
  input  logic [11:0]            fifo_read_tag,
  output logic                   store_load,

  // CAM lookup and entry state
  input  logic [INDEX_WIDTH-1:0] lookup_index,
  input  logic                   open_hit,
  input  logic                   open_filled,
  input  logic                   open_pending,
  input  logic                   closed_hit,
  input  logic [INDEX_WIDTH-1:0] lookup_hit_index,
  input  logic [INDEX_WIDTH-1:0] free_index,
  input  logic [6:0]             valid_count,
  input  logic                   writeback_valid,
  input  logic [INDEX_WIDTH-1:0] writeback_candidate,
  input  logic                   full,
  output logic [INDEX_WIDTH-1:0] query_index,
  input  logic                   query_closed,
  output logic [INDEX_WIDTH-1:0] address_index,
  input  logic [28:0]            address,

  // CAM updates
  output logic                   fill_take,
  output logic [INDEX_WIDTH-1:0] fill_index,
  output logic                   candidate_take,
  output logic                   fill_writeback,
  output logic                   allocate,
  output logic [28:0]            allocate_addr,
  output logic                   allocate_filled,
  output logic                   close,
  output logic [INDEX_WIDTH-1:0] close_index,
  output logic                   pending_set,
  output logic [INDEX_WIDTH-1:0] pending_index,
  output logic                   touch,
  output logic [INDEX_WIDTH-1:0] touch_index,
  output logic                   shadow,
  output logic [INDEX_WIDTH-1:0] shadow_index,
  output logic                   release_entry,
  output logic [INDEX_WIDTH-1:0] release_index,
  output logic [INDEX_WIDTH-1:0] poison_read_index,
  output logic                   gate_lookup,
  output logic [INDEX_WIDTH-1:0] gate_ahead_index,
  output logic                   gate_slot,
  output logic [INDEX_WIDTH-1:0] gate_slot_index,

  // merge buffer read issued from B1
  output logic                   read_enable_next,
  output logic [INDEX_WIDTH-1:0] read_index_next,

  // data-array response slots and the syndrome unit
  input  logic                   slot_valid,
  input  logic [12:0]            slot_meta,
  input  logic [1:0]             slot_id,
  output logic                   slot_take,
  output logic                   slot_release,
  output logic                   syndrome_enable,
  output logic [1:0]             syndrome_id,
  output logic                   correct_enable,
  output logic [1:0]             correct_id,

  // data-array request queue
  input  logic [2:0]             queue_count,
  input  logic                   queue_leaving,
  output logic                   enqueue_valid,
  output logic                   enqueue_write,
  output logic [28:0]            enqueue_addr,
  output logic [12:0]            enqueue_meta,
  output logic [1:0]             enqueue_id,
  output logic                   extra_valid,
  output logic [12:0]            extra_meta,
  output logic                   writeback_data_valid,
  output logic [1:0]             writeback_data_id,

  // response credits
  input  logic                   credit_available,
  output logic                   credit_take,
  output logic                   credit_release,

  // fold unit
  output logic                   stage3_store,
  output logic                   stage3_uses_old,
  output logic                   stage3_match_1,
  output logic                   stage3_match_2,
  output logic                   stage3_match_3,
  output logic                   stage4_fill,
  output logic                   stage4_unfilled,
  output logic                   stage4_writeback,
  output logic                   stage4_writes,
  output logic [INDEX_WIDTH-1:0] stage4_index,
  input  logic                   fold_valid,
  input  logic [INDEX_WIDTH-1:0] fold_index,

  // response in B4
  output logic                   from_entry,
  output logic                   from_merge,
  output logic                   from_array,
  output logic [11:0]            response_tag,
  output logic                   stage4_miss
);

  localparam int PENDING_SLOTS = 4;
  localparam int HELD_SLOTS = 4;

  // B2 operation, registered at the end of B1
  logic                   b2_store;
  logic                   b2_read;
  logic                   b2_fill;
  logic                   b2_miss;
  logic                   b2_answer;
  logic                   b2_writeback;
  logic                   b2_fill_writeback;
  logic                   b2_waited;
  logic [28:0]            b2_addr;
  logic [INDEX_WIDTH-1:0] b2_index;
  logic [11:0]            b2_tag;
  logic                   b2_respond;
  logic [2:0]             b2_fifo_slot;
  logic [1:0]             b2_slot_id;
  logic                   b2_full;
  logic                   b2_same;

  // B3 operation
  logic                   b3_store;
  logic                   b3_read;
  logic                   b3_fill;
  logic                   b3_miss;
  logic                   b3_writeback;
  logic                   b3_writes_back;
  logic [INDEX_WIDTH-1:0] b3_index;
  logic                   b3_allocated;
  logic                   b3_allocated_filled;
  logic                   b3_unfilled;
  logic                   b3_pending_new;
  logic                   b3_writes;
  logic                   b3_uses_old;
  logic                   b3_match_1;
  logic                   b3_match_2;
  logic                   b3_match_3;
  logic                   b3_from_entry;
  logic                   b3_from_merge;
  logic                   b3_from_array;
  logic [11:0]            b3_tag;
  logic [1:0]             b3_id;
  logic [1:0]             b3_slot_id;

  // B4 operation
  logic                   b4_fill;
  logic                   b4_miss;
  logic                   b4_writeback;
  logic                   b4_writes_back;
  logic                   b4_writes;
  logic [INDEX_WIDTH-1:0] b4_index;
  logic                   b4_unfilled;
  logic                   b4_from_entry;
  logic                   b4_from_merge;
  logic                   b4_from_array;
  logic [11:0]            b4_tag;
  logic [1:0]             b4_id;

  // Write-back leaving the fold output register
  logic                   b5_writes_back;
  logic [1:0]             b5_id;

  // Pending reads and held fills
  logic                   claim_first_valid;
  logic [11:0]            claim_first_tag;
  logic                   answer_valid;
  logic [INDEX_WIDTH-1:0] answer_index;
  logic [11:0]            answer_tag;
  logic                   take_answer;
  logic [3:0]             pending_count;
  logic                   held_insert;
  logic                   held_release;
  logic [INDEX_WIDTH-1:0] held_entry;
  logic [2:0]             held_count;
  logic                   candidate_waited;
  logic                   fill_waited;

  // Response slot offered to B1
  logic                   slot_fill;
  logic [INDEX_WIDTH-1:0] slot_entry;
  logic [11:0]            slot_tag;

  assign slot_fill  = slot_meta[12];
  assign slot_entry = slot_meta[INDEX_WIDTH-1:0];
  assign slot_tag   = slot_meta[11:0];

  // Stage B1

  // Reserve what the head may need, counting what the operation in B2 holds
  logic [3:0] queue_committed;
  logic       queue_room_one;
  logic       queue_room_two;
  logic       entry_room;
  logic       pending_room;
  logic       held_room;
  logic       head_ready;

  // The entry at the port leaves the queue at the end of this cycle
  assign queue_committed = 4'(queue_count) - 4'(queue_leaving) + 4'(b2_store) + 4'(b2_read)
                         + 4'(b2_writeback) + 4'(b2_fill_writeback) + 4'(b2_waited);
  assign queue_room_one  = queue_committed < 4'(QUEUE_DEPTH);
  assign queue_room_two  = queue_committed < 4'(QUEUE_DEPTH - 1);
  assign entry_room      = (valid_count + 7'(b2_store)) < 7'(ENTRIES);
  assign pending_room    = (pending_count + 4'(b2_read)) < 4'(PENDING_SLOTS);
  assign held_room       = (held_count + 3'(b2_store)) < 3'(HELD_SLOTS);

  assign head_ready = head_valid & queue_room_one
                    & (head_write ? (entry_room & held_room) : (pending_room & credit_available));

  // A fill must not enter right behind a read that may still join its pending reads
  logic slot_ready;
  logic writeback_ready;
  logic [2:0] slot_wait;
  logic [2:0] writeback_wait;
  logic slot_aged;
  logic writeback_aged;
  logic take_slot_aged;
  logic take_writeback_aged;
  logic take_slot_late;
  logic take_writeback_late;
  logic take_slot;
  logic take_writeback;

  // A read miss gave its response credit back in B2, so its answer takes one again here
  assign slot_ready      = slot_valid & ~(slot_fill & b2_read) & (slot_fill | credit_available);
  assign writeback_ready = writeback_valid & (candidate_waited ? queue_room_two : queue_room_one);
  assign slot_aged       = slot_wait[2];
  assign writeback_aged  = writeback_wait[2];

  // Choose one operation: answers first, then aged fills and write-backs, then the head
  assign take_answer         = answer_valid;
  assign take_slot_aged      = ~take_answer & slot_aged & slot_ready;
  assign take_writeback_aged = ~take_answer & ~take_slot_aged & writeback_aged & writeback_ready;
  assign head_take           = ~take_answer & ~slot_aged & ~writeback_aged & head_ready;
  assign take_slot_late      = ~take_answer & ~take_slot_aged & ~take_writeback_aged & ~head_take & slot_ready;
  assign take_writeback_late = ~take_answer & ~take_slot_aged & ~take_writeback_aged & ~head_take & ~take_slot_late & writeback_ready;
  assign take_slot           = take_slot_aged | take_slot_late;
  assign take_writeback      = take_writeback_aged | take_writeback_late;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      slot_wait      <= '0;
      writeback_wait <= '0;
    end else begin
      if (slot_valid & ~take_slot) begin
        slot_wait <= slot_wait + 3'(~slot_wait[2]);
      end else begin
        slot_wait <= '0;
      end
      if (writeback_valid & ~take_writeback) begin
        writeback_wait <= writeback_wait + 3'(~writeback_wait[2]);
      end else begin
        writeback_wait <= '0;
      end
    end
  end

  // A fill that merges at the high-water mark, or into a closed entry, is also its
  // entry's write-back when the request queue has room for it. A store in B2 that
  // reopens the same entry this cycle adds a held fill, so count one for it.
  logic fill_held;

  assign query_index    = slot_entry;
  assign fill_held      = fill_waited | (b2_store & open_hit & ~open_filled & (lookup_hit_index == slot_entry));
  assign fill_writeback = take_slot & slot_fill & (full | query_closed)
                        & (fill_held ? queue_room_two : queue_room_one);

  // B1 updates of known entries
  assign slot_take       = take_slot;
  assign fill_take       = take_slot & slot_fill;
  assign fill_index      = slot_entry;
  assign candidate_take  = take_writeback;
  assign credit_take     = (head_take & ~head_write) | (take_slot & ~slot_fill);

  // Merge buffer read for B2
  assign read_enable_next = head_take | take_answer | fill_take | take_writeback;

  always_comb begin
    if (head_take) begin
      read_index_next = lookup_index;
    end else if (take_answer) begin
      read_index_next = answer_index;
    end else if (fill_take) begin
      read_index_next = slot_entry;
    end else begin
      read_index_next = writeback_candidate;
    end
  end

  // Register the operation for B2
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      b2_store          <= 1'b0;
      b2_read           <= 1'b0;
      b2_fill           <= 1'b0;
      b2_miss           <= 1'b0;
      b2_answer         <= 1'b0;
      b2_writeback      <= 1'b0;
      b2_fill_writeback <= 1'b0;
      b2_waited         <= 1'b0;
      b2_respond        <= 1'b0;
    end else begin
      b2_store          <= head_take & head_write;
      b2_read           <= head_take & ~head_write;
      b2_fill           <= take_slot & slot_fill;
      b2_miss           <= take_slot & ~slot_fill;
      b2_answer         <= take_answer;
      b2_writeback      <= take_writeback;
      b2_fill_writeback <= fill_writeback;
      b2_waited         <= (take_writeback & candidate_waited) | (fill_writeback & fill_held);
      b2_respond        <= take_answer | (take_slot & ~slot_fill) | (fill_take & claim_first_valid);
    end
  end

  always_ff @(posedge clk) begin
    b2_addr      <= head_addr;
    b2_fifo_slot <= head_slot;
    b2_slot_id   <= slot_id;
    b2_full      <= &head_mask;
    b2_same      <= (head_addr == b2_addr) & (b2_store | b2_read);
    if (take_answer) begin
      b2_index <= answer_index;
      b2_tag   <= answer_tag;
    end else if (take_slot) begin
      b2_index <= slot_entry;
      b2_tag   <= slot_fill ? claim_first_tag : slot_tag;
    end else begin
      b2_index <= writeback_candidate;
      b2_tag   <= '0;
    end
  end

  // Stage B2

  // Take the entry that the operation one ahead allocated for this sector
  logic                   allocated_ahead;
  logic                   pending_ahead;
  logic                   hit;
  logic [INDEX_WIDTH-1:0] hit_index;
  logic                   hit_filled;
  logic                   hit_pending;

  assign allocated_ahead = b2_same & b3_store & b3_allocated;
  assign pending_ahead   = b2_same & b3_read & b3_pending_new;
  assign hit             = open_hit | allocated_ahead;
  assign hit_index       = allocated_ahead ? b3_index : lookup_hit_index;
  assign hit_filled      = allocated_ahead ? b3_allocated_filled : open_filled;
  assign hit_pending     = ~allocated_ahead & (open_pending | pending_ahead);

  // A store folds into its open entry, unless reads wait there for the fill
  logic store_fold;
  logic store_reopen;
  logic store_allocate;
  logic store_fill;
  logic store_filled;

  assign store_fold     = hit & (hit_filled | ~hit_pending);
  assign store_reopen   = hit & ~hit_filled & hit_pending;
  assign store_allocate = ~store_fold;
  assign store_fill     = store_allocate & ~store_reopen & ~b2_full;
  assign store_filled   = store_allocate & ~store_reopen & b2_full;

  // A read hits a filled entry, waits on an unfilled one, or goes to the array
  logic read_hit;
  logic read_wait;
  logic read_closed;
  logic read_miss;

  assign read_hit    = hit & hit_filled;
  assign read_wait   = hit & ~hit_filled;
  assign read_closed = ~hit & closed_hit;
  assign read_miss   = ~hit & ~closed_hit;

  // Give back the credit of a read miss for the data-array round trip. Reads that
  // wait for a fill keep theirs, and at most four of the eight wait, so credits
  // stay for the answers of read misses and the fills that release the waiting
  // reads cannot queue behind answers that have no credit.
  assign credit_release = b2_read & read_miss;

  // Entry of the operation
  logic [INDEX_WIDTH-1:0] index;

  always_comb begin
    if (b2_store) begin
      index = store_allocate ? free_index : hit_index;
    end else if (b2_read) begin
      index = hit_index;
    end else begin
      index = b2_index;
    end
  end

  // CAM updates
  assign allocate        = b2_store & store_allocate;
  assign allocate_addr   = b2_addr;
  assign allocate_filled = store_filled;
  assign close           = b2_store & store_reopen;
  assign close_index     = hit_index;
  assign pending_set     = b2_read & read_wait;
  assign pending_index   = hit_index;
  assign touch           = b2_store;
  assign touch_index     = index;

  // A new entry shadows the closed entry of its sector in later lookups
  assign shadow          = b2_store & (store_reopen | (store_allocate & ~hit & closed_hit));
  assign shadow_index    = lookup_hit_index;

  // Entries that B1 and B2 may update, for the CAM's clock gates
  assign gate_lookup      = b2_store | b2_read;
  assign gate_ahead_index = b3_index;
  assign gate_slot        = slot_valid & slot_fill;
  assign gate_slot_index  = slot_entry;

  // Request slot, syndrome stage and held fills
  assign fifo_read_slot  = b2_fifo_slot;
  assign store_load      = b2_store;
  assign syndrome_enable = b2_fill | b2_miss;
  assign syndrome_id     = b2_slot_id;
  assign held_insert     = b2_store & store_reopen;

  // Data-array requests in decision order; a released fill follows its write-back
  logic [1:0] writeback_id;
  logic       writes_back;

  assign writes_back   = b2_writeback | b2_fill_writeback;
  assign address_index = b2_index;
  assign enqueue_valid = (b2_store & store_fill) | (b2_read & read_miss) | writes_back;
  assign enqueue_write = writes_back;
  assign enqueue_addr  = writes_back ? address : b2_addr;
  assign enqueue_meta  = b2_store ? {1'b1, 12'(free_index)} : {1'b0, fifo_read_tag};
  assign enqueue_id    = writeback_id;
  assign extra_valid   = held_release;
  assign extra_meta    = {1'b1, 12'(held_entry)};

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      writeback_id <= '0;
    end else begin
      writeback_id <= writeback_id + 2'(writes_back);
    end
  end

  // Bypass older operations on the same entry, by distance
  logic uses_old;
  logic match_1;
  logic match_2;
  logic match_3;

  assign uses_old = (b2_store & store_fold) | (b2_read & (read_hit | read_closed)) | b2_answer | b2_fill | b2_writeback;
  assign match_1  = b3_writes & (b3_index == index);
  assign match_2  = b4_writes & (b4_index == index);
  assign match_3  = fold_valid & (fold_index == index);

  // Register the operation for B3
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      b3_store       <= 1'b0;
      b3_read        <= 1'b0;
      b3_fill        <= 1'b0;
      b3_miss        <= 1'b0;
      b3_writeback   <= 1'b0;
      b3_writes_back <= 1'b0;
      b3_allocated   <= 1'b0;
      b3_pending_new <= 1'b0;
      b3_writes      <= 1'b0;
      b3_uses_old    <= 1'b0;
      b3_from_entry  <= 1'b0;
      b3_from_merge  <= 1'b0;
      b3_from_array  <= 1'b0;
    end else begin
      b3_store       <= b2_store;
      b3_read        <= b2_read;
      b3_fill        <= b2_fill;
      b3_miss        <= b2_miss;
      b3_writeback   <= b2_writeback;
      b3_writes_back <= writes_back;
      b3_allocated   <= b2_store & store_allocate;
      b3_pending_new <= b2_read & read_wait;
      b3_writes      <= b2_store | b2_fill | b2_writeback;
      b3_uses_old    <= uses_old;
      b3_from_entry  <= (b2_read & (read_hit | read_closed)) | b2_answer;
      b3_from_merge  <= b2_fill & b2_respond;
      b3_from_array  <= b2_miss;
    end
  end

  always_ff @(posedge clk) begin
    b3_index            <= index;
    b3_allocated_filled <= store_filled;
    b3_unfilled         <= b2_store & (store_fold ? ~hit_filled : ~store_filled);
    b3_match_1          <= match_1;
    b3_match_2          <= match_2;
    b3_match_3          <= match_3;
    b3_tag              <= b2_read ? fifo_read_tag : b2_tag;
    b3_id               <= writeback_id;
    b3_slot_id          <= b2_slot_id;
  end

  // Stage B3

  assign poison_read_index = b3_index;
  assign correct_enable    = b3_fill | b3_miss;
  assign correct_id        = b3_slot_id;
  assign slot_release      = b3_fill | b3_miss;
  assign stage3_store      = b3_store;
  assign stage3_uses_old   = b3_uses_old;
  assign stage3_match_1    = b3_match_1;
  assign stage3_match_2    = b3_match_2;
  assign stage3_match_3    = b3_match_3;

  // Register the operation for B4
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      b4_fill        <= 1'b0;
      b4_miss        <= 1'b0;
      b4_writeback   <= 1'b0;
      b4_writes_back <= 1'b0;
      b5_writes_back <= 1'b0;
      b4_writes      <= 1'b0;
      b4_from_entry  <= 1'b0;
      b4_from_merge  <= 1'b0;
      b4_from_array  <= 1'b0;
    end else begin
      b4_fill        <= b3_fill;
      b4_miss        <= b3_miss;
      b4_writeback   <= b3_writeback;
      b4_writes_back <= b3_writes_back;
      b5_writes_back <= b4_writes_back;
      b4_writes      <= b3_writes;
      b4_from_entry  <= b3_from_entry;
      b4_from_merge  <= b3_from_merge;
      b4_from_array  <= b3_from_array;
    end
  end

  always_ff @(posedge clk) begin
    b4_index    <= b3_index;
    b4_unfilled <= b3_unfilled;
    b4_tag   <= b3_tag;
    b4_id    <= b3_id;
    b5_id    <= b4_id;
  end

  // Stage B4

  assign stage4_fill          = b4_fill;
  assign stage4_unfilled      = b4_unfilled;
  assign stage4_writeback     = b4_writeback;
  assign stage4_miss          = b4_miss;
  assign stage4_writes        = b4_writes;
  assign stage4_index         = b4_index;
  assign release_entry        = b4_writes_back;
  assign release_index        = b4_index;

  // Stage B5

  // The write-back sector is taken from the fold output register
  assign writeback_data_valid = b5_writes_back;
  assign writeback_data_id    = b5_id;
  assign from_entry           = b4_from_entry;
  assign from_merge           = b4_from_merge;
  assign from_array           = b4_from_array;
  assign response_tag         = b4_tag;

  // Pending-read table and held fills

  wmb_bank_pending_table u_pending (
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .insert            (b2_read & read_wait),
    .insert_index      (hit_index),
    .insert_tag        (fifo_read_tag),
    .claim_index       (slot_entry),
    .claim             (fill_take),
    .claim_first_valid (claim_first_valid),
    .claim_first_tag   (claim_first_tag),
    .answer_valid      (answer_valid),
    .answer_index      (answer_index),
    .answer_tag        (answer_tag),
    .answer_take       (take_answer),
    .count             (pending_count)
  );

  wmb_bank_held_fills u_held (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .insert          (held_insert),
    .insert_closed   (hit_index),
    .insert_entry    (free_index),
    .candidate_index (writeback_candidate),
    .candidate_waited(candidate_waited),
    .fill_index      (slot_entry),
    .fill_waited     (fill_waited),
    .writeback       (writes_back),
    .writeback_index (b2_index),
    .release_valid   (held_release),
    .release_entry   (held_entry),
    .count           (held_count)
  );

endmodule
