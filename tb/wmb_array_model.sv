// Data array model of one bank

module wmb_array_model #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         da_req_valid,
  input  logic         da_req_write,
  input  logic [28:0]  da_req_addr,
  input  logic [287:0] da_req_data,
  output logic         da_req_credit,
  output logic         da_rsp_valid,
  output logic [287:0] da_rsp_data,
  input  logic         da_rsp_credit
);

  import wmb_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REQUEST_SLOTS  = 8;
  localparam int RESPONSE_SLOTS = 4;

  typedef struct {
    logic         write;
    bit           credited;
    longint       ready_cycle;
    sector_addr_t addr;
    sector_t      data;
  } request_t;

  request_t request_queue [$];
  longint   credit_due [$];
  int       held_requests;
  int       response_credits;
  longint   cycle;

  initial begin
    da_req_credit = 1'b0;
    da_rsp_valid = 1'b0;
    da_rsp_data = '0;
    request_queue.delete();
    credit_due.delete();
    held_requests = 0;
    response_credits = RESPONSE_SLOTS;
    cycle = 0;
  end

  always @(posedge clk) begin : array_cycle
    logic         next_credit;
    logic         next_valid;
    logic [287:0] next_data;
    request_t     entry;
    longint       due;
    int           state;
    bit           finished;

    cycle++;
    next_credit = 1'b0;
    next_valid = 1'b0;
    next_data = '0;

    if (!rst_n) begin
      // Drop everything held, as the array's side of the port is reset with the core
      request_queue.delete();
      credit_due.delete();
      held_requests = 0;
      response_credits = RESPONSE_SLOTS;
    end else begin
      // Take response credits back
      if (da_rsp_credit === 1'b1) begin
        response_credits++;
        if (response_credits > RESPONSE_SLOTS) begin
          fail($sformatf("bank %0d returned a response credit it did not hold", BANK));
          response_credits = RESPONSE_SLOTS;
        end
      end else if (da_rsp_credit !== 1'b0) begin
        fail($sformatf("bank %0d da_rsp_credit is unknown", BANK));
      end

      // Take a request
      if (da_req_valid === 1'b1) begin
        if (held_requests >= REQUEST_SLOTS) begin
          fail($sformatf("bank %0d sent a data-array request without a credit", BANK));
        end
        if (bank_of(da_req_addr) != 2'(BANK)) begin
          fail($sformatf("sector %h sent to data array %0d, its bank is %0d", da_req_addr, BANK, bank_of(da_req_addr)));
        end
        held_requests++;
        array_last_request[BANK] = core_cycle;
        entry.write = da_req_write;
        entry.addr = da_req_addr;
        entry.ready_cycle = cycle + array_latency[BANK];
        if (da_req_write === 1'b1) begin
          array_writes[BANK]++;
          if (array_first_write[BANK] == 0) begin
            array_first_write[BANK] = core_cycle;
          end
          state = history_accept(da_req_addr, da_req_data);
          if (state == -1) begin
            fail({$sformatf("write-back of sector %h matches no state the stores gave it: written %s, reference %s",
                            da_req_addr, sector_text(da_req_data), sector_text(ref_peek(da_req_addr))),
                  log_text(da_req_addr)});
          end else if (state < -1) begin
            array_writes_out_of_order++;
            fail({$sformatf("write-back order of sector %h: it carries the state after store %0d, older than the state after store %0d that an earlier write-back carried",
                            da_req_addr, -2 - state, history_written[da_req_addr]),
                  log_text(da_req_addr)});
          end
          array_image[da_req_addr] = da_req_data;
          if (sector_writebacks.exists(da_req_addr)) begin
            sector_writebacks[da_req_addr]++;
          end else begin
            sector_writebacks[da_req_addr] = 1;
            first_writeback_cycle[da_req_addr] = core_cycle;
          end
          if (last_store_cycle.exists(da_req_addr) && core_cycle - last_store_cycle[da_req_addr] <= 12) begin
            array_hot_writebacks[BANK]++;
          end
          log_event(da_req_addr, "W", '0, '0);
          entry.data = '0;
        end else begin
          array_reads[BANK]++;
          entry.data = array_peek(da_req_addr);
          log_event(da_req_addr, "F", '0, '0);
        end

        // Return the credit as the request is taken, where the test asks for it
        entry.credited = array_credit_on_take[BANK];
        if (entry.credited) begin
          due = cycle + array_credit_delay[BANK];
          if (credit_due.size() > 0 && credit_due[$] > due) due = credit_due[$];
          credit_due.push_back(due);
        end
        request_queue.push_back(entry);
      end else if (da_req_valid !== 1'b0) begin
        fail($sformatf("bank %0d da_req_valid is unknown", BANK));
      end

      // Finish the oldest request, in order. Read data waits for array_answer_hold, which
      // counts rising edges from time 0 as core_cycle does.
      finished = 1'b0;
      if (request_queue.size() > 0 && request_queue[0].ready_cycle <= cycle) begin
        entry = request_queue[0];
        if (!request_queue[0].write && response_credits > 0 && cycle >= array_answer_hold[BANK]) begin
          next_valid = 1'b1;
          next_data = request_queue[0].data;
          log_event(request_queue[0].addr, "D", '0, '0);
          if (!first_fill_return.exists(request_queue[0].addr)) begin
            first_fill_return[request_queue[0].addr] = core_cycle;
          end
          array_answer_cycle[BANK] = cycle;
          response_credits--;
          void'(request_queue.pop_front());
          finished = 1'b1;
        end else if (request_queue[0].write) begin
          void'(request_queue.pop_front());
          finished = 1'b1;
        end
      end
      if (finished && !entry.credited) begin
        due = cycle + array_credit_delay[BANK];
        if (credit_due.size() > 0 && credit_due[$] > due) due = credit_due[$];
        credit_due.push_back(due);
      end

      // Return one request credit a cycle
      if (credit_due.size() > 0 && credit_due[0] <= cycle && core_cycle >= array_credit_hold[BANK]) begin
        void'(credit_due.pop_front());
        next_credit = 1'b1;
        held_requests--;
      end
    end

    // Keep the count from before a reset for the bench's report
    if (rst_n) begin
      array_pending[BANK] = request_queue.size() + credit_due.size();
    end
    if (held_requests >= REQUEST_SLOTS) begin
      array_starved[BANK]++;
    end

    #(drive_skew_ns);
    da_req_credit = next_credit;
    da_rsp_valid = next_valid;
    da_rsp_data = next_data;
  end

endmodule
