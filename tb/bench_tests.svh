// Test sequences

  // Forget everything that a core reset clears
  function automatic void model_core_reset();
    for (int c = 0; c < command_count; c++)
      command_live[c] = 1'b0;
    commands_open = 0;
    for (int t = 0; t < 256; t++) begin
      tag_owner[t] = -1;
      tag_reserved[t] = 1'b0;
      read_busy_tag[t] = 1'b0;
    end
    foreach (command_queue[i])
      if (command_queue[i].reserved_tag)
        tag_reserved[int'(command_queue[i].data[130:123])] = 1'b1;
    if (command_busy && command_on_bus.reserved_tag)
      tag_reserved[int'(command_on_bus.data[130:123])] = 1'b1;
    rejections.delete();
    for (int q = 0; q < 128; q++) begin
      qp_pending[q].delete();
      if (responder_keep_stale) begin
        foreach (qp_responses[q][i])
          read_stale[qp_responses[q][i]] = 1'b1;
      end else begin
        qp_responses[q].delete();
      end
      qp_outstanding[q] = 0;
      qp_depth[q] = 0;
      qp_quota[q] = 0;
      qp_old_depth[q] = 0;
      qp_old_quota[q] = 0;
      qp_old_until[q] = 0;
      qp_slots_granted[q] = 0;
      qp_slots_freed[q] = 0;
    end
    pool_granted = 0;
    pool_freed = 0;
    landed.delete();
    drain_piece_left = 0;
    pacing_checks.delete();
    if (responder_busy)
      beat_on_bus.stale = 1'b1;
    inject_qp_parity = 1'b0;
    inject_last = 0;
    expect_corrected = 0;
    expect_uncorrectable = 0;
    expect_rsp_parity = 0;
    expect_discarded = 0;
    expect_rejected = 0;
    expect_fatal_cause = 0;
    fatal_seen = 1'b0;
    double_inject_pending = 0;
    poisoned_beat.delete();
    ring_core_reset();
  endfunction

  // Assert rst_n part-way through a clock cycle, and release it likewise
  task automatic core_reset(real hold_ns);
    @(posedge clk);
    #(clk_period_ns * (0.15 + 0.007 * real'(random_range(0, 99))));
    note("rst_n asserted");
    rst_n = 1'b0;
    model_core_reset();

    // Offer a beat for a queue pair at quota 0 from the first cycle after release
    raw_qp = num_qp - 1;
    raw_last = 1'b1;
    raw_qp_flip = 1'b0;
    raw_request = 1'b1;
    #(hold_ns);
    @(posedge clk);
    #(clk_period_ns * 0.41);
    rst_n = 1'b1;
    note("rst_n released");
  endtask

  task automatic ring_reset(real hold_ns);
    @(posedge ring_clk);
    #(0.4 + 0.03 * real'(random_range(0, 99)));
    note("ring_rst_n asserted");
    ring_rst_n = 1'b0;
    ring_reset_agent();
    #(hold_ns);
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b1;
    note("ring_rst_n released");
  endtask

  // Power-on
  task automatic bring_up();
    logic [31:0] value;
    desc_hold = 1'b1;
    drain_hold = 1'b1;
    cpl_hold = 1'b1;
    #20.3;
    ring_rst_n = 1'b1;
    #7.9;
    rst_n = 1'b1;
    repeat (4)
      @(posedge clk);
    reset_checks_armed = 1'b1;
    desc_hold = 1'b0;
    drain_hold = 1'b0;
    cpl_hold = 1'b0;
    wait_cycles(8);

    register_read(REG_ID, value);
    if (value[31:16] != 16'h5744)
      fail($sformatf("register ID reads %h, expected 5744 in bits 31:16", value));
    num_qp = int'(value[7:0]);
    if (num_qp < 32 || num_qp > 96) begin
      fail($sformatf("NUM_QP %0d read from register ID is out of range, taking 64", num_qp));
      num_qp = 64;
    end
    note($sformatf("NUM_QP is %0d", num_qp));
    register_expect(REG_STATUS, 32'h13F, 32'h100, "STATUS after reset");
    register_expect(REG_POOL, 32'h1_00FF, 32'h80, "POOL after reset");
  endtask

  // Random address within a random page
  function automatic logic [63:0] random_address();
    return random_page() + 64'(32 * random_range(0, 127));
  endfunction

  // Wait for every command to complete and drain
  task automatic wait_traffic_done(int limit);
    int waited;
    waited = 0;
    while (command_queue.size() > 0 || command_busy || !traffic_done()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not done after %0d cycles: %0d commands open, %0d rejections due, %0d pieces landed, %0d queued",
                       limit, commands_open, rejections.size(), landed.size(), command_queue.size()));
        for (int c = 0; c < command_count; c++)
          if (command_live[c])
            note($sformatf("  open: tag %0d qp %0d length %0d issued %0d received %0d drained %0d completed %0d",
                           command_tag[c], command_qp[c], command_length[c], command_issued[c],
                           command_received[c] * 32, command_drained[c] * 32, command_completed[c]));
        return;
      end
    end
  endtask

  // Registers at rest
  task automatic check_registers();
    logic [31:0] value;
    int fatal_bits;
    fatal_bits = expect_fatal_cause | (expect_fatal_cause != 0 ? 1 : 0);
    ring_idle();
    register_read(REG_STATUS, value);
    if (value[5:0] != fatal_bits[5:0])
      fail($sformatf("STATUS fatal bits %b, expected %b", value[5:0], fatal_bits[5:0]));
    if (fatal_bits == 0 && !value[8])
      fail($sformatf("STATUS %h is not idle", value));
    register_expect(REG_ECC_CORRECTED, '1, expect_corrected, "ECC_CORRECTED");
    register_expect(REG_ECC_UNCORRECTABLE, '1, expect_uncorrectable, "ECC_UNCORRECTABLE");
    register_expect(REG_RSP_PARITY_ERRORS, '1, expect_rsp_parity, "RSP_PARITY_ERRORS");
    register_expect(REG_DISCARDED, '1, expect_discarded, "DISCARDED");
    register_expect(REG_REJECTED, '1, expect_rejected, "REJECTED");
    if (fatal_bits == 0)
      register_expect(REG_POOL, 32'h1_00FF, 32'h80, "POOL at rest");
  endtask

  task automatic finish_test(int limit);
    wait_traffic_done(limit);
    wait_cycles(40);
    if (double_inject_pending != 0)
      fail($sformatf("%0d injected double-bit errors never drained", double_inject_pending));
    check_registers();
    note($sformatf("%0d commands, %0d descriptors, %0d fill beats, %0d drain beats, %0d completions",
                   commands_sent, descriptors_seen, fill_beats, drain_beats, completions));
  endtask

  // Random traffic in the background
  bit background_on = 1'b0;
  int background_first = 0;
  int background_count = 8;
  int background_beats = 64;
  int background_open = 12;

  task automatic background_traffic();
    forever begin
      if (background_on && command_queue.size() < 2 && commands_open < background_open) begin
        int tag;
        submit(background_first + random_range(0, background_count - 1), random_address(),
               32 * random_range(1, background_beats), tag);
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    wait_cycles(2);
  endtask

  task automatic expect_intake_closed(int count, string why);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      if (cmd_ready || rsp_ready) begin
        fail($sformatf("cmd_ready %b rsp_ready %b while %s", cmd_ready, rsp_ready, why));
        return;
      end
    end
  endtask

  // Sustained workload of 4 KiB reads on every queue pair
  task automatic test_workload();
    int tag;
    longint start_cycle;
    longint fill_start;
    longint drain_start;
    real start_ns;
    real fill_rate;
    real drain_rate;
    int window;

    watchdog_us = 120.0;
    bring_up();
    configure_qps(0, num_qp - 1, 16, 16);
    set_enable(1'b1);
    responder_mode = 0;
    responder_latency = 24;
    note($sformatf("workload: %0d queue pairs, depth 16, quota 16, 3 commands of 8 KiB each", num_qp));
    for (int round = 0; round < 3; round++)
      for (int q = 0; q < num_qp; q++)
        submit(q, random_page(), 8192, tag);

    // Steady-state window
    while (drain_beats < 1024)
      @(posedge clk);
    window = 12000;
    start_cycle = cycle;
    fill_start = fill_beats;
    drain_start = drain_beats;
    start_ns = $realtime;
    wait_cycles(window);
    fill_rate = real'(fill_beats - fill_start) / real'(cycle - start_cycle);
    drain_rate = real'(drain_beats - drain_start) / real'(cycle - start_cycle);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE fill_beats_per_cycle %0.4f", fill_rate);
    $display("FIGURE drain_beats_per_cycle %0.4f", drain_rate);
    if (fill_rate <= 0.9)
      fail($sformatf("fill rate %0.4f beats per cycle is not above 0.9", fill_rate));
    if (drain_rate <= 0.9)
      fail($sformatf("drain rate %0.4f beats per cycle is not above 0.9", drain_rate));
    finish_test(60000);
  endtask

  // Hazards of the grant and response pipelines
  task automatic test_hazards();
    int tag;
    watchdog_us = 150.0;
    bring_up();
    set_enable(1'b1);
    desc_stall_percent = 20;
    drain_stall_percent = 25;
    cpl_stall_percent = 30;
    rsp_stall_percent = 15;
    responder_mode = 1;
    responder_latency = 1;
    responder_jitter = 4;

    // Appends behind the head and in the retire cycle, 1- and 2-beat reads
    note("hazards: 1- and 2-beat reads at depth 2 and depth 1");
    configure_qp(1, 2, 4);
    configure_qp(2, 2, 2);
    configure_qp(3, 1, 1);
    for (int i = 0; i < 90; i++)
      submit(1 + i % 3, random_address(), 32 * random_range(1, 2), tag);
    wait_traffic_done(20000);

    // An append that meets the retirement of the only pending command
    note("hazards: back-to-back commands on one queue pair at every spacing");
    configure_qp(4, 4, 16);
    desc_stall_percent = 0;
    rsp_stall_percent = 0;
    reuse_tags_first = 1'b1;
    for (int spacing = 0; spacing < 16; spacing++) begin
      submit(4, random_address(), 64, tag);
      wait_cycles(spacing);
      submit(4, random_address(), 32 * random_range(1, 3), tag);
      wait_traffic_done(4000);
      submit(4, random_page() + 64'(4096 - 32 * random_range(1, 4)), 32 * random_range(5, 40), tag);
      wait_cycles(spacing);
      submit(4, random_address(), 32 * random_range(1, 128), tag);
      wait_traffic_done(4000);
      submit(4, random_page() + 64'(4096 - 64), 4096 + 32 * random_range(1, 8), tag);
      wait_cycles(spacing);
      submit(4, random_address(), 32 * random_range(1, 16), tag);
      wait_traffic_done(4000);
    end
    for (int i = 0; i < 40; i++)
      submit(4, random_address(), 32, tag);
    wait_traffic_done(8000);
    reuse_tags_first = 1'b0;

    // Boundary-crossing commands under bank conflicts
    note("hazards: commands across 4 KiB boundaries, in-phase responder");
    configure_qps(8, 15, 4, 8);
    responder_mode = 0;
    responder_latency = 4;
    responder_jitter = 0;
    desc_stall_percent = 10;
    drain_stall_percent = 20;
    for (int i = 0; i < 160; i++) begin
      int beats_before;
      beats_before = random_range(1, 3);
      submit(8 + i % 8, random_page() + 64'(4096 - 32 * beats_before), 32 * (beats_before + random_range(1, 4)), tag);
    end
    wait_traffic_done(30000);

    // Grants in consecutive cycles on one queue pair against depth and quota
    note("hazards: back-to-back grants against depth and quota");
    configure_qp(20, 3, 3);
    configure_qp(21, 16, 2);
    configure_qp(22, 2, 128);
    responder_mode = 1;
    responder_latency = 0;
    responder_jitter = 10;
    for (int i = 0; i < 60; i++) begin
      submit(20, random_page() + 64'(32 * random_range(96, 127)), 32 * random_range(1, 40), tag);
      submit(21 + i % 2, random_address(), 32 * random_range(1, 24), tag);
    end
    wait_traffic_done(40000);

    // Long lists of short reads on every queue pair, sixteen queue pairs at a time
    note("hazards: eight short reads outstanding on every queue pair");
    configure_qps(0, num_qp - 1, 8, 16);
    responder_mode = 1;
    responder_latency = 120;
    responder_jitter = 60;
    for (int group = 0; group < num_qp; group += 16) begin
      for (int round = 0; round < 10; round++)
        for (int q = group; q < group + 16 && q < num_qp; q++)
          submit(q, random_address(), 32 * random_range(1, 8), tag);
      wait_traffic_done(30000);
    end
    responder_latency = 30;
    responder_mode = 0;
    responder_latency = 2;
    responder_jitter = 0;
    for (int round = 0; round < 3; round++)
      for (int q = 0; q < num_qp; q++)
        submit(q, random_address(), 32 * random_range(1, 4), tag);
    wait_traffic_done(30000);

    // Mixed traffic with stalls everywhere
    note("hazards: mixed traffic on 16 queue pairs");
    configure_qps(32, 47, 6, 24);
    desc_stall_percent = 20;
    rsp_stall_percent = 20;
    cpl_stall_percent = 40;
    drain_stall_percent = 30;
    command_gap_percent = 30;
    background_first = 32;
    background_count = 16;
    background_beats = 160;
    background_open = 24;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_cycles(15000);
    stop_background();
    finish_test(40000);
  endtask

  // Read depth and quota, and changes of both under traffic
  task automatic test_pacing();
    int tag;
    int count_before;
    watchdog_us = 150.0;
    bring_up();
    set_enable(1'b1);
    responder_mode = 1;
    responder_latency = 60;
    responder_jitter = 40;
    drain_stall_percent = 10;
    desc_stall_percent = 10;

    // Depth limits
    note("pacing: depth 1, 2 and 3 with long reads outstanding");
    configure_qp(1, 1, 2);
    configure_qp(2, 3, 128);
    configure_qp(3, 2, 128);
    submit(1, random_page(), 8192, tag);
    submit(2, random_page() + 64'h400, 24576, tag);
    submit(3, random_page(), 16384, tag);
    wait_cycles(1500);

    // Depth lowered under traffic
    configure_qp(2, 1, 128);
    wait_traffic_done(40000);

    // Quota lowered from 16 to 8 while a 16-slot read waits
    note("pacing: quota lowered 16 to 8, then 0, then 16 under traffic");
    configure_qp(5, 8, 16);
    submit(5, random_page(), 131072, tag);
    while (qp_descriptors[5] < 4)
      @(posedge clk);
    configure_qp(5, 8, 8);
    while (qp_descriptors[5] < 10)
      @(posedge clk);
    configure_qp(5, 8, 0);
    wait_cycles(450);
    count_before = qp_descriptors[5];
    wait_cycles(1500);
    if (qp_descriptors[5] != count_before)
      fail($sformatf("qp 5 got %0d reads at quota 0", qp_descriptors[5] - count_before));
    configure_qp(5, 8, 16);
    wait_traffic_done(60000);

    // Quota 0 from the start, then 16
    note("pacing: quota 0 with a command waiting, then 16");
    configure_qp(6, 4, 0);
    submit(6, random_page() + 64'h20, 16384, tag);
    wait_cycles(1000);
    if (qp_descriptors[6] != 0)
      fail($sformatf("qp 6 got %0d reads at quota 0", qp_descriptors[6]));
    configure_qp(6, 4, 16);
    wait_traffic_done(30000);

    // Quota below the slot count of the next read
    note("pacing: quotas 1, 4 and 7 against 16-slot reads");
    configure_qp(7, 16, 4);
    configure_qp(9, 16, 1);
    configure_qp(10, 16, 7);
    responder_latency = 20;
    submit(7, random_page(), 8192, tag);
    submit(9, random_page() + 64'h60, 2048, tag);
    submit(10, random_page() + 64'hE00, 12288, tag);
    wait_traffic_done(40000);

    // Longest command, 32,767 beats
    note("pacing: one command of 1,048,544 bytes");
    configure_qp(12, 16, 128);
    responder_latency = 4;
    responder_jitter = 4;
    drain_stall_percent = 0;
    submit(12, random_page() + 64'h7E0, 1048544, tag);
    wait_traffic_done(60000);

    // Depth 0 holds the queue pair
    note("pacing: depth 0 holds a queue pair");
    configure_qp(11, 0, 16);
    submit(11, random_address(), 512, tag);
    wait_cycles(600);
    if (qp_descriptors[11] != 0)
      fail("qp 11 got a read at depth 0");
    configure_qp(11, 2, 16);
    finish_test(20000);
  endtask

  // Eight queue pairs hogging the pool
  task automatic test_fairness();
    int tag;
    longint start;
    longint worst;
    int bound;
    watchdog_us = 120.0;
    bring_up();
    configure_qps(0, num_qp - 1, 16, 16);
    set_enable(1'b1);
    responder_mode = 0;
    responder_latency = 16;
    drain_stall_percent = 5;
    note($sformatf("fairness: queue pairs 0 to 7 hold 64 KiB each, 8 to %0d one 4 KiB read each", num_qp - 1));
    start = cycle;
    for (int q = 0; q < 8; q++) begin
      submit(q, random_page(), 32768, tag);
      submit(q, random_page(), 32768, tag);
    end
    for (int q = 8; q < num_qp; q++)
      submit(q, random_page(), 4096, tag);

    // Every queue pair waits at most about one turn of the pool per queue pair
    bound = num_qp * 200;
    wait_traffic_done(80000);
    worst = 0;
    for (int q = 8; q < num_qp; q++) begin
      if (qp_first_descriptor[q] < 0) begin
        fail($sformatf("qp %0d never got a read", q));
      end else begin
        if (qp_first_descriptor[q] - start > worst)
          worst = qp_first_descriptor[q] - start;
        if (qp_first_descriptor[q] - start > bound)
          fail($sformatf("qp %0d waited %0d cycles for its first read, bound %0d", q,
                         qp_first_descriptor[q] - start, bound));
      end
      if (qp_descriptors[q] != 1)
        fail($sformatf("qp %0d got %0d reads for one 4 KiB command", q, qp_descriptors[q]));
    end
    $display("FIGURE longest_first_read_cycles %0d", worst);
    finish_test(20000);
  endtask

  // Pool exhaustion and drain stalls
  task automatic test_pool();
    int tag;
    int seen;
    logic [31:0] value;
    watchdog_us = 150.0;
    bring_up();
    set_enable(1'b1);
    configure_qps(0, 3, 16, 128);
    configure_qps(4, 7, 16, 64);
    responder_mode = 1;
    responder_latency = 2;
    responder_jitter = 30;

    // Fill the whole pool with one-slot reads while the drain is stopped
    note("pool: 128 one-slot reads with the drain stopped");
    drain_hold = 1'b1;
    for (int i = 0; i < 160; i++)
      submit(i % 8, random_address(), 32 * random_range(1, 8), tag);
    wait_cycles(3000);
    // The drain pipeline can still read and free a few slots while drain_ready is low
    note($sformatf("pool: %0d one-slot reads sent with the drain stopped", descriptors_seen));
    if (descriptors_seen < 128 || descriptors_seen > 136)
      fail($sformatf("%0d one-slot reads sent with the drain stopped, the pool holds 128", descriptors_seen));
    register_read(REG_POOL, value);
    if (value[7:0] != 0 || !value[16])
      fail($sformatf("POOL reads %h with every slot taken", value));

    // Free slots in landing order, a few at a time
    note("pool: drain in short bursts");
    while (command_queue.size() > 0 || command_busy || !traffic_done()) begin
      drain_hold = 1'b0;
      wait_cycles(random_range(1, 12));
      drain_hold = 1'b1;
      wait_cycles(random_range(0, 40));
      if (cycle > 400000)
        break;
    end
    drain_hold = 1'b0;
    wait_traffic_done(10000);

    // Two-slot and one-slot reads: a later slot and a first slot taken together
    note("pool: 9-beat and 1-beat reads under drain stalls");
    responder_mode = 0;
    responder_latency = 0;
    responder_jitter = 0;
    for (int i = 0; i < 150; i++)
      submit(i % 8, random_address(), (i % 3 == 0) ? 32 : 288, tag);
    while (command_queue.size() > 0 || command_busy || !traffic_done()) begin
      drain_hold = 1'b0;
      wait_cycles(random_range(1, 30));
      drain_hold = 1'b1;
      wait_cycles(random_range(0, 20));
      if (cycle > 400000)
        break;
    end
    drain_hold = 1'b0;
    wait_traffic_done(10000);

    // Random lengths with a slow consumer
    note("pool: random lengths, drain stalls 60%");
    drain_stall_percent = 60;
    cpl_stall_percent = 50;
    responder_mode = 1;
    responder_jitter = 8;
    for (int i = 0; i < 60; i++)
      submit(i % 8, random_address(), 32 * random_range(1, 200), tag);
    wait_traffic_done(80000);

    // A slow responder keeps 128 reads outstanding and cycles the read tags
    note("pool: 128 reads outstanding behind a slow responder");
    configure_qps(0, 7, 16, 16);
    drain_stall_percent = 10;
    cpl_stall_percent = 10;
    responder_mode = 1;
    responder_latency = 300;
    responder_jitter = 100;
    for (int i = 0; i < 400; i++)
      submit(i % 8, random_address(), 32 * random_range(1, 8), tag);
    finish_test(80000);
  endtask

  // Four-beat read within one page, which fills one slot and so writes each bank once
  task automatic submit_bank_sweep(int poisoned_beats, output int tag);
    poison_percent = 100;
    poison_budget = poisoned_beats;
    submit(random_range(0, 7), random_page() + 64'(32 * random_range(0, 124)), 128, tag);
    wait_traffic_done(4000);
    wait_cycles(10);
    if (poison_budget != 0)
      fail($sformatf("bench: %0d planned parity errors were not sent", poison_budget));
    poison_percent = 0;
    poison_budget = 0;
  endtask

  task automatic expect_ecc_counters(string when);
    register_expect(REG_ECC_CORRECTED, '1, expect_corrected, {"ECC_CORRECTED ", when});
    register_expect(REG_ECC_UNCORRECTABLE, '1, expect_uncorrectable, {"ECC_UNCORRECTABLE ", when});
    register_expect(REG_RSP_PARITY_ERRORS, '1, expect_rsp_parity, {"RSP_PARITY_ERRORS ", when});
  endtask

  // An injection armed for a bank passes over a poisoned beat to the next clean one
  task automatic inject_past_poison();
    int tag;
    int seen;
    logic [31:0] armed;
    note("errors: ECC_INJECT armed while a poisoned beat is written to its bank");
    for (int bank = 0; bank < 4; bank++) begin
      for (int double_bit = 0; double_bit < 2; double_bit++) begin
        armed = 32'h1 | (double_bit << 1) | (bank << 2);
        register_write(REG_ECC_INJECT, armed);

        // Poison every beat, so one of them lands in the armed bank
        submit_bank_sweep(4, tag);
        register_expect(REG_ECC_INJECT, 32'hF, armed, "ECC_INJECT after a poisoned beat in its bank");
        expect_ecc_counters("after poisoned beats in an armed bank");

        // Send clean beats, of which the one in the armed bank takes the error
        seen = double_inject_seen;
        if (double_bit)
          double_inject_pending = 1;
        else
          expect_corrected++;
        submit_bank_sweep(0, tag);
        register_expect(REG_ECC_INJECT, 32'h1, 0, "ECC_INJECT arm after the clean beat");
        if (double_bit && double_inject_seen != seen + 1)
          fail($sformatf("double-bit error armed in bank %0d did not reach the next clean beat", bank));
        double_inject_pending = 0;
        expect_ecc_counters("after the clean beat");
      end
    end
  endtask

  // Clean beats of a command poisoned by its first beat take an armed injection
  // Each eight-beat read fills one slot and writes every bank twice, so the
  // macro models' last row in each bank gives the slot, and beat 0 went to
  // bank (slot mod 4). The armed bank is aimed from the slot written last,
  // because the free lists hand slots out in turn, and each kind must meet its
  // bank on beat 0 at least once and on a later beat at least once. Double
  // errors are aimed one bank further, so that the singles and doubles arm all
  // four banks between them.
  task automatic inject_within_poisoned_command();
    int qp;
    int tag;
    int c;
    int slot;
    int next_slot;
    int armed_bank;
    int offset;
    int target_beat;
    int double_beat;
    int seen;
    int waited;
    int errors_before;
    int saved_drain_stall;
    int saved_cpl_stall;
    int writes_before [fakeram_faults::PLACES];
    longint first_cycle;
    longint last_cycle;
    bit same_bank_seen [2];
    bit other_bank_seen [2];
    logic [31:0] armed;
    logic [31:0] value;
    note("errors: ECC_INJECT armed while beat 0 of an eight-beat read is poisoned and beats 1 to 7 are clean");
    for (int place = 0; place < fakeram_faults::CONTEXT_RAM; place++)
      if (fakeram_faults::models_found[place] != 1) begin
        fail($sformatf("macro place %0d has %0d models that record writes, expected 1", place,
                       fakeram_faults::models_found[place]));
        return;
      end

    // One queue pair, no stalls at the East port
    qp = 24;
    configure_qp(qp, 16, 64);
    saved_drain_stall = drain_stall_percent;
    saved_cpl_stall = cpl_stall_percent;
    drain_stall_percent = 0;
    cpl_stall_percent = 0;
    same_bank_seen = '{default: 1'b0};
    other_bank_seen = '{default: 1'b0};
    next_slot = fakeram_faults::last_write_address[fakeram_faults::staging_place(0, fakeram_faults::DATA0)] / 2 + 1;

    for (int double_bit = 0; double_bit < 2; double_bit++) begin
      for (int aim = 0; aim < 4; aim++) begin
        armed_bank = (next_slot + aim + double_bit) % 4;
        armed = 32'h1 | (double_bit << 1) | (armed_bank << 2);
        register_write(REG_ECC_INJECT, armed);
        register_expect(REG_ECC_INJECT, 32'hF, armed, "ECC_INJECT armed");

        // Expect the error once, on a clean beat
        seen = double_inject_seen;
        if (double_bit)
          double_inject_pending = 1;
        else
          expect_corrected++;
        foreach (writes_before[place])
          writes_before[place] = fakeram_faults::writes[place];

        // Send 256 bytes at a page start, beat 0 with a data parity error
        poison_index = 0;
        c = command_count;
        submit(qp, random_page(), 256, tag);

        // Follow the beats in and out
        first_cycle = -1;
        last_cycle = -1;
        double_beat = -1;
        waited = 0;
        while (waited < 4000 && (command_count <= c || command_drained[c] < 8)) begin
          @(negedge clk);
          waited++;
          if (command_count > c) begin
            if (first_cycle < 0 && command_received[c] > 0)
              first_cycle = cycle;
            if (last_cycle < 0 && command_received[c] == 8)
              last_cycle = cycle;
            if (double_beat < 0 && double_inject_seen != seen)
              double_beat = command_drained[c] - 1;
          end
        end
        wait_traffic_done(4000);
        wait_cycles(10);
        if (command_count != c + 1) begin
          fail($sformatf("bench: %0d commands recorded for one 256-byte command", command_count - c));
          return;
        end
        if (poison_index >= 0 || !poisoned_beat.exists(command_address[c]))
          fail("bench: beat 0 was not sent with a data parity error");
        poison_index = -1;
        if (last_cycle - first_cycle != 7)
          fail($sformatf("bench: eight beats taken over %0d cycles, expected eight consecutive cycles",
                         last_cycle - first_cycle + 1));

        // Find the slot from the rows written in each bank
        slot = fakeram_faults::last_write_address[fakeram_faults::staging_place(0, fakeram_faults::DATA0)] / 2;
        for (int bank = 0; bank < 4; bank++)
          for (int macro = 0; macro < 3; macro++) begin
            int place;
            place = fakeram_faults::staging_place(bank, macro);
            if (fakeram_faults::writes[place] != writes_before[place] + 2)
              fail($sformatf("bank %0d macro %0d written %0d times by an eight-beat read, expected twice", bank, macro,
                             fakeram_faults::writes[place] - writes_before[place]));
            if (fakeram_faults::last_write_address[place] != 2 * slot + 1)
              fail($sformatf("bank %0d macro %0d last written at row %0d, expected row %0d", bank, macro,
                             fakeram_faults::last_write_address[place], 2 * slot + 1));
          end
        offset = (armed_bank - slot % 4 + 4) % 4;
        target_beat = offset == 0 ? 4 : offset;
        next_slot = slot + 1;
        if (offset == 0)
          same_bank_seen[double_bit] = 1'b1;
        else
          other_bank_seen[double_bit] = 1'b1;
        note($sformatf("errors: %s error armed in bank %0d, beat 0 poisoned in bank %0d (slot %0d), due on beat %0d",
                       double_bit ? "double" : "single", armed_bank, slot % 4, slot, target_beat));

        // The first clean beat in the armed bank took the error
        if (double_bit && double_beat != target_beat)
          fail($sformatf("double-bit error armed in bank %0d drained on %s, expected beat %0d", armed_bank,
                         double_beat < 0 ? "no beat" : $sformatf("beat %0d", double_beat), target_beat));
        double_inject_pending = 0;

        // Follow the block's counts after a mismatch, so that later tests report only their own faults
        errors_before = errors;
        expect_ecc_counters("after a command whose beat 0 was poisoned");
        if (errors != errors_before) begin
          register_read(REG_ECC_CORRECTED, value);
          expect_corrected = int'(value);
          register_read(REG_ECC_UNCORRECTABLE, value);
          expect_uncorrectable = int'(value);
        end

        // Disarm a leftover injection, so that no later beat takes it
        register_read(REG_ECC_INJECT, value);
        if (value[0]) begin
          fail($sformatf("ECC_INJECT reads %h after the command drained, expected the arm clear", value));
          register_write(REG_ECC_INJECT, 32'h0);
        end
      end
    end

    // Check that each kind met both placements
    for (int double_bit = 0; double_bit < 2; double_bit++) begin
      if (!same_bank_seen[double_bit])
        fail($sformatf("no %s error was armed in the bank of a poisoned beat 0", double_bit ? "double" : "single"));
      if (!other_bank_seen[double_bit])
        fail($sformatf("no %s error was armed away from the bank of a poisoned beat 0", double_bit ? "double" : "single"));
    end
    drain_stall_percent = saved_drain_stall;
    cpl_stall_percent = saved_cpl_stall;
  endtask

  // Landed in staging, with the drain held
  task automatic wait_landed();
    while (work_due() != 0 || command_queue.size() > 0 || command_busy)
      @(posedge clk);
    wait_cycles(20);
  endtask

  // Single errors in words 1 to 3 of each bank
  // ECC_INJECT reaches word 0 alone, so the macro models invert these bits.
  // Every one of the 72 bit positions of words 1 to 3 is inverted once, one
  // error to a beat, because each position has its own syndrome compare in
  // the decoder. The errors rotate through the banks, and even reads have the
  // bit inverted in the stored word and odd reads in one read of it.
  task automatic ecc_upper_words();
    int tag;
    int writes_before [fakeram_faults::PLACES];
    int applied_before;
    int armed_total;
    note("errors: each data and check bit of words 1 to 3 inverted in staging in turn, in every bank");
    for (int place = 0; place < fakeram_faults::PLACES; place++)
      if (fakeram_faults::models_found[place] != 1) begin
        fail($sformatf("macro place %0d has %0d models that take faults, expected 1", place,
                       fakeram_faults::models_found[place]));
        return;
      end
    applied_before = fakeram_faults::applied_count();
    armed_total = 0;

    // Fill the drain's read-ahead so that later beats wait in staging
    drain_hold = 1'b1;
    submit(0, random_page(), 512, tag);
    wait_landed();

    // Four-beat reads, one beat in each bank, one error in each beat
    for (int read = 0; read < 3 * 72 / 4; read++) begin
      int kind;
      kind = read % 2 == 0 ? fakeram_faults::STORED : fakeram_faults::NEXT_READ;
      foreach (writes_before[place])
        writes_before[place] = fakeram_faults::writes[place];
      submit(random_range(0, 7), random_page() + 64'(32 * random_range(0, 124)), 128, tag);
      wait_landed();

      for (int bank = 0; bank < 4; bank++) begin
        int word;
        int bit_index;
        int row;
        int place;
        int position;
        for (int macro = 0; macro < 3; macro++) begin
          place = fakeram_faults::staging_place(bank, macro);
          if (fakeram_faults::writes[place] != writes_before[place] + 1)
            fail($sformatf("bank %0d macro %0d written %0d times by a four-beat read, expected once", bank, macro,
                           fakeram_faults::writes[place] - writes_before[place]));
        end
        word = 1 + (4 * read + bank) / 72;
        bit_index = (4 * read + bank) % 72;
        row = fakeram_faults::last_write_address[fakeram_faults::staging_place(bank, fakeram_faults::DATA0)];
        if (bit_index >= 64) begin
          place = fakeram_faults::staging_place(bank, fakeram_faults::CHECK);
          position = 8 * word + bit_index - 64;
        end else begin
          place = fakeram_faults::staging_place(bank, word < 2 ? fakeram_faults::DATA0 : fakeram_faults::DATA1);
          position = 64 * (word % 2) + bit_index;
        end
        fakeram_faults::arm(place, kind, row, position);
        armed_total++;
        expect_corrected++;
      end

      // Stored errors must be in place before the drain reads their beats
      wait_cycles(2);
      if (kind == fakeram_faults::STORED && fakeram_faults::armed_count() != 4 * (read / 2))
        fail($sformatf("%0d stored errors of read %0d not applied by the macro models",
                       fakeram_faults::armed_count() - 4 * (read / 2), read));
    end

    // Drain, and check that every beat was corrected and counted
    drain_hold = 1'b0;
    wait_traffic_done(20000);
    wait_cycles(10);
    if (fakeram_faults::armed_count() != 0)
      fail($sformatf("%0d read errors never reached the drain", fakeram_faults::armed_count()));
    if (fakeram_faults::applied_count() != applied_before + armed_total)
      fail($sformatf("%0d of %0d errors applied by the macro models", fakeram_faults::applied_count() - applied_before,
                     armed_total));
    expect_ecc_counters("after single errors in words 1 to 3");
    note($sformatf("errors: %0d single errors in words 1 to 3 drained", armed_total));
  endtask

  // Next tag after last in round-robin order among the waiting ones
  function automatic int next_waiting_tag(bit waiting [256], int last);
    for (int i = 1; i <= 256; i++)
      if (waiting[(last + i) % 256])
        return (last + i) % 256;
    return -1;
  endfunction

  // Completions of a held queue, each predicted from the one before
  // The first ones leave in the order their commands finished, as many as the
  // completion queue selected ahead of cpl_ready. Every later one is the next
  // waiting tag above the last one selected. Gives that number, or -1 with the
  // furthest completion that no number explains.
  function automatic int completions_ahead(int early [$], int order [$], output int first_bad);
    first_bad = -1;
    for (int ahead = 1; ahead <= early.size() && ahead <= order.size(); ahead++) begin
      bit waiting [256];
      int bad;
      bad = -1;
      for (int i = 0; i < ahead; i++)
        if (order[i] != early[i] && bad < 0)
          bad = i;
      foreach (waiting[t])
        waiting[t] = 1'b0;
      foreach (order[i])
        waiting[order[i]] = 1'b1;
      for (int i = 0; i < ahead; i++)
        waiting[order[i]] = 1'b0;
      for (int i = ahead; i < order.size() && bad < 0; i++) begin
        if (order[i] != next_waiting_tag(waiting, order[i - 1]))
          bad = i;
        waiting[order[i]] = 1'b0;
      end
      if (bad < 0)
        return ahead;
      if (bad > first_bad)
        first_bad = bad;
    end
    return -1;
  endfunction

  task automatic completion_order();
    int tag;
    int ahead;
    int first_bad;
    int early [$];
    note("errors: completions held back, then predicted one by one");
    cpl_hold = 1'b1;
    completion_log.delete();
    log_completions = 1'b1;

    // Eight commands that finish one at a time
    for (int i = 0; i < 8; i++) begin
      submit(i, random_address(), 32, tag);
      early.push_back(tag);
      while (work_due() != 0 || command_queue.size() > 0 || command_busy)
        @(posedge clk);
      wait_cycles(60);
    end

    // Every other tag finishes while they wait
    for (int i = 0; i < 248; i++)
      submit(i % 8, random_address(), 32, tag);
    while (work_due() != 0 || command_queue.size() > 0 || command_busy)
      @(posedge clk);
    wait_cycles(100);
    cpl_hold = 1'b0;
    wait_traffic_done(8000);
    log_completions = 1'b0;

    if (completion_log.size() != 256) begin
      fail($sformatf("%0d completions logged for 256 commands", completion_log.size()));
      return;
    end
    ahead = completions_ahead(early, completion_log, first_bad);
    if (ahead < 0)
      fail($sformatf("completion %0d of 256, tag %0d, is out of order", first_bad + 1, completion_log[first_bad]));
    else
      note($sformatf("256 completions in order, %0d selected ahead of cpl_ready", ahead));
  endtask

  // Errors on every input and their counters
  task automatic test_errors();
    int tag;
    int held_tag;
    int spare;
    int id;
    logic [31:0] value;
    logic [159:0] word;
    watchdog_us = 150.0;
    bring_up();
    set_enable(1'b1);
    ring_stall_percent = 20;

    // Register behaviour
    note("errors: register clamps, unused addresses, ring forwarding");
    configure_qp(10, 31, 255);
    register_expect(10, 32'hFFFF_FFFF, 32'h0000_8010, "QP_CONFIG[10] written with depth 31 quota 255");
    register_write(num_qp, 32'h0000_1004);
    register_expect(num_qp, 32'hFFFF_FFFF, 0, "QP_CONFIG beyond NUM_QP");
    register_expect(8'h90, 32'hFFFF_FFFF, 0, "unused address 0x90");
    register_expect(8'h7F, 32'hFFFF_FFFF, 0, "unused address 0x7F");
    register_expect(REG_CONTROL, 32'hFFFF_FFFF, 1, "CONTROL");

    // Forwarding, responses passing through, a stray flit
    id = ring_send(ring_header(1'b1, 3, 5), 32'hDEAD_BEEF, -1, 1'b0, 1'b0);
    id = ring_send(ring_header(1'b0, REG_ID, 9), 32'h0102_0304, -1, 1'b0, 1'b0);
    id = ring_send(ring_header(1'b0, REG_STATUS, 0) | 16'h2000, 32'h1234_5678, -1, 1'b0, 1'b0);
    ring_push_flit(16'h0155, 2'b00);
    register_expect(REG_ID, 32'hFFFF_0000, 32'h5744_0000, "ID after a stray flit");

    // A parity error in any flit of a write
    for (int f = 0; f < 3; f++) begin
      id = ring_send(ring_header(1'b1, 11, 0), 32'h0000_0A03, f, 1'b1, 1'b1);
      ring_wait(id);
      register_expect(11, 32'hFFFF_FFFF, 0, "QP_CONFIG[11] after a write with a parity error");
    end

    // Rejections
    note("errors: rejected commands, status 2 to 5");
    configure_qps(0, 7, 8, 32);
    configure_qp(12, 4, 0);
    submit(12, random_address(), 1024, held_tag);
    wait_cycles(20);
    spare = (held_tag + 1) % 256;
    queue_command(command_word(random_address(), 32'h1, 64, num_qp, spare), '0, 1'b0);
    queue_command(command_word(random_address(), 32'h2, 64, 127, spare), '0, 1'b0);
    queue_command(command_word(random_address(), 32'h3, 64, 2, held_tag), '0, 1'b0);
    queue_command(command_word(random_address(), 32'h4, 0, 2, spare), '0, 1'b0);
    queue_command(command_word(random_address(), 32'h5, 72, 2, spare), '0, 1'b0);
    queue_command(command_word(random_address() | 64'h10, 32'h6, 64, 2, spare), '0, 1'b0);
    queue_command(command_word(random_address() | 64'h4, 32'h7, 64, 2, spare), '0, 1'b0);
    queue_command(command_word(random_address(), 32'h8, 64, 2, spare), 20'h00001, 1'b0);
    queue_command(command_word(random_address(), 32'h9, 64, 2, spare), 20'h08000, 1'b0);
    queue_command(command_word(random_address(), 32'hA, 64, 2, spare), 20'h80000, 1'b0);

    // The first failing check decides
    queue_command(command_word(random_address(), 32'hB, 64, num_qp + 1, spare), 20'h00100, 1'b0);
    queue_command(command_word(random_address(), 32'hC, 64, 126, held_tag), '0, 1'b0);
    queue_command(command_word(random_address() | 64'h8, 32'hD, 40, 3, held_tag), '0, 1'b0);
    begin
      int waited;
      waited = 0;
      while ((command_queue.size() > 0 || command_busy || rejections.size() > 0) && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
    end
    if (rejections.size() != 0)
      fail($sformatf("%0d rejected commands got no completion", rejections.size()));
    configure_qp(12, 4, 16);
    wait_traffic_done(8000);

    // Every tag in use at once, and a second command on each rejected
    note("errors: all 256 tags in use, a duplicate of each rejected");
    configure_qps(8, 15, 16, 0);
    for (int t = 0; t < 256; t++)
      queue_command(command_word(random_address(), random32(), chance(50) ? 32 : 288, 8 + t % 8, t), '0, 1'b1);
    cpl_hold = 1'b1;
    for (int t = 0; t < 256; t++)
      queue_command(command_word(random_address(), random32(), 64, 16 + t % 8, t), '0, 1'b0);
    wait_cycles(700);
    cpl_hold = 1'b0;
    begin
      int waited;
      waited = 0;
      while ((command_queue.size() > 0 || command_busy || rejections.size() > 0) && waited < 8000) begin
        @(posedge clk);
        waited++;
      end
    end
    if (rejections.size() != 0)
      fail($sformatf("%0d duplicate tags got no completion", rejections.size()));

    // Hold completions back until every command has landed, some of them poisoned
    cpl_hold = 1'b1;
    responder_mode = 1;
    poison_percent = 5;
    poison_budget = 12;
    configure_qps(8, 15, 16, 32);
    begin
      int waited;
      waited = 0;
      while (work_due() != 0 && waited < 8000) begin
        @(posedge clk);
        waited++;
      end
    end
    wait_cycles(100);
    cpl_hold = 1'b0;
    wait_traffic_done(20000);
    poison_percent = 0;
    poison_budget = 0;

    // Response data parity errors
    note("errors: response data parity errors poison their words");
    responder_mode = 1;
    responder_latency = 2;
    responder_jitter = 6;
    drain_stall_percent = 20;
    poison_percent = 10;
    poison_budget = 16;
    for (int i = 0; i < 40; i++)
      submit(i % 8, random_address(), 32 * random_range(1, 24), tag);
    wait_traffic_done(20000);
    if (poison_budget != 0)
      fail("bench: not every planned parity error was sent");
    poison_percent = 0;

    // Single and double errors written into each bank
    note("errors: ECC_INJECT, single and double bit, each bank");
    for (int bank = 0; bank < 4; bank++) begin
      for (int double_bit = 0; double_bit < 2; double_bit++) begin
        register_write(REG_ECC_INJECT, 32'h1 | (double_bit << 1) | (bank << 2));
        register_expect(REG_ECC_INJECT, 32'hF, 32'h1 | (double_bit << 1) | (bank << 2), "ECC_INJECT armed");
        if (double_bit)
          double_inject_pending = 1;
        else
          expect_corrected++;
        submit(random_range(0, 7), random_address(), 256, tag);
        wait_traffic_done(4000);
        wait_cycles(10);
        register_expect(REG_ECC_INJECT, 32'h1, 0, "ECC_INJECT arm after use");
        if (double_bit && double_inject_seen != bank + 1)
          fail($sformatf("double-bit error injected in bank %0d did not reach the drain with the poison mark", bank));
        double_inject_pending = 0;
      end
    end
    register_expect(REG_ECC_CORRECTED, '1, expect_corrected, "ECC_CORRECTED");
    inject_past_poison();
    inject_within_poisoned_command();
    ecc_upper_words();
    completion_order();

    // Beats that no read asked for, which are dropped without error
    note("errors: beats for a queue pair beyond NUM_QP and for one with quota 0");
    if (num_qp < 128)
      send_raw_beat(num_qp, 1'b1, 1'b0);
    send_raw_beat(40, 1'b0, 1'b0);
    wait_cycles(20);
    check_registers();

    // Counters clear when written
    note("errors: counters clear on write");
    register_write(REG_ECC_CORRECTED, 32'h0);
    register_write(REG_ECC_UNCORRECTABLE, 32'h5);
    register_write(REG_RSP_PARITY_ERRORS, 32'h0);
    register_write(REG_DISCARDED, 32'h0);
    register_write(REG_REJECTED, 32'h0);
    expect_corrected = 0;
    expect_uncorrectable = 0;
    expect_rsp_parity = 0;
    expect_discarded = 0;
    expect_rejected = 0;
    for (int i = 0; i < 16; i++)
      submit(i % 8, random_address(), 32 * random_range(1, 16), tag);
    finish_test(20000);
  endtask

  // Fatal response errors, each followed by a core reset
  task automatic wait_fill(int beats);
    longint start_beats;
    start_beats = fill_beats;
    while (fill_beats < start_beats + beats)
      @(posedge clk);
  endtask

  task automatic fatal_traffic(int qps, int length);
    int tag;
    configure_qps(0, qps - 1, 4, 16);
    set_enable(1'b1);
    for (int i = 0; i < 2 * qps; i++)
      submit(i % qps, random_address(), length, tag);
  endtask

  task automatic after_fatal(int cause);
    logic [31:0] value;
    int sent;
    int finished;
    sent = descriptors_seen;
    finished = completions;
    wait_cycles(2500);
    if (landed.size() != 0 || drain_piece_left != 0)
      fail($sformatf("%0d pieces that landed before the fatal error were never drained", landed.size()));
    register_read(REG_STATUS, value);
    if (!value[0] || !value[cause])
      fail($sformatf("STATUS %h lacks the fatal bit and cause bit %0d", value, cause));
    register_expect(REG_DISCARDED, '1, expect_discarded, "DISCARDED after a fatal error");
    note($sformatf("after the fatal error: %0d descriptors, %0d completions, %0d beats discarded",
                   descriptors_seen - sent, completions - finished, expect_discarded));
    stop_background();
    core_reset(40.0);
    wait_cycles(10);
    register_expect(REG_STATUS, 32'h13F, 32'h100, "STATUS after the core reset");
  endtask

  task automatic test_fatal();
    int tag;
    watchdog_us = 120.0;
    bring_up();
    responder_mode = 0;
    responder_latency = 4;
    drain_stall_percent = 10;

    // A flipped rsp_qp parity bit in mid-traffic
    note("fatal: rsp_qp_parity error in mid-traffic");
    fatal_traffic(4, 4096);
    wait_fill(300);
    inject_qp_parity = 1'b1;
    while (!fatal_seen)
      @(posedge clk);
    after_fatal(1);

    // A beat for a queue pair with a quota and no read
    note("fatal: beat for a queue pair with no outstanding read");
    fatal_traffic(2, 4096);
    configure_qp(9, 4, 16);
    begin
      longint start_beats;
      start_beats = fill_beats;
      while (fill_beats < start_beats + 100)
        @(posedge clk);
    end
    send_raw_beat(9, 1'b1, 1'b0);
    after_fatal(2);

    // rsp_last early and rsp_last missing
    note("fatal: rsp_last on a beat before the last");
    inject_last = 1;
    inject_last_qp = 1;
    fatal_traffic(3, 1024);
    while (!fatal_seen)
      @(posedge clk);
    after_fatal(3);

    note("fatal: rsp_last missing on the last beat");
    inject_last = 2;
    inject_last_qp = 2;
    fatal_traffic(3, 1024);
    while (!fatal_seen)
      @(posedge clk);
    after_fatal(3);

    // Beats of reads from before a core reset arrive at quota 0
    note("fatal: stale beats after a core reset are discarded without error");
    rsp_stall_percent = 40;
    responder_latency = 10;
    fatal_traffic(4, 8192);
    wait_fill(200);
    responder_keep_stale = 1'b1;
    core_reset(30.0);
    responder_keep_stale = 1'b0;
    begin
      int waited;
      waited = 0;
      for (int q = 0; q < 128; q++)
        while (qp_responses[q].size() > 0 && waited < 40000) begin
          @(posedge clk);
          waited++;
        end
    end
    note($sformatf("%0d stale beats sent after the reset", expect_discarded));
    if (expect_discarded < 8)
      fail("bench: too few stale beats to show anything");
    wait_cycles(20);
    check_registers();

    // Normal service afterwards
    rsp_stall_percent = 10;
    fatal_traffic(4, 2048);
    finish_test(30000);
  endtask

  // In scan test mode the core and ring resets bypass their synchronizers,
  // so the ready outputs follow the reset pins on the test clock
  task automatic test_mode_resets();
    note("resets: core and ring reset pins in test mode");
    ring_idle();
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    model_core_reset();
    @(posedge ring_clk);
    #0.9;
    ring_rst_n = 1'b0;
    ring_reset_agent();
    #20.0;
    test_mode = 1'b1;

    // Release both resets between tck edges
    repeat (3)
      @(posedge tck);
    #2.7;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3)
      @(posedge tck);
    #1.0;
    if (!rsp_ready || !ring_in_ready)
      fail($sformatf("rsp_ready %b ring_in_ready %b three tck cycles after the resets ended in test mode",
                     rsp_ready, ring_in_ready));

    // Assert both again, which must lower the ready outputs at once
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model_core_reset();
    #0.05;
    if (rsp_ready || ring_in_ready)
      fail("ready outputs high while the resets are asserted in test mode");
    #20.0;
    test_mode = 1'b0;

    // Release in functional mode
    repeat (4)
      @(posedge clk);
    #(clk_period_ns * 0.41);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b1;
    wait_cycles(12);
    register_expect(REG_STATUS, 32'h13F, 32'h100, "STATUS after test mode");
  endtask

  // Each reset alone, between and during ring accesses, in mid-traffic
  task automatic test_resets();
    int tag;
    int id;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    watchdog_us = 150.0;
    bring_up();
    set_enable(1'b1);
    configure_qps(0, 7, 8, 16);
    configure_qps(20, 23, 5, 7);
    responder_mode = 1;
    responder_latency = 6;
    responder_jitter = 10;
    drain_stall_percent = 15;
    cpl_stall_percent = 15;
    desc_stall_percent = 10;
    ring_stall_percent = 10;
    background_first = 0;
    background_count = 8;
    background_beats = 96;
    background_open = 16;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_cycles(600);

    // Ring reset between accesses
    note("resets: ring reset between accesses");
    ring_reset(30.0);
    wait_cycles(20);
    for (int q = 0; q < 8; q++)
      register_expect(q, 32'hFFFF_FFFF, 32'h0000_1008, "QP_CONFIG after a ring reset");
    for (int q = 20; q < 24; q++)
      register_expect(q, 32'hFFFF_FFFF, 32'h0000_0705, "QP_CONFIG after a ring reset");
    register_expect(REG_CONTROL, 32'hFFFF_FFFF, 1, "CONTROL after a ring reset");

    // Ring reset during an access
    note("resets: ring reset during a write");
    old_value = 32'h0;
    for (int k = 0; k < 6; k++) begin
      new_value = {16'h0, 8'(k + 1), 8'h02};
      id = ring_send(ring_header(1'b1, 24, 0), new_value, -1, 1'b0, 1'b0);
      #(4.0 * real'(k * 3) + 0.7);
      ring_reset(12.0 + 4.0 * real'(k));
      register_read(24, value);
      if (value != old_value && value != new_value)
        fail($sformatf("QP_CONFIG[24] reads %h after a ring reset during its write, neither %h nor %h",
                       value, old_value, new_value));
      old_value = value;
      register_expect(0, 32'hFFFF_FFFF, 32'h0000_1008, "QP_CONFIG[0] after a ring reset during an access");
    end

    // An access in the first ring cycle after the reset ends
    note("resets: access in the first ring cycle after a ring reset");
    @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b0;
    ring_reset_agent();
    #20.0;
    id = ring_send(ring_header(1'b0, REG_ID, 0), 32'h0, -1, 1'b0, 1'b0);
    @(posedge ring_clk);
    #1.0;
    ring_present_now();
    ring_rst_n = 1'b1;
    ring_wait(id);
    if (ring_result[id][31:16] != 16'h5744)
      fail($sformatf("ID read in the first cycle after a ring reset gives %h", ring_result[id]));
    register_expect(0, 32'hFFFF_FFFF, 32'h0000_1008, "QP_CONFIG[0] after the first-cycle access");

    // Core reset between accesses, replaying nothing
    note("resets: core reset between accesses, in mid-traffic");
    register_write(25, 32'h0000_0903);
    register_expect(25, 32'hFFFF_FFFF, 32'h0000_0903, "QP_CONFIG[25]");
    core_reset(35.0);
    wait_cycles(12);
    register_expect(25, 32'hFFFF_FFFF, 0, "QP_CONFIG[25] after a core reset");
    register_expect(0, 32'hFFFF_FFFF, 0, "QP_CONFIG[0] after a core reset");
    register_expect(REG_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL after a core reset");
    register_expect(REG_STATUS, 32'h13F, 32'h100, "STATUS after a core reset");
    register_expect(REG_POOL, 32'h1_00FF, 32'h80, "POOL after a core reset");
    register_expect(REG_DISCARDED, '1, expect_discarded, "DISCARDED after a core reset");
    configure_qps(0, 7, 8, 16);
    set_enable(1'b1);
    wait_cycles(800);

    // Core reset during an access, and an access made while it is asserted
    note("resets: core reset during a ring write");
    for (int k = 0; k < 4; k++) begin
      id = ring_send(ring_header(1'b1, 26, 0), 32'h0000_0401 + k, -1, 1'b1, 1'b0);
      #(4.0 * real'(k * 2) + 2.3);
      core_reset(60.0);
      ring_wait(id);
      wait_cycles(12);
      register_expect(26, 32'hFFFF_FFFF, 0, "QP_CONFIG[26] after a core reset during its write");
    end
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    model_core_reset();
    #30.0;
    id = ring_send(ring_header(1'b1, 27, 0), 32'h0000_0402, -1, 1'b1, 1'b1);
    #150.0;
    rst_n = 1'b1;
    ring_wait(id);
    wait_cycles(12);
    register_expect(27, 32'hFFFF_FFFF, 0, "QP_CONFIG[27] after a write made during a core reset");
    configure_qps(0, 7, 8, 16);
    set_enable(1'b1);
    wait_cycles(800);

    // Core reset between an executed access and the node's sight of it
    ring_reset_window();
    configure_qps(0, 7, 8, 16);
    wait_cycles(400);

    // TAP reset alone, and an access in the first tck cycle after it
    note("resets: TAP reset in mid-traffic");
    #3.3;
    trst_n = 1'b1;
    tap_reset();
    tap_instruction(IR_BYPASS);
    fork
      begin
        logic [63:0] unused;
        tap_data(40, 64'h55AA_55AA_55, unused);
      end
      begin
        #(10.0 * 20 + 2.1);
        trst_n = 1'b0;
      end
    join
    #13.7;
    @(negedge tck);
    tms = 1'b1;
    #2.0;
    trst_n = 1'b1;
    begin
      logic [63:0] captured;
      bit unused;
      // Keep TMS high over the two tck edges that release the TAP's reset
      // synchronizer, then start the access on the first edge after it.
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_data(32, 64'h0, captured);
      if (captured[31:0] != 32'h1057_4001)
        fail($sformatf("IDCODE in the first cycle after a TAP reset reads %h", captured[31:0]));
    end

    // A TAP reset withdraws an MBIST request and releases the hold
    mbist_control(0, 1'b1);
    wait_cycles(30);
    expect_intake_closed(100, "an MBIST request is raised");
    #1.7;
    trst_n = 1'b0;
    wait_cycles(40);
    rsp_hold_allowed = 1'b0;
    register_expect(REG_STATUS, 32'h200, 32'h0, "STATUS MBIST request after a TAP reset");
    wait_cycles(400);
    stop_background();
    wait_traffic_done(40000);

    // Test mode, then traffic again after a functional reset
    test_mode_resets();
    configure_qps(0, 7, 8, 16);
    set_enable(1'b1);
    for (int i = 0; i < 24; i++)
      submit(i % 8, random_address(), 32 * random_range(1, 32), tag);
    finish_test(40000);
  endtask

  // Core reset at a set time after a ring request's last flit
  // A short reset (1 to 3 ns) can end before the ring node samples the
  // acknowledge of an access that the core executed just before it. A long
  // one is still asserted when the node sees that acknowledge, and its
  // release is then placed around the arrival of a second access.
  int window_lost [2][$];
  int window_follow [2];

  task automatic window_trial(bit write, real offset_ns, bit long_reset);
    int id;
    int address;
    logic [31:0] preset;
    logic [31:0] data;
    logic [31:0] value;
    real release_ns;

    // Preset the register that a read will return
    address = write ? 31 : 30;
    preset = {16'h0, 8'(random_range(1, 127)), 3'b000, 5'(random_range(1, 15))};
    data = {16'(random32()), 8'(random_range(1, 127)), 3'b000, 5'(random_range(1, 15))};
    if (!write)
      register_write(address, preset);
    ring_idle();

    // Assert the core reset after the request's last flit, in mid-traffic
    id = ring_send(ring_header(write, address, 0), data, -1, 1'b1, 1'b0);
    wait (ring_sent_ns.exists(id));
    #(ring_sent_ns[id] + offset_ns - $realtime);
    rst_n = 1'b0;
    model_core_reset();

    if (!long_reset) begin
      #(1.0 + 0.1 * real'(random_range(0, 20)));
      rst_n = 1'b1;
      ring_wait(id);
    end else begin
      release_ns = $realtime + 120.0;
      while (!ring_done[id] && $realtime < release_ns)
        @(posedge ring_clk);

      // Release the reset from 3 ns before to 9 ns after a second write's
      // request rises, a quarter of a nanosecond later each time
      if (ring_done[id]) begin
        int second;
        real delay_ns;
        delay_ns = 0.25 * real'(window_follow[0] + window_follow[1]) - 3.0;
        if (delay_ns > 9.0)
          delay_ns = 0.25 * real'(random_range(0, 48)) - 3.0;
        second = ring_send(ring_header(1'b1, 29, 0), {16'h0, 8'h21, 8'h07}, -1, 1'b1, 1'b0);
        wait (ring_sent_ns.exists(second));
        #(ring_sent_ns[second] + 4.0 + delay_ns - $realtime);
        rst_n = 1'b1;
        ring_wait(second);
        window_follow[ring_error[second]]++;
        register_expect(29, 32'hFFFF_FFFF, ring_error[second] ? 32'h0 : 32'h0000_2107,
                        ring_error[second] ? "QP_CONFIG[29] after a write answered as lost" :
                                             "QP_CONFIG[29] after a write answered as executed");
        register_write(29, 32'h0);
      end else begin
        rst_n = 1'b1;
        ring_wait(id);
      end
    end

    // An access executed before the reset returns the old value and is
    // then cleared, one executed after it stays, and a lost one leaves the
    // reset value
    window_lost[long_reset].push_back(ring_error[id]);
    if (!write && !ring_error[id] && ring_result[id] != preset && ring_result[id] != 0)
      fail($sformatf("read of QP_CONFIG[30] answered as executed with %h, neither %h from before the reset nor 0",
                     ring_result[id], preset));
    wait_cycles(12);
    register_read(address, value);
    if (value != 0 && !(write && !ring_error[id] && value == {16'h0, data[15:8], 3'b000, data[4:0]}))
      fail($sformatf("QP_CONFIG[%0d] reads %h after a core reset during its %s, answered as %s", address, value,
                     write ? "write" : "read", ring_error[id] ? "lost" : "executed"));

    // Traffic again
    configure_qps(0, 1, 8, 16);
    set_enable(1'b1);
  endtask

  task automatic ring_reset_window();
    int window;
    note("resets: core reset 0 to 24 ns after a ring request's last flit, short and long");
    background_count = 2;
    window_follow[0] = 0;
    window_follow[1] = 0;
    for (int step = 0; step <= 48; step++) begin
      window_trial(step % 2, 0.5 * real'(step), 1'b0);
      window_trial(step % 2, 0.5 * real'(step), 1'b1);
    end

    // The sweep must start before the access reaches the core and end after
    // it is answered. Its steps are shorter than a clk cycle, so it also
    // covers the window in which the core has executed the access and the
    // node has not yet seen the acknowledge.
    window = 0;
    foreach (window_lost[0][step]) begin
      note($sformatf("resets: reset %4.1f ns after the request, short reset %s, long reset %s", 0.5 * real'(step),
                     window_lost[0][step] ? "lost" : "executed", window_lost[1][step] ? "lost" : "executed"));
      if (window_lost[0][step] && !window_lost[1][step])
        window++;
    end
    note($sformatf("resets: %0d reset times lost the access after a short reset and not after a long one", window));
    note($sformatf("resets: writes presented around the release: %0d executed, %0d lost", window_follow[0],
                   window_follow[1]));
    if (!window_lost[1][0] || window_lost[0][window_lost[0].size() - 1])
      fail("the reset sweep does not reach from before the access to after its answer");
    if (window_follow[0] == 0 || window_follow[1] == 0)
      fail("the writes presented around the release were not both executed and lost at some time");
    background_count = 8;
  endtask

  // TAP registers and MBIST
  task automatic mbist_expect(logic [11:0] status, bit done, bit refused, int group, string what);
    if (status[0] || status[1] != done || status[2] != refused || status[3] != group[0] || status[10:4] != 0 || !status[11])
      fail($sformatf("MBIST_STATUS %b after %s: expected done %0d refused %0d group %0d, no fail, request raised",
                     status, what, done, refused, group));
  endtask

  // Capture MBIST_STATUS between a request's edge and its start check
  // The check comes four clk cycles after the request is seen, far inside
  // one tck cycle, so clk is stopped in its fifth cycle while the TAP selects
  // MBIST_STATUS and captures it. The TAP then shows the last word that the
  // core handed over, from before the request (done) or from before the
  // check. The previous test was of the same group, so the group bit must
  // read 1 all through.
  task automatic mbist_status_in_check(int group);
    logic [63:0] captured;
    logic [11:0] status;
    bit unused;
    note($sformatf("mbist: MBIST_STATUS captured before the start check of group %0d", group));
    rsp_hold_allowed = 1'b1;

    // Shift {group, 1} into MBIST_CONTROL
    tap_instruction(IR_MBIST_CONTROL);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, unused);
    tap_step(1'b1, group[0], unused);
    tap_step(1'b1, 1'b0, unused);

    // The request rises on this edge, and its start is checked seven or
    // eight clk edges later
    tap_step(1'b0, 1'b0, unused);
    repeat (5)
      @(posedge clk);
    clk_stop = 1'b1;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(12, 64'h0, captured);
    clk_stop = 1'b0;
    status = captured[11:0];
    if (!status[11] || status[3] != group[0] || status[0] || status[2] || status[10:4] != 0)
      fail($sformatf("MBIST_STATUS %b before the start check: expected request 1, group %0d, not busy or refused, no fail",
                     status, group));
    else
      note($sformatf("mbist: MBIST_STATUS 0x%03h with clk stopped before the start check", status));

    // The start goes on as usual
    mbist_wait(status);
    mbist_expect(status, 1'b1, 1'b0, group, "a test with clk stopped before its start");
    mbist_control(group, 1'b0);
  endtask

  // MBIST_STATUS polled through the end of a test
  // A capture shows a status word that the core held, at most
  // STATUS_AGE_TCK tck cycles before it.
  localparam int STATUS_AGE_TCK = 10;
  bit status_capture_seen[0:1][0:511];
  bit reset_offset_seen[0:31];
  int status_last_busy[0:1];
  int status_first_done[0:1];
  int status_phase_count[0:1][0:7];
  int reset_last_kept;
  int reset_first_clear;

  // Assert rst_n at a set time and release it after two rising clk edges
  task automatic core_reset_at(realtime when);
    #(when - $realtime);
    note("rst_n asserted");
    rst_n = 1'b0;
    model_core_reset();
    repeat (2)
      @(posedge clk);
    #(clk_period_ns * 0.41);
    rst_n = 1'b1;
    note("rst_n released");
  endtask

  // Gaps in Run-Test/Idle that put a capture at a given tck count after the request
  // The first poll follows the instruction scan, whose capture is 13 tck
  // cycles after the request, and each later one is 16 to 19 cycles on.
  task automatic plan_polls(int target, output int first_idle, output int gaps[$]);
    int count;
    int left;
    int place;
    gaps.delete();
    count = (target - 13) / 17;
    while (count > 0 && 16 * count > target - 13)
      count--;
    while (19 * count + 3 < target - 13)
      count++;
    for (int i = 0; i < count; i++)
      gaps.push_back(random_range(0, 3));
    left = target - 13 - 16 * count;
    foreach (gaps[i])
      left -= gaps[i];
    while (left < 0 || left > 3) begin
      place = random_range(0, count - 1);
      if (left < 0 && gaps[place] > 0) begin
        gaps[place]--;
        left++;
      end else if (left > 3 && gaps[place] < 3) begin
        gaps[place]++;
        left--;
      end
    end
    first_idle = left;
  endtask

  // One test of a group, polled back to back through its end
  // Every capture must read busy up to the first that reads done, and done
  // after it. With reset_offset above 0, the request is then lowered and the
  // core reset between two polls, the first capture after the reset falling
  // reset_offset - 1 to reset_offset tck cycles after rst_n falls. Those
  // captures must read the kept result, then 0, and nothing else.
  task automatic mbist_end_trial(int group, int target, int phase_part, int reset_offset);
    logic [11:0] busy_word;
    logic [11:0] done_word;
    logic [11:0] kept_word;
    logic [11:0] status;
    realtime request_time;
    realtime capture_time;
    realtime reset_time;
    int first_idle;
    int gaps[$];
    int offset;
    int polls;
    bit done_seen;
    int done_polls;
    int last_busy;
    int first_done;
    bit unused;

    busy_word = 12'h801 | 12'((group & 1) << 3);
    done_word = 12'h802 | 12'((group & 1) << 3);
    kept_word = done_word & 12'h7FF;
    plan_polls(target, first_idle, gaps);

    // Raise the request at the chosen phase of clk
    tap_idle_to_phase(17, phase_part, 8);
    status_phase_count[group][phase_part]++;
    mbist_control(group, 1'b1);
    request_time = $realtime;
    tap_instruction(IR_MBIST_STATUS);

    // Poll through the end
    polls = 0;
    done_seen = 1'b0;
    done_polls = 0;
    last_busy = -1;
    first_done = -1;
    while (done_polls < 2) begin
      tap_status_poll(polls == 0 ? first_idle : (polls <= gaps.size() ? gaps[polls - 1] : random_range(0, 3)),
                      status, capture_time);
      offset = int'((capture_time - request_time) / TCK_PERIOD_NS);
      polls++;
      if (offset < 512)
        status_capture_seen[group][offset] = 1'b1;
      if (polls == gaps.size() + 1 && offset != target)
        fail($sformatf("MBIST_STATUS poll planned for %0d tck after the request captured at %0d", target, offset));
      if (!done_seen && status == busy_word) begin
        last_busy = offset;
      end else if (status == done_word) begin
        if (!done_seen)
          first_done = offset;
        done_seen = 1'b1;
        done_polls++;
      end else begin
        fail($sformatf("MBIST_STATUS 0x%03h captured %0d tck after the request of group %0d, expected 0x%03h%s",
                       status, offset, group, done_seen ? done_word : busy_word,
                       done_seen ? " after done" : $sformatf(" or 0x%03h", done_word)));
        if (!done_seen)
          done_polls = 2;
      end
      if (offset > 400) begin
        fail($sformatf("MBIST of group %0d not done %0d tck after the request", group, offset));
        break;
      end
    end
    tap_leave_update();
    if (last_busy > status_last_busy[group])
      status_last_busy[group] = last_busy;
    if (first_done >= 0 && first_done < status_first_done[group])
      status_first_done[group] = first_done;

    // Lower the request
    mbist_control(group, 1'b0);
    if (reset_offset <= 0)
      return;

    // Read the kept result, then reset the core between polls
    begin
      int gap_before;
      int gap_after;
      realtime next_capture;
      bit cleared;
      tap_instruction(IR_MBIST_STATUS);
      tap_status_poll(random_range(0, 3), status, capture_time);
      if (status != kept_word)
        fail($sformatf("MBIST_STATUS 0x%03h after the request of group %0d was lowered, expected 0x%03h", status,
                       group, kept_word));
      gap_before = random_range(0, 3);
      gap_after = random_range(0, 3);
      next_capture = $realtime + TCK_PERIOD_NS * (gap_before + 3 + 16 + gap_after);
      reset_time = next_capture - TCK_PERIOD_NS * (real'(reset_offset) - 0.05 - 0.009 * real'(random_range(0, 100)));
      reset_offset_seen[reset_offset] = 1'b1;
      fork
        core_reset_at(reset_time);
      join_none
      tap_status_poll(gap_before, status, capture_time);
      if (status != kept_word)
        fail($sformatf("MBIST_STATUS 0x%03h before a core reset, expected 0x%03h", status, kept_word));
      cleared = 1'b0;
      offset = 0;
      polls = 0;
      while (offset < 3 * STATUS_AGE_TCK) begin
        tap_status_poll(polls == 0 ? gap_after : random_range(0, 3), status, capture_time);
        offset = int'($floor((capture_time - reset_time) / TCK_PERIOD_NS));
        polls++;
        if (!cleared && status == kept_word) begin
          if (offset > reset_last_kept)
            reset_last_kept = offset;
          if (offset >= STATUS_AGE_TCK)
            fail($sformatf("MBIST_STATUS 0x%03h captured %0d to %0d tck after rst_n fell, expected 0x000",
                           status, offset, offset + 1));
        end else if (status == 12'h000) begin
          if (!cleared && offset < reset_first_clear)
            reset_first_clear = offset;
          cleared = 1'b1;
        end else begin
          fail($sformatf("MBIST_STATUS 0x%03h captured %0d to %0d tck after rst_n fell, expected %s0x000",
                         status, offset, offset + 1, cleared ? "" : $sformatf("0x%03h or ", kept_word)));
        end
      end
      tap_leave_update();
    end
  endtask

  // Sweep the end of a test across tck counts and clk phases
  // Trials go on until every tck count from 19 before to 1 after the
  // earliest capture of done has held a capture in some trial. Group 1
  // trials also reset the core at every offset from 1 to 16 tck cycles
  // before a capture.
  task automatic mbist_status_sweep(int group, int least_trials);
    int trials;
    int target;
    int low;
    int errors_before;
    errors_before = errors;
    status_last_busy[group] = -1;
    status_first_done[group] = 512;
    for (int i = 0; i < 512; i++)
      status_capture_seen[group][i] = 1'b0;
    for (int i = 0; i < 8; i++)
      status_phase_count[group][i] = 0;
    note($sformatf("mbist: MBIST_STATUS polled through the end of tests of group %0d", group));

    trials = 0;
    target = 200;
    while (trials < 40) begin
      mbist_end_trial(group, target, trials % 8, least_trials > 0 ? 1 + trials % 16 : 0);
      trials++;
      if (errors > errors_before)
        return;

      // Next tck count with no capture yet
      low = status_first_done[group] - 19;
      target = -1;
      for (int offset = low; offset <= status_first_done[group] + 1; offset++)
        if (offset >= 13 && !status_capture_seen[group][offset]) begin
          target = offset;
          break;
        end
      if (target < 0) begin
        if (trials >= least_trials)
          break;
        target = low + random_range(0, 20);
      end
    end
    if (trials >= 40)
      fail($sformatf("group %0d: the tck counts around done were not all reached in 40 tests", group));
    for (int i = 0; i < 8; i++)
      if (status_phase_count[group][i] == 0)
        fail($sformatf("group %0d: no request in part %0d of 8 of the clk period", group, i));
    note($sformatf("mbist: group %0d, %0d tests: busy last captured %0d tck and done first captured %0d tck after the request",
                   group, trials, status_last_busy[group], status_first_done[group]));
  endtask

  task automatic mbist_status_crossing();
    int errors_before;
    errors_before = errors;
    reset_last_kept = -1;
    reset_first_clear = 512;
    for (int i = 0; i < 32; i++)
      reset_offset_seen[i] = 1'b0;
    mbist_status_sweep(0, 0);
    mbist_status_sweep(1, 16);
    if (errors > errors_before)
      return;
    for (int i = 1; i <= 16; i++)
      if (!reset_offset_seen[i])
        fail($sformatf("no core reset %0d tck before an MBIST_STATUS capture", i));
    note($sformatf("mbist: after a core reset, 0x00A last captured %0d and 0x000 first captured %0d tck after rst_n fell",
                   reset_last_kept, reset_first_clear));
  endtask

  // MBIST with one macro bit stuck
  // Selected by +mbist_fault on the mbist run. The stuck bit is chosen by
  // +fault_group, +fault_macro (the fail bit), +fault_row, +fault_bit and
  // +fault_value, and each group's sequence is timed at the ports.
  function automatic int fault_place(int group, int macro);
    if (macro == 6)
      return group == 0 ? fakeram_faults::CONTEXT_RAM : fakeram_faults::TAG_MAP;
    return fakeram_faults::staging_place(2 * group + macro / 3, macro % 3);
  endfunction

  function automatic int fault_width(int group, int macro);
    if (macro == 6)
      return group == 0 ? 128 : 64;
    return macro % 3 == 2 ? 32 : 128;
  endfunction

  function automatic logic [11:0] mbist_pass_status(int group);
    return 12'h802 | (12'(group & 1) << 3);
  endfunction

  // Request a group, then poll busy, done and refused until done
  // Every count starts at the request's Update-DR edge. The polls are 3-bit
  // scans of MBIST_STATUS, which capture at their third tck edge.
  task automatic mbist_timed(int group, string what, output logic [11:0] status);
    logic [63:0] captured;
    bit busy;
    bit done;
    bit refused;
    bit unused;
    int tck_count;
    longint request_cycle;
    int capture_tck;
    longint capture_cycle;
    int polls;

    rsp_hold_allowed = 1'b1;
    tap_instruction(IR_MBIST_CONTROL);
    tap_data(2, {62'h0, group[0], 1'b1}, captured);
    request_cycle = cycle;
    tap_instruction(IR_MBIST_STATUS);
    tck_count = 10;

    // Poll with short scans
    polls = 0;
    done = 1'b0;
    while (!done) begin
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      capture_tck = tck_count + 3;
      capture_cycle = cycle - request_cycle;
      tap_step(1'b0, 1'b0, busy);
      tap_step(1'b0, 1'b0, done);
      tap_step(1'b1, 1'b0, refused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tck_count += 8;
      polls++;
      if (refused) begin
        fail($sformatf("MBIST of group %0d refused on the idle core", group));
        break;
      end
      if (polls > 100) begin
        fail($sformatf("MBIST of group %0d not done %0d tck after the request", group, capture_tck));
        break;
      end
      if (!done && !busy && polls > 1)
        fail($sformatf("MBIST of group %0d neither busy nor done %0d tck after the request", group, capture_tck));
    end
    note($sformatf("mbist_fault: group %0d %s: done first captured %0d tck and %0d clk cycles after the request, busy at the capture 8 tck before",
                   group, what, capture_tck, capture_cycle));

    // Read the whole register
    tap_data(12, 64'h0, captured);
    status = captured[11:0];
    note($sformatf("mbist_fault: group %0d %s: MBIST_STATUS 0x%03h", group, what, status));
  endtask

  task automatic test_mbist_fault();
    int group;
    int macro;
    int row;
    int position;
    int value;
    int place;
    int reads_before;
    int tag;
    logic [11:0] status;
    logic [11:0] expected;
    logic [63:0] captured;
    watchdog_us = 80.0;

    // Fault from the plusargs
    if (!$value$plusargs("fault_group=%d", group))
      group = 0;
    if (!$value$plusargs("fault_macro=%d", macro))
      macro = 6;
    if (!$value$plusargs("fault_row=%d", row))
      row = 44;
    if (!$value$plusargs("fault_bit=%d", position))
      position = 93;
    if (!$value$plusargs("fault_value=%d", value))
      value = 0;
    if (group < 0 || group > 1 || macro < 0 || macro > 6 || row < 0 || row > 255 || value < 0 || value > 1 ||
        position < 0 || position >= fault_width(group, macro)) begin
      fail($sformatf("no such fault: group %0d macro %0d row %0d bit %0d value %0d", group, macro, row, position, value));
      return;
    end
    place = fault_place(group, macro);

    bring_up();
    #4.1;
    trst_n = 1'b1;
    tap_reset();
    for (int p = 0; p < fakeram_faults::PLACES; p++)
      if (fakeram_faults::models_found[p] != 1)
        fail($sformatf("macro model place %0d found %0d times", p, fakeram_faults::models_found[p]));

    // Both groups clean
    for (int g = 0; g < 2; g++) begin
      mbist_timed(g, "clean", status);
      if (status != mbist_pass_status(g))
        fail($sformatf("MBIST_STATUS 0x%03h of group %0d with no fault, expected 0x%03h", status, g,
                       mbist_pass_status(g)));
      mbist_control(g, 1'b0);
    end

    // Stick one bit and test its group
    note($sformatf("mbist_fault: row %0d bit %0d of group %0d macro %0d (model place %0d) stuck at %0d",
                   row, position, group, macro, place, value));
    fakeram_faults::stick(place, value[0], row, position);
    reads_before = fakeram_faults::stuck_reads[place];
    mbist_timed(group, "faulted", status);
    expected = mbist_pass_status(group) | (12'h010 << macro);
    if (status != expected)
      fail($sformatf("MBIST_STATUS 0x%03h with the stuck bit, expected 0x%03h (fail bit %0d alone)", status,
                     expected, macro));
    note($sformatf("mbist_fault: the stuck word was read %0d times", fakeram_faults::stuck_reads[place] - reads_before));
    if (fakeram_faults::stuck_reads[place] == reads_before)
      fail("the macro model never read the stuck word");
    mbist_control(group, 1'b0);
    mbist_status(status);
    if (status[11] || !status[1] || status[10:4] != expected[10:4])
      fail($sformatf("MBIST_STATUS 0x%03h after the request is withdrawn, expected done and fail bits %b", status,
                     expected[10:4]));

    // The other group passes beside the fault
    mbist_timed(1 - group, "other", status);
    if (status != mbist_pass_status(1 - group))
      fail($sformatf("MBIST_STATUS 0x%03h of group %0d beside the stuck bit, expected 0x%03h", status, 1 - group,
                     mbist_pass_status(1 - group)));
    mbist_control(1 - group, 1'b0);

    // Release the bit, and the next test of its group passes
    fakeram_faults::release_stuck();
    mbist_timed(group, "released", status);
    if (status != mbist_pass_status(group))
      fail($sformatf("MBIST_STATUS 0x%03h of group %0d after the stuck bit is released, expected 0x%03h", status,
                     group, mbist_pass_status(group)));
    mbist_control(group, 1'b0);

    // Traffic afterwards
    configure_qps(0, 7, 8, 16);
    set_enable(1'b1);
    for (int i = 0; i < 16; i++)
      submit(i % 8, random_address(), 32 * random_range(1, 64), tag);
    finish_test(20000);
  endtask

  task automatic test_mbist();
    int tag;
    logic [63:0] captured;
    logic [11:0] status;
    logic [31:0] value;
    if ($test$plusargs("mbist_fault")) begin
      test_mbist_fault();
      return;
    end
    watchdog_us = 250.0;
    bring_up();
    #4.1;
    trst_n = 1'b1;
    tap_reset();

    // IDCODE after Test-Logic-Reset, then by instruction
    note("mbist: IDCODE and BYPASS");
    tap_reset();
    tap_data(32, 64'h0, captured);
    if (captured[31:0] != 32'h1057_4001)
      fail($sformatf("IDCODE after Test-Logic-Reset reads %h", captured[31:0]));
    tap_instruction(IR_IDCODE);
    tap_data(32, 64'h0, captured);
    if (captured[31:0] != 32'h1057_4001)
      fail($sformatf("IDCODE reads %h", captured[31:0]));
    tap_shift_paused(1'b0, 32, 13, 64'h0, captured);
    if (captured[31:0] != 32'h1057_4001)
      fail($sformatf("IDCODE shifted with a pause reads %h", captured[31:0]));
    tap_shift_paused(1'b1, 4, 2, {60'h0, IR_BYPASS}, captured);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("Capture-IR with a pause gave %b", captured[3:0]));
    tap_data(9, 64'h0A5, captured);
    if (captured[0] != 1'b0 || captured[8:1] != 8'hA5)
      fail($sformatf("BYPASS shifted out %b", captured[8:0]));
    tap_instruction(4'b0110);
    tap_data(9, 64'h0C3, captured);
    if (captured[0] != 1'b0 || captured[8:1] != 8'hC3)
      fail($sformatf("unused instruction 0110 is not BYPASS: shifted out %b", captured[8:0]));

    // Scans that leave Capture at once
    note("mbist: IR and DR scans with no shift before Exit1");
    tap_instruction(IR_BYPASS);
    tap_update_unshifted(1'b1);
    tap_data(32, 64'h0, captured);
    if (captured[31:0] != 32'h1057_4001)
      fail($sformatf("an IR scan without Shift-IR did not load the captured IDCODE: DR reads %h", captured[31:0]));
    tap_shift_from_pause(1'b1, 4, {60'h0, IR_BYPASS}, captured);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("Capture-IR held through Pause-IR gave %b", captured[3:0]));
    tap_update_unshifted(1'b0);
    tap_data(9, 64'h05A, captured);
    if (captured[0] != 1'b0 || captured[8:1] != 8'h5A)
      fail($sformatf("BYPASS after a DR scan without a shift shifted out %b", captured[8:0]));
    tap_instruction(IR_IDCODE);
    tap_shift_from_pause(1'b0, 32, 64'h0, captured);
    if (captured[31:0] != 32'h1057_4001)
      fail($sformatf("IDCODE held through Pause-DR before the first shift reads %h", captured[31:0]));

    // Both groups with the core idle
    for (int group = 0; group < 2; group++) begin
      note($sformatf("mbist: group %0d with the core idle", group));
      mbist_control(group, 1'b1);
      wait_cycles(20);
      register_expect(REG_STATUS, 32'h200, 32'h200, "STATUS MBIST request bit");
      fork
        expect_intake_closed(300, "MBIST is running");
      join_none
      mbist_wait(status);
      mbist_expect(status, 1'b1, 1'b0, group, "a test of the idle core");
      mbist_control(group, 1'b0);
      mbist_status(status);
      if (status[11] || !status[1])
        fail($sformatf("MBIST_STATUS %b after the request is withdrawn", status));
    end
    mbist_status_in_check(1);
    mbist_status_crossing();

    // Traffic after MBIST rewrites what it cleared
    note("mbist: traffic after MBIST");
    configure_qps(0, 7, 8, 16);
    set_enable(1'b1);
    responder_mode = 1;
    responder_latency = 40;
    drain_stall_percent = 20;
    for (int i = 0; i < 24; i++)
      submit(i % 8, random_address(), 32 * random_range(1, 64), tag);
    wait_traffic_done(20000);

    // Refuse a start with the enable set
    note("mbist: start with the functional enable set is refused");
    mbist_control(0, 1'b1);
    mbist_wait(status);
    mbist_expect(status, 1'b0, 1'b1, 0, "a start with the enable set");
    mbist_control(0, 1'b0);

    // Refuse a start under traffic, which then goes on intact
    note("mbist: start under traffic is refused");
    for (int i = 0; i < 24; i++)
      submit(i % 8, random_address(), 32 * random_range(8, 96), tag);
    wait_fill(200);
    mbist_control(1, 1'b1);
    wait_cycles(20);
    expect_intake_closed(200, "a refused MBIST request is raised");
    mbist_wait(status);
    mbist_expect(status, 1'b0, 1'b1, 1, "a start under traffic");
    mbist_control(1, 1'b0);
    wait_traffic_done(30000);

    // Refuse a start while beats wait with drain_ready low
    note("mbist: start while beats wait in the drain pipeline");
    drain_hold = 1'b1;
    begin
      int finished;
      finished = completions;
      submit(3, random_address(), 128, tag);
      while (completions <= finished || landed.size() == 0)
        @(posedge clk);
    end
    wait_cycles(40);
    set_enable(1'b0);
    mbist_control(0, 1'b1);
    mbist_wait(status);
    mbist_expect(status, 1'b0, 1'b1, 0, "a start with beats waiting to drain");
    drain_hold = 1'b0;
    wait_traffic_done(4000);
    mbist_control(0, 1'b0);

    // Abort a test by a core reset, keeping the hold
    note("mbist: core reset during a test");
    wait_cycles(40);
    mbist_control(1, 1'b1);
    wait_cycles(400);
    mbist_status(status);
    if (!status[0])
      fail($sformatf("MBIST_STATUS %b: not busy during the test", status));
    core_reset(25.0);
    wait_cycles(30);
    mbist_status(status);
    if (status[0] || status[1] || !status[11])
      fail($sformatf("MBIST_STATUS %b after a core reset during the test", status));
    configure_qps(0, 7, 8, 16);
    set_enable(1'b1);
    expect_intake_closed(300, "the MBIST request outlives a core reset");
    mbist_status(status);
    if (status[0] || status[1])
      fail($sformatf("MBIST_STATUS %b: a test restarted after the core reset", status));
    mbist_control(1, 1'b0);
    wait_cycles(30);
    if (!rsp_ready)
      fail("rsp_ready low after the MBIST request was withdrawn");

    // End a running test by a TAP reset, then test the group again
    note("mbist: TAP reset during a test");
    set_enable(1'b0);
    mbist_control(0, 1'b1);
    wait_cycles(400);
    mbist_status(status);
    if (!status[0])
      fail($sformatf("MBIST_STATUS %b: not busy before the TAP reset", status));
    @(negedge tck);
    #2.9;
    trst_n = 1'b0;
    wait_cycles(40);
    rsp_hold_allowed = 1'b0;
    if (!rsp_ready)
      fail("rsp_ready low after a TAP reset ended the test");
    register_expect(REG_STATUS, 32'h200, 32'h0, "STATUS MBIST request after a TAP reset during a test");
    @(negedge tck);
    tms = 1'b1;
    #2.0;
    trst_n = 1'b1;
    tap_reset();
    mbist_status(status);
    if (status[0] || status[1] || status[11])
      fail($sformatf("MBIST_STATUS %b after a TAP reset ended the test", status));
    mbist_control(0, 1'b1);
    mbist_wait(status);
    mbist_expect(status, 1'b1, 1'b0, 0, "a test after one ended by a TAP reset");
    mbist_control(0, 1'b0);
    set_enable(1'b1);
    for (int i = 0; i < 16; i++)
      submit(i % 8, random_address(), 32 * random_range(1, 64), tag);
    finish_test(20000);
  endtask
