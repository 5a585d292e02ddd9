// Command driver and descriptor sink

  typedef struct {
    logic [159:0] data;
    logic [19:0] parity_flip;
    bit reserved_tag;
  } command_request_t;

  command_request_t command_queue [$];
  command_request_t command_on_bus;
  bit command_busy = 1'b0;
  int command_gap_percent = 0;
  int commands_sent = 0;

  int desc_stall_percent = 0;
  bit desc_hold = 1'b0;
  int descriptors_seen = 0;
  bit desc_offered = 1'b0;
  longint desc_raised_cycle = 0;

  // Delay each pacing check until the drain has passed on the slots that the
  // block freed before the grant.
  typedef struct {
    int qp;
    int qp_snapshot;
    int pool_snapshot;
    int quota;
    longint due;
  } pacing_check_t;
  pacing_check_t pacing_checks [$];
  longint drain_ready_cycles = 0;

  function automatic logic [159:0] command_word(logic [63:0] address, logic [31:0] key, int length, int qp, int tag);
    logic [159:0] word;
    word = '0;
    word[63:0] = address;
    word[95:64] = key;
    word[115:96] = length[19:0];
    word[122:116] = qp[6:0];
    word[130:123] = tag[7:0];
    return word;
  endfunction

  function automatic int expected_status(logic [159:0] word, logic [19:0] parity);
    int qp;
    int tag;
    int length;
    qp = int'(word[122:116]);
    tag = int'(word[130:123]);
    length = int'(word[115:96]);
    if (parity != parity160(word))
      return 2;
    if (qp >= num_qp)
      return 3;
    if (tag_owner[tag] >= 0)
      return 4;
    if (length == 0 || word[100:96] != 0 || word[4:0] != 0)
      return 5;
    return 0;
  endfunction

  function automatic void record_command(logic [159:0] word, logic [19:0] parity, bit reserved_tag);
    int status;
    int c;
    int tag;
    status = expected_status(word, parity);
    tag = int'(word[130:123]);
    commands_sent++;
    if (status != 0) begin
      rejection_t rejection;
      rejection.tag = tag;
      rejection.qp = int'(word[122:116]);
      rejection.status = status;
      rejection.release_tag = reserved_tag;
      rejections.push_back(rejection);
      expect_rejected++;
      return;
    end
    if (command_count >= COMMANDS) begin
      fail("bench command table full");
      return;
    end
    c = command_count;
    command_count++;
    command_address[c] = word[63:0];
    command_key[c] = word[95:64];
    command_length[c] = int'(word[115:96]);
    command_qp[c] = int'(word[122:116]);
    command_tag[c] = tag;
    command_issued[c] = 0;
    command_received[c] = 0;
    command_drained[c] = 0;
    command_poisoned[c] = 1'b0;
    command_completed[c] = 1'b0;
    command_live[c] = 1'b1;
    command_last_beat_cycle[c] = 0;
    commands_open++;
    tag_owner[tag] = c;
    qp_pending[command_qp[c]].push_back(c);
  endfunction

  // Command driver
  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      if (!rst_n)
        fail("command transferred while rst_n is asserted");
      record_command(cmd_data, cmd_parity, command_on_bus.reserved_tag);
      cmd_valid <= 1'b0;
      command_busy = 1'b0;
    end
    if (!command_busy && command_queue.size() > 0 && !chance(command_gap_percent)) begin
      command_on_bus = command_queue.pop_front();
      cmd_data <= command_on_bus.data;
      cmd_parity <= parity160(command_on_bus.data) ^ command_on_bus.parity_flip;
      cmd_valid <= 1'b1;
      command_busy = 1'b1;
    end
  end

  // Take a free tag and queue a command
  bit reuse_tags_first = 1'b0;

  task automatic submit(int qp, logic [63:0] address, int length, output int tag);
    forever begin
      int start;
      start = reuse_tags_first ? 0 : random_range(0, 255);
      tag = -1;
      for (int i = 0; i < 256; i++) begin
        int t;
        t = (start + i) % 256;
        if (!tag_reserved[t] && tag_owner[t] < 0 && cycle >= tag_free_cycle[t]) begin
          tag = t;
          break;
        end
      end
      if (tag >= 0)
        break;
      @(posedge clk);
    end
    queue_command(command_word(address, random32(), length, qp, tag), '0, 1'b1);
  endtask

  function automatic void queue_command(logic [159:0] word, logic [19:0] parity_flip, bit reserved_tag);
    command_request_t request;
    request.data = word;
    request.parity_flip = parity_flip;
    request.reserved_tag = reserved_tag;
    if (reserved_tag)
      tag_reserved[int'(word[130:123])] = 1'b1;
    command_queue.push_back(request);
  endfunction

  function automatic logic [63:0] random_page();
    logic [63:0] address;
    address = random64();
    address[11:0] = 12'h000;
    return address;
  endfunction

  // Read tags while no read lands
  // The block keeps a low and a high candidate tag, each the lowest or the
  // highest free tag when it was loaded, and takes the low one unless it is
  // being reloaded after the grant before. While no read lands the free set
  // only shrinks, so every tag is one of the two predicted here.
  bit tag_model_on = 1'b0;
  bit tag_model_used [256];
  int tag_model_low = -1;
  int tag_model_high = -1;
  int tag_model_checked = 0;
  int tag_model_high_taken = 0;

  function automatic void start_tag_model();
    foreach (tag_model_used[t])
      tag_model_used[t] = 1'b0;
    tag_model_low = -1;
    tag_model_high = -1;
    tag_model_checked = 0;
    tag_model_high_taken = 0;
    tag_model_on = 1'b1;
  endfunction

  function automatic int free_tag_model(bit highest, int other);
    for (int i = 0; i < 256; i++) begin
      int t;
      t = highest ? 255 - i : i;
      if (!tag_model_used[t] && t != other)
        return t;
    end
    return -1;
  endfunction

  function automatic void check_read_tag(int tag);
    if (tag_model_used[tag]) begin
      fail($sformatf("read tag %0d sent twice while no read has landed", tag));
      return;
    end
    tag_model_used[tag] = 1'b1;
    tag_model_checked++;

    // The first tag is the low candidate left from earlier traffic, and the
    // first high one is likewise unknown until it is used
    if (tag_model_low < 0 || tag == tag_model_low) begin
      tag_model_low = free_tag_model(1'b0, tag_model_high);
    end else if (tag == tag_model_high || (tag_model_high < 0 && tag > tag_model_low)) begin
      tag_model_high = free_tag_model(1'b1, tag_model_low);
      tag_model_high_taken++;
    end else begin
      fail($sformatf("read tag %0d, expected %0d (lowest free) or %0d (highest free)", tag, tag_model_low,
                     tag_model_high));
    end
  endfunction

  // Descriptor sink
  function automatic void record_descriptor(logic [127:0] word, logic [15:0] parity);
    logic [63:0] address;
    int length;
    int qp;
    int tag;
    int c;
    int remaining;
    int boundary;
    int allowed;
    int r;
    int slots;
    pacing_check_t check;
    bit length_ok;

    address = word[63:0];
    length = int'(word[108:96]);
    qp = int'(word[115:109]);
    tag = int'(word[123:116]);
    descriptors_seen++;

    if (parity != parity128(word))
      fail($sformatf("descriptor parity %h, expected %h", parity, parity128(word)));
    if (word[127:124] != 0)
      fail("descriptor reserved bits set");
    if (qp >= num_qp) begin
      fail($sformatf("descriptor for queue pair %0d, beyond NUM_QP", qp));
      return;
    end
    if (qp_pending[qp].size() == 0) begin
      fail($sformatf("descriptor for queue pair %0d, which has no command waiting (address %h)", qp, address));
      return;
    end
    c = qp_pending[qp][0];
    if (address != command_address[c] + 64'(command_issued[c]))
      fail($sformatf("descriptor address %h on qp %0d, expected %h (tag %0d)", address, qp,
                     command_address[c] + 64'(command_issued[c]), command_tag[c]));
    if (word[95:64] != command_key[c])
      fail($sformatf("descriptor key %h, expected %h", word[95:64], command_key[c]));

    // Length and the 4 KiB rule
    remaining = command_length[c] - command_issued[c];
    boundary = 4096 - int'(address[11:0]);
    if (length < 32 || length > 4096 || length % 32 != 0 || length > remaining || length > boundary)
      fail($sformatf("descriptor length %0d on qp %0d at %h, remaining %0d, to boundary %0d",
                     length, qp, address, remaining, boundary));
    length_ok = (length == min3(remaining, boundary, 256 * qp_quota[qp]));
    if (cycle <= qp_old_until[qp] && length == min3(remaining, boundary, 256 * qp_old_quota[qp]))
      length_ok = 1'b1;
    if (!length_ok)
      fail($sformatf("descriptor length %0d on qp %0d, expected %0d (remaining %0d, to boundary %0d, quota %0d)",
                     length, qp, min3(remaining, boundary, 256 * qp_quota[qp]), remaining, boundary, qp_quota[qp]));

    // Depth, counted as issued reads whose last beat has not been taken yet
    if (qp_outstanding[qp] + 1 > depth_limit(qp))
      fail($sformatf("qp %0d has %0d reads outstanding at depth %0d when a new read is sent",
                     qp, qp_outstanding[qp], depth_limit(qp)));
    if (quota_limit(qp) == 0)
      fail($sformatf("descriptor for qp %0d, whose quota is 0", qp));

    if (read_busy_tag[tag])
      fail($sformatf("read tag %0d reused while its read is outstanding", tag));
    if (tag_model_on)
      check_read_tag(tag);

    // New read
    if (read_count >= READS) begin
      fail("bench read table full");
      return;
    end
    if (length < 32)
      length = 32;
    r = read_count;
    read_count++;
    read_command[r] = c;
    read_address[r] = address;
    read_beats[r] = length / 32;
    read_qp[r] = qp;
    read_tag[r] = tag;
    read_accepted[r] = 0;
    read_ready_cycle[r] = cycle + responder_latency + random_range(0, responder_jitter);
    read_stale[r] = 1'b0;
    read_busy_tag[tag] = 1'b1;
    qp_responses[qp].push_back(r);
    qp_outstanding[qp]++;
    qp_descriptors[qp]++;
    qp_last_descriptor[qp] = cycle;
    if (qp_first_descriptor[qp] < 0)
      qp_first_descriptor[qp] = cycle;

    // Slots
    slots = (read_beats[r] + 7) / 8;
    qp_slots_granted[qp] += slots;
    pool_granted += slots;
    check.qp = qp;
    check.qp_snapshot = qp_slots_granted[qp];
    check.pool_snapshot = pool_granted;
    check.quota = quota_limit(qp);
    check.due = drain_ready_cycles + 12;
    pacing_checks.push_back(check);

    command_issued[c] += length;
    if (command_issued[c] >= command_length[c])
      void'(qp_pending[qp].pop_front());
  endfunction

  // A descriptor seen first at this edge was raised by the edge before. Only
  // the two edges after the failing beat's transfer may still raise one.
  always @(posedge clk) begin
    if (!desc_valid)
      desc_offered = 1'b0;
    if (desc_valid && !desc_offered) begin
      desc_offered = 1'b1;
      desc_raised_cycle = cycle - 1;
      if (fatal_seen && desc_raised_cycle > fatal_cycle + 2)
        fail($sformatf("descriptor of qp %0d at %h raised %0d edges after the failing beat's transfer (cycle %0d)",
                       desc_data[115:109], desc_data[63:0], desc_raised_cycle - fatal_cycle, fatal_cycle));
    end

    if (desc_valid && desc_ready) begin
      if (!rst_n)
        fail("descriptor transferred while rst_n is asserted");
      record_descriptor(desc_data, desc_parity);
      desc_offered = 1'b0;
    end
    desc_ready <= !desc_hold && !chance(desc_stall_percent);
  end
