// Sector CAM with entry state

module wmb_bank_cam
  import wmb_bank_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                   clk,
  input  logic                   rst_n_sync,
  input  logic                   scan_en,

  // configuration from the ring
  input  logic [15:0]            high_water,
  input  logic [15:0]            age_limit,

  // lookup of the FIFO head in B1, registered for B2
  input  logic [28:0]            lookup_addr,
  output logic [INDEX_WIDTH-1:0] lookup_index,
  output logic                   open_hit,
  output logic                   open_filled,
  output logic                   open_pending,
  output logic                   closed_hit,
  output logic [INDEX_WIDTH-1:0] hit_index,

  // B1 operations on known entries
  input  logic                   fill_take,
  input  logic [INDEX_WIDTH-1:0] fill_index,
  input  logic                   candidate_take,
  input  logic                   fill_writeback,

  // B2 decisions
  input  logic                   allocate,
  input  logic [28:0]            allocate_addr,
  input  logic                   allocate_filled,
  output logic [INDEX_WIDTH-1:0] free_index,
  input  logic                   close,
  input  logic [INDEX_WIDTH-1:0] close_index,
  input  logic                   pending_set,
  input  logic [INDEX_WIDTH-1:0] pending_index,
  input  logic                   touch,
  input  logic [INDEX_WIDTH-1:0] touch_index,
  input  logic                   shadow,
  input  logic [INDEX_WIDTH-1:0] shadow_index,

  // entries that the operations in B1 and B2 may update, from registers only
  input  logic                   gate_lookup,
  input  logic [INDEX_WIDTH-1:0] gate_ahead_index,
  input  logic                   gate_slot,
  input  logic [INDEX_WIDTH-1:0] gate_slot_index,

  // B4 release of a written-back entry
  input  logic                   release_entry,
  input  logic [INDEX_WIDTH-1:0] release_index,

  // poison flags, read in B3 and written with the merge buffer
  input  logic [INDEX_WIDTH-1:0] poison_read_index,
  output logic [3:0]             poison_read,
  input  logic                   poison_write,
  input  logic [INDEX_WIDTH-1:0] poison_write_index,
  input  logic [3:0]             poison_write_value,

  // occupancy, write-back choice and the high-water state
  output logic [6:0]             valid_count,
  output logic                   writeback_valid,
  output logic [INDEX_WIDTH-1:0] writeback_candidate,
  output logic                   full,

  // closed flag of a fill's entry in B1, sector of a write-back in B2
  input  logic [INDEX_WIDTH-1:0] query_index,
  output logic                   query_closed,
  input  logic [INDEX_WIDTH-1:0] address_index,
  output logic [28:0]            address
);

  // Rows of the merge buffer that hold entries
  localparam logic [ROWS-1:0] PRESENT = {ROWS{1'b1}} >> (ROWS - ENTRIES);

  logic [ENTRIES-1:0]         entry_valid;
  logic [ENTRIES-1:0]         entry_filled;
  logic [ENTRIES-1:0]         entry_closed;
  logic [ENTRIES-1:0]         entry_writing;
  logic [ENTRIES-1:0]         entry_pending;
  logic [ENTRIES-1:0]         entry_shadowed;
  logic [ENTRIES-1:0][3:0]    entry_age;
  logic [ENTRIES-1:0][3:0]    entry_poison;
  logic [ENTRIES-1:0][28:0]   entry_addr;

  logic [ROWS-1:0]            allocate_select;
  logic [ROWS-1:0]            close_select;
  logic [ROWS-1:0]            fill_select;
  logic [ROWS-1:0]            writeback_select;
  logic [ROWS-1:0]            pending_select;
  logic [ROWS-1:0]            touch_select;
  logic [ROWS-1:0]            shadow_select;
  logic [ROWS-1:0]            release_select;
  logic [ROWS-1:0]            poison_select;

  logic [ROWS-1:0]            may_update;
  logic [ROWS-1:0]            free_select;
  logic                       writeback_take;
  logic [16:0]                epoch_count;
  logic                       tick;

  // Decode the entry of each update. The write-back's two sources are decoded
  // apart, so that their late take signals meet only in the last gate.
  assign writeback_take   = candidate_take | fill_writeback;
  assign allocate_select  = free_select & {ROWS{allocate}};
  assign close_select     = decode(close_index) & {ROWS{close}};
  assign fill_select      = decode(fill_index) & {ROWS{fill_take}};
  assign writeback_select = (decode(writeback_candidate) & {ROWS{candidate_take}})
                          | (decode(fill_index) & {ROWS{fill_writeback}});
  assign pending_select   = decode(pending_index) & {ROWS{pending_set}};
  assign touch_select     = decode(touch_index) & {ROWS{touch}};
  assign shadow_select    = decode(shadow_index) & {ROWS{shadow}};
  assign release_select   = decode(release_index) & {ROWS{release_entry}};
  assign poison_select    = decode(poison_write_index) & {ROWS{poison_write}};

  // Open the state clock of every entry that an update may touch this cycle; the
  // exact selects above decide what is written
  assign may_update = ({ROWS{gate_lookup}} & (free_select | decode(hit_index) | decode(gate_ahead_index)))
                    | ({ROWS{gate_slot}} & decode(gate_slot_index))
                    | ({ROWS{writeback_valid}} & decode(writeback_candidate))
                    | release_select
                    | poison_select;

  // Count idle time in epochs of an eighth of the age limit (2 x AGE_LIMIT cycles).
  // An entry idle for more than eight epochs has passed the limit, and is written
  // back at most one epoch later.
  localparam logic [3:0] EPOCHS = 4'd8;

  // Hold the last count of an epoch in a register, so that the count is
  // compared with it directly. A limit of zero ticks every cycle.
  logic [16:0] epoch_last;

  always_ff @(posedge clk) begin
    if (age_limit == 16'd0) begin
      epoch_last <= '0;
    end else begin
      epoch_last <= {age_limit - 16'd1, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      epoch_count <= '0;
      tick        <= 1'b0;
    end else if (epoch_count >= epoch_last) begin
      epoch_count <= '0;
      tick        <= 1'b1;
    end else begin
      epoch_count <= epoch_count + 17'd1;
      tick        <= 1'b0;
    end
  end

  // Entry registers, each on its own gated clocks
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic addr_clk;
    logic state_clk;
    logic state_enable;

    assign state_enable = may_update[entry] | (tick & entry_valid[entry]);

    wmb_clock_gate u_addr_gate (
      .clk        (clk),
      .enable     (allocate_select[entry]),
      .scan_en    (scan_en),
      .rst_n_sync (rst_n_sync),
      .gated_clk  (addr_clk)
    );

    wmb_clock_gate u_state_gate (
      .clk        (clk),
      .enable     (state_enable),
      .scan_en    (scan_en),
      .rst_n_sync (rst_n_sync),
      .gated_clk  (state_clk)
    );

    logic        stored_valid;
    logic        stored_filled;
    logic        stored_closed;
    logic        stored_writing;
    logic        stored_pending;
    logic        stored_shadowed;
    logic [3:0]  stored_age;
    logic [3:0]  stored_poison;
    logic [28:0] stored_addr;

    always_ff @(posedge addr_clk) begin
      stored_addr <= allocate_addr;
    end

    always_ff @(posedge state_clk) begin
      if (!rst_n_sync) begin
        stored_valid    <= 1'b0;
        stored_filled   <= 1'b0;
        stored_closed   <= 1'b0;
        stored_writing  <= 1'b0;
        stored_pending  <= 1'b0;
        stored_shadowed <= 1'b0;
        stored_age      <= '0;
        stored_poison   <= '0;
      end else begin
        if (allocate_select[entry]) begin
          stored_valid    <= 1'b1;
          stored_filled   <= allocate_filled;
          stored_closed   <= 1'b0;
          stored_writing  <= 1'b0;
          stored_pending  <= 1'b0;
          stored_shadowed <= 1'b0;
        end else begin
          if (shadow_select[entry]) begin
            stored_shadowed <= 1'b1;
          end
          if (release_select[entry]) begin
            stored_valid <= 1'b0;
          end
          if (fill_select[entry]) begin
            stored_filled <= 1'b1;
          end
          if (close_select[entry] | writeback_select[entry]) begin
            stored_closed <= 1'b1;
          end
          if (writeback_select[entry]) begin
            stored_writing <= 1'b1;
          end
          if (pending_select[entry]) begin
            stored_pending <= 1'b1;
          end else if (fill_select[entry]) begin
            stored_pending <= 1'b0;
          end
        end
        if (allocate_select[entry] | touch_select[entry]) begin
          stored_age <= '0;
        end else if (tick & (stored_age != 4'd15)) begin
          stored_age <= stored_age + 4'd1;
        end
        if (poison_select[entry]) begin
          stored_poison <= poison_write_value;
        end
      end
    end

    assign entry_valid[entry]    = stored_valid;
    assign entry_filled[entry]   = stored_filled;
    assign entry_closed[entry]   = stored_closed;
    assign entry_writing[entry]  = stored_writing;
    assign entry_pending[entry]  = stored_pending;
    assign entry_shadowed[entry] = stored_shadowed;
    assign entry_age[entry]      = stored_age;
    assign entry_poison[entry]   = stored_poison;
    assign entry_addr[entry]     = stored_addr;
  end

  // Compare the head's sector with every entry. A closed entry that a newer one
  // of its sector shadows takes no part, so at most one entry matches.
  logic [ROWS-1:0] match;

  always_comb begin
    match = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = entry_valid[entry] & ~entry_shadowed[entry] & (entry_addr[entry] == lookup_addr);
    end
  end

  // Index for the merge buffer read issued from B1
  assign lookup_index = encode(match);

  // Register the lookup for B2
  always_ff @(posedge clk) begin
    open_hit     <= |(match & ~ROWS'(entry_closed));
    open_filled  <= |(match & ~ROWS'(entry_closed) & ROWS'(entry_filled));
    open_pending <= |(match & ~ROWS'(entry_closed) & ROWS'(entry_pending));
    closed_hit   <= |(match & ROWS'(entry_closed));
    hit_index    <= lookup_index;
  end

  // Find the free entries
  logic [ROWS-1:0] available;
  logic [ROWS-1:0] first_free;
  logic [ROWS-1:0] second_free;
  logic            first_unused;
  logic            second_unused;

  // An entry released this cycle is offered a cycle later. The reservation in B1
  // counts valid entries, so a free entry is always offered here.
  assign available = ~ROWS'(entry_valid) & PRESENT;

  wmb_bank_first_one #(.WIDTH(ROWS)) u_first_free (
    .request (available),
    .grant   (first_free),
    .any     (first_unused)
  );

  wmb_bank_first_one #(.WIDTH(ROWS)) u_second_free (
    .request (available & ~free_select),
    .grant   (second_free),
    .any     (second_unused)
  );

  // Keep the next free entry ready for an allocation in B2, one-hot for the
  // search and encoded for the rest, both from the same choice
  logic [INDEX_WIDTH-1:0] first_free_index;
  logic [INDEX_WIDTH-1:0] second_free_index;

  assign first_free_index  = encode(first_free);
  assign second_free_index = encode(second_free);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      free_select <= ROWS'(1);
      free_index  <= '0;
    end else if (allocate) begin
      free_select <= second_free;
      free_index  <= second_free_index;
    end else begin
      free_select <= first_free;
      free_index  <= first_free_index;
    end
  end

  // Count valid entries
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_count <= '0;
      full        <= 1'b0;
    end else begin
      valid_count <= valid_count + 7'(allocate) - 7'(release_entry);
      full        <= {9'd0, valid_count} >= high_water;
    end
  end

  // Choose a write-back, closed entries first
  logic [ROWS-1:0] eligible;
  logic [ROWS-1:0] closed_eligible;
  logic [ROWS-1:0] eligible_grant;
  logic [ROWS-1:0] closed_grant;
  logic            eligible_any;
  logic            closed_any;

  always_comb begin
    eligible = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      eligible[entry] = entry_valid[entry] & entry_filled[entry] & ~entry_writing[entry]
                      & (entry_closed[entry] | full | (entry_age[entry] > EPOCHS));
    end
  end

  assign closed_eligible = eligible & ROWS'(entry_closed);

  wmb_bank_first_one #(.WIDTH(ROWS)) u_eligible (
    .request (eligible),
    .grant   (eligible_grant),
    .any     (eligible_any)
  );

  wmb_bank_first_one #(.WIDTH(ROWS)) u_closed (
    .request (closed_eligible),
    .grant   (closed_grant),
    .any     (closed_any)
  );

  // Encode both grants before choosing, to keep the choice out of the encoder
  logic [INDEX_WIDTH-1:0] closed_index;
  logic [INDEX_WIDTH-1:0] eligible_index;

  assign closed_index   = encode(closed_grant);
  assign eligible_index = encode(eligible_grant);

  // Register the candidate; a taken one is not offered again the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= eligible_any & ~writeback_take;
    end
  end

  always_ff @(posedge clk) begin
    writeback_candidate <= closed_any ? closed_index : eligible_index;
  end

  // Closed flag of the entry of a fill entering B1
  logic [ROWS-1:0] query_select;

  assign query_select = decode(query_index);

  always_comb begin
    query_closed = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      query_closed = query_closed | (entry_closed[entry] & query_select[entry]);
    end
  end

  // Sector of the entry that a write-back in B2 sends
  logic [ROWS-1:0] address_select;

  assign address_select = decode(address_index);

  always_comb begin
    address = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      address = address | (entry_addr[entry] & {29{address_select[entry]}});
    end
  end

  // Poison flags of the entry in B3
  logic [ROWS-1:0] poison_read_select;

  assign poison_read_select = decode(poison_read_index);

  always_comb begin
    poison_read = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      poison_read = poison_read | (entry_poison[entry] & {4{poison_read_select[entry]}});
    end
  end

  // Check that a lookup matches one entry at most and that allocation finds a free entry
  assert property (@(posedge clk) disable iff (!rst_n_sync) $onehot0(match))
    else $error("sector matched in several entries");
  assert property (@(posedge clk) disable iff (!rst_n_sync) allocate |-> !entry_valid[free_index])
    else $error("allocation of a valid entry");

endmodule
