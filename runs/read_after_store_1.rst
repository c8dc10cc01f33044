Reads that wait for their sector's fill
=======================================

Throughput of traffic in which each request pair is a store with a partial
mask to a new random sector followed in the next cycle by a read of that
sector, against the data array's read latency. ``noc_req_valid`` is held at
1 and ``noc_rsp_ready`` at 1; every data array returns each request credit in
the cycle after the request and read data L cycles after it. Requests
accepted in a 30,000-cycle window after 5,000 cycles of warm-up, RTL and
testbench of ``b0a3171`` with the patch below, which adds the run
``test=pairs`` and the argument ``+lat=L``. The patch is not in the
testbench: the run measures a limit of the plan, not a requirement.

Results
-------

===========  =====================================================
L (cycles)   Sectors a cycle, by seed
===========  =====================================================
7            1.00000 (1), 1.00000 (2)
10           1.00000 (3, 4, 5, 6)
11           1.00000 (1, 2, 3, 4, 5, 6)
12           0.99963 (1), 1.00000 (2)
13           0.99953 (1), 0.99987 (2)
14           0.99720 (1), 0.99913 (2)
21           0.96580 (1), 0.95470 (2), 0.95730 (3), 0.95913 (4),
             0.95687 (5), 0.95623 (6)
===========  =====================================================

Each read waits for its sector's fill, so it keeps its response credit and
one of its bank's four pending-read slots over the fill's round trip. Above
about 11 cycles four such reads are waiting at a bank's head often enough
that the request FIFO's head waits for a slot, and in-order dispatch stalls
every bank behind it.

Command, for each L and seed::

    Vwmb_tb +test=pairs +seed=SEED +lat=L +period_ns=0.8333

Patch to ``tb/wmb_tb.sv``
-------------------------

::

    --- a/tb/wmb_tb.sv
    +++ b/tb/wmb_tb.sv
    @@ -178,6 +178,10 @@
       int unsigned  gen_idle_percent;
       sector_addr_t gen_pool [$];
       bit           gen_fresh;
    +  bit           gen_pairs;
    +  bit           pair_pending;
    +  sector_addr_t pair_sector;
    +  int           pair_latency;
     
       // Response backpressure
       int unsigned  rsp_ready_percent;
    @@ -383,6 +387,15 @@
         sector_addr_t sector;
     
         // Send every request to a new sector, every store partial
    +    if (gen_pairs) begin
    +      if (pair_pending) begin
    +        pair_pending = 1'b0;
    +        return make_read(pair_sector, 1'b0);
    +      end
    +      pair_sector = fresh_sector(-1);
    +      pair_pending = 1'b1;
    +      return make_store(pair_sector, partial_mask(), random_data());
    +    end
         if (gen_fresh) begin
           sector = fresh_sector(-1);
           if ($urandom_range(99) < gen_read_percent) begin
    @@ -1137,6 +1150,22 @@
         generator_on = 1'b0;
       endtask
     
    +  task automatic test_pairs();
    +    gen_pairs = 1'b1;
    +    gen_idle_percent = 0;
    +    for (int b = 0; b < 4; b++) begin
    +      array_latency[b] = pair_latency - 1;
    +      array_credit_delay[b] = 0;
    +      array_credit_on_take[b] = 1'b1;
    +    end
    +    begin_section("pairs", "partial store to a new sector, then a read of it");
    +    generator_on = 1'b1;
    +    measure_window("pairs_throughput_gbps", 5000, 30000);
    +    generator_on = 1'b0;
    +    wait_answered();
    +    gen_pairs = 1'b0;
    +  endtask
    +
       // Full-rate streams of requests to sectors that no merge buffer holds
       task automatic test_stream();
         gen_fresh = 1'b1;
    @@ -2845,6 +2874,7 @@
         period_ns = 0.0;
         if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
         if (!$value$plusargs("seed=%d", seed)) seed = 1;
    +    if (!$value$plusargs("lat=%d", pair_latency)) pair_latency = 21;
         drain_without_queue = $test$plusargs("drain_without_queue");
         begin
           real requested;
    @@ -2861,7 +2891,7 @@
           period_ns = requested;
         end
         void'($urandom(seed));
    -    cycle_limit = (test_name == "stream") ? 120000 : 60000;
    +    cycle_limit = (test_name == "stream" || test_name == "pairs") ? 120000 : 60000;
         stall_limit = 8000;
     
         // Bench state
    @@ -2986,6 +3016,7 @@
             "ring":       test_ring();
             "random":     test_random();
             "stream":     test_stream();
    +        "pairs":      test_pairs();
             "clear_drain": test_clear_drain();
             default:      fail($sformatf("unknown test %s", test_name));
           endcase
