// Bench state and helpers

  // Run control
  string test_name = "workload";
  int seed = 1;
  real watchdog_us = 100.0;
  int errors = 0;
  longint cycle = 0;
  int num_qp = 64;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    $display("ERROR [%0.1f ns, cycle %0d]: %s", $realtime, cycle, message);
    errors = errors + 1;
    if (errors >= 25) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Random numbers from an xorshift64 generator seeded by +seed, so that a run repeats
  logic [63:0] random_state = 64'h1;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Parity
  function automatic logic [31:0] parity256(logic [255:0] data);
    logic [31:0] result;
    for (int i = 0; i < 32; i++)
      result[i] = ^data[8*i +: 8];
    return result;
  endfunction

  function automatic logic [19:0] parity160(logic [159:0] data);
    logic [19:0] result;
    for (int i = 0; i < 20; i++)
      result[i] = ^data[8*i +: 8];
    return result;
  endfunction

  function automatic logic [15:0] parity128(logic [127:0] data);
    logic [15:0] result;
    for (int i = 0; i < 16; i++)
      result[i] = ^data[8*i +: 8];
    return result;
  endfunction

  function automatic logic [3:0] parity32(logic [31:0] data);
    logic [3:0] result;
    for (int i = 0; i < 4; i++)
      result[i] = ^data[8*i +: 8];
    return result;
  endfunction

  function automatic logic [1:0] parity16(logic [15:0] data);
    return {^data[15:8], ^data[7:0]};
  endfunction

  // Host memory, each 8-byte word a fixed function of its address
  function automatic logic [63:0] host_word(logic [63:0] address);
    logic [63:0] x;
    x = address * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
    x = x ^ (x >> 31);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 29);
    return x;
  endfunction

  function automatic logic [255:0] host_beat(logic [63:0] address);
    logic [255:0] beat;
    for (int w = 0; w < 4; w++)
      beat[64*w +: 64] = host_word(address + 64'(8 * w));
    return beat;
  endfunction

  // Commands
  localparam int COMMANDS = 4096;
  int command_count = 0;
  logic [63:0] command_address [COMMANDS];
  logic [31:0] command_key [COMMANDS];
  int command_length [COMMANDS];
  int command_qp [COMMANDS];
  int command_tag [COMMANDS];
  int command_issued [COMMANDS];
  int command_received [COMMANDS];
  int command_drained [COMMANDS];
  bit command_poisoned [COMMANDS];
  bit command_completed [COMMANDS];
  bit command_live [COMMANDS];
  longint command_last_beat_cycle [COMMANDS];
  int commands_open = 0;

  // Reads, one per descriptor
  localparam int READS = 16384;
  int read_count = 0;
  int read_command [READS];
  logic [63:0] read_address [READS];
  int read_beats [READS];
  int read_qp [READS];
  int read_tag [READS];
  int read_accepted [READS];
  longint read_ready_cycle [READS];
  bit read_stale [READS];
  bit read_busy_tag [256];

  // Queue pairs
  int qp_pending [128][$];
  int qp_responses [128][$];
  int qp_outstanding [128];
  int qp_depth [128];
  int qp_quota [128];
  int qp_old_depth [128];
  int qp_old_quota [128];
  longint qp_old_until [128];
  int qp_slots_granted [128];
  int qp_slots_freed [128];
  int qp_descriptors [128];
  longint qp_first_descriptor [128];
  longint qp_last_descriptor [128];
  int pool_granted = 0;
  int pool_freed = 0;

  // Tags
  int tag_owner [256];
  bit tag_reserved [256];
  longint tag_free_cycle [256];

  // Landed pieces in landing order
  typedef struct {
    int command;
    logic [63:0] address;
    int beats;
    int qp;
  } piece_t;
  piece_t landed [$];

  // Rejections waiting for their completion
  typedef struct {
    int tag;
    int qp;
    int status;
    bit release_tag;
  } rejection_t;
  rejection_t rejections [$];

  // Beats stored poisoned, by host address
  bit poisoned_beat [logic [63:0]];

  // Expected register counters and status
  int expect_corrected = 0;
  int expect_uncorrectable = 0;
  int expect_rsp_parity = 0;
  int expect_discarded = 0;
  int expect_rejected = 0;
  int expect_fatal_cause = 0;
  bit fatal_seen = 1'b0;
  longint fatal_cycle = 0;
  int double_inject_pending = 0;
  int double_inject_seen = 0;

  // Traffic counts
  longint fill_beats = 0;
  longint last_fill_cycle = -1;
  longint drain_beats = 0;
  int completions = 0;

  initial begin
    for (int q = 0; q < 128; q++) begin
      qp_outstanding[q] = 0;
      qp_depth[q] = 0;
      qp_quota[q] = 0;
      qp_old_depth[q] = 0;
      qp_old_quota[q] = 0;
      qp_old_until[q] = 0;
      qp_slots_granted[q] = 0;
      qp_slots_freed[q] = 0;
      qp_descriptors[q] = 0;
      qp_first_descriptor[q] = -1;
      qp_last_descriptor[q] = -1;
    end
    for (int t = 0; t < 256; t++) begin
      tag_owner[t] = -1;
      tag_reserved[t] = 1'b0;
      tag_free_cycle[t] = 0;
      read_busy_tag[t] = 1'b0;
    end
  end

  // Allow the old and the new limit until well after a write's response,
  // because the bench can only bound when the write reaches the grant stage.
  function automatic int depth_limit(int q);
    if (cycle <= qp_old_until[q] && qp_old_depth[q] > qp_depth[q])
      return qp_old_depth[q];
    return qp_depth[q];
  endfunction

  function automatic int quota_limit(int q);
    if (cycle <= qp_old_until[q] && qp_old_quota[q] > qp_quota[q])
      return qp_old_quota[q];
    return qp_quota[q];
  endfunction

  function automatic int min3(int a, int b, int c);
    int m;
    m = a < b ? a : b;
    return m < c ? m : c;
  endfunction

  // Beats still due from the responder
  function automatic int work_due();
    int due;
    due = 0;
    for (int q = 0; q < 128; q++)
      foreach (qp_responses[q][i])
        due += read_beats[qp_responses[q][i]] - read_accepted[qp_responses[q][i]];
    foreach (qp_pending[q])
      if (qp_pending[q].size() > 0)
        due++;
    return due;
  endfunction

  // Commands complete and drained
  function automatic bit traffic_done();
    if (commands_open != 0)
      return 1'b0;
    if (rejections.size() != 0)
      return 1'b0;
    if (landed.size() != 0)
      return 1'b0;
    return 1'b1;
  endfunction

  // Responder settings
  int responder_mode = 0;
  int responder_latency = 8;
  int responder_jitter = 0;
  int rsp_stall_percent = 0;
  bit responder_paused = 1'b0;
  bit responder_keep_stale = 1'b0;

  // Consumer settings
  int drain_stall_percent = 0;
  bit drain_hold = 1'b0;
  int cpl_stall_percent = 0;
  bit cpl_hold = 1'b0;
