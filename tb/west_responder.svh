// Read responder

  typedef struct {
    int read;
    int index;
    bit raw;
    int qp;
    bit qp_flip;
    bit last_flip;
    logic [31:0] parity_flip;
    bit stale;
  } beat_t;

  beat_t beat_on_bus;
  bit responder_busy = 1'b0;

  // Error injection requests, taken by the next suitable beat
  bit inject_qp_parity = 1'b0;
  int inject_last = 0;
  int inject_last_qp = -1;
  int poison_percent = 0;
  int poison_budget = 0;
  int poison_index = -1;
  bit raw_request = 1'b0;
  int raw_qp = 0;
  bit raw_last = 1'b0;
  bit raw_qp_flip = 1'b0;

  // Tags of commands that must not complete after a fatal response error
  bit late_last_beat_tag [256];

  // Called in the cycle that transfers the failing beat
  function automatic void declare_fatal(int cause, string what);
    note($sformatf("fatal response error injected: %s", what));
    fatal_seen = 1'b1;
    fatal_cycle = cycle;
    expect_fatal_cause = expect_fatal_cause | (1 << cause);

    // Mark commands whose last beat came fewer than five cycles before
    foreach (late_last_beat_tag[t]) begin
      int c;
      c = tag_owner[t];
      late_last_beat_tag[t] = c >= 0 && !command_completed[c] && command_received[c] * 32 == command_length[c] &&
                              cycle - command_last_beat_cycle[c] < 5;
    end
  endfunction

  // Completions held by the error
  always @(posedge clk) begin
    if (!rst_n)
      foreach (late_last_beat_tag[t])
        late_last_beat_tag[t] = 1'b0;
    if (fatal_seen && cpl_valid && cpl_ready && cpl_data[19:16] < 4'd2 && late_last_beat_tag[cpl_data[7:0]])
      fail($sformatf("completion of tag %0d, whose last beat came fewer than five cycles before the failing beat",
                     cpl_data[7:0]));
  end

  function automatic void advance_read(int r);
    int q;
    q = read_qp[r];
    read_accepted[r]++;
    if (read_accepted[r] >= read_beats[r]) begin
      if (qp_responses[q].size() > 0 && qp_responses[q][0] == r)
        void'(qp_responses[q].pop_front());
      if (qp_outstanding[q] > 0)
        qp_outstanding[q]--;
      read_busy_tag[read_tag[r]] = 1'b0;
    end
  endfunction

  function automatic void accept_beat();
    int r;
    int index;
    int c;
    logic [63:0] address;
    piece_t piece;

    fill_beats++;
    last_fill_cycle = cycle;
    r = beat_on_bus.read;

    if (beat_on_bus.raw) begin
      raw_request = 1'b0;
      if (fatal_seen)
        expect_discarded++;
      else if (beat_on_bus.qp_flip)
        declare_fatal(1, $sformatf("rsp_qp_parity on a beat for qp %0d", beat_on_bus.qp));
      else if (beat_on_bus.qp >= num_qp || (qp_responses[beat_on_bus.qp].size() == 0 && qp_quota[beat_on_bus.qp] == 0))
        expect_discarded++;
      else if (qp_responses[beat_on_bus.qp].size() == 0)
        declare_fatal(2, $sformatf("beat for qp %0d with no outstanding read", beat_on_bus.qp));
      else
        fail("bench: raw beat sent to a queue pair with reads outstanding");
      return;
    end

    if (beat_on_bus.stale || read_stale[r]) begin
      expect_discarded++;
      if (read_stale[r] && qp_responses[read_qp[r]].size() > 0 && qp_responses[read_qp[r]][0] == r)
        advance_read(r);
      return;
    end

    if (fatal_seen) begin
      expect_discarded++;
      advance_read(r);
      return;
    end

    if (beat_on_bus.qp_flip) begin
      declare_fatal(1, $sformatf("rsp_qp_parity on beat %0d of a read on qp %0d", beat_on_bus.index, read_qp[r]));
      return;
    end

    if (beat_on_bus.last_flip) begin
      declare_fatal(3, $sformatf("rsp_last inverted on beat %0d of %0d on qp %0d", beat_on_bus.index,
                                 read_beats[r], read_qp[r]));
      return;
    end

    // Normal beat
    index = read_accepted[r];
    c = read_command[r];
    address = read_address[r] + 64'(32 * index);
    if (beat_on_bus.parity_flip != 0) begin
      poisoned_beat[address] = 1'b1;
      command_poisoned[c] = 1'b1;
      expect_rsp_parity++;
    end
    command_received[c]++;
    command_last_beat_cycle[c] = cycle;
    if (index % 8 == 7 || index == read_beats[r] - 1) begin
      piece.command = c;
      piece.address = read_address[r] + 64'(32 * (index - index % 8));
      piece.beats = index % 8 + 1;
      piece.qp = read_qp[r];
      landed.push_back(piece);
    end
    advance_read(r);
  endfunction

  // In-phase rounds give one beat to each read in turn. A read joins only at
  // every fourth round while others are in progress, so that all reads send
  // the same beat index in a round and their writes meet in the banks.
  int round_reads [$];
  int round_number = 0;

  function automatic bit read_at_head(int r);
    int q;
    q = read_qp[r];
    return qp_responses[q].size() > 0 && qp_responses[q][0] == r;
  endfunction

  function automatic void plan_round();
    bit in_progress;
    in_progress = 1'b0;
    for (int q = 0; q < num_qp; q++)
      if (qp_responses[q].size() > 0 && read_accepted[qp_responses[q][0]] > 0)
        in_progress = 1'b1;
    round_number = in_progress ? round_number + 1 : 0;
    for (int q = 0; q < num_qp; q++) begin
      if (qp_responses[q].size() > 0) begin
        int r;
        r = qp_responses[q][0];
        if (read_accepted[r] > 0 || (read_ready_cycle[r] <= cycle && round_number % 4 == 0))
          round_reads.push_back(r);
      end
    end
  endfunction

  function automatic int pick_read();
    int start;
    if (responder_mode == 0) begin
      if (round_reads.size() == 0)
        plan_round();
      while (round_reads.size() > 0) begin
        int r;
        r = round_reads.pop_front();
        if (read_at_head(r) && (read_accepted[r] > 0 || round_number % 4 == 0))
          return r;
      end
      return -1;
    end
    start = random_range(0, num_qp - 1);
    for (int i = 0; i < num_qp; i++) begin
      int q;
      q = (start + i) % num_qp;
      if (qp_responses[q].size() > 0 && read_ready_cycle[qp_responses[q][0]] <= cycle) begin
        return qp_responses[q][0];
      end
    end
    return -1;
  endfunction

  function automatic void drive_beat(int r);
    int index;
    bit last;
    logic [63:0] address;
    logic [255:0] data;

    index = read_accepted[r];
    address = read_address[r] + 64'(32 * index);
    data = host_beat(address);
    last = (index == read_beats[r] - 1);
    beat_on_bus.read = r;
    beat_on_bus.index = index;
    beat_on_bus.raw = 1'b0;
    beat_on_bus.qp = read_qp[r];
    beat_on_bus.qp_flip = 1'b0;
    beat_on_bus.last_flip = 1'b0;
    beat_on_bus.parity_flip = '0;
    beat_on_bus.stale = 1'b0;

    if (!read_stale[r] && !fatal_seen) begin
      if (inject_qp_parity) begin
        beat_on_bus.qp_flip = 1'b1;
        inject_qp_parity = 1'b0;
      end else if (inject_last == 1 && !last && (inject_last_qp < 0 || inject_last_qp == read_qp[r])) begin
        beat_on_bus.last_flip = 1'b1;
        inject_last = 0;
      end else if (inject_last == 2 && last && read_beats[r] > 1 && (inject_last_qp < 0 || inject_last_qp == read_qp[r])) begin
        beat_on_bus.last_flip = 1'b1;
        inject_last = 0;
      end else if (index == poison_index) begin
        beat_on_bus.parity_flip = 32'h1 << random_range(0, 31);
        poison_index = -1;
      end else if (poison_budget > 0 && chance(poison_percent)) begin
        beat_on_bus.parity_flip = 32'h1 << random_range(0, 31);
        poison_budget--;
      end
    end

    rsp_data <= data;
    rsp_parity <= parity256(data) ^ beat_on_bus.parity_flip;
    rsp_qp <= read_qp[r][6:0];
    rsp_last <= last ^ beat_on_bus.last_flip;
    rsp_qp_parity <= (^{last ^ beat_on_bus.last_flip, read_qp[r][6:0]}) ^ beat_on_bus.qp_flip;
    rsp_valid <= 1'b1;
    responder_busy = 1'b1;
  endfunction

  function automatic void drive_raw_beat();
    logic [255:0] data;
    data = host_beat(random64() & ~64'h1F);
    beat_on_bus.read = -1;
    beat_on_bus.index = 0;
    beat_on_bus.raw = 1'b1;
    beat_on_bus.qp = raw_qp;
    beat_on_bus.qp_flip = raw_qp_flip;
    beat_on_bus.last_flip = 1'b0;
    beat_on_bus.parity_flip = '0;
    beat_on_bus.stale = 1'b0;
    rsp_data <= data;
    rsp_parity <= parity256(data);
    rsp_qp <= raw_qp[6:0];
    rsp_last <= raw_last;
    rsp_qp_parity <= (^{raw_last, raw_qp[6:0]}) ^ raw_qp_flip;
    rsp_valid <= 1'b1;
    responder_busy = 1'b1;
  endfunction

  // Responses never wait for the drain, so rsp_ready drops only for a few
  // cycles outside reset and MBIST
  bit rsp_hold_allowed = 1'b0;
  int rsp_wait = 0;

  always @(posedge clk) begin
    if (rsp_valid && !rsp_ready && rst_n && !rsp_hold_allowed)
      rsp_wait++;
    else
      rsp_wait = 0;
    if (rsp_wait == 48)
      fail("rsp_ready low for 48 cycles with a beat offered");
  end

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      if (!rst_n)
        fail("response beat transferred while rst_n is asserted");
      accept_beat();
      rsp_valid <= 1'b0;
      responder_busy = 1'b0;
    end
    if (!responder_busy) begin
      if (raw_request) begin
        drive_raw_beat();
      end else if (!responder_paused && !chance(rsp_stall_percent)) begin
        int r;
        r = pick_read();
        if (r >= 0)
          drive_beat(r);
      end
    end
  end

  // Send one beat that no read asked for
  task automatic send_raw_beat(int qp, bit last, bit qp_flip);
    raw_qp = qp;
    raw_last = last;
    raw_qp_flip = qp_flip;
    raw_request = 1'b1;
    while (raw_request)
      @(posedge clk);
  endtask
