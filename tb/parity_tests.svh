// Parity and stuck-bit tests

  // Leaks past a parity error
  // A descriptor that is already offered when the fault is armed must still
  // transfer, because valid stays high until it does, so that one word is
  // let through once. No other descriptor, and no completion of an accepted
  // command, may leave until the core reset. Rejections still complete.
  bit parity_watch = 1'b0;
  bit parity_offered_valid = 1'b0;
  logic [127:0] parity_offered = '0;
  string parity_error_name = "";

  always @(posedge clk) begin
    if (parity_watch && rst_n) begin
      if (desc_valid && desc_ready) begin
        if (parity_offered_valid && desc_data == parity_offered)
          parity_offered_valid = 1'b0;
        else
          fail($sformatf("descriptor of qp %0d at %h (read tag %0d) sent after the %s", desc_data[115:109],
                         desc_data[63:0], desc_data[123:116], parity_error_name));
      end
      if (cpl_valid && cpl_ready && cpl_data[19:16] < 4'd2)
        fail($sformatf("completion of tag %0d with status %0d after the %s", cpl_data[7:0], cpl_data[19:16],
                       parity_error_name));
    end
  end

  // Find a read of the command that holds a tag, by its order, or -1
  function automatic int read_of_tag(int tag, int index);
    int found;
    found = 0;
    for (int r = 0; r < read_count; r++)
      if (read_command[r] == tag_owner[tag]) begin
        if (found == index)
          return r;
        found++;
      end
    return -1;
  endfunction

  // Wait until every beat of a read is taken
  task automatic wait_read_answered(int r, string what);
    int waited;
    if (r < 0) begin
      fail($sformatf("%s: no such read", what));
      return;
    end
    waited = 0;
    while (read_accepted[r] < read_beats[r]) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%s: %0d of %0d beats of read tag %0d taken in %0d cycles", what, read_accepted[r],
                       read_beats[r], read_tag[r], waited));
        return;
      end
    end
  endtask

  // Hold a descriptor of a one-read command on the South port
  task automatic offer_held_descriptor(int q, int length, output int tag);
    int waited;
    desc_hold = 1'b1;
    submit(q, random_page(), length, tag);
    waited = 0;
    while (!desc_valid && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (!desc_valid)
      fail($sformatf("no descriptor offered for qp %0d in %0d cycles", q, waited));
    wait_cycles(30);
    parity_offered = desc_data;
    parity_offered_valid = desc_valid;
  endtask

  // Arm a stored bit inversion and watch the ports from then on
  task automatic arm_parity_fault(int place, int address, int position, string name);
    int applied_before;
    note($sformatf("parity: bit %0d of word %0d inverted in model place %0d", position, address, place));
    applied_before = fakeram_faults::applied[place];
    fakeram_faults::arm(place, fakeram_faults::STORED, address, position);
    parity_error_name = name;
    parity_watch = 1'b1;
    wait_cycles(2);
    if (fakeram_faults::applied[place] != applied_before + 1)
      fail($sformatf("the macro model at place %0d did not invert the armed bit", place));
  endtask

  // Wait for the fatal bit, then check it and its cause alone
  task automatic expect_fatal_status(int cause, string when);
    logic [31:0] value;
    logic [5:0] expected;
    int polls;
    expected = 6'b000001 | (6'b000001 << cause);
    value = '0;
    polls = 0;
    while (!value[0] && polls < 40) begin
      register_read(REG_STATUS, value);
      polls++;
    end
    if (value[5:0] != expected)
      fail($sformatf("STATUS %h %s: fatal bits %b, expected %b", value, when, value[5:0], expected));
    else
      note($sformatf("parity: STATUS %h %s", value, when));
  endtask

  // Let the held descriptor go, then send the delayed beats into the fatal state
  task automatic release_after_fatal(int cause, int command_qp, int affected_tag, output int discarded_before);
    int tag;
    int waited;
    desc_hold = 1'b0;
    waited = 0;
    while (parity_offered_valid && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (parity_offered_valid)
      fail($sformatf("the descriptor offered before the %s never transferred", parity_error_name));

    // Beats from here on are discarded
    discarded_before = expect_discarded;
    fatal_seen = 1'b1;
    fatal_cycle = cycle;
    expect_fatal_cause = expect_fatal_cause | (1 << cause);

    // Take a command that gets no read, and reject one on the tag in use
    submit(command_qp, random_page(), 256, tag);
    queue_command(command_word(random_page(), random32(), 256, command_qp, affected_tag), '0, 1'b0);
    wait_commands_taken(200);
    responder_paused = 1'b0;
    for (int q = 0; q < num_qp; q++)
      wait_reads_answered(q, 4000, "parity");
    wait_cycles(300);
    if (rejections.size() != 0)
      fail($sformatf("the command rejected after the %s never completed", parity_error_name));
  endtask

  // Check what the error left, then reset the core and run traffic
  task automatic close_parity_case(int cause, int discarded_before);
    expect_fatal_status(cause, "held until the core reset");
    register_expect(REG_DISCARDED, '1, expect_discarded, "DISCARDED after the parity error");
    if (landed.size() != 0 || drain_piece_left != 0)
      fail($sformatf("%0d pieces that landed before the %s were never drained", landed.size(), parity_error_name));
    note($sformatf("parity: %0d beats discarded after the %s", expect_discarded - discarded_before,
                   parity_error_name));
    parity_watch = 1'b0;
    core_reset(40.0);
    wait_cycles(10);
    register_expect(REG_STATUS, 32'h13F, 32'h100, "STATUS after the core reset");
    note("parity: traffic after the core reset");
    traffic_after_parity();
  endtask

  // Run mixed traffic to the end of the test
  task automatic traffic_after_parity();
    int tag;
    configure_qps(0, 7, 4, 16);
    set_enable(1'b1);
    for (int i = 0; i < 16; i++)
      submit(i % 8, random_address(), 32 * random_range(1, 96), tag);
    finish_test(20000);
  endtask

  // Context parity
  // Queue pair 0 waits at depth 1 behind the first read of a two-read
  // command, so its context is not written again until that read lands and
  // the second grant reads it.
  task automatic context_parity();
    int tag_a;
    int tag_b;
    int discarded;
    note("parity: context of a command in use");
    configure_qp(0, 1, 32);
    configure_qps(1, 2, 1, 16);
    set_enable(1'b1);
    responder_paused = 1'b1;
    submit(0, random_page(), 8192, tag_a);
    wait_descriptors(0, qp_descriptors[0] + 1, 1000, "context parity");
    offer_held_descriptor(1, 1024, tag_b);
    arm_parity_fault(fakeram_faults::CONTEXT_RAM, tag_a, random_range(0, 127), "context parity error");

    // The landing of the first read lets the second grant read the context
    responder_paused = 1'b0;
    wait_read_answered(read_of_tag(tag_a, 0), "context parity");
    responder_paused = 1'b1;
    expect_fatal_status(4, "after the context parity error");
    release_after_fatal(4, 2, tag_a, discarded);
    close_parity_case(4, discarded);
  endtask

  // Tag map parity
  // Four reads of one command are outstanding on queue pair 0. The third
  // read's entry is written to the tag map when the fourth is appended, and
  // fetched when the first retires. The second read is answered only after
  // the error.
  task automatic tag_map_parity();
    int tag_a;
    int tag_b;
    int discarded;
    int second;
    int third;
    note("parity: tag map entry of an outstanding read");
    configure_qp(0, 4, 64);
    configure_qps(1, 2, 1, 16);
    set_enable(1'b1);
    responder_paused = 1'b1;
    submit(0, random_page(), 5 * 4096, tag_a);
    wait_descriptors(0, qp_descriptors[0] + 4, 1000, "tag map parity");
    offer_held_descriptor(1, 1024, tag_b);
    second = read_of_tag(tag_a, 1);
    third = read_of_tag(tag_a, 2);
    arm_parity_fault(fakeram_faults::TAG_MAP, read_tag[third], random_range(0, 63), "tag map parity error");

    // Retire the first read alone
    read_ready_cycle[second] = 64'h7FFF_FFFF_FFFF_FFFF;
    responder_paused = 1'b0;
    wait_read_answered(read_of_tag(tag_a, 0), "tag map parity");
    responder_paused = 1'b1;
    read_ready_cycle[second] = cycle;
    expect_fatal_status(5, "after the tag map parity error");
    release_after_fatal(5, 2, tag_a, discarded);
    close_parity_case(5, discarded);
  endtask

  // March C- with stuck bits in three wrappers of group 1
  // Bank 2 data low, bank 3 check bits and the tag map stand for the
  // 256x128, 256x32 and 256x64 wrappers, so one test of the group reaches
  // each compare.
  task automatic stuck_bits_mbist();
    int macros [3] = '{0, 5, 6};
    int reads_before [3];
    logic [11:0] status;
    logic [11:0] expected;
    expected = mbist_pass_status(1);
    foreach (macros[i]) begin
      int place;
      int row;
      int position;
      bit value;
      place = fault_place(1, macros[i]);
      row = random_range(0, 255);
      position = random_range(0, fault_width(1, macros[i]) - 1);
      value = chance(50);
      note($sformatf("stuck bits: row %0d bit %0d of group 1 macro %0d (model place %0d) stuck at %0d", row,
                     position, macros[i], place, value));
      fakeram_faults::stick(place, value, row, position);
      reads_before[i] = fakeram_faults::stuck_reads[place];
      expected = expected | (12'h010 << macros[i]);
    end

    // Each stuck macro sets its own fail bit
    mbist_timed(1, "stuck", status);
    if (status != expected)
      fail($sformatf("MBIST_STATUS 0x%03h with three stuck bits, expected 0x%03h", status, expected));
    foreach (macros[i])
      if (fakeram_faults::stuck_reads[fault_place(1, macros[i])] == reads_before[i])
        fail($sformatf("the model of group 1 macro %0d never read its stuck word", macros[i]));
    mbist_control(1, 1'b0);

    // Released, the group passes
    fakeram_faults::release_stuck();
    mbist_timed(1, "released", status);
    if (status != mbist_pass_status(1))
      fail($sformatf("MBIST_STATUS 0x%03h after the stuck bits are released, expected 0x%03h", status,
                     mbist_pass_status(1)));
    mbist_control(1, 1'b0);
  endtask

  task automatic test_parity();
    watchdog_us = 60.0;
    bring_up();
    #4.1;
    trst_n = 1'b1;
    tap_reset();
    responder_mode = 1;
    responder_latency = 4;
    drain_stall_percent = 10;

    stuck_bits_mbist();
    context_parity();
    tag_map_parity();
  endtask
